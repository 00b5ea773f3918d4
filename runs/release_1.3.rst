Release 1.3: make signoff from a clean checkout
===============================================

Release 1.3 is run 21's layout of both levels, on the RTL of ``f45febf`` and the flow of
``a829d73``: ECO 1's STATUS field folded into the top, the channel's drain of parked results
(review rows R86 and R88) and the changes of the Intrados-LPM Release 1.3 Plan. **It is
signed off**: one ``make signoff`` from a clean checkout rebuilt run 21 with the same
databases and gave SIGNOFF PASS at ``lpm_channel`` and at ``intrados_lpm``, and every
project check that it runs passed. ``signoff run --release`` passed at both levels.

What was run
------------

Commit ``ebb65f2`` was cloned into an empty folder, whose ``build/`` was a link to an empty
folder, and built and judged there by one command, at the thread counts that the flow pins
(``FLOW_THREADS_lpm_channel`` 8, ``FLOW_THREADS_intrados_lpm`` 6, ``SIGNOFF_JOBS`` 8)::

    make signoff

It started at 22:35:17 on 2026-12-27 and ended at 01:50:39 on 2026-12-28 (UTC), a wall time
of 11,722 s (3 h 15 min), and exited with status 0.

Time by part of the run, from the build's file times:

===============================================  ==================  =======
Part                                             From, to            Minutes
===============================================  ==================  =======
Channel, synthesis to GDS and its three views    22:35 to 23:05      30
Top, synthesis to GDS                            23:05 to 23:44      39
``signoff run``, channel then top                23:44 to 00:20      36
Project checks                                   00:20 to 01:50      90
===============================================  ==================  =======

The folder of locked limits was not beside the clone when the run started, so the ``lock``
check of both sign-offs in ``make signoff`` found nothing to compare and was not
applicable. The folder was put in place at 00:18, and the two ``signoff run --release``
runs that followed (``-j 4`` for the channel and ``-j 3`` for the top, each in a folder of
its own, from 00:19 to 00:40 and to 00:53) passed ``lock`` with 3 of 3 items at each level.
A first ``--release`` run of the top, started before that, was stopped.

The tag ``v1.3`` is on the commit of this record, which differs from ``ebb65f2`` in the
records and docs alone (``runs/``, ``doc/`` and the README).

The same databases as before
----------------------------

Every file of both levels' build folders was compared with run 21's build, by a byte
comparison, a record comparison for GDS without the dates of the library and structure
headers, and a comparison of SPEF without its date line:

* The floorplan, scan, power-grid, placed, clock-tree, global-route, routed, ECO and final
  databases of both levels, their final netlists and DEF, the channel's LEF and three timing
  views, and the scan chain and spare lists, are byte for byte the same.
