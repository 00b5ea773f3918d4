..
   ---------------------------------------------------------------------------
   clocking.rst
   Clocks, resets and clock stops for the chip
   ---------------------------------------------------------------------------

######################################
Intrados-LPM Clocking and Reset Note
######################################

1 Design
========

Intrados-LPM runs on six functional clocks and one test clock. The top,
``intrados_lpm``, runs on ``clk_core`` from the chip PLL and on ``clk_ring``
from the register ring. Each of the four channel partitions (``u_channel0`` to
``u_channel3``, each an instance of ``lpm_channel``) runs its thread engine on
the clock of its own RLDRAM controller (``mclk0`` to ``mclk3``) and its
``clk_core`` side on the top's gated ``clk_core``. All these clocks are
asynchronous to each other, and every crossing between them is synchronized
inside the block. The crossings between a channel's ``mclk`` and ``clk_core``
lie inside the channel. ``clk_scan`` replaces every clock at its root in shift
mode.

Each root is a test multiplexer followed, where the domain can idle, by a
latch-based clock gate. A branch taken ahead of the gate clocks the logic that
wakes, stops and gates the domain. The chip reset ``rst_n`` is the only reset
pin. Each domain releases it through its own two-stage synchronizer, and the
top makes a reset for each channel from ``rst_n`` and a register that the ring
writes.

The structure is that of the Intrados-LPM Specification, sections 7 and 8.
Measured figures come from the routed layouts of run 21 at both levels, except
where a table or row names an earlier run.


2 Clocks and roots
==================

2.1 Clocks
----------

The clocks and their pins are listed in the following table. Positions are
those of the routed top of run 12, in microns from the block's lower left
corner, and every pin lies on the die edge.

================  ==========  ===========  ================  ==============================
Clock             Period      Source       Pin               Domain
================  ==========  ===========  ================  ==============================
``clk_core``      7.143 ns    chip PLL     north, Metal4,    top logic, each channel's
                                           x 1904.16         ``clk_core`` side
``mclk0``         7.143 ns    controller   south, Metal4,    thread engine of
                              0            x 748.80          ``u_channel0``
``mclk1``         7.143 ns    controller   south, Metal4,    thread engine of
                              1            x 960.96          ``u_channel1``
``mclk2``         7.143 ns    controller   south, Metal4,    thread engine of
                              2            x 2468.16         ``u_channel2``
``mclk3``         7.143 ns    controller   south, Metal4,    thread engine of
                              3            x 2680.32         ``u_channel3``
``clk_ring``      40 ns       register     west, Metal3,     ring node
                              ring         y 1493.52
``clk_scan``      50 ns       test pin     north, Metal4,    every root, shift mode only
                                           x 1953.12
================  ==========  ===========  ================  ==============================

``u_channel1`` and ``u_channel3`` are mirrored, so ``mclk1`` and ``mclk3`` enter
near the west ends of their channels.

Every SDC defines each clock with a duty cycle of 50%, and only rising edges
clock registers. The root gates are latch based, so a chip clock whose duty
cycle departs from 50% must be checked against the pulse-width slack of
section 8.

2.2 Roots and gates
-------------------

The roots are listed in the following table. Each multiplexer is an
``lpm_clock_mux`` (``sg13g2_mux2_2``) that selects ``clk_scan`` when
``test_mode`` is 1. Each gate is an ``lpm_clock_gate`` (``sg13g2_slgcp_1``)
whose test enable is ``test_mode``, followed by a ``sg13g2_buf_16`` that
drives the first wire of the tree.

=====================  ==================================  ==================================  ==================================
Root                   Multiplexer                         Gate                                Branches
=====================  ==================================  ==================================  ==================================
top ``clk_core``       ``u_clock_reset_ctrl.u_core_mux``   ``u_clock_reset_ctrl.u_core_gate``  Ungated: wake, stop and
                                                                                               gate-enable logic. Gated: the
                                                                                               rest of the top, the 40 gates
                                                                                               that synthesis inferred, and the
                                                                                               four channels' ``clk_core`` pins.
top ``clk_ring``       ``u_clock_reset_ctrl.u_ring_mux``   none, the ring node forwards        The ring node.
                                                           every packet
