..
   ---------------------------------------------------------------------------
   release13.rst
   Plan of the release 1.3 layout
   ---------------------------------------------------------------------------

###############################
Intrados-LPM Release 1.3 Plan
###############################

1 Scope
=======

Release 1.3 lays out both levels again on release 1.2's outlines, clocks,
limits and targets, with ECO 1's stop request field (STATUS[23:20]) in the
RTL. Three things change in the layout: the paths across the channel pins
get their margin back at its cause, shift-mode hold at the channel pins is
met by the clock arrivals instead of delay cells, and every spare group
holds registers. Figures of release 1.2 below come from its release run
(Intrados-LPM Release 1.2 Record) and from sessions on its databases, named
where they are used.

2 Paths across the channel pins
===============================

2.1 Target
----------

Flat timing reports, for each channel, the worst register-to-register path
in each direction between the top and the channel. Each must hold at least
+0.15 ns of setup slack in func mode at the slow corner, about 2% of the
7.143 ns period. Hold must be met in both modes at slow and fast.

2.2 Channel to top
------------------

The worst path of release 1.2 runs from ``u_channel3``'s ``res_empty``
through ``res_valid`` into the top's clock gate ``_17687_`` and passes by
+0.001 ns. The following table splits it, from the flat session of the
release run (func, slow).

=====================================================  ===========  ===========
Part                                                   Release 1.2  Plan
=====================================================  ===========  ===========
Launch clock at ``res_empty`` (top tree 1.462, pads)   2.290        2.290
Clock-to-output                                        0.510        0.510
NAND and ``sg13g2_inv_1`` over 644 um to the pin       0.692        0.40
Shift-hold cells (two ``dlygate4sd3_1``, one buffer)   1.604        0
Port buffer                                            0.207        0.207
Top wire and logic to ``_11926_``                      1.470        1.470
``_11927_`` (``nor2_2``, 138 fF over 670 um)           0.762        0.25
Arrival at ``GATE``                                    7.534        5.13
Required (gate clock 0.895, setup 0.379, 0.2, CRPR)    7.535        7.535
Slack                                                  +0.001       about +2.4
=====================================================  ===========  ===========

The clock gate sits at the root of the top's column tree, so its clock comes
1.395 ns before the launch clock and the path keeps 5.245 ns from the launch
clock.
The three changes are:

* The shift-hold cells go (section 3).
* The registers within three cells of logic of the top's pins, and the
  logic cells on the way to the pin, are drawn to within 40 um of their
  pins after global placement (``flow/port_registers.tcl``). The input
  FIFO's storage bank and the result FIFO's read register stay where
  placement puts them, and the two stages of a synchronizer move together. ``res_empty`` stood
  644 um from ``res_valid``, ``core_ready`` 568 um, ``dsp_full`` 501 um,
  ``stop_ack`` 732 um and ``res_data[31]`` 607 um.
* The top's clock-gate enables are driven from beside the gate: an enable
  driver with no other load moves there, any other drives the gate through
  a ``sg13g2_buf_4`` placed there, which repair can size (section 4).

The launch clock keeps its four ``sg13g2_buf_2`` pads (0.525 ns). Without
them ``res_empty`` would arrive 0.8 ns before the channel's mean
``clk_core`` arrival, where sign-off allows the port registers 0.5 ns, and
the path has margin without that.

2.3 Top to channel
------------------

The inputs ``dsp_valid``, ``dsp_data``, ``res_ready`` and ``stop_req``
reach the input FIFO's write side and its 736 storage registers, the result
FIFO's read side and the stop synchronizer. The write and read control
registers within three cells of their pins, with the cells on the way, are
drawn to within 40 um of them. The storage bank stays about 200 um from the
pin field. ``stop_seen`` is the ``clk_core`` register ahead of the stop
synchronizer, not one of its stages, and is drawn to ``stop_req`` like the
other registers. The top side of these paths is unchanged.
The worst paths of release 1.2 in this direction are given in section 2.4.

2.4 Release 1.2 boundary paths
------------------------------

The following table gives the worst ``clk_core`` setup path across each
channel's pins in each direction, from flat timing on release 1.2's
databases (func, slow, ns).

===========  ==============  ======  ==================================  ======================================
Channel      Direction       Slack   Startpoint                          Endpoint
===========  ==============  ======  ==================================  ======================================
u_channel0   top to channel  1.174   ``u_rsp_merge.channel_count[1]``    ``res_data[3]`` register
u_channel0   channel to top  0.240   ``res_empty``                       ``_17673_`` enable
u_channel1   top to channel  0.742   ``u_clock_reset_ctrl.state[3]``     ``res_data[3]`` register
u_channel1   channel to top  0.341   ``res_empty``                       ``_17667_`` enable
u_channel2   top to channel  0.683   ``u_clock_reset_ctrl.state[7]``     ``res_data[3]`` register
u_channel2   channel to top  0.094   ``res_empty``                       ``_17666_`` enable
u_channel3   top to channel  0.474   ``u_clock_reset_ctrl.state[9]``     ``res_data[3]`` register
u_channel3   channel to top  0.001   ``res_empty``                       ``_17687_`` enable
===========  ==============  ======  ==================================  ======================================

Every channel-to-top path ends on a clock gate's enable at the top's root
and starts at ``res_empty``, so section 2.2 covers all four. Every
top-to-channel path runs through ``res_ready`` into the result FIFO's read
side and ends on the read register ``res_data``. The read register stands
within 40 um of its pin in release 1.3, so these paths gain the wire that
it stood from the pin and lose what the read multiplexer then stands from
the register. The read side's input budget of 2.4 ns is the one at risk in
the channel: drawing the whole read side to the pins gave -7.8 ns at
placement in a first trial, and drawing only the registers and the cells
on their way gives -0.25 ns at placement, which the tree stage's repair
brings to +0.096 ns (run 19).