* The synthesis netlists differ in the source paths of their attributes alone (the
  checkout's folder), and the floorplan stamps with them. The route logs differ.
* The GDS files hold the same records, 3,483,592 for the channel and 6,598,592 for the top.
  The SPEF files differ in their date lines alone.
* Flat timing's four session logs are byte for byte those of run 21. The views' manifests
  differ in the commit and database lines and in the checksums of the GDS and SPEF files
  alone.

Sign-off's ``record`` check, which compares each figure of a run with ``runs/signoff.csv``
(run 21's figures), passed 20 of 20 items at each level, in ``make signoff`` and under
``--release``.

Verdicts
--------

=================  ===================================  ======================================
Configuration      ``make signoff``                     ``signoff run --release``
=================  ===================================  ======================================
lpm_channel        **SIGNOFF PASS**, 29 passed; not     **SIGNOFF PASS**, 30 passed; not
                   applicable: lock, frozen, rebuilt,   applicable: frozen, rebuilt, levels,
                   levels, faults                       faults
intrados_lpm       **SIGNOFF PASS**, 31 passed; not     **SIGNOFF PASS**, 32 passed; not
                   applicable: lock, frozen, rebuilt    applicable: frozen, rebuilt
=================  ===================================  ======================================

Sign-off's own reasons for the other items not applicable: no ``[[rebuilt]]`` view is
listed, neither configuration freezes anything, the channel holds no hardened block
(``levels``), and no ``[[fault]]`` is listed for the channel's run. The top's ``faults``
check passed 7 of 7 planted faults in both runs.

Figures of the two sign-offs, the same in both runs:

==============================  ===================  ===================
Figure                          lpm_channel          intrados_lpm
==============================  ===================  ===================
Setup, worst (func, slow)       +0.002 ns            +0.056 ns
Hold, worst (fast)              +0.046 ns            +0.039 ns
Cell area                       409,037 um2          435,394 um2
Outline                         1,116,350 um2        5,543,108 um2
Power, typical, workload        24.92 mW             129.08 mW
Static IR drop                  0.325%               0.109%
Mutants, all / control          90% / 90%            96.7% / 85%
Coverage, lines / branches      100% / 100%          99.8% / 99.0%
==============================  ===================  ===================

Project checks
--------------

The project's checks in ``make signoff``, on the release build:

==========================================  =========================================  =======
Check                                       Result                                     Verdict
==========================================  =========================================  =======
``make faults``                             7 of 7 planted faults caught               pass
``make four-state``                         reset simulation in Icarus                 pass
``make formal``, ``make formal-fails``      proof and cover pass; the broken copy      pass
                                            fails
``make flat-timing``                        4 of 4 sessions, the logs of run 21        pass
``make clock-insertion``                    ``clk_core`` 2.589 ns, skew 0.387 ns;      pass
                                            each ``mclkN`` 2.062 to 2.063 ns, skew
                                            0.365 ns; ``clk_ring`` 1.280 ns, skew
                                            0.196 ns
``make ir-sum``                             0.325% + 0.109% = 0.434% of 3.0%           pass
routed floorplan, channel and top           utilization 53.03% and 54.82%              pass
``make storm``                              seeds 1 and 2, on the RTL and on the       pass
                                            final netlists (zero delays): 420 events
                                            in 30,521 and 30,122 cycles, no error
``make block-power``                        idle over full-load power of the whole     pass
                                            block, cells only: 0.87% typ, 0.95%
                                            slow, 0.89% fast
scan shift, final netlists                  channel 4 chains (3,179 registers), top    pass
                                            20 chains (16,057 registers)
scan enable, final netlists                 3,179 and 3,345 enable pins reach          pass
                                            ``scan_en`` through buffers only
idle power, final netlists                  channel cells 3.09%; top cells 1.22%,      pass
                                            block cells 2.71%
``make views-check``                        12 of 12 sessions                          pass
``make views-check-fails``                  each of the five bad SDCs and views is     pass
                                            rejected
``status-edges``, ``stop-control``,         each passes, and each failing case fails   pass
``drain-order``, with their ``-fails``      for its own reason
``make park-drain``, ``park-drain-fails``   worst answers 497, 498, 483 and 489        pass
                                            cycles with ``rsp_ready`` high, writes
                                            done after 331, 331, 332 and 258; the
                                            release 1.2 drain fails 4 of 4 runs, the
                                            drain without its retry 1 of 4
==========================================  =========================================  =======

What stays open
---------------

* The channel's setup slack is +0.002 ns, in its own ``mclk`` path into the issue
  picker's ``request[6]``.
* The answer-time bound of the Intrados-LPM Specification, section 5.2, is derived by hand
  and not proven.
* Four mutants survive the top's sign-off bench and five the channel's (README, open
  items).
* The top-level bench cannot place a STATUS read at the edge where ``stop_req`` rises or
  falls, and the released round ``withdrawn_early_round`` of ``model_cases`` does not
  withdraw a stop before ``stop_req`` rises. The unit benches of ``make status-edges`` and
  ``make stop-control`` take both (review row R74).
* The storm runs with zero delays. DRC does not check density and treats the channels as
  black boxes at the top. Capture mode has no constraints and is not timed.