channel ``mclk``       ``u_chan_ctrl.u_mclk_mux``          ``u_chan_ctrl.u_mclk_gate``         Ungated: ``chan_ctrl``'s stop,
                                                                                               wake and gate-enable logic and
                                                                                               the stop acknowledge
                                                                                               (``stop_done``). Gated: the
                                                                                               thread engine, the three context
                                                                                               SRAMs and 19 of the channel's
                                                                                               28 inferred gates.
channel ``clk_core``   none                                none                                The ``clk_core`` side of the
                                                                                               channel, the FIFO ends there,
                                                                                               ``res_fifo``'s read register,
                                                                                               the acknowledge's synchronizer
                                                                                               and the other 9 inferred gates.
=====================  ==================================  ==================================  ==================================

The channel's ``clk_core`` pin is driven from the top's gated tree, which
carries ``clk_scan`` in shift mode, so the channel needs no multiplexer or gate
on it. ``mclkN`` has no cell at the top. Its pin is wired across the 25.2 um
south strip straight to the ``mclk`` pin of its channel.

The top's ``clk_core`` multiplexer and gate and its ``clk_ring`` multiplexer
stand on the rows next to their pins. In the channel the multiplexer and the
gate stand next to the ``mclk`` pin, with the gate's ``sg13g2_buf_16`` beside
them, and antenna repair leaves the gate in place (review row R54).

The tree of the channel's ungated ``mclk`` branch starts beside the
multiplexer, because a tree at its registers' centre, 920 um north, put
0.21 pF on the multiplexer's output, and the multiplexer's 0.57 ns at 0.68 ns
of slew then lay ahead of every ``mclk`` register in both modes (run 17
record). ``clk_scan`` reaches the multiplexer from its pin among the pins to
the top, about 1,700 um away, through three ``sg13g2_buf_16``, one at the pin
and two about 570 um apart. The buffers are spaced this widely because six of
them 250 um apart took 0.93 ns at the slow corner, mostly in their own delay
(run 17 record).

The inferred gates of both levels take ``scan_en`` on their test enable (the
scan stage moves them there), so they are open in shift mode.

2.3 Trees
---------

The top's ``clk_core`` tree is built by the flow's clock-tree stage as the
Intrados-LPM Specification, section 7.2, describes. The root gate and every
inferred gate stand at the root, each branch is a tree of ``sg13g2_inv_16``
over the eight core columns that its registers fill, the channels'
``clk_core`` pins hang on two trunks along their north edges, and delay cells
bring every leaf to within 0.25 ns of the latest, counting each channel's own
latency from its timing view. The ungated branch is balanced to the gated
tree in the same way, because its registers meet ports (``req_valid``).

The ``clk_ring`` tree, the clusters below each leaf of the top's ``clk_core``
columns, and the channel's ``mclk`` and ``clk_core`` trees are built by the tree
builder, with its insertion delay off in the channel. A tree-builder net that
drives more than eight clock pins gets a level of buffers in groups of eight,
for the kit's fanout limit. The tree builder takes the strongest buffer of its
list for its root and sink buffers. The top's list starts at ``sg13g2_buf_8``
(832 buffers, 19,828 um2 in run 21), and the channel's at ``sg13g2_buf_16``.

In the channel the registers that hang straight on a root's net, ahead of the
``mclk`` root gate (``chan_ctrl``'s stop, wake and gate-enable logic and
``stop_done``) and on the ``clk_core`` pin (``res_fifo``'s read side, the
acknowledge synchronizer and the other registers without an inferred gate),
are taken off that net while the tree builder runs. Each group then gets a
tree of ``sg13g2_buf_16`` of its own, and delay cells bring it to within
0.25 ns of the rest of its clock.

The tree builder puts each inferred gate level with the registers, which
leaves the registers behind a gate up to about 0.8 ns after the others (run 13
record). Each inferred ``mclk`` gate is therefore hoisted. It takes its clock
from the tree net behind the same root gate that arrives early enough for the
gate's own latency, with a load to spare under the fanout limit, through a
``sg13g2_buf_16`` beside that net's driver. A net's last free load goes to a
further ``sg13g2_buf_16`` that offers eight more. A hoisted gate whose furthest
load lies beyond 60 um drives it through a ``sg13g2_buf_16`` beside the gate,
because gate ``_29286_``, held to the port strip south of ``u_ctx_next``, left
its 23 registers 0.31 ns after the latest of the others on routed wires (run 18
record). Delay cells then bring the mean of each hoisted gate's registers to
within 0.1 ns of the mean of the registers behind no inferred gate.

