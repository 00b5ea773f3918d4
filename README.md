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

![Routed top level of run 12: four channel abstracts on the south edge, u_channel1 and u_channel3 mirrored, the top band with its two SRAMs between the channels' pin fields](runs/images/intrados_lpm_final.png)

The design is **not signed off**. The channel of run 13 is routed and streamed at the
outline of its goal (1,116,350 um2), and its sign-off passes every check but one, DRC, LVS,
setup and hold in both modes included: in shift mode its port registers spread 1.785 ns
round the mean `clk_scan` arrival, against 1.5 ns. The top of run 13 stopped at global
route and has no routed layout, so the top's figures below are those of run 12 unless a row
names run 13 (`runs/run13_clock_plan.rst`). The RTL freeze stands at commit `59825c6`,
whose channel outputs to the top all leave `clk_core` registers (review row R40); run 13
changed no RTL.

## Targets and measured results

Every figure names the run record in `runs/` and the commit or flow run it was measured
on. Run 13 is the RTL of `59825c6` and the flow of `76a788a`; run 12 is the same RTL and the
flow of `1403922` (channel run 12.21 and the top).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, lookups per clk_core cycle | at least 0.6 | 0.80 | sign-off bench, run 12 |
| Stop, restart and reset events, under load, no lost or wrong result | at least 400 in 40,000 cycles | 420 events in 20,082 and 19,831 cycles (two seeds), zero errors, on the final netlists of run 12 with zero delays | `make storm-netlist`, run 12 |
| Channel cells | plan 17,500, ceiling 35,000 | 17,895 synthesis cells | run 13 |
| Mutants caught, all modules / control, channel | 85% / 70% | 27 of 30 / 18 of 20 | run 13 |
| Mutants caught, top | 85% / 70% | passes (sign-off `mutants`) | run 12 |
| Coverage, lines / branches, channel | 90% / 90% | 100% / 100% | run 13 |
| Outline, channel / top (goals) | 1,125,000 / 5,545,000 um2 | 1,116,350 (run 13) / 5,543,000 um2 (run 12) | runs 13, 12 |
| Routed utilization, channel / top | 50% to 54% / 52% to 56% | 52.15% (run 13) / 53.72% (run 12) | runs 13, 12 |
| Channels between partitions | at most 30 um | 29.60, 29.76 and 29.60 um | run 12 |
| Global route overflow, channel / top | 0 | 0 / 0 | run 12 |
| Channel routed, `signoff` timing | setup and hold slack 0 | setup and hold pass in both modes at every corner (worst setup +0.083 ns at the ECO stage) | run 13 |
| Top routed, `signoff` timing | setup and hold slack 0 | setup -1.417 ns at slow on 111 endpoints; hold passes in both modes | run 12 |
| Flat timing across the levels | slack 0, both modes, slow and fast | func slow -1.444 ns (top) and -0.099 ns (channels); func fast, shift slow and shift fast pass | run 12 |
| DRC, LVS | clean | clean at both levels | run 12 |
| Static IR drop, channel + top | 2.0% + 1.0%, at most 3% | 0.107% + 0.094% = 0.201% (`make ir-sum`) | run 12 |
| Clock insertion, clk_core / mclk | 2.7 ns / 4.6 ns | 2.662 ns / 3.343 ns (`make clock-insertion`) | run 12 |
| Skew within a domain | 0.6 ns | clk_core 1.085 ns, mclkN 2.774 ns (three ungated registers on the branch net) | run 12 |
| Clock skew at the channel's port registers | 0.5 ns func, 1.5 ns shift | func mclk 0.443 ns, clk_core 0.165 ns; shift clk_scan 1.785 ns | run 13 |
| Idle over full-load power (cells), whole block | at most 15% | 2.54% at slow (2.53% typ, 2.60% fast), final netlists of run 11 | run 12 record of the block power |
| Scan shift simulation | every chain | channel 4 of 4 (run 13), top 20 of 20 (15,609 registers, run 12), final netlists | runs 13, 12 |
| Idle over full-load power (cells), channel | at most 15% | 2.73% (`make lpm_channel-idle-power`) | run 13 |
| Formal proof of the result FIFO's read register | proved | k-induction at depth 24 (`make formal`) | run 13 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
slang front end, Verilator, Icarus Verilog, SymbiYosys with Yices, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and, for `make model`
only, Debian's `rumur` package, which the target installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: what `.ci/run` calls (bench, mutants and coverage at both levels, the four-state simulation, the formal proof and its failing case, the channel through placement, the floorplan check, the scan shift simulation, the scan enable check and the failing case of each, `signoff --early` at both levels) |
| `make bench`, `make mutants`, `make coverage`, `make faults` | `signoff run --only` those checks |
| `make four-state` | the four-state reset simulation in Icarus |
| `make formal`, `make formal-fails` | the SymbiYosys proof of `lpm_async_fifo`'s read register (`sby`, `yosys-smtbmc`, Yices), and its failing case on a copy without the load enable |
| `make lpm_channel-scan-shift`, `make scan-shift-fails` | the scan shift simulation of the placed channel, and its failing cases |
| `make lpm_channel-scan-enable`, `make scan-enable-fails` | every scan flop's enable reaches `scan_en` through buffers only (the proof behind the shift SDCs' exception between clock roots), and its failing cases |
| `make flat-timing`, `make clock-insertion`, `make ir-sum`, `make level-checks-fail` | flat timing of both routed netlists, clock insertion and skew across the levels, the IR drop sum, and their failing cases |
| `make lpm_channel-idle-power`, `make idle-power-fails` | the idle over full-load power of the channel's cells, and its failing case (about 9 minutes each) |
| `make views`, `make views-check`, `make views-check-fails` | hand-off views of both levels (GDS, LEF, netlists, SPEF, Liberty per mode and corner, boundary SDCs) with a manifest, their read-back check and its failing cases |
| `make storm`, `make storm-fails` | the stop, restart and reset storm on RTL and on both levels' final netlists, and its failing case |
| `make block-power`, `make block-power-fails` | idle over full-load power of the whole block on the final netlists, and its failing case (about 35 minutes) |
| `make LEVEL-check-routed-floorplan`, `make check-routed-floorplan-fails` | routed utilization within two points of the target, keep-outs, orientations, pins and layers, and its failing case |
| `make model` | the Murphi model of the stop protocol, outside CI |
| `make lpm_channel-STAGE`, `make intrados_lpm-STAGE` | one stage (synth, floorplan, scan, pdn, place, cts, groute, route, eco, final, gds) |
| `make flow-channel`, `make flow-top` | a level to GDS; the route stage stops while the global route overflows |
| `make signoff` | every level to GDS, then `signoff run` at both levels and the project's own checks; fails while any of them fails |