3 Shift-mode hold at the channel pins
=====================================

In shift, clk_scan reaches the channel at two pins. The top brings it to
the ``clk_core`` pin through its ``clk_core`` tree, whose root multiplexer
passes clk_scan, and to the ``clk_scan`` pin by a short feed. Inside, the
``clk_core`` pin feeds the ``clk_core`` registers, and the ``clk_scan`` pin
feeds the ``mclk`` registers through a 1.3 mm run of buffers to the root
multiplexer at the south edge. The following table gives the arrivals at the
pins in release 1.2's top (its own session with the channel's views, ns).

=============  ======================  ======================  =============
Corner         ``clk_core`` pin        ``clk_scan`` pin        Difference
=============  ======================  ======================  =============
slow           1.798 to 1.890          0.585 to 0.886          0.963 to 1.287
typical        1.122 to 1.199          0.367 to 0.618          0.563 to 0.788
fast           0.746 to 0.813          0.251 to 0.455          0.354 to 0.506
=============  ======================  ======================  =============

On the top side of every pin between the channel's ``clk_core`` side and
the top, the register hangs on the same ``clk_core`` tree of the top as the
channel's register behind the pin, in func and in shift alike. The
channel's shift SDC of release 1.2 named one clock on both pins and counted
every port from the mean over all registers, most of them on the ``mclk``
side, whose tree is deeper (1.79 against 1.12 ns at slow) and starts behind
the feed. The ``clk_core`` registers that drive the outputs to the top stood
about 0.9 ns before that mean at slow, and the flow put 166 delay cells and
buffers on 37 outputs' func paths to meet hold in that view (1.60 ns in
``res_valid``'s path).

Release 1.3's shift SDCs of the channel (its own and its boundary SDC) time
the ``clk_core`` pin as a clock of its own, ``clk_scan_core``, with
clk_scan's waveform. The ports of the ``clk_core`` side count from the mean
of that side's registers, and the ``mclk`` side's ports from the mean of
theirs. The sign-off configuration gives the new clock clk_scan's period
and uncertainty and names the two as related. The hold between the two
sides inside the channel stays as it was: the functional D pins of one
root's scan flops take no hold check from the other root's registers,
because every scan flop loads its scan input while ``scan_en`` is 1, and no
chain crosses a root. The arrivals on both sides are the top's and are
judged by flat timing's hold checks in shift at slow and fast, which also
reports the two pins' arrivals for each channel.

The channel's flow no longer needs shift-hold cells. The clock-tree stage
still measures every port's shift hold at slow and fast, in a session for
each corner, and puts cells behind the port buffer of any port that still
misses, which the run record counts and names. The one func hold chain
across a channel pin, on ``mc_cmd_ready`` behind its port buffer, serves
the controller port's func hold and stays.

4 Clock-gate enables at the top
===============================

The top's column trees put every inferred clock gate in the rows below the
root. Global placement had put each gate's enable logic near its fan-in,
so ``_11927_`` drove ``_17687_`` over 670 um. After the gates move, each
enable whose driver lies more than 60 um from its gate is driven from
beside the gate: the driver itself when it loads nothing else and is not a
register, and a ``sg13g2_buf_4`` placed there otherwise. Timing repair
after the tree then sizes the driver of the remaining wire where a path
needs it.

5 Spare registers
=================

Each spare group at both levels holds, besides its five gates and tie-low
cell, a tie-high cell and four ``sg13g2_sdfrbpq_1`` registers. The channel
has 21 groups and the top 18, so the channel gets 84 spare registers and the
top 72. They are created after global placement, before the chains are
stitched, with:

* CLK on the net of the nearest functional register's domain ahead of any
  inferred clock gate, so that the tree builder balances them as sinks and
  they clock in every mode;
* RESET_B on that register's reset, or on the group's tie-high where its
  reset is tied;
* SCE on that register's scan enable, D tied low, and Q into the scan chain
  of their clock.

An ECO that uses a spare register connects its D and Q by metal. The clock
tree and the chains stay as they are, since the register is already a sink
and a chain member, and the chain then shifts the ECO's state at that
position, which test patterns must allow for. Where the new logic has no
reset, the ECO ties the register's reset to the group's tie-high. A
register that must load on an enable takes a spare multiplexer as its hold
loop, or moves its CLK pin onto a leaf net of that gate within the fanout
limit of 8, which changes that leaf's load only.

ECO 1 on these spares takes four spare registers on ``clk_core`` near the
ring node, with their CLK pins on leaves of the read-data clock gate and
their resets tied high, and the 11 gates that ECO 1 connected. The release
1.3 record maps it onto the routed top's spares with their distances to
``read_data[20]``.

6 What holds
============

The outlines and die areas, the routed utilization within two points of
52% (channel) and 54% (top), the channels of at most 30 um between
partitions, clock insertion and skew, the IR drop sum, scan shift through
every chain, the port budgets and the thread counts (8 and 6) stay as in
release 1.2. The spare registers add about 5,400 um2 of cells to the
channel (1.3% of its cell area) and 4,600 um2 to the top.

7 Layout
========

Run 21 lays out both levels with this plan, and both sign off (the run 21 record). The
result FIFO's read register ``res_data`` stays by its read multiplexer, since drawn to its
pins it left two top-to-channel paths short of the +0.15 ns margin in run 19 (review row
R85). Every boundary path holds that margin in run 21, the closest by 0.079 ns.
