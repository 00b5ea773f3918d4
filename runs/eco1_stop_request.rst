ECO 1: STATUS stop request on the released top
==============================================

ECO 1 adds STATUS[23:20], stop request (Intrados-LPM Specification, section 9.1), to the
top of release 1.1 as a scripted stage on its routed final database (``make eco1``). The
plan, with the spare gates, registers, nets and route, is the Intrados-LPM ECO 1 Plan, and
its review is section 7 of the Intrados-LPM Design Review (rows R63 to R71). The channel is
release 1.1's. The patch (RTL, model and bench) is ``eco/eco1.patch``, applied by ``make``
to a copy of the released sources, which stay as they are.

Why not metal alone
-------------------

The stage compares the register names of the patched synthesis with the released one and
the spare list, and its report (``eco_plan.rpt``) begins::

    registers added by the patched synthesis: 4 (u_ring_node.read_data[21]$_SDFF_PP0_,
      u_ring_node.read_data[22]$_SDFF_PP0_, u_ring_node.read_data[23]$_SDFF_PP0_,
      u_ring_node.read_data[26]$_SDFF_PP0_)
    registers removed by the patched synthesis: 0
    spare cells: 90 of kinds sg13g2_a21oi_1, sg13g2_inv_2, sg13g2_mux2_1, sg13g2_nand2_2,
      sg13g2_nor2_2, registers among them: 0
    metal-only ECO: not possible, 4 registers needed and 0 spare
    functional ECO: 4 new registers placed on fill, every other cell stays as released

A STATUS read is taken into the read-data register at a ``clk_core`` edge and held there
until ``clk_ring`` takes it, so the new bits need registers, and the spare groups hold
none. The second attempt, which this record describes, adds the four registers on runs of
fill cells with every other cell kept in place, and lists them under the frozen check's
``except``.

The stage
---------

* Spare gates, 11 of 90, in groups 0, 1 and 2 (distances from the mean of each function's
  pins): ``spare_0_mux2_1`` 91.9 um, ``spare_0_a21oi_1`` and ``spare_0_inv_2`` 62.0 um,
  ``spare_0_nand2_2`` 129.3 um, ``spare_1_nand2_2`` 256.7 um, ``spare_1_a21oi_1`` and
  ``spare_1_inv_2`` 56.6 um, ``spare_2_a21oi_1`` and ``spare_2_inv_2`` 181.9 um,
  ``spare_1_mux2_1`` 66.4 um, ``spare_2_mux2_1`` 133.3 um.
* Registers: ``read_data[21]``, ``[22]``, ``[23]`` and ``[26]``, ``sg13g2_sdfrbpq_1``, on
  21 fill cells, with 4 new fill cells in the rest of the runs, each on its own leaf of the
  read-data clock gate, in scan chain 2 behind ``read_data[20]`` (1,046 registers).
* Nets: 37 that the change connects, 26 released nets let go in the route rounds, and the
  output net of bit 21's released NAND removed. Longest changed net ``stop_req[1]``,
  825 um half-perimeter; longest new net 247 um.

The route rounds, from ``eco_plan.rpt``::

    route round 1: 37 changed nets and 0 let go, 21620 nets held
    route round 1: 19 violations
    route round 4: 37 changed nets and 15 let go, 21605 nets held
    route round 4: 0 violations
    check round 1: 5 markers between a routed net and another, 0 between held nets, 0 on one net alone
    route round 7: 37 changed nets and 22 let go, 21598 nets held
    check round 2: 4 markers between a routed net and another, 0 between held nets, 0 on one net alone
    route round 8: 37 changed nets and 26 let go, 21594 nets held
    route round 8: 0 violations
    check round 3: 0 markers between a routed net and another, 0 between held nets, 0 on one net alone
    antenna: 0 nets over the ratio

``make eco1`` took 11 min 39 s on 6 threads. The stage then allowed 8 rounds and converged in
the eighth; the limit was raised to 12 afterwards, and the stage's stamp was renewed for that
change alone, without running the stage again. A comparison of the final DEF with release
1.1's finds 48 released nets with other wiring, 15 new nets and one removed, 64 in all.

