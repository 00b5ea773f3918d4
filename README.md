# Intrados-LPM

Intrados-LPM is the longest-prefix-match trie walker of a router search coprocessor, in IHP
SG13G2 at 140 MHz. The top level, `intrados_lpm`, takes 96-bit requests (IPv4 lookups and node
writes) from the host, resolves the first 12 key bits from two 256x64 SRAMs and hands each walk
to the least-loaded of four channels. The channel partition, `lpm_channel`, is hardened once and
placed four times. Each channel runs on its own RLDRAM controller's clock, walks the last five
levels of the trie in RLDRAM with SEC-DED on every node, keeps 128 thread contexts in three
256x32 two-port SRAMs, and can be stopped, reset and restarted over the register ring while the
other three keep serving lookups. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst` and
`doc/clocking.rst`.

![Routed top level of run 21: four channel abstracts on the south edge, u_channel1 and u_channel3 mirrored, the top band with its two SRAMs between the channels' pin fields](runs/images/intrados_lpm_final_run21.png)

**Release 1.1 (tag `v1.1`) is signed off.** It is the layout of run 18 at both levels
(`runs/run18_ready_budget.rst`), rebuilt from a clean checkout of commit `ea16626` by one
`make signoff` at the pinned thread counts, byte for byte the recorded databases
(`runs/release_1.1.rst`). That run gave **SIGNOFF PASS at `lpm_channel` (30 passed) and at
`intrados_lpm` (32 passed)**, `signoff run --release` passed at both levels, and every project
check that `make signoff` runs passed: the planted faults, flat timing in both modes at slow and fast, clock
insertion and skew, the IR drop sum, scan shift and scan enable, idle power, the storm, block
power, the routed floorplans, the formal proof, the four-state simulation and the views'
read-back check. Release 1.0 (tag `v1.0`, `runs/release_1.0.rst`, the channel of run 13 and the top
of run 15) was not signed off.

**Release 1.2 (tag `v1.2`) is signed off.** It is release 1.1 with ECO 1 on the top
(`doc/eco1.rst`, record `runs/eco1_stop_request.rst`): STATUS[23:20] shows each channel's stop
request (`doc/interface.rst` section 5.3), by four registers added on fill and 11 spare
gates, with every other cell and wire held. One `make signoff` from a clean checkout of commit `e969d7e`, at the pinned
thread counts, rebuilt release 1.1 and the ECO'd top with the recorded databases (byte for
byte, the GDS and SPEF files apart from their dates) and gave **SIGNOFF PASS at `lpm_channel` (30 passed), `intrados_lpm` (32 passed) and
`intrados_lpm_eco1` (33 passed)**, with the `record` check passing at all three and the
frozen check against release 1.1's final database at the third; `signoff run --release`
passed at all three, and every project check that `make signoff` runs passed on both tops
(`runs/release_1.2.rst`). The channel of release 1.2 is release 1.1's.

ECO 1's stage, checks, patch, configuration and planted fault stand in this tree outside
the build and CI: `eco/`, `designs/intrados_lpm_eco1.json`,
`signoff/intrados_lpm_eco1.toml` with its limits, and
`tests/faults/eco1_swapped_stop_request.patch`. They run on a checkout of release 1.2
(commit `e969d7e`, tag `v1.2`), whose Makefile includes `eco/eco1.mk`. On this branch the RTL
holds ECO 1's field, and the release 1.3 layout needs no ECO or metal-change script.

**Release 1.3 (tag `v1.3`) is signed off.** Its RTL holds ECO 1's
field (`rtl/top/ring_node.sv`) and a channel drain that lets a parked result leave within a
bound under any load (`rtl/channel/walk_pipe.sv`, `issue.sv`; review rows R86 and R88):
the specification, section 5.2, derives the longest answer time, and the interface, section
3.2, gives it to the host as its time-out (136,000 `clk_core` cycles with `rsp_ready` high).
Both levels are laid out with the changes of the Intrados-LPM Release 1.3 Plan
(`doc/release13.rst`): the channel's shift SDCs time its `clk_core` pin as a clock of its
own, so that no delay cell serves shift hold in a func path across a channel pin; the
registers behind the channel's pins to the top stand within 40 um of them, a
synchronizer's two stages move together, and the result FIFO's read register stays by its
multiplexer; the top's clock-gate enables are driven from beside their gates; and every
spare group holds four registers and a tie-high. Run 21
(`runs/run21_clock_buffers_layout.rst`) is the layout of both levels on the RTL of
`f45febf` and the flow of `a829d73`. `make` on this branch no longer builds it: the flow
now puts antenna diodes at every SRAM input and buffers the macro and partition inputs whose
antenna estimate is high (run 24, below and under What is open). One `make signoff`
from a clean checkout of commit `ebb65f2`, at the pinned thread counts, rebuilt run 21 with
the same databases (byte for byte, the GDS and SPEF files apart from their dates) in 3 h 15
min and gave **SIGNOFF PASS at `lpm_channel` and at `intrados_lpm`**, with the `record`
check passing at both, and every project check that it runs passed. `signoff run --release`
passed at both levels (30 and 32 passed), `lock` included (`runs/release_1.3.rst`).
Release 1.2 builds from a checkout of the tag `v1.2` by `make signoff`, and release 1.1
from a checkout of `v1.1` the same way.

## Targets and measured results

Every figure names the run record in `runs/` and the commit or flow run it was measured
on. Release 1.1 is run 18 rebuilt from a clean checkout of `ea16626`, whose flow inputs are
those of `2921ca1`, with the same databases; its figures are run 18's. Runs 17 and 18 are both
levels on the flow of their commits (`7ec9a50` and `2921ca1`; channel at 8 threads, top at 6); run 16 is the top on the channel views of run 16 (the
channel's layout of run 13); run 15 is the top of run 14 taken through the ECO in rounds
(`flow/intrados_lpm/eco.tcl`); run 14 is the top on
the RTL and flow of `b8f000e`; run 13 is the channel on the RTL of `59825c6` and the flow of
`76a788a`. The layouts of runs 13 to 15 ran at 8 threads, and the release run rebuilt them at
8 threads with the same databases. The flow pins each level's thread count
(`FLOW_THREADS_lpm_channel` 8, `FLOW_THREADS_intrados_lpm` 6).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, lookups per clk_core cycle | at least 0.6 | 0.80 | sign-off bench, run 14 |
| Stop, restart and reset events, under load, no lost or wrong result | at least 400 in 40,000 cycles | 420 events in 19,868 and 19,926 cycles (two seeds), zero errors, with zero delays, on the final netlists of runs 14 and 13, of release 1.0 and of runs 16, 17 and 18 (release 1.1) | `make storm-netlist`, runs 14, 16, 17, 18 and releases 1.0 and 1.1 |
| Channel cells | plan 17,500, ceiling 35,000 | 17,895 synthesis cells | run 13 |
| Mutants caught, all modules / control, channel | 85% / 70% | 90% / 90% | channel sign-off of run 14 |
| Mutants caught, top | 85% / 70% | 96.7% / 85% | top sign-offs of runs 14, 15 and 16 |
| Coverage, lines / branches, channel / top | 90% / 90% | 100% / 100%; top 99.8% / 99.0% | channel sign-off of run 14, top of run 16 |
| Outline, channel / top (goals) | 1,125,000 / 5,545,000 um2 | 1,116,350 / 5,543,108 um2; both goals pass in the sign-offs of run 18 | runs 13, 14, 18 |
| Routed utilization, channel / top | 50% to 54% / 52% to 56% | 52.05% / 55.18% (run 17: 52.07% / 55.42%) | run 18 |
| Channels between partitions | at most 30 um | 29.60, 29.76 and 29.60 um | run 14 |
| Global route overflow, channel / top | 0 | 0 / 0 | run 18 |
| Channel routed, `signoff` timing | setup and hold slack 0 | setup and hold pass in both modes at every corner (setup +0.084 ns, hold +0.036 ns); SIGNOFF PASS, 30 passed in release 1.1, also under `--release` (run 18: 29 passed; run 17: +0.096 ns, +0.028 ns) | channel sign-offs of run 18 and release 1.1 |
| Top routed, `signoff` timing | setup and hold slack 0 | setup +0.030 ns at slow, hold +0.031 ns at fast; SIGNOFF PASS, 32 passed in release 1.1, also under `--release` (run 18: 31 passed; run 17: setup -0.069 ns into `u_channel3`'s `res_ready`, now +0.575 ns) | top sign-offs of run 18 and release 1.1 |
| Flat timing across the levels | slack 0, both modes, slow and fast | pass: func slow setup +0.001 ns (the top's gate enable `_17687_`), func fast hold +0.031 ns, shift hold +0.116 ns (slow) and +0.031 ns (fast) (`make flat-timing`; run 16: -0.094 ns; run 17 did not run) | run 18, release 1.1 |
| DRC, LVS | clean | clean at both levels (density not checked) | sign-offs of run 18 |
| Static IR drop, channel + top | 2.0% + 1.0%, at most 3% | 0.281% + 0.101% = 0.382% (`make ir-sum`) | sign-offs of run 18 |
| Clock insertion, clk_core / mclk | 2.7 ns / 4.6 ns | 2.561 ns / 2.148 ns (`make clock-insertion`) | run 18 |
| Skew within a domain | 0.6 ns | clk_core 0.377 ns, clk_ring 0.263 ns, each mclkN 0.466 ns (`make clock-insertion`; run 16: mclkN 1.427 ns; run 17 did not run, its channel's own timing spread mclk over 0.708 ns) | run 18 |
| Clock skew at the channel's port registers | 0.5 ns func, 1.5 ns shift | func mclk 0.211 ns, clk_core 0.175 ns; shift clk_scan 1.067 ns (1.785 ns in run 14) | channel sign-off of run 18 |
| Idle over full-load power (cells), whole block | at most 15% | 0.99% at slow (0.91% typ, 0.93% fast), final netlists of run 18 (`make block-power`; 1.05% in run 17) | run 18 |
| Scan shift simulation | every chain | channel 4 of 4, top 20 of 20 (15,609 registers), final netlists | run 18 |
| Idle over full-load power (cells), channel | at most 15% | 2.65% (`make lpm_channel-idle-power`; 2.67% in run 17); top cells 1.28% (`make intrados_lpm-idle-power`) | run 18 |
| Formal proof of the result FIFO's read register | proved | k-induction at depth 24 (`make formal`) | run 13, release 1.1 |
| Hand-off views read back with their boundary SDCs | every level, mode and corner | 12 of 12 sessions; port slack equals the own SDC's after the reference register's offset, 0.000 ns left in each (`make views-check`) | run 18's views at `ea16626`, release 1.1 |

### Run 21 (release 1.3)

The figures of run 21 (`runs/run21_clock_buffers_layout.rst`), both levels laid out on the
RTL of `f45febf` and the flow of `a829d73` (channel at 8 threads, top at 6), from the
sign-offs and project checks on its final databases. The release run of release 1.3
(`runs/release_1.3.rst`) rebuilt the same databases and measured the same figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, lookups per clk_core cycle | at least 0.6 | 0.80 | sign-off bench, run 21 |
| Parked results at the read peak | every lookup answered within the interface's bound | worst 497 cycles with `rsp_ready` high after a 1,000 to 3,000 cycle stall, 489 with `rsp_ready` high one cycle in eight; write done in 331 and 258 (`make park-drain`) | `f45febf` |
| Longest answer time (derived) | stated for the host | 136,000 clk_core cycles with `rsp_ready` high (specification, section 5.2) | `f45febf` |
| Channel `signoff` | SIGNOFF PASS | SIGNOFF PASS, 30 passed; setup +0.002 ns, hold +0.046 ns, IR drop 0.325%, 24.92 mW | run 21 |
| Top `signoff` | SIGNOFF PASS | SIGNOFF PASS, 32 passed; setup +0.056 ns, hold +0.039 ns, IR drop 0.109%, 129.1 mW | run 21 |
| Mutants, channel / top | 85% / 70% | 90% / 90%; top 96.7% / 85% | run 21 |
| Coverage, lines / branches | 90% / 90% | channel 100% / 100%; top 99.8% / 99.0% | run 21 |
| Flat timing across the levels | slack 0 and +0.15 ns at each boundary | pass: func slow setup +0.002 ns (the channels' own `mclk` paths), boundary paths +0.229 ns and better (top to `u_channel3`); func fast hold +0.042 ns; shift hold +0.105 / +0.042 ns | run 21 |
| Clock insertion, clk_core / mclk; skew | 2.7 / 4.6 ns; 0.6 ns | 2.589 / 2.063 ns; skew clk_core 0.387, each mclkN 0.365, clk_ring 0.196 ns | run 21 |
| Static IR drop, channel + top | at most 3% | 0.325% + 0.109% = 0.434% | run 21 |
| Routed utilization, channel / top | 50% to 54% / 52% to 56% | 53.03% / 54.82% | run 21 |
| Scan shift, scan enable | every chain | channel 4 chains, 3,179 registers; top 20 chains, 16,057 registers; 3,179 and 3,345 enable pins through buffers | run 21 |
| Idle over full-load power | at most 15% | channel cells 3.09%, top cells 1.22%, block cells 2.71%; whole block 0.87% typ, 0.95% slow, 0.89% fast | run 21 |
| Storm | at least 400 events, no error | 420 events in 30,521 and 30,122 cycles, zero errors, RTL and final netlists | run 21 |
| Hand-off views read back | every level, mode and corner | 12 of 12 sessions, with the boundary SDCs stating run 21's mean arrivals | run 21 |

### Release 1.2 (ECO 1)

The figures of the ECO'd top, from the release run of 1.2 on commit `e969d7e`
(`runs/release_1.2.rst`), which rebuilt the layout of the ECO 1 record (build of commit
`e86983a`, `runs/eco1_stop_request.rst`) byte for byte and gave the same figures; the
channel's figures are release 1.1's, above.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| ECO'd top, `signoff` | SIGNOFF PASS | SIGNOFF PASS, 33 passed (the `record` check against the ECO 1 record's figures included), also under `--release`; setup +0.030 ns at slow, hold +0.031 ns at fast, as release 1.1 | release 1.2, `e969d7e` |
| Frozen against release 1.1 (goals) | 4 cells added, none removed, moved or resized, 64 nets rerouted at most | 4, 0, 0, 0, 64; ports, pins, outline, placement and clock tree held, the registers excepted | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Patched bench, mutants, coverage | BENCH PASS; 85% / 70%; 90% / 90% | 12 runs pass at RTL and gate level; 96.7% / 85%; 99.8% / 99.0% | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| STATUS reads at `stop_req`'s edges | read at both edges of each channel's bit | `STATUS EDGES PASS` (unit bench), both failing cases fail (`make eco1-status-edges`, `-fails`) | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Flat timing across the levels | slack 0, both modes, slow and fast | pass: func slow +0.001 ns (`_17687_`), crossing into `read_data[10]` +0.796 ns, func fast hold +0.031 ns, shift hold +0.115 ns (slow) and +0.031 ns (fast) | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Clock insertion and skew | 2.7 ns / 4.6 ns; 0.6 ns | clk_core 2.561 ns, skew 0.377 ns; each mclkN 2.148 ns, 0.466 ns; clk_ring 1.416 ns, 0.262 ns | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Static IR drop, channel + top | at most 3% | 0.281% + 0.101% = 0.382% | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Scan shift and enable | every chain | 20 of 20 chains, 15,613 registers; 3,273 enable pins reach `scan_en` through buffers | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Four-state simulation, storm | pass; at least 400 events | pass on the patched RTL; 420 events in 29,752 and 29,957 cycles, zero errors, with zero delays on the ECO'd netlists | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Idle over full-load power (cells) | at most 15% | whole block 0.91% typ, 0.99% slow, 0.93% fast; top cells 1.28%, block cells 2.35% (`make eco1-block-power`, `eco1-idle-power`) | release 1.2, `e969d7e`; ECO 1, `e86983a` |
| Hand-off views read back | every level, mode and corner | 12 of 12 sessions with the released boundary SDCs (`make eco1-views-check`) | release 1.2, `e969d7e`; ECO 1, `e86983a` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
slang front end, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout (its `klayout` program, and its Python module for `make antenna-fails`), the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` (its KLayout antenna deck is read at run time by the antenna check), and, for `make model`
only, Debian's `rumur` package, which the target installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: what `.ci/run` calls (bench, mutants and coverage at both levels, the four-state simulation, the formal proof and its failing case, the channel through placement, the floorplan check, the scan shift simulation, the scan enable check and the failing case of each, `signoff --early` at both levels, the unit and top-level benches below with their failing cases, and the antenna check's failing cases) |
| `make bench`, `make mutants`, `make coverage`, `make faults` | `signoff run --only` those checks |
| `make four-state` | the four-state reset simulation in Icarus |
| `make formal`, `make formal-fails` | the SymbiYosys proof of `lpm_async_fifo`'s read register (`sby`, `yosys-smtbmc`, Yices), and its failing case on a copy without the load enable |
| `make lpm_channel-scan-shift`, `make scan-shift-fails` | the scan shift simulation of the placed channel, and its failing cases |
| `make lpm_channel-scan-enable`, `make scan-enable-fails` | every scan flop's enable reaches `scan_en` through buffers only (the proof behind the shift SDCs' exception between clock roots), and its failing cases |
| `make flat-timing`, `make clock-insertion`, `make ir-sum`, `make level-checks-fail` | flat timing of both routed netlists, clock insertion and skew across the levels, the IR drop sum, and their failing cases |
| `make lpm_channel-idle-power`, `make idle-power-fails` | the idle over full-load power of the channel's cells, and its failing case (about 9 minutes each) |
| `make views`, `make views-check`, `make views-check-fails` | hand-off views of both levels (GDS, LEF, netlists, SPEF, Liberty per mode and corner, boundary SDCs) with a manifest, their read-back check (the own SDC read in OpenROAD, as sign-off reads it, the boundary SDC in OpenSTA) and its failing cases |
| `make storm`, `make storm-fails` | the stop, restart and reset storm on RTL and on both levels' final netlists, and its failing case |
| `make block-power`, `make block-power-fails` | idle over full-load power of the whole block on the final netlists, and its failing case (about 35 minutes) |
| `make LEVEL-check-routed-floorplan`, `make check-routed-floorplan-fails` | routed utilization within two points of the target, keep-outs, orientations, pins and layers, and its failing case |
| `make lpm_channel-antenna`, `make intrados_lpm-antenna`, `make antenna-fails` | the antenna check of a level's GDS, with the metal and gates inside macros and a diode counted only from the metal that joins it to the gate (a copy of the kit's antenna deck, made at run time); a ratio up to 220 stands and is listed; and its failing cases on four small layouts (in CI) |
| `make model` | the Murphi model of the stop protocol, outside CI |
| `make lpm_channel-STAGE`, `make intrados_lpm-STAGE` | one stage (synth, floorplan, scan, pdn, place, cts, groute, route, eco, final, gds) |
| `make flow-channel`, `make flow-top` | a level to GDS, each level's stages at its pinned thread count (`FLOW_THREADS_lpm_channel` 8, `FLOW_THREADS_intrados_lpm` 6); the route stage stops while the global route overflows |
| `make status-edges`, `make status-edges-fails` | the unit bench of `ring_node` that takes STATUS reads at both edges of each channel's `stop_req`, and its failing cases on copies of the RTL with the field one cycle late and with the bits of channels 1 and 2 swapped (both in CI) |
| `make stop-control`, `make stop-control-fails` | the unit bench of the top's stop control (`clock_reset_ctrl`, `ring_node` and four `chan_ctrl`) that withdraws a stop at every cycle offset before, at and after `stop_req` rises, and its failing cases (both in CI) |
| `make park-drain`, `make park-drain-fails` | the top-level bench of parked results at the read peak: a sustained five-level load, `rsp_ready` low for 1,000 to 3,000 cycles and then high or high one cycle in eight, a direct-table write after the rise; every answer checked and timed in cycles with `rsp_ready` high; its failing cases are the drain of release 1.2 and the drain without its retry (both in CI) |
| `make drain-order`, `make drain-order-fails` | the unit bench of `issue`'s drain order (round robin, a re-parked result next, the picker keeping its place), and its failing case, the picker advancing on a retry launch (both in CI) |
| `make signoff` | both levels to GDS; `signoff run` at the channel and the top, and the project's own checks; fails while any of them fails |

