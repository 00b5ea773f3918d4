Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is the layout of the channel of run 13 and the top of run 15. It is **not signed
off**: the channel's sign-off is open on one check and the top's on two, and the project's
flat timing, clock skew and views checks fail, as listed below.

What was run
------------

Commit ``a93ce64`` was cloned into an empty folder, whose ``build/`` did not exist, and
built and judged there by one command::

    make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8

It started at 13:26:42 and ended at 17:27:12 (UTC, 2026-12-25), a wall time of 14,430 s (4 h 0 min). The
machine has 15 cores; during the run other work shared it (the ``signoff run --release``
runs below at 4 cores, and the trial of run 16 at 6 threads from 14:00), so the wall time is
that of a loaded machine. The stages' results do not depend on the load: each OpenROAD stage
ran at 8 threads, as the recorded runs did.

Time by part of the run:

=============================================  ==================  ===========
Part                                           From, to            Minutes
=============================================  ==================  ===========
Channel, synthesis to GDS and its three views  13:26 to 13:57      31
Top, synthesis to GDS                          13:57 to 15:08      71
``signoff run``, channel then top              15:08 to 15:57      49
Project checks                                 15:57 to 17:27      90
=============================================  ==================  ===========

The same results as the recorded runs
-------------------------------------

Every database of the release run was compared with the build of the recorded runs:

* The channel's placed, clock-tree and global-route databases, its final database and its
  three timing views and LEF are byte for byte those of run 13.
* The top's placed, clock-tree, global-route, routed, ECO and final databases and its final
  netlist are byte for byte those of run 15 (and of run 14 up to detailed route).
* Both GDS files hold the same records as those of runs 13 and 15; only the dates in the
  library and structure headers differ. A record-by-record comparison that skips those dates
  was used, since the files differ in those bytes alone.
* The channel's synthesis netlist differs in its text; the placed database built from it is
  the same.

Sign-off's ``record`` check, which compares each figure of the run with ``runs/signoff.csv``,
passed 20 of 20 items at both levels.

Verdicts
--------

``signoff run``, as ``make signoff`` calls it:

==============  ================  =====================================================
Level           Verdict           Open
==============  ================  =====================================================
lpm_channel     SIGNOFF OPEN      clocks: shift-mode port skew ``clk_scan`` 1.785 ns
                29 passed         against 1.5 ns (slow corner)
intrados_lpm    SIGNOFF OPEN      slack: setup -0.172 ns at slow on four endpoints;
                30 passed         levels: the channel has no passing sign-off
==============  ================  =====================================================

``signoff run --release``, at both levels on the recorded build, which the release run
reproduces (``-j 4``, each level's folder of its own):

==============  ================  =====================================================
Level           Verdict           Failed
==============  ================  =====================================================
lpm_channel     SIGNOFF FAIL      clocks (the same item); 29 passed; not applicable:
                                  frozen, rebuilt, levels, faults
intrados_lpm    SIGNOFF FAIL      slack and levels (the same items); 30 passed; not
                                  applicable: frozen, rebuilt
==============  ================  =====================================================

The release bars fail every open item, as they must.

Project checks
--------------

The project's checks in ``make signoff``, on the release build (the final netlists, SPEF and
databases of both levels):

==========================================  =========================================  =======
Check                                       Result                                     Verdict
==========================================  =========================================  =======
``make faults``                             6 of 6 items                               pass
``make four-state``                         reset simulation in Icarus                 pass
``make formal``, ``make formal-fails``      the read register proved by k-induction    pass
                                            at depth 24; the copy without the load
                                            enable fails, as it must
``make flat-timing``                        func slow -0.195 ns, from the top's        fail
                                            ``u_clock_reset_ctrl.state[8]`` into
                                            ``u_channel2``'s gate ``_29293_``; func
                                            fast passes; shift slow -0.571 ns and
                                            shift fast -0.196 ns of output hold at
                                            ``scan_out[3]``
``make clock-insertion``                    ``clk_core`` 2.530 ns, skew 0.382 ns;      fail
                                            ``mclkN`` 3.573 ns, skew 1.427 ns against
                                            0.6 ns
``make ir-sum``                             0.301% + 0.125% = 0.426% of 3.0%           pass
routed floorplan, channel and top           utilization 52.15% and 54.60%              pass
``make storm``                              ``stop_storm``, seeds 1 and 2, on the RTL  pass
                                            and on the final netlists (zero delays):
                                            420 events a seed in 19,868 and 19,926
                                            cycles, no error
``make block-power``                        idle over full-load power of the whole     pass
                                            block, cells only: 1.04% slow, 0.97% typ,
                                            0.98% fast
scan shift, final netlists                  channel 4 chains (3,086 registers), top    pass
                                            20 chains (15,609 registers)
scan enable, final netlists                 3,086 and 3,269 enable pins reach          pass
                                            ``scan_en`` through buffers only
idle power, final netlists                  channel 2.72%, top 1.46%                   pass
``make views``                              both levels' views and manifests           pass
``make views-check``                        11 of 12 sessions; the channel's shift     fail
                                            slow session differs by 0.447 ns on 325
                                            ports
``make views-check-fails``                  each bad SDC and view is rejected          pass
==========================================  =========================================  =======

Two checks did not run inside the release run and were run afterwards on its build, by
hand: ``make level-checks`` stopped after flat timing failed, so clock insertion and the IR
sum were run as ``make clock-insertion`` and ``make ir-sum``; and ``make views-check``'s
failure kept ``make views-check-fails`` from running, which was then run alone. The tagged
commit runs each group of checks in ``make signoff`` with ``-k``, so that a failing check no
longer keeps the next from running; the flow and the checks are otherwise those of
``a93ce64``.

Comparison with the README
--------------------------

Every figure of the README's table that this run measures agrees with it: the two sign-off
verdicts and their open items, setup -0.172 ns and hold +0.036 ns at the top, the
channel's shift-mode port skew 1.785 ns, flat timing (-0.195, -0.571 and -0.196 ns),
clock insertion and skew (2.530 ns and 0.382 ns for ``clk_core``, 1.427 ns for ``mclkN``),
the IR sum (0.426%), utilization (52.15% and 54.60%), block power (1.04% at slow), idle
power of the top (1.46%), the storm's event counts, and the scan chains. Two differences
were found and resolved before the tag:

* The top misses setup on four endpoints, not three as the README, the notes and the record
  of run 15 said (``answer_result[14]`` at -0.0023 ns, which the flow's report rounds to
  0.00). They now say four.
* The channel's idle over full-load power reads 2.72% (120.18 mW sustained, 3.27 mW idle)
  against the README's 2.73% of run 13 (119.88 mW sustained). Run 13 measured it before
  commit ``b8f000e`` changed the top's ``dispatch``, whose bench traffic drives the
  channel. The README now gives this run's figure.

What stays open
---------------

The items of ``signoff/pending`` and the README's list of open items at the tagged commit:
the channel's shift-mode port skew (which keeps both levels from SIGNOFF PASS), the top's
setup, flat timing in func and shift mode, the ``mclkN`` skew across the levels, the
channel's shift slow views session, and the storm's zero delays.