.. figure:: images/intrados_lpm_eco1_area.png

   The top from x = 0 to 620 um and y = 1,300 um to its north edge: the four new registers in
   yellow and the 37 changed nets in green (``make eco1-picture``, ``eco/eco1_picture.tcl``).
   The ring node's registers lie at the west end of the top band, above ``u_channel0``.

Trials
------

* A first trial that routed the change with no net held rerouted 238 nets, most of them
  clock nets across the die (a DEF comparison with release 1.1).
* With every other net held in the database read from ``.odb``, the router ended with 19
  Metal2 violations at new pins and then crashed writing access points
  (``updateDbAccessPoints``). From DEF it did not crash.
* The first complete layout (three rounds, 48 nets) failed sign-off's routing and DRC checks
  on four Metal2 spacings to held wires (M2.b, 0.21 um), which the router had not kept to
  the special wires, and its electrical check on three drivers over the fanout limit of eight
  (11, 10 and 9). The stage now checks the spliced layout with the router's rule check and
  lets go of the held nets that it names (review row R65), and bit 21's freed inverter and
  buffers with fanout to spare take the new pins (R72).
* The second complete layout (six rounds, 53 nets) passed sign-off (32 passed), but flat
  timing left 0.037 ns of the 5 ns crossing from ``access_address[4]`` into ``read_data[10]``,
  because the four select pins hung on the STATUS decode's own ``sg13g2_nor2_1`` (0.86 ns
  there). The STATUS decode's two buffers take them now (R73), and the layout of this record
  is the third. The figures below are all of the third layout.

Sign-off
--------

``signoff run signoff/intrados_lpm_eco1.toml -j 8 --record`` on the third layout (28 min)::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS intrados_lpm_eco1: 32 passed; not applicable: rebuilt, record

* Frozen: ports, pins, pin order, outline, placement and the clock tree (with the four
  registers excepted) unchanged, and TopVia1 to TopMetal2 unchanged. Goals: 4 cells added,
  0 removed, 0 moved, 0 resized, 64 nets rerouted (at most 64).
* Equivalence with the patched RTL's synthesis: 3,270 of 3,270 registers' next states, 491
  outputs, clocks and resets proved.
* Bench 21 of 21 (12 runs, the patched bench); gate-level runs on the patched synthesis and on
  the ECO'd netlist from three random starts and all ones, 24 of 24.
* Mutants 29 of 30 (96.7%) and 17 of 20 in control (85%). The survivors are release 1.1's: the
  channel's registers without a reset and its redundant skid term, which no test of the
  ports reaches (run 7 record). No mutant was drawn in the changed STATUS line.
* Coverage: lines 99.8%, branches 99.0%.
* The fault that swaps channels 1 and 2 in a copy of the patch fails the bench::

    caught by bench:run/test=stop_storm: BENCH FAIL, after: ERROR 8703.000 ns STATUS 0041d000:
      channel 2 reads stopped 0, in reset 0, out of service 0, running 1 and stop request
      (STATUS[23:20]) 1, which is no state of the channel table

* Electrical: worst fanout 6, worst slew 0.229 ns (at most 0.25), worst capacitance
  34.3 fF. DRC (862 rules, density not checked, the channels as black boxes) and LVS clean.
* ``runs/signoff.csv`` holds the 18 figures of this run under ``intrados_lpm_eco1``.

Before and after
----------------

=========================================  ==============  ==============
Figure (sign-off)                          Release 1.1     ECO 1
=========================================  ==============  ==============
Setup slack, func slow                     +0.0297 ns      +0.0297 ns
Hold slack, func fast                      +0.0314 ns      +0.0314 ns
Hold slack, shift fast                     +0.0315 ns      +0.0315 ns
Setup slack, shift slow                    +1.837 ns       +1.837 ns
Clock slew, worst register pin             45.1 ps         45.1 ps
Power                                      128.615 mW      128.618 mW
IR drop                                    0.101%          0.101%
Cell area                                  438,274 um2     438,528 um2
Wire length                                1,998,490 um    2,003,266 um
=========================================  ==============  ==============

