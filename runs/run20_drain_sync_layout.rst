Run 20: parked-result drain, synchronizers in the boundary move, both levels laid out again
===========================================================================================

Both levels were laid out again from synthesis on the RTL and flow of commit ``f45febf``
(channel at 8 threads, top at 6), with two faults mended at their cause.

Why
---

* **Parked results starved at the read peak.** A result parked in ``u_ctx_walk`` left only
  in an ``mclk`` cycle without a read return, and results that finished later went
  straight into ``res_fifo``. Under a sustained five-level load, with ``rsp_ready`` low for
  1,000 to 3,000 cycles, the channels returned a read in every cycle after the rise, and
  ``make park-drain`` on the committed drain left 100 to 111 lookups unanswered and the
  direct-table write not done 7,000 cycles after the rise (review row R86). A review of the
  first mend found that with ``rsp_ready`` high one cycle in eight, two drains in flight
  shared each freed space and the second parked again behind the round-robin picker, so
  the same results were passed over on every sweep (R88).
* **A synchronizer's second stage was drawn away from its first.** Run 19's boundary move
  drew ``core_ready`` to within 53 and 76 um of ``dsp_ready`` and ``res_valid`` and left its
  first stage about 500 um away, and its exclusions were a list of names (R87). It also
  drew the result FIFO's read register ``res_data`` to its pins, away from its read
  multiplexer (R85).

Changes
-------

* ``rtl/channel/walk_pipe.sv``, ``issue.sv``: a finishing thread parks while any result is
  parked; ``issue`` grants no read while a result is parked and ``res_fifo`` has space; one
  drain is in flight at a time; a drained result that parks again is launched next, ahead
  of the picker (Intrados-LPM Specification, section 4.3). Section 5.2 derives the longest
  answer time, 136,000 cycles with ``rsp_ready`` high for 128 threads, which the interface
  gives the host as its time-out (section 3.2).
* ``tests/park_drain``, ``tests/drain_order``: the top-level bench of the load above, with a
  periodic ``rsp_ready`` run, and a unit bench of the drain order, each with failing cases.
* ``flow/port_registers.tcl``: the synchronizers are found in the netlist, and a stage that
  is drawn to a pin takes its partner along by the same displacement. ``res_data`` is left
  out of the move (``flow/lpm_channel/settings.tcl``).

Function
--------

The bench at both levels passes, and the workload run measures 0.80 lookups per
``clk_core`` cycle, as before the change. The channel's coverage is 100% of lines and
branches, and its mutants 90% (27 of 30) and 90% in control (18 of 20).
``make park-drain`` gives the following worst answers (cycles with ``rsp_ready`` high).

===============================  ===================  ==================  ==================
Run                              RTL of ``f45febf``   Release 1.2 drain   Without the retry
===============================  ===================  ==================  ==================
equal clocks                     497, write 331       100 unanswered      532, write 331
mclk1 to mclk3 4% fast           498, write 331       100 unanswered      529, write 331
mclk0, mclk2 and mclk3 fast      483, write 332       111 unanswered      524, write 332
``rsp_ready`` one cycle in 8     489, write 258       95 unanswered       6,405, write 5,266
===============================  ===================  ==================  ==================

One mutant of the new logic survived the sign-off bench and ``make park-drain``: the
picker advancing on a retry launch, which skips the thread that it offered for one sweep
and breaks the round robin that section 5.2 counts on. ``make drain-order`` kills it (7 of
8 cases fail).

Channel
-------

The placement stage found the 23 synchronizers of the channel (the seven of ``chan_ctrl``
and the sixteen pointer stages of the two FIFOs), 73.9 um apart at most after global
placement, and drew 40 registers and 48 logic cells to the pins to the top. Two
synchronizers lie behind those pins and moved with their first stages::

    synchronizer moved together: core_ready$_DFF_PN0_ with u_chan_ctrl.u_mclk_up_sync.stage1$_DFF_PN0_
    synchronizer moved together: stop_ack$_DFF_PN0_ with u_chan_ctrl.u_stop_ack_sync.stage1$_DFF_PN0_

In the final database ``core_ready`` stands 10.5 um from its first stage (run 19: about
500 um) and 34 um from the mean of its two pins, and ``stop_ack`` 81.7 um from its first
stage (run 19: 690 um). ``stop_seen``, the ``clk_core`` register ahead of the stop
synchronizer, stands 46 um from ``stop_req``. The clock-tree stage measured every port's shift hold and added no
cell. The stage figures follow (ns, setup at slow and hold at fast).

==============  ==========  ==========  ============  ============
Stage           Setup       Hold        Run 19        Run 19
                                        setup         hold
==============  ==========  ==========  ============  ============
placement       -0.04       -0.08       -0.250        -0.224
clock tree      +0.11       +0.03       +0.096        +0.028
global route    -0.22       -0.15       -0.158        -0.056
ECO round 1     +0.031      +0.031      +0.114        -0.039
==============  ==========  ==========  ============  ============