The controller command registers (``mc_cmd_wdata``, ``mc_cmd_addr``,
``mc_cmd_tag``) take no inferred gate, so that they sit near the mean arrival
like the other port registers. The read clocks of the three context SRAMs are
taken ahead of any balancing delay buffers of the tree builder.
``u_ctx_next``'s read clock (``B_CLK``) is taken a further 0.5 ns ahead,
because its read data leaves the SRAM 5.6 ns after the clock at the slow
corner (run 17 record).

2.4 Gate enables
----------------

The gates close only after an idle count, and the latch of
``sg13g2_slgcp_1`` takes the enable only while the clock is low, so a gate
never cuts a pulse. The conditions are given in the following table. The
Intrados-LPM Specification, section 7.3, defines idle at each level.

==================  ================================================  ===============================================
Gate                Opens on                                          Closes after
==================  ================================================  ===============================================
top ``clk_core``    ``req_valid``, sampled on the ungated branch,     16 ``clk_core`` cycles with nothing pending,
                    or a ring access                                  if CONTROL[8] is 1
channel ``mclk``    a ``dsp_fifo`` entry, or a change of the          16 ``mclk`` cycles idle
                    synchronized ``stop_req``
==================  ================================================  ===============================================

Each enable register resets to 1, so every gate is open while its domain is
in reset. ``req_ready`` is low while the top's gate is closed, and the host
must therefore raise ``req_valid`` without waiting for ``req_ready``. While the
top's gate is closed, the channels' ``clk_core`` pins receive no clock.


3 Crossings
===========

Every signal that crosses between clocks passes one of the synchronizers in
the following table. Each ``lpm_sync`` has two stages, and both stages are
cleared by the reset of their own side.

================================  ==================  ==================  ===============================================
Signal                            From                To                  Synchronizer
================================  ==================  ==================  ===============================================
``stop_req`` (as ``stop_seen``)   ``clk_core``        ungated ``mclk``    ``u_chan_ctrl.u_stop_sync``
``dsp_fifo`` holds an entry       ``clk_core``        ungated ``mclk``    ``u_chan_ctrl.u_wake_sync``
gated ``mclk`` side out of reset  gated ``mclk``      ``clk_core``        ``u_chan_ctrl.u_mclk_up_sync``
stop acknowledge (``stop_done``)  ungated ``mclk``    ``clk_core``        ``u_chan_ctrl.u_stop_ack_sync``, whose output
                                                                          is the ``stop_ack`` pin
``dsp_fifo`` write pointer        ``clk_core``        gated ``mclk``      ``u_dsp_fifo.g_wr_pointer_sync``, Gray
``dsp_fifo`` read pointer         gated ``mclk``      ``clk_core``        ``u_dsp_fifo.g_rd_pointer_sync``, Gray
``res_fifo`` write pointer        gated ``mclk``      ``clk_core``        ``u_res_fifo.g_wr_pointer_sync``, Gray
``res_fifo`` read pointer         ``clk_core``        gated ``mclk``      ``u_res_fifo.g_rd_pointer_sync``, Gray
``res_fifo`` read word            gated ``mclk``      ``clk_core``        ``u_res_fifo.g_read_register``, loaded once the
                                                                          write pointer has crossed
ring access pending               ``clk_ring``        ungated             ``u_clock_reset_ctrl.u_ring_wake_sync``
                                                      ``clk_core``
ring request toggle               ``clk_ring``        gated ``clk_core``  ``u_ring_node.u_request_sync``
ring acknowledge toggle           gated ``clk_core``  ``clk_ring``        ``u_ring_node.u_ack_sync``
================================  ==================  ==================  ===============================================

FIFO words are read only after their write pointer has crossed, and ring
address and data are held stable across their toggle handshake. ``res_fifo``'s
read register loads the next slot in every cycle in which the synchronized write
pointer shows that slot filled, so it holds the word at the read pointer
whenever the FIFO is not empty. It has no reset, and while the FIFO is empty it
keeps its last word with ``res_valid`` at 0.

