Run 13: channel clock plan, measured shift-mode hold and the top's late enables
===============================================================================

Both levels were laid out again on the RTL of commit ``59825c6``, which this run does not
change, with the flow of this run's commit (channel: 8 threads to global route, 6 for the
ECO rounds; top: 8 threads). Trials at the clock-tree stage and at global route came first,
each judged before the next; the channel's layout is the run listed as 13 in the table of
runs.

Channel clocks
--------------

Run 12 left three clock classes open in the channel: port skew (``mclk`` 0.604 ns,
``clk_core`` 0.656 ns against 0.5 ns), shift-mode output hold (-0.60 ns on 34 outputs) and
shift-mode port skew (``clk_scan`` 2.061 ns against 1.5 ns). An analysis of the routed run-12
channel, every register's clock arrival at the slow corner, gave their causes:

* The tree builder, with its insertion delay off, hangs each inferred gate level with the
  registers, so the registers behind a gate arrive 0.6 to 0.8 ns after the others. The
  controller command registers (``mc_cmd_wdata``, ``mc_cmd_addr``, ``mc_cmd_tag``) sit behind
  gates, at 3.1 ns against a mean of 2.5 ns. The ``clk_core`` registers without a gate
  (``res_fifo``'s read side) hang on the root's first level at 0.51 ns, against 1.08 to
  1.29 ns behind the gates.
* ``clk_scan`` runs unbuffered from its pin among the top pins to the ``mclk`` multiplexer,
  1,700 um away: 0.78 ns to the multiplexer's input and 0.67 ns through it, against 0.24 ns
  for ``mclk``.
* Antenna repair at global route sets every cell to PLACED before it legalizes, and moved the
  ``mclk`` root gate, which belonged to no group of the port strip's region, 250 um north.

The attempts, at the clock-tree stage (placement estimates, slow corner, skew over all
registers of a clock) unless a global route is named:

======  ======================================================  ===============  ===============  ================
Trial   Change                                                  ``mclk``         shift skew       Verdict
======  ======================================================  ===============  ===============  ================
a       insertion delay on, ungated branch taken off the net    mean 3.81 ns     2.71 ns          rejected
b       no gate on the gated ``mclk``, insertion delay off,     mean 2.37 ns,    1.67 ns          overflow 200 to
        registers on root nets taken off, ``clk_scan`` fed      skew 0.175 ns                     1,769 at global
                                                                                                  route
c       as b, root next to the ``clk_scan`` pin                 mean 2.83 ns     0.66 ns          overflow 84 to
                                                                                                  196
d       as b, ``clk_core`` held to 1.75 ns                      mean 2.41 ns     1.35 ns          breaks the top's
                                                                                                  2.7 ns insertion
e       gates kept, command registers ungated, root nets        mean 2.51 ns     1.79 ns          adopted
        taken off, ``clk_scan`` fed                                              (sign-off)
======  ======================================================  ===============  ===============  ================

Trial b removed 1,500 enables into multiplexers. Their cells round the port strip's
registers went north with the new data, and each bit crossed ``u_ctx_next`` twice; keeping
the cells that feed a strip register's own output in the strip brought the crossing nets back
from 353 to 221, but the global route still overflowed over ``u_ctx_next`` and setup fell to
-1.2 to -1.8 ns there. Trial c cured the shift-mode skew, but put 0.5 ns on ``mclk``, and the
read inputs' hold cells crowded the strip's east end. Trial d met the skew limit but would have
put the top's ``clk_core`` insertion over its 2.7 ns budget.

The layout of this run uses trial e. Every register that hangs straight on a root's net (14
on the ungated ``mclk`` branch, 40 on the ``clk_core`` pin) is taken off while the tree builder
runs and gets a tree of its own, padded to within 0.25 ns of the rest of its clock (nine
delay cells). ``clk_scan`` reaches the ``mclk`` multiplexer through six ``sg13g2_buf_16``.
Fixed cells join their region's group, and antenna repair restores their status.

Shift-mode hold
---------------

The delay cells for shift-mode hold are counted from slack measured in a session of their own
that reads the shift SDC, in up to three rounds, with ``sg13g2_buf_2`` for the last part of a
deficit (``flow/shift_hold.tcl``). In this run ``dsp_ready``, ``res_valid`` and
``stop_ack`` each took two ``sg13g2_dlygate4sd3_1`` in the first round (-0.875 ns of slack at
slow before them), and 180 cells went in over all ports. Shift-mode hold passes at every
corner in sign-off.

Setup repair and ECO
--------------------

Repair aims 0.1 ns past zero after placement. ``remove_buffers`` after a global route stopped
with a segmentation fault in the router's net removal (``dbNet::mergeNet``) in the channel, as
at the top in run 11, so the rebuffer chains wait for the ECO stage. Three ECO rounds ran on
the routed database:

