# Intrados-LPM

Intrados-LPM is the longest-prefix-match trie walker of a router search coprocessor, in IHP
SG13G2 at 140 MHz. The top level, `intrados_lpm`, takes 96-bit requests (IPv4 lookups and node
writes) from the host, resolves the first 12 key bits from two 256x64 SRAMs and hands each walk
to the least-loaded of four channels. The channel partition, `lpm_channel`, is hardened once and
placed four times. Each channel runs on its own RLDRAM controller's clock, walks the last five
levels of the trie in RLDRAM with SEC-DED on every node, keeps 128 thread contexts in three
256x32 two-port SRAMs, and can be stopped, reset and restarted over the register ring while the
other three keep serving lookups. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![Routed top level, four channel abstracts on the south edge, the top band with its two SRAMs above them (run 11)](runs/images/intrados_lpm_final.png)

The design is **not signed off**. Both levels are routed and streamed to GDS, and DRC and
LVS of both are clean. The channel meets every func-mode timing check; the top's timing,
shift-mode ports of both levels and a few electrical limits are open (see below). The RTL
was frozen at commit `58d87d2`; commit `16ba40e` changed two top modules for review rows
R37 and R38, with the bench and mutants passing again (run 11), and the freeze now stands
there. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Every figure names the run record in `runs/` and the commit or flow run it was measured
on. Run 9 is the flow of commit `22e8ae4` on the RTL of `58d87d2` (the channel's run 19 still
named its scan port buffers after their ports, which that commit changes); run 10 is the
flow of commit `f28b852`; run 11 is the top on the RTL of `16ba40e` and the flow of
`082b3be`, with the channel of run 10.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, lookups per clk_core cycle | at least 0.6 | 0.80 | run 7, `e3fe758`; sign-off bench, runs 9 and 11 |
| Stop, restart and reset events, under load, no lost or wrong result | at least 400 in 40,000 cycles | 420 events, zero errors | bench stop_storm, run 7, `e3fe758` |
| Channel cells | plan 17,500, ceiling 35,000 | 17,632 synthesis cells (THREADS 128) | run 9 |
| Top cells | plan 13,000, ceiling 26,000 | 11,553 synthesis cells | run 9 |
| Mutants caught, all modules / control, top | 85% / 70% | 29 of 30 / 17 of 20 | run 7, `e3fe758`; run 11, `16ba40e` |
| Mutants caught, all modules / control, channel | 85% / 70% | 26 of 30 / 17 of 20 | run 7, `e3fe758` |
| Coverage, lines / branches | 90% / 90% | top 99.8% / 99.0%, channel 100% / 100% | run 7, `e3fe758` |
| Utilization at placement, channel / top (the plan's measure) | 52% / 54% | 44.3% / 34.9% (band of 296 um) | run 9 |
| Channels between partitions | at most 30 um | 29.68 um | run 3, `73c0ddb` |
| Setup at placement, channel (slow, OCV, 0.2 ns) | worst slack -0.36 ns or better | +0.015 ns | run 9 |
| Setup at placement, top | worst slack -0.36 ns or better | -0.013 ns (-1.214 ns in run 10, with `mclkN` ideal) | run 11 |
| Channel global route overflow | 0 | 0 | run 9 |
| Top global route overflow | 0 | 0 (178,139 before the pin and band changes) | runs 9 to 11 |
| Channel routed, `signoff` timing | setup and hold slack 0 | func: pass at every corner (after the ECO stage); shift: output hold -1.06 ns, hold -0.002 ns | run 10 |
| Top routed, `signoff` timing | setup and hold slack 0 | setup -1.820 ns through the channel views' res_data arcs, which carry the channel's mclk latency (-3.41 ns in run 10); hold passes in both modes at every corner | run 11 |
| DRC, LVS | clean | clean at both levels (density not checked) | runs 9 and 10 |
| Static IR drop, channel + top | 2.0% + 1.0%, at most 3% | 0.351% + 0.635% = 0.986% (`make ir-sum`) | run 10 |
| Clock insertion, clk_core / mclk | 2.7 ns / 4.6 ns | 2.547 ns / 3.48 ns (`make clock-insertion`) | run 11 |
| Skew within a domain | 0.6 ns | clk_core 0.383 ns; mclkN 1.049 ns (ungated reset synchronizer) | run 11 |
| Flat timing across the levels | slack 0, both modes, slow and fast | func fast passes; func slow -0.108 ns (ring crossings); shift output hold -0.162 ns (`ring_out_valid`, slow) and -0.098 ns (`rsp_data`, fast) | run 11 |
| Power on the workload | (for the idle ratio) | channel 24.5 mW; top 125.2 mW with four channel views | run 10 |
| Idle over full-load power (cells) | at most 15% | top 1.25%, channel 5.21%, block 4.43%, final netlists | run 10 |
| Scan shift simulation | every chain | channel 4 of 4 on its final netlist; top 20 of 20 (8 of 20 in run 10, review row R37) | runs 9 and 11 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
slang front end, Verilator, Icarus Verilog, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and, for `make model`
only, Debian's `rumur` package, which the target installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: what `.ci/run` calls (bench, mutants and coverage at both levels, the four-state simulation, the channel through placement, the floorplan check, the scan shift simulation, the scan enable check and the failing case of each, `signoff --early` at both levels) |
| `make bench`, `make mutants`, `make coverage`, `make faults` | `signoff run --only` those checks |
| `make four-state` | the four-state reset simulation in Icarus |
| `make lpm_channel-scan-shift`, `make scan-shift-fails` | the scan shift simulation of the placed channel, and its failing cases |
| `make lpm_channel-scan-enable`, `make scan-enable-fails` | every scan flop's enable reaches `scan_en` through buffers only (the proof behind the shift SDCs' exception between clock roots), and its failing cases |
| `make flat-timing`, `make clock-insertion`, `make ir-sum`, `make level-checks-fail` | flat timing of both routed netlists, clock insertion and skew across the levels, the IR drop sum, and their failing cases |
| `make lpm_channel-idle-power`, `make idle-power-fails` | the idle over full-load power of the channel's cells, and its failing case (about 9 minutes each) |
| `make model` | the Murphi model of the stop protocol, outside CI |
| `make lpm_channel-STAGE`, `make intrados_lpm-STAGE` | one stage (synth, floorplan, scan, pdn, place, cts, groute, route, eco, final, gds) |
| `make flow-channel`, `make flow-top` | a level to GDS; the route stage stops while the global route overflows |
| `make signoff` | every level to GDS, then `signoff run` at both levels and the project's own checks; fails while any of them fails |