Stages save a database each under `build/LEVEL/` and rerun when the content of their inputs
changes. `build/` is not committed.

## What is open

- Channel (run 13): in shift mode the port registers spread 1.785 ns round the mean
  `clk_scan` arrival against 1.5 ns, because `clk_scan` reaches the `mclk` root across the
  channel and the `clk_core` side cannot be made later within the top's 2.7 ns insertion
  (review row R52).
- Top: the top of run 13 stopped at global route with overflow 2 and has no routed layout.
  Its routed figures are those of run 12 (setup -1.417 ns). The flow of run 13 takes the
  registers behind `dsp_ready` off inferred gates and repairs on the route's parasitics with
  a 0.75 ns transition limit, which gave -0.126 ns at global route on the channel views of
  run 12 (`runs/run13_clock_plan.rst`).
- Top exceptions: the bounds from `mclkN` to `clk_core` now apply only in flat timing; no top
  sign-off has read that SDC yet.
- Clock skew across the levels: registers behind the channel's inferred gates arrive up to
  about 0.8 ns after the others, against 0.6 ns; `make clock-insertion` last ran on run 12.
- Flat timing, clock insertion, IR sum, the storm, the block power and the top's scan shift
  last ran on the layouts of run 12, and `make views` has not run on a layout of run 13.
- The storm ran with zero delays; no installed simulator takes the block's SDF with the
  bench.
- `signoff/pending` lists every check that a full sign-off run fails today, with its cause.