1. Setup fell from -0.087 to -0.587 ns: repair put a size-1 buffer on a long wire from a
   ``u_ctx_next`` read output (0.66 ns on 0.09 pF). The ECO stage now takes no size-1 buffer.
2. -0.096 ns on two endpoints, and four ``u_ctx_next`` read outputs over their pin's 64 fF (up
   to 135.8 fF, channel sign-off). Repair at global route had removed the buffers that
   placement put at B_DOUT[16], [18] and [19], so the SRAM drove the whole net to the command
   address registers. Moving two buffers that legalization had left away from their pins did
   not reach those three.
3. An SRAM output whose furthest load lies beyond 120 um gets a buffer next to its pin again
   (five inserted): setup +0.083 ns and no capacitance violator.

====================  ============  ============  ============  ============
Figure                Placement     Clock tree    Global route  After ECO
====================  ============  ============  ============  ============
setup WNS (ns)        +0.179        +0.101        -0.155        +0.083
setup TNS (ns)        0             0             -0.882        0
hold WNS (ns)         -0.223        +0.030        -0.181        +0.036
overflow              n/a           n/a           0             0
====================  ============  ============  ============  ============

Routed utilization is 52.15% (``make lpm_channel-check-routed-floorplan``).

Channel sign-off
----------------

``signoff run signoff/lpm_channel.toml --record -j 12`` on the layout of the third ECO round:

::

    OPEN  clocks       12 of 13 items passed
            fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.7851 ns (at most 1.5),
            u_dsp_fifo.wr_binary[2]$_DFF_PN0_/CLK at 0.938, mean 2.723

Setup and hold pass in both modes at every corner, and so do func-mode port skew (``mclk``
0.443 ns, ``clk_core`` 0.165 ns at slow), clock slew at the typical corner (143.5 ps) and
the electrical limits, all open or failing in run 12. The shift-mode port skew is the one
check left open; the channel is not signed off. Its full list of verdicts is in
``runs/signoff.csv`` and the sign-off's report.

On the final netlist: scan shift 4 of 4 chains, the scan enable check and the routed
floorplan check pass, and the idle power of the channel's cells is 2.73% of full load.

Top
---

The top's classes of run 12 were the channels' ``dsp_ready`` into the enables of clock gates
at the ``clk_core`` root (-1.417 ns), and the write path to the outer channels' ``dsp_data``
registers (-0.73 ns). Trials of the top on the channel views of run 12, in a build folder of
their own, judged each change at global route:

======  ============================================================  ============  ========
Trial   Change                                                        Global route  Overflow
======  ============================================================  ============  ========
1       dispatch head and ``dsp_data`` registers without inferred     -0.685 ns     0
        gates (41 gates to 36)
2       as 1, no size-1 buffers in repair                             -0.707 ns     0
3       as 2, repair on the first route's parasitics                  -0.376 ns     0
4       as 3, route, ECO and final stages                             -0.896 ns     n/a
        (after ECO)
5       as 3, transitions held to 0.75 ns in the global-route repair  -0.126 ns     0
6       as 5, host and timer registers also ungated (29 gates)        not reached   the first
                                                                                    route ran
                                                                                    50 extra
                                                                                    iterations
======  ============================================================  ============  ========

In trial 1 no ``dsp_ready`` path remained among the worst at the clock-tree stage. Trial 4
ended on the final multiplexers ahead of the outer channels' ``dsp_data`` registers, a size-1
AOI cell each driving 0.16 pF with 2.0 ns of slew once routed, which trial 5's transition
limit took up. Trial 6 was dropped. The ECO stage's setup repair was also tried with
buffering, on the routed database of trial 4, and stopped with ``RSZ-0074`` (no tree from the
incremental global route for a net), so the ECO stays with sizing.

The top was then laid out on the channel views of this run, with trial 5's flow. Its first
attempt reached global route with overflow 2 in two gcells beside ``u_top_walk`` (x = 2,837 um,
y = 1,397 to 1,404 um) and -4.842 ns, on a net whose size-2 buffer drove 1.0 pF round that spot.
The channel's ECO and final stages then ran again (the SRAM output buffers moved back, the
supply pins of the root feed buffers), its views changed, and the top started over from its
floorplan, with 150 congestion
iterations for the second route. Its placement differed: the first route already ended with
overflow 2 after 50 extra iterations, setup repair on its parasitics ended at -1.238 ns, hold
repair at -2.344 ns on scan data pins of ``u_write_buf``, and the second route had not
converged after 40 minutes and five relaxed non-default rules. That run was stopped. The top of
this run therefore has no routed layout; the top's routed figures in the README remain those
of run 12, on the flow of ``1403922``.

Not run or not checked
----------------------

* The block-level skew check (``make clock-insertion``) still sees the registers behind the
  channel's inferred gates up to about 0.8 ns after the others.
* No check across both levels ran on this run (flat timing, clock insertion, IR sum, storm,
  block power, scan shift of the top), because the top has no routed layout.
* ``make views`` did not run on this layout.
