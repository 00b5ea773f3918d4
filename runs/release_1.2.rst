Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is release 1.1 with ECO 1 on the top: STATUS[23:20] shows each channel's stop
request (Intrados-LPM Specification, section 9.1; ECO record ``eco1_stop_request.rst``). The
channel is release 1.1's. **It is signed off**: one ``make signoff`` from a clean checkout
rebuilt release 1.1 and the ECO'd top with the databases of their records and gave SIGNOFF PASS at ``lpm_channel``, ``intrados_lpm`` and
``intrados_lpm_eco1``, and every project check that it runs passed on both tops.
``signoff run --release`` passed at all three configurations as well.

What was run
------------

Commit ``e969d7e`` was cloned into an empty folder, whose ``build/`` was a link to an empty
folder, and built and judged there by one command, at the thread counts that the flow pins
(``FLOW_THREADS_lpm_channel`` 8, ``FLOW_THREADS_intrados_lpm`` 6, ``SIGNOFF_JOBS`` 8)::

    make signoff

It started at 19:02:09 on 2026-12-26 and ended at 00:15:20 on 2026-12-27 (UTC), a wall time
of 18,791 s (5 h 13 min); it exited with status 0.
The machine has 15 cores. During the run the three ``signoff run --release`` runs below
shared it, at 4 cores each (the channel's and the top's from 20:46 to 21:13, the ECO'd top's
from 22:52 to 23:27), so the wall time is that of a loaded machine; the stages'
results do not depend on the load.

Time by part of the run, from the build's file times:

===============================================  ==================  =======
Part                                             From, to            Minutes
===============================================  ==================  =======
Channel, synthesis to GDS and its three views    19:02 to 19:26      24
Top, synthesis to GDS                            19:26 to 20:10      44
``signoff run``, channel then top                20:10 to 20:46      36
Release 1.1's project checks, with ECO 1         20:46 to 22:24      98
``signoff run`` of the ECO'd top                 22:24 to 22:52      28
Project checks on the ECO'd top                  22:52 to 00:15      83
===============================================  ==================  =======

The tag ``v1.2`` is on the commit of this record, which differs from ``e969d7e`` in the
records and docs alone (``runs/``, ``doc/`` and the README). The tags ``v1.0`` and ``v1.1``
were missing from the repository and were set again on the commits of their release
records, ``1251b05`` and ``4b870c7``.

``make views`` writes the ECO'd top's views as well, so the ECO stage ran inside the views
target of release 1.1's checks, from 22:05 to 22:16 (11 minutes at 6 threads), and the
ECO'd top's views followed until 22:20; the later ``make eco1`` found them up to date.

The same databases as before
----------------------------