Stages save a database each under `build/LEVEL/` and rerun when the content of their inputs
changes. `build/` is not committed.

## What is open

Release 1.3 (tag `v1.3`, the layout of run 21, `runs/release_1.3.rst`) is the signed-off
release. On it:

- **The channel's GDS breaks the kit's antenna rule** on three nets into `u_ctx_key`'s
  inputs, which neither `check_antennas` nor the sign-off's antenna check shows: the
  antenna check (`make lpm_channel-antenna`) fails with cumulative ratios of 278.5 from
  Metal4, 262.3 and 238.4 from Metal3, against 200, near the pins `A_ADDR[7]`,
  `A_BIST_ADDR[4]` and `B_BIST_ADDR[0]` (the channel rebuilt from `fc06764` on this
  machine, `runs/run23_antenna_diodes.rst`). The top's GDS was not checked.

- The channel's setup slack is +0.002 ns, in its own `mclk` path into the issue picker's
  `request[6]`, so it leaves no margin for a change of tool or thread count.
- The top-level bench sees the ports alone, so it cannot place a STATUS read at the edge
  where `stop_req` rises or falls. The unit bench of `ring_node` takes those reads
  (`make status-edges`); a copy that shows the field one cycle late passes the top-level
  bench.
- The released test `model_cases` does not withdraw a stop before `stop_req` rises, as its
  round `withdrawn_early_round` means to. The unit bench of the stop control does
  (`make stop-control`, review row R74).