``signoff run signoff/lpm_channel.toml --record -j 7`` gave **SIGNOFF PASS, 29 passed**::

    setup +0.031 ns at slow, hold +0.031 ns at fast, shift hold +0.031 ns at fast
    port skew 0.180 ns, IR drop 0.233%, power 24.66 mW
    cell area 408,106 um2, wire 1.941 m, placed cells 23,877, DRC 0

The channel's routed utilization is 52.91% (50% to 54%), its scan shift simulation passes
on the final netlist (4 chains, 3,179 registers), every scan enable reaches ``scan_en``
through buffers, and its idle power is 3.26% of the full-load power of its cells (limit
15%).

.. figure:: images/lpm_channel_final_run20.png

   The routed channel of run 20.

Top
---

The top was laid out on the final channel's views. The clock-tree stage drove 32
clock-gate enables from beside their gates (17 drivers moved, 15 buffered), and the
placement holds 162 spare cells in 18 groups. The stage figures follow (ns).

==============  ==========  ==========  ============
Stage           Setup       Hold        Run 19
                                        setup
==============  ==========  ==========  ============
placement       +0.01       -0.30       n/a
clock tree      -1.21       +0.03       -1.035
global route    -0.15       -0.08       -0.023
ECO round 1     -0.108      +0.023      -0.106
ECO round 2     -0.014      +0.030      -0.105
ECO round 3     +0.017      +0.031      n/a
==============  ==========  ==========  ============

The clock-tree figure is the input ``req_valid`` into the root gate's enable, which the
repair at global route takes back. Run 19's worst path, from ``u_write_buf.entry_node[5]``
into ``dispatch``'s ``dsp_data[178]``, came back after routing (-0.108 ns in round 1); the
third round, which run 19 kept out because its second gained less than 0.010 ns, closed it.

.. figure:: images/intrados_lpm_final_run20.png

   The routed top of run 20.

``signoff run signoff/intrados_lpm.toml --record -j 8`` gave **SIGNOFF FAIL, 30 passed,
failed: electrical**. Every timing check passes (setup +0.017 ns at slow, hold +0.031 ns at
fast, shift hold +0.031 ns at fast); the electrical check fails on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_channel3/res_ready 0.2694 ns (at most 0.25)
    fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_channel3/res_ready 0.2694 ns (at most 0.25)

The net runs 870 um from a ``sg13g2_buf_16`` to the pin and carries an antenna diode beside
it. The ECO stage keeps every net with a diode from ``repair_design``, because the resizer
counts a diode in its fanout, so this net was never buffered. The other figures: IR drop
0.124% (sum with the channel 0.356% of 3%), power 132.0 mW, cell area 450,898 um2, DRC 0,
mutants 96.7% and 85% in control, coverage 99.8% of lines and 99.0% of branches.

Flat timing and clocks
----------------------

``make level-checks`` on both levels' final netlists and parasitics: flat timing passes func
at fast (hold +0.031 ns) and shift at slow and fast (hold +0.182 and +0.031 ns), and fails
func at slow. The boundary table follows (ns), with run 19's figures.

===========  ==============  ========  ========  =======================================
Channel      Direction       Run 20    Run 19    Path of run 20
===========  ==============  ========  ========  =======================================
u_channel0   top to channel  +0.781    +1.176    reset controller to ``res_data[29]``
u_channel0   channel to top  +0.957    +0.371    ``core_ready`` to gate ``_17960_``
u_channel1   top to channel  +0.410    +0.543    reset controller to ``res_data[29]``
u_channel1   channel to top  +1.035    +0.500    ``core_ready`` to gate ``_17959_``
u_channel2   top to channel  -0.008    -0.058    reset controller to ``res_data[12]``
u_channel2   channel to top  +0.760    +0.625    ``core_ready`` to gate ``_17934_``
u_channel3   top to channel  -0.024    +0.056    reset controller to ``res_data[12]``
u_channel3   channel to top  +0.730    +0.335    ``core_ready`` to gate ``_17943_``
===========  ==============  ========  ========  =======================================

With ``core_ready``'s two stages together, every channel-to-top path holds the +0.15 ns
margin by at least 0.58 ns. The top-to-channel paths into ``u_channel2`` and ``u_channel3``
still end in ``res_data``: the exclusion named the register ``u_res_fifo.*word*``, while
synthesis names it after the port it drives, ``res_data[N]``, so the boundary move drew it
to the pins again (its registers stand 10 to 22 um from the north edge).

``make clock-insertion`` passes: ``clk_core`` 2.656 ns of insertion (2.7 ns) and 0.431 ns of
skew, each ``mclkN`` 2.067 ns and 0.342 ns (run 19: 0.672 ns, over 0.6 ns), ``clk_ring``
0.144 ns of skew.

Project checks
--------------

Each check of ``make signoff`` ran on run 20's final databases, netlists and parasitics.

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
``make level-checks``                      flat timing fails func at slow (above); clock
                                           insertion and skew pass; IR drop sum 0.356%
``make LEVEL-check-routed-floorplan``      channel 52.91% (50% to 54%), pass; top 56.77%
                                           (52% to 56%), fails