Every channel output that the top samples on ``clk_core`` therefore leaves from
a ``clk_core`` register in the channel: ``dsp_ready``, ``res_valid``, ``res_data``
and ``stop_ack``. The top passes each ``stop_ack`` through a two-stage
synchronizer of its own (``u_clock_reset_ctrl.g_channel[N].u_ack_sync``),
although both of its ends are on ``clk_core``, so the acknowledge takes four or
five ``clk_core`` edges from ``stop_done`` to the top's sequencer. Both levels'
func SDCs bound every path between two clocks to 5.0 ns with
``-ignore_clock_latency`` and drop hold between them. The channel's timing view
then carries no ``mclk`` latency into the top's ``clk_core`` paths.


4 Resets
========

4.1 Synchronizers
-----------------

Each ``lpm_reset_sync`` asserts its output as soon as its input falls and
releases it on the second edge of its clock after the input rises (the third
if the first stage resolves late). ``test_mode`` holds every output inactive.
The synchronizers are listed in the following table.

=======  ==============================================  ============================  ==============================================
Level    Instance                                        Clock                         Releases
=======  ==============================================  ============================  ==============================================
top      ``u_clock_reset_ctrl.u_reset_sync_core``        a leaf of the gated           the top's logic on the gated tree, the
                                                         ``clk_core`` tree             channel sequencers and ``stop_ack``
                                                                                       synchronizers
top      ``u_clock_reset_ctrl.u_reset_sync_wake``        ungated ``clk_core`` branch   the wake, idle count and gate enable
top      ``u_clock_reset_ctrl.u_reset_sync_ring``        ``clk_ring`` root             the ring node
channel  ``u_chan_ctrl.u_core_reset_sync``               ``clk_core`` pin              the ``clk_core`` side, with the write end
                                                                                       of ``dsp_fifo``, the read end of
                                                                                       ``res_fifo`` and the acknowledge's
                                                                                       synchronizer
channel  ``u_chan_ctrl.u_mclk_reset_sync``               gated ``mclk``                the thread engine, with the other FIFO ends
channel  ``u_chan_ctrl.u_branch_reset_sync``             ungated ``mclk`` branch       ``chan_ctrl``'s stop, wake and gate-enable
                                                                                       logic and ``stop_done``
=======  ==============================================  ============================  ==============================================

Each synchronizer is clocked from the tree that clocks the flops it releases,
so recovery is timed at the slow corner and removal at the fast corner against
the clock that those flops see. Both SDCs give the ``rst_n`` pin a 5.0 ns
bound with ``-ignore_clock_latency`` and no hold check, because only the
synchronizers time its release.

4.2 Channel reset
-----------------

The top drives each channel's ``rst_n`` pin with ``rst_n`` AND NOT that
channel's reset bit. The bit is a gated ``clk_core`` register in
``clock_reset_ctrl``, set only by the sequence of section 6. In shift mode
``test_mode`` holds the channel's ``rst_n`` pin at ``rst_n``, because the
reset bit shifts with its chain. A channel reset thus asserts and releases
like the chip reset, for that channel's three domains alone. The top's
``clk_core`` and ``clk_ring`` domains are reset only by ``rst_n``.

4.3 Lengths and release order
-----------------------------

The minimum length of each reset is given in the following table (Intrados-LPM
Specification, section 8.2).

=================  ====================================================================
Reset              Minimum length
=================  ====================================================================
``rst_n``          low for 100 ns
channel reset      16 ``clk_core`` cycles (114.3 ns), and until the top's synchronizer
                   shows ``stop_ack`` low
=================  ====================================================================

Assertion needs no clock. Release needs a running clock in each domain, and no
order between domains is imposed. A domain whose clock does not run stays in
reset. Each crossing stays closed until both of its sides have left reset, so
the ports open in the following order after ``rst_n`` rises.

1. Every root gate is open, since its enable register resets to 1 and the
   top's gate is also held open while its gated domain is in reset.
