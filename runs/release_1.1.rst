Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is the layout of run 18 at both levels (``runs/run18_ready_budget.rst``), with the
views' read-back check of review row R62. **It is signed off**: one ``make signoff`` from a
clean checkout gave SIGNOFF PASS at ``lpm_channel`` and at ``intrados_lpm``, and every
project check that it runs passed. ``signoff run --release`` passed at both levels as well.

What was run
------------

Commit ``ea16626`` was cloned into an empty folder, whose ``build/`` was a link to an empty
folder, and built and judged there by one command, at the thread counts that the flow pins
(``FLOW_THREADS_lpm_channel`` 8, ``FLOW_THREADS_intrados_lpm`` 6, ``SIGNOFF_JOBS`` 8)::

    make signoff

It started at 05:55:07 and ended at 09:23:47 (UTC, 2026-12-26), a wall time of 12,520 s (3 h 29 min). The
machine has 15 cores; during the run other work shared it (a CI rehearsal from 05:57 to
06:20, and the two ``signoff run --release`` runs below at 4 cores each), so the wall time is
that of a loaded machine. The stages' results do not depend on the load.

Time by part of the run:

=============================================  ==================  ===========
Part                                           From, to            Minutes
=============================================  ==================  ===========
Channel, synthesis to GDS and its three views  05:55 to 06:24      29
Top, synthesis to GDS                          06:24 to 07:08      44
``signoff run``, channel then top              07:08 to 07:48      40
Project checks                                 07:48 to 09:24      96
=============================================  ==================  ===========

The same results as run 18
--------------------------

Every database of the release run was compared with the build of run 18:

* Both levels' placed, clock-tree, global-route, routed, ECO and final databases and final
  netlists, and the channel's LEF and three timing views of the flow, are byte for byte
  those of run 18.
* Both GDS files hold the same records as those of run 18; only the dates in the library
  and structure headers differ (a record-by-record comparison that skips those two record
  types).
* Both levels' extracted SPEF files differ from run 18's in their date line alone.
* Flat timing's four session logs are byte for byte those of run 18.

Sign-off's ``record`` check, which compares each figure of the run with ``runs/signoff.csv``
(run 18), passed 20 of 20 items at both levels.

Verdicts
--------

==============  ===================================  ============================================
Level           ``make signoff``                     ``signoff run --release`` (``-j 4``, own folder)
==============  ===================================  ============================================
lpm_channel     **SIGNOFF PASS**, 30 passed; not     **SIGNOFF PASS**, 30 passed; the same four
                applicable: frozen, rebuilt,         not applicable
                levels, faults
intrados_lpm    **SIGNOFF PASS**, 32 passed; not     **SIGNOFF PASS**, 32 passed; not applicable:
                applicable: frozen, rebuilt          frozen, rebuilt
==============  ===================================  ============================================

Sign-off's own reasons for the items not applicable: no ``[[rebuilt]]`` view is listed, the
configuration freezes nothing, the channel holds no hardened block (``levels``), and no
``[[fault]]`` is listed for the channel's run. The top's ``levels`` check read the channel's
passing sign-off of this run, and its ``faults`` check passed 6 of 6 planted faults.

Figures of both sign-offs, equal to run 18's:

==============================  ===================  ===================
Figure                          lpm_channel          intrados_lpm
==============================  ===================  ===================
Setup, worst (func, slow)       +0.084 ns            +0.030 ns
Hold, worst (fast)              +0.036 ns            +0.031 ns
Port skew, worst mode           1.067 ns (shift)     0.802 ns (shift)
Clock slew, typical             100.5 ps             45.1 ps
Cell area                       401,483 um2          438,274 um2
Outline                         1,116,350 um2        5,543,108 um2
Power, typical, workload        24.31 mW             128.62 mW
Static IR drop                  0.281%               0.101%
==============================  ===================  ===================

Worst paths
-----------