Stages save a database each under `build/LEVEL/` and rerun when the content of their inputs
changes. `build/` is not committed.

## What is open

- Top timing (run 11). The top's sign-off reads setup -1.820 ns on the crossing from each
  channel's `res_data`, because the channel's view carries its own `mclk` latency in that
  arc, which `-ignore_clock_latency` cannot take out. Flat timing reads -0.108 ns at slow on
  crossings inside `u_ring_node`, and in shift mode output hold -0.162 ns on
  `ring_out_valid` and -0.098 ns on `rsp_data`.
- Top electrical (run 11): five leaves of the `clk_core` column trees drive 16 pins against
  the fanout limit of 8. Slew and capacitance now pass.
- Top parasitics (run 11): sign-off reads the 192 nets of the ring ports' delay cells as
  partly annotated, because the cells' names carry brackets, and its power and IR checks
  stop on the same names, so the top's power and IR figures stay those of run 10. The
  floorplan of commit `2f3a131` names the cells without brackets; that layout has not been
  run yet.
- Channel: after the ECO stage every func-mode timing check passes at every corner (run
  10). Open are clock slew at the typical corner (166 ps against 150 ps on nine pins), one
  SRAM output over its capacitance limit, and in shift mode the output hold of five
  clk_core-side outputs (up to 1.06 ns against the mean `clk_scan` arrival, which the mclk
  side sets).
- `mclkN` skew inside the channel (1.049 ns, run 10).
- `signoff/pending` lists every check that a full sign-off run fails today, with its cause.