2. Each domain leaves reset on the second or third edge of its own clock.
3. ``req_ready`` rises once the top's gated ``clk_core`` logic has left reset.
4. A channel's ``dsp_ready`` and ``res_valid`` can rise only after its gated
   ``mclk`` side has left reset and that news has crossed to its ``clk_core``
   side (two more ``clk_core`` edges).
5. A ring packet is taken when its valid is sampled at the fourth
   ``clk_ring`` edge after ``rst_n`` rises or later. A ring request waits in
   its handshake until the top's ``clk_core`` logic has left reset.

After a channel reset the release runs in the same order for that channel
alone. Because ``stop_req`` is still high, the channel raises ``stop_ack``
again once its gated side has left reset and found itself idle. The top ends
the sequence when its synchronizer shows the new ``stop_ack``.


5 What the chip must supply
===========================

5.1 Functional clocks
---------------------

The chip must supply the functional clocks as the following table shows. Host
and ring budgets count from the mean arrival of the clock at the top's port
registers, so the chip's clock tree must treat the ``clk_core`` and
``clk_ring`` pins as sinks with the insertion that the top's delivered
boundary SDC states for each clock and corner. Controller budgets count from
the ``mclkN`` pin itself.

==============  ==========  ===================================  ================================================
Clock           Frequency   Budgets in the func SDC              Reference point
==============  ==========  ===================================  ================================================
``clk_core``    140 MHz     host ports 3.6 ns in and out         mean arrival at the top's port registers
``mclkN``       140 MHz     controller N inputs 2.9 ns, outputs  the ``mclkN`` pin
                            2.5 ns, minimum 0 ns both ways
``clk_ring``    25 MHz      ring ports 16 ns in and out          mean arrival at the top's port registers
==============  ==========  ===================================  ================================================

Every SDC carries 0.2 ns of setup and 0.05 ns of hold uncertainty on each
clock and 5% OCV derates. The chip's jitter on each clock must fit within
that uncertainty. ``mclkN`` must be no slower than ``clk_core``, because the
lookup rate of the Intrados-LPM Specification, section 5, assumes it.

5.2 Controller clocks and ports
-------------------------------

Each controller sends its ``mclkN`` with its data, and the registers behind
the controller ports sit inside the channel, so the budgets count from the
``mclkN`` pin at the block's edge. Any skew between that pin and the
controller's own registers, and the wires between them, must fit in the
budgets. The controller must meet the following.

* ``mcN_cmd_ready``, ``mcN_rd_valid``, ``mcN_rd_tag`` and ``mcN_rd_data`` are
  valid at the block's pins no later than 2.9 ns after the rising edge of
  ``mclkN`` at its pin, and do not change before that edge (minimum input
  delay 0 ns).
* The command outputs reach the block's pins no later than
  7.143 - 2.5 - 0.2 = 4.443 ns after the launching edge at the ``mclkN`` pin,
  at the slow corner with OCV, and do not change until 0.05 ns after the next
  edge. The controller's setup and wire must fit in the remaining 2.5 ns, and
  its hold requirement, referred to the ``mclkN`` pin, must be 0 ns or less.

The channel itself is built to 3.1 ns on its inputs and 2.9 ns on its
outputs, which leaves 0.2 ns and 0.4 ns for the south strip between its pins
and the block's. Read-input hold is repaired inside the channel, next to the
port registers, so the controller need add no delay. Section 8 gives the
slack that the layouts leave.

5.3 Clock stops and test controls
---------------------------------

The rules on stopping clocks are the following.

* ``mclkN`` must run while its channel is out of chip reset. It may stop
  during ``rst_n``, and the channel then leaves reset when the clock returns.
  A lookup or write that ``dispatch`` gives a channel before its ``mclkN``
  runs waits for that clock, so every ``mclkN`` must run before the host
  sends requests.
  A stop, reset or restart of a channel whose ``mclkN`` has stopped does not
  finish until the clock returns (Intrados-LPM Integration Notes, section 2).
* ``clk_core`` and ``clk_ring`` must run for the block to leave reset and to
  answer the ring. The block gates ``clk_core`` itself when idle.
* ``test_mode`` changes only while ``rst_n`` is low or every clock is
  stopped, because the root multiplexers can glitch while they switch.