From the release run's sign-off reports (``build/signoff/LEVEL/timing/MODE/CORNER/``),
abridged. The top's worst setup path, func mode at the slow corner (``setup.rpt``), is a
channel's ``res_valid`` into the top's inferred clock gate ``_17687_``; ``_11927_``, a
``sg13g2_nor2_2``, drives 138 fF at 0.90 ns of slew into the gate's enable::

    Startpoint: u_channel3 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: _17687_ (rising clock gating-check end-point clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    ...
                        0.0739    0.0075    1.4793 ^ u_channel3/clk_core (lpm_channel)
         2   68.5136    0.1249    3.8015    5.2809 ^ u_channel3/res_valid (lpm_channel)
         1  404.1363    0.0922    0.1901    5.4710 ^ place10257/X (sg13g2_buf_16)
         2   15.7066    0.0501    0.4929    5.9639 ^ place10256/X (sg13g2_buf_16)
         1   20.7304    0.1251    0.1416    6.1054 v _11490_/Y (sg13g2_nand2_2)
         2  261.8451    0.0705    0.1802    6.2856 v place9513/X (sg13g2_buf_16)
         3   61.8394    0.1003    0.2007    6.4863 v rebuffer11475/X (sg13g2_buf_4)
         2   15.6893    0.1298    0.1585    6.6448 ^ _11491_/Y (sg13g2_nor2_2)
         4   33.5329    0.0690    0.0995    6.7443 v _11926_/Y (sg13g2_inv_4)
         1  138.3387    0.8977    0.7186    7.4629 ^ _11927_/Y (sg13g2_nor2_2)
                        0.9004    0.0427    7.5056 ^ _17687_/GATE (sg13g2_slgcp_1)
                                            7.5056   data arrival time
    ...
                                 -0.2000    7.8376   clock uncertainty
                                  0.0764    7.9140   clock reconvergence pessimism
                                 -0.3787    7.5353   library setup time
                                            7.5353   data required time
                                            0.0297   slack (MET)

The channel's worst setup path, func mode at the slow corner, runs inside the issue unit
on ``mclk``::

    Startpoint: u_issue.g_group[0].u_picker.low_greater[8]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by mclk)
    Endpoint: u_issue.cand_thread[2]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by mclk)
    ...
                                            8.1479   data arrival time
                                 -0.2000    8.6294   clock uncertainty
                                  0.0736    8.7030   clock reconvergence pessimism
                                 -0.4709    8.2320   library setup time
                                            8.2320   data required time
                                            0.0841   slack (MET)

The worst hold paths, func mode at the fast corner (``hold.rpt``)::

    Startpoint: u_top_walk.s1_data[35]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_write_buf.entry_word[5][66]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    ...
                                            1.0349   data required time
                                           -1.0663   data arrival time
                                            0.0314   slack (MET)

    Startpoint: u_walk_pipe.s3_key[10]$_DFF_P_
                (rising edge-triggered flip-flop clocked by mclk)
    Endpoint: done_slot[2]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by mclk)
    ...
                                            0.8383   data required time
                                           -0.8748   data arrival time
                                            0.0365   slack (MET)

Project checks
--------------

The project's checks in ``make signoff``, on the release build (the final netlists, SPEF and
databases of both levels):

==========================================  =========================================  =======
Check                                       Result                                     Verdict
==========================================  =========================================  =======
``make faults``                             6 of 6 planted faults caught               pass
``make four-state``                         reset simulation in Icarus                 pass
``make formal``, ``make formal-fails``      the read register proved by k-induction    pass
                                            at depth 24; the copy without the load
                                            enable fails, as it must
``make flat-timing``                        4 of 4 sessions: func slow setup           pass
                                            +0.001 ns (``_17687_``), func fast hold
                                            +0.031 ns, shift hold +0.116 ns (slow)
                                            and +0.031 ns (fast)
``make clock-insertion``                    ``clk_core`` 2.561 ns, skew 0.377 ns;      pass
                                            each ``mclkN`` 2.148 ns, skew 0.466 ns;
                                            ``clk_ring`` skew 0.263 ns
``make ir-sum``                             0.281% + 0.101% = 0.382% of 3.0%           pass
routed floorplan, channel and top           utilization 52.05% and 55.18%              pass
``make storm``                              ``stop_storm``, seeds 1 and 2, on the RTL  pass
                                            and on the final netlists (zero delays):
                                            420 events a seed in 19,868 and 19,926
                                            cycles, no error
``make block-power``                        idle over full-load power of the whole     pass
                                            block, cells only: 0.99% slow, 0.91% typ,
                                            0.93% fast
scan shift, final netlists                  channel 4 chains (3,086 registers), top    pass
                                            20 chains (15,609 registers)
scan enable, final netlists                 3,086 and 3,269 enable pins reach          pass
                                            ``scan_en`` through buffers only
idle power, final netlists                  channel 2.65%, top cells 1.28%             pass
``make views``                              both levels' views and manifests           pass
``make views-check``                        12 of 12 sessions; in each, port slack     pass
                                            equals the own SDC's after the reference
                                            register's offset (0.000 ns left)
``make views-check-fails``                  each of the five bad SDCs and views is     pass
                                            rejected
==========================================  =========================================  =======

The layout pictures of run 18 (``images/lpm_channel_final_run18.png`` and
``images/intrados_lpm_final_run18.png``) show the same databases.

What stays open
---------------

* Flat timing passes func slow by 0.001 ns, into the top's gate ``_17687_`` from
  ``u_channel3``'s ``res_valid`` (path above, where the top's own sign-off reads +0.030 ns).
  The gate's enable is driven by a ``sg13g2_nor2_2`` through 138 fF at 0.90 ns of slew.
* The storm ran with zero delays; no installed simulator takes the block's SDF with the
  bench.
* DRC does not check density, and the top's DRC treats the channels as black boxes.
* Capture mode has no constraints and is not timed.
