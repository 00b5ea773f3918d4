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

![Routed top level of release 1.0 (the top of run 15): four channel abstracts on the south edge, u_channel1 and u_channel3 mirrored, the top band with its two SRAMs between the channels' pin fields](runs/images/intrados_lpm_final_v1.0.png)

Release 1.0 (tag `v1.0`) is the channel of run 13 and the top of run 15, rebuilt from a clean
checkout by `make signoff` at 8 threads, byte for byte the recorded layouts
(`runs/release_1.0.rst`). Run 16, after the release, writes the channel's timing views with
its clock-gating checks and at a realistic input slew, and lays the top out again on them
(`runs/run16_gating_views.rst`): the top's sign-off then passes setup and hold and is open
on `levels` alone. The design is **not signed off**. The channel of run 13 is routed and streamed at the
outline of its goal (1,116,350 um2), and its sign-off passes every check but one, DRC, LVS,
setup and hold in both modes included: in shift mode its port registers spread 1.785 ns
round the mean `clk_scan` arrival, against 1.5 ns. The top of run 14 is routed and streamed
on the channel views of run 13 (`runs/run14_dispatch_ready.rst`), and run 15 takes it through
the ECO in rounds (`runs/run15_eco_rounds.rst`); its sign-off reads setup -0.172 ns on four
endpoints. The top's `levels` check stays open while the channel has no passing sign-off. The RTL freeze stands at commit `b8f000e`, in which `dispatch` loads a
channel's output register only while it is empty, so that no choice waits on `dsp_ready`
(review row R58); the channel's RTL is unchanged since `59825c6`.

## Targets and measured results

Every figure names the run record in `runs/` and the commit or flow run it was measured
on. Run 16 is the top on the channel views of run 16 (the channel's layout of run 13) and the
flow of its commit, at 6 threads; run 15 is the top of run 14 taken through the ECO in rounds (`flow/intrados_lpm/eco.tcl`); run 14 is
the top on the RTL and flow of `b8f000e`; run 13 is the channel on the RTL of
`59825c6` and the flow of `76a788a`; run 12 is the RTL of `59825c6` and the flow of `1403922`
(channel run 12.21 and the top). The layouts of runs 13 to 15 ran at 8 threads, and the
release run rebuilt them at 8 threads with the same databases. The flow now pins each level's
thread count (`FLOW_THREADS_lpm_channel` 8, `FLOW_THREADS_intrados_lpm` 6).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, lookups per clk_core cycle | at least 0.6 | 0.80 | sign-off bench, run 14 |
| Stop, restart and reset events, under load, no lost or wrong result | at least 400 in 40,000 cycles | 420 events in 19,868 and 19,926 cycles (two seeds), zero errors, with zero delays, on the final netlists of runs 14 and 13, of release 1.0 and of run 16 | `make storm-netlist`, runs 14, 16 and release 1.0 |
| Channel cells | plan 17,500, ceiling 35,000 | 17,895 synthesis cells | run 13 |
| Mutants caught, all modules / control, channel | 85% / 70% | 90% / 90% | channel sign-off of run 14 |
| Mutants caught, top | 85% / 70% | 96.7% / 85% | top sign-offs of runs 14, 15 and 16 |
| Coverage, lines / branches, channel / top | 90% / 90% | 100% / 100%; top 99.8% / 99.0% | channel sign-off of run 14, top of run 16 |
| Outline, channel / top (goals) | 1,125,000 / 5,545,000 um2 | 1,116,350 (run 13) / 5,543,108 um2 (run 14) | runs 13, 14 |
| Routed utilization, channel / top | 50% to 54% / 52% to 56% | 52.15% (run 13) / 54.36% (run 16) | runs 13, 16 |
| Channels between partitions | at most 30 um | 29.60, 29.76 and 29.60 um | run 14 |
| Global route overflow, channel / top | 0 | 0 / 0 | runs 13, 16 |
| Channel routed, `signoff` timing | setup and hold slack 0 | setup and hold pass in both modes at every corner (worst setup +0.083 ns at the ECO stage) | run 13 |
| Top routed, `signoff` timing | setup and hold slack 0 | setup +0.018 ns at slow, hold +0.032 ns; every slack item passes in both modes at every corner (release 1.0, run 15: setup -0.172 ns on 4 endpoints) | run 16 |
| Flat timing across the levels | slack 0, both modes, slow and fast | func slow -0.094 ns (the top into a channel's inferred gate, driven at 0.57 ns of slew); shift fast -0.011 ns output hold at `rsp_valid`; func fast and shift slow pass (release 1.0, run 15: -0.195, -0.571 and -0.196 ns) | run 16 |
| DRC, LVS | clean | clean at both levels (density not checked) | channel sign-off of run 14, top of run 16 |
| Static IR drop, channel + top | 2.0% + 1.0%, at most 3% | 0.301% + 0.095% = 0.395% (`make ir-sum`) | channel sign-off of run 14, top of run 16 |
| Clock insertion, clk_core / mclk | 2.7 ns / 4.6 ns | 2.539 ns / 3.573 ns (`make clock-insertion`) | run 16 |
| Skew within a domain | 0.6 ns | clk_core 0.485 ns; mclkN 1.427 ns (registers behind the channel's inferred gates) | run 16 |
| Clock skew at the channel's port registers | 0.5 ns func, 1.5 ns shift | func mclk 0.443 ns, clk_core 0.165 ns; shift clk_scan 1.785 ns | run 13 |
| Idle over full-load power (cells), whole block | at most 15% | 1.04% at slow (0.97% typ, 0.98% fast), final netlists of runs 14 and 13 (`make block-power`) | run 14 |
| Scan shift simulation | every chain | channel 4 of 4 (run 13), top 20 of 20 (15,609 registers, run 16), final netlists | runs 13, 16 |
| Idle over full-load power (cells), channel | at most 15% | 2.72% (`make lpm_channel-idle-power`; 2.73% in run 13, before the top's `dispatch` change) | release 1.0 |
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
| `make flow-channel`, `make flow-top` | a level to GDS, each level's stages at its pinned thread count (`FLOW_THREADS_lpm_channel` 8, `FLOW_THREADS_intrados_lpm` 6); the route stage stops while the global route overflows |
| `make signoff` | every level to GDS, then `signoff run` at both levels and the project's own checks; fails while any of them fails |

Stages save a database each under `build/LEVEL/` and rerun when the content of their inputs
changes. `build/` is not committed.

## What is open

- Channel (run 13): in shift mode the port registers spread 1.785 ns round the mean
  `clk_scan` arrival against 1.5 ns, because `clk_scan` reaches the `mclk` root across the
  channel and the `clk_core` side cannot be made later within the top's 2.7 ns insertion
  (review row R52). The top's `levels` check stays open until the channel passes.
- Top: release 1.0 (run 15) misses setup by 0.172 ns at slow on four endpoints (the rank sum
  of `top_walk`, write data into `u_channel1`'s `dsp_data`, a stop timer's gate). Run 16
  passes setup and hold at every corner; it is not released.
- Flat timing of run 16 misses by 0.094 ns in func mode at slow from the top's
  `u_rsp_merge.channel_count[1]` through `u_channel0`'s `res_ready` into the channel's
  inferred clock gate: the channel's view now carries that gate's check, taken at 0.25 ns
  of input slew, and the top drives the pin at 0.57 ns. In shift mode at fast it misses
  output hold at `rsp_valid` by 0.011 ns. Release 1.0 (run 15) missed by 0.195 ns in func
  mode and at `scan_out[3]` in shift mode (0.571 ns slow, 0.196 ns fast).
- Clock skew across the levels: `mclkN` 1.427 ns against 0.6 ns, from the registers behind
  the channel's inferred gates.
- The hand-off views' read-back check passes 11 of 12 sessions. In the channel's shift
  slow session the boundary SDC's port slacks differ from the channel's own SDC's by
  0.447 ns on 325 ports: the own SDC counts from a reference register near the mean of
  an arrival spread that the shift-mode port skew splits in two groups, the boundary SDC
  from the mean itself (`runs/run14_dispatch_ready.rst`).
- The storm ran with zero delays; no installed simulator takes the block's SDF with the
  bench.
- `signoff/pending` lists every check that a full sign-off run fails today, with its cause.