* In func mode ``test_mode``, ``scan_en`` and ``clk_scan`` are held at 0. The
  func SDCs assume all three by case analysis.

5.4 Shift mode
--------------

In shift mode the chip must hold ``test_mode`` and ``scan_en`` at 1 and
``rst_n`` at 1, run ``clk_scan`` at 20 MHz or slower, and hold ``mclk0`` to
``mclk3`` low. ``rst_n`` must stay high because the stages of every reset
synchronizer are reset by it and sit on the chains. The shift SDC assumes the
held ``mclkN``, because each channel's timing view, written in func mode,
does not show ``clk_scan`` passing its ``mclk`` multiplexer. ``clk_core`` and
``clk_ring`` reach only their multiplexers, which block them in shift mode,
so they may run or stop. The scan ports are timed to 15 ns (30% of the
``clk_scan`` period) in and out, from the mean ``clk_scan`` arrival at the
port registers.


6 Stop and restart at the ring
==============================

A channel is stopped, reset and restarted by ring writes to CONTROL, and the
ring master follows the sequence in STATUS (Intrados-LPM Interface, section
5.3). The ring master keeps one request outstanding, and each request is
answered within 16 ``clk_ring`` cycles. A ring write takes effect at the
``clk_core`` edge where the top sees it. The steps for channel N are listed in
the following table, with the STATUS bits of the channel (stopped, in reset,
out of service, running) after each step.

====  ===========================  ==============================================================  =======
Step  Ring access                  Block                                                           STATUS
====  ===========================  ==============================================================  =======
1     write CONTROL[N] = 1         ``dispatch`` sends the channel nothing more from that edge.     0 0 0 0
                                   Writes for it wait in ``write_buf``.
2                                  ``stop_req`` rises once no transfer to the channel is pending,  0 0 0 0
                                   at least two ``clk_core`` cycles after the last one.
3                                  The channel finishes its threads, results and write commands,   0 0 0 0
                                   then sets ``stop_done`` on its ungated branch, which its
                                   synchronizer passes to ``stop_ack``. Its gate closes 16 idle
                                   ``mclkN`` cycles later.
4     read STATUS until stopped    The top sees ``stop_ack``, a zero count and an empty            1 0 0 0
                                   ``res_fifo``, held for four ``clk_core`` cycles.
5     write CONTROL[4+N] = 1       The channel's ``rst_n`` pin is held low for 16 ``clk_core``     0 1 0 0
      (optional)                   cycles and until the top sees ``stop_ack`` low. The reset bit
                                   reads 1 from here to step 7.
6                                  The reset releases, ``stop_req`` stays high, and the top        0 0 0 0
                                   waits for ``stop_ack`` to rise again.
7     read CONTROL until bit       ``stop_ack`` is seen. The channel is stopped again.             1 0 0 0
      4+N is 0
8     write CONTROL[N] = 0         ``stop_req`` falls. The channel opens its gate and clears       0 0 0 0
                                   ``stop_done``, and ``stop_ack`` follows. When the top sees it
                                   low, ``write_buf`` replays the writes held for the channel.
9     read STATUS until running    ``dispatch`` uses the channel again.                            0 0 0 1
====  ===========================  ==============================================================  =======

A reset bit written while the channel runs starts at step 1 and goes on to step
5 once the channel is stopped. If the drain has not finished within 4,096
``clk_core`` cycles (counted only while ``res_fifo`` is empty at the top's
end), the reset asserts at step 5 anyway. The outstanding lookups are then
added to LOSTN, and the channel stays stopped and out of service
(STATUS 1 0 1 0) until the host writes RELEASE[N] = 1. The host must reset the
controller, or see it idle, before that write. The outcome of every other ring
write during a sequence is given in the Intrados-LPM Interface, section 6.2.

Steps 3, 6 and 8 need ``mclkN`` running, since ``stop_done`` and the
channel's reset synchronizers are clocked by it. Every crossing in the sequence
passes a two-stage synchronizer, so each hand-over takes two or three edges of
the receiving clock, and the acknowledge passes two (section 3). The drain of
step 3 lasts until every walk in flight has ended, so its length depends on the
controller's read latency and on ``mcN_cmd_ready``.


7 Shift-mode clocking of the scan chains
========================================

