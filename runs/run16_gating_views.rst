Run 16: clock-gating checks and input slew in the channel's views, and the top on them
======================================================================================

The channel keeps its layout and sign-off of run 13; only its timing views are written
again. The top was laid out again on those views with the flow of this run's commit, at
6 threads. Flat timing of run 15 and the top's sign-off of run 15 gave the reasons.

Why
---

Flat timing of run 15 missed by 0.195 ns at the slow corner from the top's
``u_clock_reset_ctrl.state[8]`` through ``u_channel2``'s ``res_ready`` into the channel's
inferred clock gate ``_29293_``, while the top's sign-off, timed by the channel's view,
passed the same pin with +0.080 ns. Two faults of the view made up most of the 0.275 ns
between them, found by timing the channel alone and the top alone on the same databases:

* ``write_timing_model`` derives an input's setup arc from the registers that the input
  reaches and leaves out clock-gating checks. From ``res_ready`` the gate's check lies
  0.095 ns behind the worst register's at the slow corner (0.089 ns typical, 0.103 ns fast).
* The view's arcs are scalars, taken at the slew that the session gives the input, which was
  a step. In flat timing the top's buffer drove ``res_ready`` at 0.185 ns of slew, and the
  channel's input buffer took 0.274 ns against 0.115 ns in the view's session.

Changes
-------

* ``flow/gating_arcs.tcl``, sourced by ``flow/abstract.tcl`` and by the hand-off views'
  ``flow/views/liberty.tcl``: after the model is written, each input's setup (hold) arc to a
  clock is tightened by the amount that its worst gating check lies behind its worst
  register check of the same clock, in the session that wrote the view. Only ``res_ready``
  changed, at every corner. In the hand-off views this runs in func mode alone: in shift
  mode the search did not end within 25 minutes on the channel, and ``test_mode`` holds
  every gate open there.
* The views' setup arcs are taken at an input slew of 0.25 ns (``set_input_transition
  -max``); hold arcs stay at a step, the earlier case. ``res_ready``'s setup arc at the slow
  corner went from 3.622 ns (rise) and 3.713 ns (fall) to 3.848 ns and 3.925 ns, of which
  0.095 ns is the gating check.
* Each pin's timing groups are put in the order of their related pin and type.
  ``write_timing_model`` wrote ``rst_n``'s two setup arcs in either order from one session
  to the next, and the top's stages hash the views.
* ``scan_out[3]`` joins the ``clk_ring`` shift-hold ports of the top (one delay cell), for
  flat timing's shift-mode hold miss of runs 14 and 15.
* Each level's OpenROAD stages run at a pinned thread count (``FLOW_THREADS_lpm_channel``
  8, ``FLOW_THREADS_intrados_lpm`` 6), the counts of the recorded layouts.

Top flow
--------

Worst setup at slow and hold at fast (ns), and design area, from each stage's log:

==============  ========  ==========  ==========  ========  ==========
Stage           WNS       TNS         Hold        Overflow  Area (um2)
==============  ========  ==========  ==========  ========  ==========
placement       -0.145    -0.148      -1.098      n/a       5,001,617
clock tree      -1.056    -2.841      +0.030      n/a       5,064,766
global route    -0.219    -0.413      -0.032      0         n/a
routed          -0.554    n/a         +0.034      0         n/a
ECO round 1     -0.401    -0.743      +0.032      0         5,083,532
ECO round 2     -0.098    -0.098      +0.032      0         5,083,552
ECO round 3     +0.018    0           +0.032      0         5,083,561
==============  ========  ==========  ==========  ========  ==========

Run 14, on the old views at 8 threads, read -0.020, -1.059 and -0.408 ns at placement, clock
tree and global route. Round 3 of the ECO passed setup and is the result; the rounds sized
14, 4 and 1 cells. ``scan_out[3]`` took one shift-hold delay cell at the clock-tree stage.
The routed utilization is 54.36% (``make intrados_lpm-check-routed-floorplan``, which
passes; 52% to 56% allowed), against 54.60% in run 15.

The flow ran twice. The first pass wrote the views without the canonical order, and its
``rst_n`` arcs happened to stand in the other order. The second, on the views that this
commit's flow writes, gave the same floorplan, placement, clock-tree, global-route, routed
and final databases byte for byte (the GDS outside its dates), so the figures here hold for
both. Sign-off, flat timing, clock insertion, the scan checks and the storm ran on the first
pass's databases, the views and the top's idle power on the second's.

Sign-off
--------

``signoff run signoff/intrados_lpm.toml --record -j 7``: **SIGNOFF OPEN**, 30 passed; open:
levels alone, since the channel has no passing sign-off. The top's setup passes for the first
time:

=================================  =====================  ===================
Figure                             Run 15                 Run 16
=================================  =====================  ===================
Setup, func, slow                  -0.172 ns              +0.018 ns
Worst setup endpoint               ``answer_result[15]``  ``dsp_data[103]``
Hold, worst of all corners         +0.036 ns              +0.032 ns
Shift-mode port skew, slow         0.700 ns               0.650 ns
Cell area                          433,663 um2            431,800 um2
Power, typical, workload           125.75 mW              125.26 mW
IR drop                            0.125%                 0.095%
=================================  =====================  ===================

Sign-off's worst lines (``slack`` check, func mode, slow corner)::

    setup  0.017654 ns  u_write_buf.send_pointer[4]$_DFFE_PN0P_/Q to dsp_data[103]$_DFF_P_/D
    hold   0.072629 ns  u_top_walk.s1_data[62]$_DFF_P_/Q to u_top_walk.u_dir_table.u_macro/A_DIN[62]

The layout picture is ``images/intrados_lpm_final_run16.png`` (``make intrados_lpm-picture``).

DRC (0), LVS, exceptions, electrical, clocks, bench (``lookups_per_cycle`` 0.8), mutants
(96.7%, control 85%), coverage (99.8% and 99.0%), faults, crossings and goals pass as in
run 15. ``runs/signoff.csv`` holds the top's figures of this run; its channel rows stay
those of the channel's sign-off of run 14.

Checks
------

On the top of this run and the channel of run 13, with the channel's views of this run:

=====================================================  ============================================  ======
Check                                                  Result                                        Verdict
=====================================================  ============================================  ======
``make flat-timing``                                   func slow -0.094 ns, from the top's           fail
                                                       ``u_rsp_merge.channel_count[1]`` through
                                                       ``u_channel0``'s ``res_ready`` into the
                                                       gate ``_29293_``; shift fast -0.011 ns of
                                                       output hold at ``rsp_valid``; func fast and
                                                       shift slow pass
``make clock-insertion``                               ``clk_core`` insertion 2.539 ns, skew         fail
                                                       0.485 ns; ``mclkN`` insertion 3.573 ns,
                                                       skew 1.427 ns against 0.6 ns
``make ir-sum``                                        0.301% + 0.095% = 0.395% of 3.0%              pass
``make intrados_lpm-check-routed-floorplan``           54.36% (52% to 56%)                           pass
scan shift, top, final netlists                        20 of 20 chains, 15,609 registers             pass
scan enable, top, final netlist                        3,269 enable pins reach ``scan_en``           pass
                                                       through buffers only
``make storm-netlist``                                 ``stop_storm``, seeds 1 and 2, on this run's  pass
                                                       final netlists (zero delays): 420 events a
                                                       seed in 19,868 and 19,926 cycles, no error
``make views``, ``make views-check``                   views and manifests of both levels; 11 of 12  fail
                                                       read-back sessions pass, the channel's shift
                                                       slow session differs by 0.447 ns on 325
                                                       ports, as in run 14
``make views-check-fails``                             each bad SDC and view is rejected             pass
idle power, top, final netlist                         top cells 1.25% (35.87 mW sustained, 0.45 mW    pass
                                                       idle; 1.46% in release 1.0), typical corner
=====================================================  ============================================  ======

Flat timing's func-mode miss has moved, not gone. The channel's view now takes
``res_ready``'s arc at 0.25 ns of slew with the gate's check, and the top meets it; but the
top drives ``u_channel0``'s ``res_ready`` from a ``sg13g2_a21oi_1`` at 0.57 ns of slew, and
the channel's input buffer then takes 0.329 ns against the view's 0.115 ns at a step. A view
of scalar arcs holds only at the slew it was taken at, so the next step is to give each
view pin the slew as a ``max_transition`` limit, which the top's repair and sign-off's
electrical check then hold, or to take the arcs at the slew the top's pins show.

The hand-off views carry the gating checks of both levels in func mode. At the slow corner
the top's tighten nine inputs: ``req_valid`` by 1.485 ns, and ``ring_in_valid``,
``ring_in_data[47]`` and ``ring_in_data[45:40]`` by 0.245 to 0.366 ns; the channel's
tighten ``res_ready`` alone.

Block power was not run again on this run's netlists; release 1.0 gives 1.04% at slow.

What stays open
---------------

* The channel's shift-mode port skew, 1.785 ns against 1.5 ns, which keeps both levels
  from SIGNOFF PASS (the top's ``levels`` check follows the channel's).
* Flat timing in func mode (-0.094 ns) and shift mode (-0.011 ns at fast), above.
* The ``mclkN`` skew across the levels, 1.427 ns.
* This run is not released: release 1.0 is the top of run 15.