``make storm``                             pass, RTL and final netlists, 420 events in
                                           30,521 and 30,122 cycles, zero errors
``make block-power``                       pass: 1.01% typ, 1.08% slow, 1.03% fast
``LEVEL-scan-shift``, ``-scan-enable``,    pass: channel 4 chains, 3,179 registers; top 20
final netlists                             chains, 16,057 registers; 3,179 and 3,345
                                           enable pins through buffers
``LEVEL-idle-power``, final netlists       pass: channel cells 3.26%, top cells 1.19%,
                                           block cells 2.78% (15%)
``make views``, ``views-check``,           12 of 12 read-back sessions pass with the
``views-check-fails``                      boundary SDCs stating run 20's insertion; the
                                           failing cases fail
``make faults``, ``four-state``,           pass
``formal``, ``formal-fails``
=========================================  ==============================================

The boundary SDCs stated run 18's and run 19's insertion, and the channel's shift
sessions failed at first (``clk_scan`` 2.33 ns at slow against 2.01 ns stated). They now
state run 20's means from the two sign-offs.

Trials of the two flow fixes
----------------------------

Two fixes for the next layout were tried in a build of their own, outside run 20's.

* **``res_data`` out of the move** (``port_register_exclude`` names ``res_data*``). The
  channel was laid out again from its floorplan on that setting (8 threads). Its placement
  drew 8 registers and 16 logic cells to the pins, against 40 and 48, and the read
  registers stayed by their multiplexer. The ECO stage ended at setup +0.002 ns and hold
  +0.045 ns, and the channel's sign-off passed every check but ``record``, which compared
  its figures with an older record (power 24.918 mW against 24.312 mW recorded, wire
  1.919 m against 1.880 m, 476 excepted endpoints against 480): setup +0.002 ns, hold
  +0.046 ns, IR drop 0.325%, DRC 0. Flat timing of run 20's top with this channel passes
  func at slow and fast::

      u_channel0  top to channel  +1.166   channel to top  +1.261
      u_channel1  top to channel  +0.869   channel to top  +1.338
      u_channel2  top to channel  +0.509   channel to top  +0.987
      u_channel3  top to channel  +0.468   channel to top  +0.957

  Run 20's top was laid out on the views of run 20's channel, so this pair is a trial and
  not a layout that ``make`` rebuilds. ``make flow-channel`` on the flow of ``4fd2ef4``
  later rebuilt this channel in the build folder byte for byte (``final.odb`` and
  ``final.v``), so its sign-off figures above are those of the next layout's channel; the
  next layout's top has not been made.
* **A diode net that breaks a limit is left to ``repair_design``** (``flow/eco.tcl``). The
  top's ECO stage was run again on run 20's routed top with that change: round 1 left 1 of
  1,391 diode nets to ``repair_design``, the net into ``u_channel3``'s ``res_ready``, and no
  slew or capacitance violation stayed. The rounds ended at setup -0.093, -0.011 and
  +0.018 ns and hold +0.023, +0.031 and +0.031 ns. No sign-off read that database.

Before and after
----------------

=================================================  ===================  ===================
Figure                                             Run 19               Run 20
=================================================  ===================  ===================
Boundary slack, worst channel to top (flat, slow)  +0.335 ns            +0.730 ns
Boundary slack, worst top to channel (flat, slow)  -0.058 ns            -0.024 ns
Channel setup / hold (sign-off)                    +0.113 / +0.032 ns   +0.031 / +0.031 ns
Top setup / hold (sign-off)                        -0.106 / n/a         +0.017 / +0.031 ns
Each mclkN's skew (clock insertion)                0.672 ns             0.342 ns
Top routed utilization                             56.73%               56.77%
Channel cell area                                  406,723 um2          408,106 um2
Channel power, typical workload                    24.96 mW             24.66 mW
Channel IR drop                                    0.272%               0.233%
=================================================  ===================  ===================

What failed or went unchecked
-----------------------------

* Flat timing fails func at slow on the two top-to-channel paths into ``res_data``
  (``signoff/pending``). The exclusion that review row R85 asked for missed the register's
  netlist name.
* The top's sign-off fails its electrical check on ``u_channel3``'s ``res_ready`` (0.269 ns
  of slew, 0.25 ns allowed), a net that the ECO stage keeps from ``repair_design`` because
  it carries an antenna diode.
* The top's routed utilization is 56.77%, above 56%. The spare cells take 0.74 points;
  the rest of the rise over release 1.2's 55.18% has not been traced.
* Four mutants survive the top's bench: ``gate_enable``, ``s3_drain`` and the finish
  picker's ``cand_valid`` without their resets, and ``skid1_from_read`` stuck at 1. The
  first three are registers whose clock runs while their domain is held in reset, so they
  load a defined value before the domain leaves it (review row R51's class).
* The answer-time bound of the specification, section 5.2, is derived by hand and is not
  proven. The benches measure worst answers near 500 cycles with ``rsp_ready`` high.
* Run 20 is not a release: its layout, sign-offs and checks ran in one build at commit
  ``f45febf`` with the boundary SDCs of the following commit, and no clean checkout rebuilt
  them.