In shift mode every root multiplexer passes ``clk_scan`` and every gate is held
open. ``clk_scan`` enters at the north edge and is buffered by a
``sg13g2_buf_16`` behind its pin and a ``sg13g2_buf_8`` for each channel's
``clk_scan`` pin. It reaches the top's registers through the ``clk_core`` and
``clk_ring`` multiplexers, each channel's ``clk_core`` side through the top's
gated ``clk_core`` tree, and each channel's ``mclk`` side through the
channel's own multiplexer. The 20 chains are listed in the following table,
with their lengths in the final netlists of run 21.

===============  =======  =================================  ====================  ==========
Chains           Level    Root in shift mode                 Clock in func mode    Registers
===============  =======  =================================  ====================  ==========
0, 1, 2          top      top ``clk_core`` multiplexer       ``clk_core``          1,066 each
3                top      top ``clk_ring`` multiplexer       ``clk_ring``          143
4N+4, 4N+5       channel  channel's ``mclk`` multiplexer     ``mclkN``             776 each
4N+6             channel  channel's ``mclk`` multiplexer     ``mclkN``             775
4N+7             channel  top ``clk_core`` multiplexer,      ``clk_core``          852
                          through the top's gated tree
===============  =======  =================================  ====================  ==========

The scan shift simulation of run 21 passes through every chain on the final
netlists, 16,057 registers in all. No chain crosses a root. Each chain is
stitched after placement, in bands of twenty rows, and each synchronizer's
first stage is stitched next to its second stage, so that the chain adds no
load between them.

The roots of a level reach their registers at different times in shift mode.
Within a channel the ``clk_core`` side shifts on the copy of ``clk_scan`` that
the top's gated tree brings to the ``clk_core`` pin, and the ``mclk`` side on
the copy that enters at the ``clk_scan`` pin and crosses the channel to the
``mclk`` multiplexer (section 2.2). Each shift SDC therefore drops hold from
the registers of one root into the functional D pins of the scan flops of
another. While ``scan_en`` is 1 every scan flop loads its scan input, so those
paths carry nothing that a chain shifts. ``make lpm_channel-scan-enable``
checks that every scan flop's enable reaches ``scan_en`` through buffers only
(Intrados-LPM Design Review, row R36). The scan paths and every setup check
stay timed.

At the top the shift port budgets count from the mean ``clk_scan`` arrival
over all of the level's registers, and in func from the mean of one clock's
registers. A port that func times from an early clock therefore misses hold in
shift by about the difference of the two means, and the clock-tree stage gives
such ports delay cells (``sg13g2_dlygate4sd3_1``, and ``sg13g2_buf_2`` for the
last part of a deficit) next to their port buffers, counted from the func slack
less the difference of the means. The channel's shift SDC names the
``clk_core`` pin's copy of ``clk_scan`` as a clock of its own, ``clk_scan_core``,
so that the ports of each side count from the mean of their own side's
registers. The channel's clock-tree stage measures the ports' shift hold at
slow and fast in a shift-mode session for each corner and gives cells only to
a port that still misses. The cells and margins are given in the following
table.

=======  ===========================================  ==========  ==============================  ======
Level    Ports                                        Margin      Cells                           Run
=======  ===========================================  ==========  ==============================  ======
channel  every port, each side from its own mean      0 ns        0                               20
top      host, ring and scan ports                    0.25 ns     227 on 178 ports                12
=======  ===========================================  ==========  ==============================  ======

The top's margin is the wider, because flat timing counts the channels'
registers into the mean and the top's views do not.

Only shift is constrained. Capture (``test_mode`` at 1 and ``scan_en`` at 0)
has no SDC and has not been timed.


8 Measured figures
==================

8.1 Top level
-------------

The figures of the top level are given in the following table. Those of the
clock insertion check (``make clock-insertion``) are late arrivals at the slow
corner with OCV, measured from the block's pins across both levels, with the
channel's final netlist and parasitics. The others come from the top's
sign-off, in which each channel is its timing view. A mean arrival is taken
over every register of the top on the clock. The mean arrivals that the host
and ring budgets count from are stated, for each clock and corner, in the top's
delivered boundary SDCs alone.