Every database of the release run was compared with the build that the ECO 1 record
describes (release 1.1's databases of run 18 and the third layout of ECO 1), by a byte
comparison, a record comparison for GDS and a comparison without the date line for SPEF:

* Both levels of release 1.1: the floorplan, scan, power-grid, placed, clock-tree,
  global-route, routed, ECO and final databases, the final netlists and DEF, the channel's LEF and three timing views,
  the scan chain and spare lists, are byte for byte the same. The synthesis netlists differ
  in the source paths of their attributes alone (the checkout's folder). Both GDS files hold
  the same records, apart from the dates of the library and structure headers; the SPEF
  files differ in their date lines alone. Flat timing's four session logs are byte for byte
  those of release 1.1's release run.
* ECO 1: the unrouted, routed, spliced and final DEF, the final database and netlist, the
  changed and released net lists, the scan chain list and the spare list are byte for byte
  the same; the patched synthesis differs in its source paths alone, the GDS in its dates
  alone (6,557,765 records), the four SPEF files in their date lines alone. The stage again
  took 8 route rounds, let go of 26 nets and found 0 nets over the antenna ratio. Flat
  timing's four session logs on the ECO'd top are byte for byte those of the ECO 1 record.
* The views' manifests of both levels, for release 1.1 and for the ECO'd top, differ from the earlier build's in the commit and
  database lines and in the checksums of the GDS and SPEF files alone.

Sign-off's ``record`` check, which compares each figure of a run with ``runs/signoff.csv``,
passed 20 of 20 items at ``lpm_channel`` and at ``intrados_lpm`` (run 18's figures) and
20 of 20 items at ``intrados_lpm_eco1`` (the figures of the ECO 1 record).

Verdicts
--------

=================  ==================================  =========================================
Configuration      ``make signoff``                    ``signoff run --release`` (``-j 4``, own
                                                       folder)
=================  ==================================  =========================================
lpm_channel        **SIGNOFF PASS**, 30 passed; not    **SIGNOFF PASS**, 30 passed; the same four
                   applicable: frozen, rebuilt,        not applicable
                   levels, faults
intrados_lpm       **SIGNOFF PASS**, 32 passed; not    **SIGNOFF PASS**, 32 passed; the same two
                   applicable: frozen, rebuilt         not applicable
intrados_lpm_eco1  **SIGNOFF PASS**, 33 passed; not    **SIGNOFF PASS**, 33 passed; the same one
                   applicable: rebuilt                 not applicable
=================  ==================================  =========================================

Sign-off's own reasons for the items not applicable: no ``[[rebuilt]]`` view is listed, the
channel's and the top's configurations freeze nothing, the channel holds no hardened block
(``levels``), and no ``[[fault]]`` is listed for the channel's run. The ECO'd top's
configuration freezes release 1.1's final database, and its ``frozen`` check passed 11 of 11
items. The top's ``faults`` check passed 6 of 6 planted faults, and the ECO'd top's 1 of 1.

Figures of the three sign-offs:

==============================  ===================  ===================  ===================
Figure                          lpm_channel          intrados_lpm         intrados_lpm_eco1
==============================  ===================  ===================  ===================
Setup, worst (func, slow)       +0.084 ns            +0.030 ns            +0.030 ns
Hold, worst (fast)              +0.036 ns            +0.031 ns            +0.031 ns
Cell area                       401,483 um2          438,274 um2          438,528 um2
Outline                         1,116,350 um2        5,543,108 um2        5,543,108 um2
Power, typical, workload        24.31 mW             128.62 mW            128.62 mW
Static IR drop                  0.281%               0.101%               0.101%
==============================  ===================  ===================  ===================

The ECO'd top's ``goals`` check passed 7 of 7 items: 4 cells added, 0 removed, moved or
resized, 64 nets rerouted (at most 64). Its ``equiv`` check proved 3,270 of 3,270 registers
against the patched RTL's synthesis, its bench passed 21 of 21 items, gate-level simulation
24 of 24, mutants 96.7% and 85% in control (the four survivors are release 1.1's channel
registers without a reset and its skid term, ECO 1 record), coverage 99.8% of lines and
99.0% of branches, and the fault that swaps channels 1 and 2 in a copy of the patch was
caught. DRC (density not checked, the channels as black boxes) and LVS are clean. These are
the figures of the ECO 1 record.

Project checks
--------------

The project's checks in ``make signoff``, on the release build:

==========================================  =========================================  =======
Check                                       Result                                     Verdict
==========================================  =========================================  =======
Release 1.1
``make faults``                             6 of 6 planted faults caught               pass
``make four-state``                         reset simulation in Icarus                 pass
``make formal``, ``make formal-fails``      the read register proved by k-induction;   pass
                                            the copy without the load enable fails
``make flat-timing``                        4 of 4 sessions: func slow setup           pass
                                            +0.001 ns (``_17687_``), func fast hold
                                            +0.031 ns, shift hold +0.116 ns (slow)
                                            and +0.031 ns (fast)
``make clock-insertion``                    ``clk_core`` 2.561 ns, skew 0.377 ns;      pass
                                            each ``mclkN`` 2.148 ns, skew 0.466 ns;
                                            ``clk_ring`` 1.398 ns, skew 0.263 ns
``make ir-sum``                             0.281% + 0.101% = 0.382% of 3.0%           pass
routed floorplan, channel and top           utilization 52.05% and 55.18%              pass
``make storm``                              seeds 1 and 2, on the RTL and on the       pass
                                            final netlists (zero delays): 420 events
                                            a seed in 19,868 and 19,926 cycles, no
                                            error
``make block-power``                        idle over full-load power of the whole     pass
                                            block, cells only: 0.91% typ, 0.99%
                                            slow, 0.93% fast
scan shift, final netlists                  channel 4 chains (3,086 registers), top    pass
                                            20 chains (15,609 registers)
scan enable, final netlists                 3,086 and 3,269 enable pins reach          pass
                                            ``scan_en`` through buffers only
idle power, final netlists                  channel 2.65%; top cells 1.28%, block      pass
                                            cells 2.35%
``make views-check``                        12 of 12 sessions                          pass
``make views-check-fails``                  each of the five bad SDCs and views is     pass
                                            rejected
ECO 1
flat timing, 4 sessions                     func slow setup +0.001 ns (``_17687_``),   pass
                                            crossing into ``read_data[10]`` +0.796
                                            ns; func fast hold +0.031 ns; shift hold
                                            +0.115 ns (slow) and +0.031 ns (fast)
clock insertion and skew                    ``clk_core`` 2.561 ns, 0.377 ns; each      pass
                                            ``mclkN`` 2.148 ns, 0.466 ns;
                                            ``clk_ring`` 1.416 ns, 0.262 ns
IR sum                                      0.281% + 0.101% = 0.382%                   pass
scan shift, scan enable                     20 chains, 15,613 registers; 3,273         pass
                                            enable pins
four-state, patched RTL                     reset simulation in Icarus                 pass
storm, ECO'd netlists                       seeds 1 and 2: 420 events in 29,752 and    pass
                                            29,957 cycles, 0 lost, 0 errors (zero
                                            delays)
block power, ECO'd netlists                 0.91% typ, 0.99% slow, 0.93% fast          pass
idle power, ECO'd top                       top cells 1.28%, block cells 2.35%         pass
views and read-back check                   both manifests; 12 of 12 sessions with     pass
                                            the released boundary SDCs
failing cases of the ECO's options          8 bad inputs fail for their own reasons    pass
``make eco1-status-edges``, ``-fails``      ``STATUS EDGES PASS``; the late copy       pass
                                            fails 25 checks, the swapped copy 17
==========================================  =========================================  =======

What stays open
---------------

* Flat timing passes func slow by 0.001 ns into the top's gate ``_17687_`` from
  ``u_channel3``'s ``res_valid``, in both releases (README, open items, with its diagnosis).
* The top-level bench sees the ports alone, so it cannot place a STATUS read at the edge
  where ``stop_req`` rises or falls; the unit bench of ``ring_node`` takes those reads, and a
  copy that shows the field one cycle late passes the top-level bench (ECO 1 record).
* The released round ``withdrawn_early_round`` of ``model_cases`` does not withdraw a stop
  before ``stop_req`` rises (review row R74).
* ECO 1's route let go of 26 released nets besides the 37 that it changed, among them nets of
  ``clk_ring``'s tree; ``clk_ring``'s insertion is 1.416 ns against 1.398 ns in release 1.1.
* The block power script does not empty its work folder, so a run that follows a killed
  one can stop on stale precompiled headers (ECO 1 record). This run started from an empty
  folder.
* The storm runs with zero delays; DRC does not check density and treats the channels as
  black boxes at the top; capture mode has no constraints and is not timed.