The worst paths are those of release 1.1: setup into ``_17687_`` (README, open items) and
hold in the top's func and shift modes.

Project checks on the ECO'd top
-------------------------------

The checks of ``eco/eco1_checks.mk`` on the third layout, with the released channel:

=====================================  ========================================================
Check                                  Result
=====================================  ========================================================
Flat timing, 4 sessions                PASS: func slow setup +0.001 ns (``_17687_``, as release
                                       1.1), crossing into ``read_data[10]`` +0.796 ns (+0.820
                                       ns in release 1.1), hold +0.115 ns; func fast hold
                                       +0.031 ns; shift hold +0.115 ns (slow), +0.031 ns (fast)
Clock insertion and skew               PASS: ``clk_core`` 2.561 ns, 0.377 ns; each ``mclkN``
                                       2.148 ns, 0.466 ns; ``clk_ring`` 1.416 ns, 0.262 ns
IR sum                                 PASS: 0.281% + 0.101% = 0.382%
Scan shift                             PASS: 20 chains, 15,613 registers
Scan enable                            PASS: 3,273 enable pins
Four-state, patched RTL                PASS
Storm, ECO'd netlists                  PASS: 420 events in 29,752 and 29,957 cycles, 16,328
                                       and 17,204 lookups, 0 lost, 0 errors
Block power, ECO'd netlists            PASS: idle over full load 0.91% typ, 0.99% slow, 0.93%
                                       fast
Idle power, top and block cells        PASS: 1.28% and 2.35%
Views and read-back check              PASS: manifests of ``build/views_eco1`` (run eco1), 12
                                       of 12 sessions with the released boundary SDCs
Failing cases of the new options       PASS: 8 bad inputs fail for their own reasons
STATUS reads at ``stop_req``'s edges   ``STATUS EDGES PASS``; the late and swapped copies fail
=====================================  ========================================================

Block power's first run stopped on stale precompiled headers left in its work folder by a
run that had been killed; from an emptied folder it passed. The storm now reads STATUS after
about 60% of its events, so 420 events take about 29,900
cycles where release 1.1's bench took 19,900.

What failed or went unchecked
-----------------------------

* Everything above ran on the build of commit ``e86983a``, whose release 1.1 databases are
  those of run 18. When this record was written, release 1.2 had had no clean ``make
  signoff``; its release run later rebuilt this layout byte for byte, with the same verdicts
  and figures (``release_1.2.rst``).
* The top-level bench sees the ports alone (sign-off forbids a bench that reaches inside the
  design), so it cannot place a read at the ``clk_core`` edge where ``stop_req`` rises or
  falls. Its model accepts either value where the ports can't tell the order, and it checks
  every STATUS read against the state table. The reads at both edges are covered by the unit
  bench of ``ring_node`` (``make eco1-status-edges``), which drives ``stop_request`` itself;
  when the top raises and drops ``stop_req`` is left to the top-level bench.
* A copy that shows the stop request one cycle late passes all 12 runs of the top-level bench
  and fails the unit bench.
* The released round ``withdrawn_early_round`` of ``model_cases`` does not withdraw a stop
  before ``stop_req`` rises (review row R74); it is unchanged.
* The route let go of 26 released nets, among them the first net of ``clk_ring``'s gated
  tree, the read-data gate's output and one of its nets, and a ``clk_core`` leaf net.
  ``clk_ring``'s insertion rose from 1.398 to 1.416 ns; wire length grew by 4,775 um
  (0.24%).
* The four new registers are in chain 2 and shift with it, but, as for every register of
  the block, no capture pattern exists and capture mode is not timed.
* The storm ran with zero delays. DRC does not check density and treats the channels as
  black boxes at the top. Flat timing still passes func slow by 0.001 ns into ``_17687_``,
  as in release 1.1 (README, open items).