====================================================  ========  ==========  =========  ======
Figure                                                Corner    Measured    Limit      Run
====================================================  ========  ==========  =========  ======
``clk_core`` insertion, latest register               slow      2.589 ns    2.7 ns     21
``clk_core`` skew over all its registers              slow      0.387 ns    0.6 ns     21
``mclkN`` insertion, pin to latest register           slow      2.063 ns    4.6 ns     21
``mclkN`` skew over all its registers                 slow      0.365 ns    0.6 ns     21
``clk_ring`` insertion, latest register               slow      1.280 ns    none       21
``clk_ring`` skew                                     slow      0.196 ns    0.6 ns     21
``clk_core`` port-register skew                       slow      0.176 ns    0.5 ns     21
``clk_ring`` port-register skew                       slow      0.158 ns    1.2 ns     21
``clk_scan`` port-register skew, shift                slow      0.807 ns    1.5 ns     21
clock slew, worst register clock pin                  typ       69.6 ps     150 ps     21
fanout, worst pin, clock nets included                slow      6           8          21
pulse-width slack, worst                              slow      3.165 ns    0          21
recovery slack, worst                                 slow      3.179 ns    0          21
removal slack, worst                                  fast      0.158 ns    0          21
controller inputs, setup slack (``mcN_cmd_ready``)    slow      0.723 ns    0          12
controller outputs, setup slack (``mcN_cmd_wdata``)   slow      0.346 ns    0          12
====================================================  ========  ==========  =========  ======

Every timing check of the top's sign-off passes in run 21 (setup +0.056 ns at
slow, hold +0.039 ns at fast, shift hold +0.105 ns at slow and +0.042 ns at
fast).

Flat timing across both levels (``make flat-timing``) passes func and shift at
both corners in run 21. Every path across a channel boundary holds the
+0.15 ns margin. The closest is +0.229 ns, from the top's reset controller to
the channel's clock gate ``_29772_`` in ``u_channel3``.

8.2 Channel
-----------

The figures of the channel are given in the following table. They come from
the channel's own sign-off, in which ``mclk`` and ``clk_core`` are the
channel's pins. A port register's skew is its distance from the mean arrival
over every register of its clock. The mean arrivals that the channel's port
budgets count from are stated, for each clock and corner, in the channel's
delivered boundary SDCs.

====================================================  ========  ==========  =========  ======
Figure                                                Corner    Measured    Limit      Run
====================================================  ========  ==========  =========  ======
``mclk`` port-register skew                           slow      0.182 ns    0.5 ns     21
``mclk`` port-register skew                           typ       0.120 ns    0.5 ns     21
``clk_core`` port-register skew                       slow      0.128 ns    0.5 ns     21
clock slew, worst register clock pin                  typ       105.4 ps    150 ps     21
====================================================  ========  ==========  =========  ======

In shift mode the ports of each side count from their own side's mean
(section 7). The channel's sign-off of run 21 passes every check, with setup
+0.002 ns at slow, hold +0.046 ns at fast and shift hold +0.046 ns at fast, and
its summary gives a port skew of 0.182 ns. The setup figure is the channel's
own ``mclk`` path into the issue picker's ``request[6]``. The clocks check
judges port-register skew in both modes, and the slack check judges pulse
width, recovery and removal.


9 Open items
============

The following clocking and reset items are open on release 1.3, the layout of
run 21.

* Of the four mutants that survive the top's bench, three remove a reset:
  ``gate_enable``, ``s3_drain`` and the finish picker's ``cand_valid``. Each is
  a register whose clock runs while its domain is held in reset, so it loads a
  defined value before the domain leaves reset.
* The delay cells that balance the hoisted ``mclk`` gates (section 2.3) are
  sized on placement estimates.
* The testbench stops an ``mclkN`` outside ``rst_n`` only during a drain. Its
  test ``model_cases`` holds ``mclk0`` from two to four edges after controller
  0 takes the drain's last write and checks that the stop waits for the clock,
  and it passes in the channel's sign-off bench of run 21. A controller clock
  stopped while its channel is already stopped has not been simulated.

The other open items, among them the answer-time bound of the Intrados-LPM
Specification, section 5.2, are listed in the Intrados-LPM Integration Notes,
section 11.