- The answer-time bound of the specification, section 5.2, is derived by hand and not
  proven. The benches measure worst answers near 500 cycles with `rsp_ready` high and cannot
  reach it.
- Four mutants survive the top's sign-off bench, registers without a reset whose clock runs
  while their domain is held in reset (`gate_enable`, `s3_drain`, the finish picker's
  `cand_valid`) and the skid term `skid1_from_read` stuck at 1 (review row R51's class).
- Five mutants survive the channel's sign-off bench. Four are review row R51's: the group 3
  picker's node at threads 62 and 63, `stop_last` stuck at 0, the test clock inverted at the
  `mclk` multiplexer and `s2_valid` without its reset. The fifth, the finish picker advancing
  on a retry launch, changes only the drain order, which the top-level bench does not check;
  the unit bench of the drain order catches it (`make drain-order-fails`). The top-level
  bench is locked, so a round that catches it there was withdrawn
  (`runs/run22_drain_retry_bench.rst`).
- The storm ran with zero delays; no installed simulator takes the block's SDF with the
  bench.
- DRC does not check density, and the top's DRC treats the channels as black boxes.
- Capture mode has no constraints and is not timed.
- `signoff/pending` lists every check that a full sign-off run fails, with its cause. It is
  empty: every check of the `signoff` command passes on release 1.3.

The flow on this branch (run 24, `runs/run24_pin_antenna.rst`) puts an antenna diode
beside every SRAM input and keeps the top's diodes at the partitions' edges. After routing,
`flow/pin_antenna.py` estimates the kit's antenna rule at every macro and partition input,
counting a layer only until a diode or driver joins the pin, and the ECO puts a buffer
beside each input whose estimate is above 160. The channel's abstract gives each port its
antenna values. What stands on it:

- The project's antenna check passes at both levels: the channel with 0 failing and 2
  standing (201.3, the input of `hold8789`), the top, whose GDS holds the four channels,
  with 0 failing and 4 standing (the same pair, and 200.4 at `_12150_`).
- The channel gives SIGNOFF PASS (30 passed; func setup +0.019 ns at slow, hold +0.041 ns
  at fast), and the top SIGNOFF PASS (32 passed; +0.109 ns and +0.041 ns).
- The ECO left `u_channel1/dsp_data[78]` at an estimate of 179.9 behind its buffer, the
  router having joined the buffer by Metal5; 178.8 of it is the channel's own wire. The
  check of the GDS does not flag it.
- The estimate reads the routed database, not the GDS. On the channel of release 1.3 it read
  1.0 to 1.6 above the check at seven inputs; an eighth gate pair of that check, at 203.5,
  was not matched to an input.
- The hand-off views (`make views`) write their own abstracts, which carry no antenna
  values; the chip's router does not see the gates behind the top's inputs.
- Each group of project checks that `make signoff` runs passed on this layout, run one by
  one and not as one `make signoff` from a clean checkout. No release is made from this
  flow until `make signoff` passes on it.
