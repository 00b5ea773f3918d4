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
(`runs/release_1.0.rst`). Run 16 writes the channel's timing views with its clock-gating checks
(`runs/run16_gating_views.rst`). Run 17 (`runs/run17_channel_clocks.rst`) lays both levels
out again with a new channel clock plan: `clk_scan`'s buffers start at its port 600 um apart,
the ungated `mclk` branch starts at its multiplexer, the inferred `mclk` gates are hoisted up
the tree, and `u_ctx_next`'s read clock leads by 0.5 ns. **The channel's sign-off of run 17
passes (SIGNOFF PASS, 29 passed)**: its shift-mode port skew is 1.047 ns against 1.5 ns
(1.785 ns in run 14). The channel's views now hold every data input to 0.25 ns of slew. The
top of run 17, laid out on those views, passes `levels` for the first time, but its
sign-off fails: setup -0.069 ns into `u_channel3`'s `res_ready`, `test_mode`'s slew at
`u_channel3` and one SRAM output's load (electrical), and one spare tie net partly annotated
(parasitics), which also keeps flat timing and the clock insertion check from running. The
design is **not signed off**, and run 17 is not released. The RTL freeze stands at commit
`b8f000e`, in which `dispatch` loads a channel's output register only while it is empty
(review row R58); the channel's RTL is unchanged since `59825c6`.

## Targets and measured results

Every figure names the run record in `runs/` and the commit or flow run it was measured
on. Run 17 is both levels on the flow of its commit (channel at 8 threads, top at 6); run 16
is the top on the channel views of run 16 (the channel's layout of run 13); run 15 is the top
of run 14 taken through the ECO in rounds (`flow/intrados_lpm/eco.tcl`); run 14 is the top on
the RTL and flow of `b8f000e`; run 13 is the channel on the RTL of `59825c6` and the flow of
`76a788a`. The layouts of runs 13 to 15 ran at 8 threads, and the release run rebuilt them at
8 threads with the same databases. The flow pins each level's thread count
(`FLOW_THREADS_lpm_channel` 8, `FLOW_THREADS_intrados_lpm` 6).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, lookups per clk_core cycle | at least 0.6 | 0.80 | sign-off bench, run 14 |
| Stop, restart and reset events, under load, no lost or wrong result | at least 400 in 40,000 cycles | 420 events in 19,868 and 19,926 cycles (two seeds), zero errors, with zero delays, on the final netlists of runs 14 and 13, of release 1.0 and of runs 16 and 17 | `make storm-netlist`, runs 14, 16, 17 and release 1.0 |
| Channel cells | plan 17,500, ceiling 35,000 | 17,895 synthesis cells | run 13 |
| Mutants caught, all modules / control, channel | 85% / 70% | 90% / 90% | channel sign-off of run 14 |
| Mutants caught, top | 85% / 70% | 96.7% / 85% | top sign-offs of runs 14, 15 and 16 |
| Coverage, lines / branches, channel / top | 90% / 90% | 100% / 100%; top 99.8% / 99.0% | channel sign-off of run 14, top of run 16 |
| Outline, channel / top (goals) | 1,125,000 / 5,545,000 um2 | 1,116,350 / 5,543,108 um2; both goals pass in the sign-offs of run 17 | runs 13, 14, 17 |
| Routed utilization, channel / top | 50% to 54% / 52% to 56% | 52.07% / 55.42% (run 16: 54.36%) | run 17 |
| Channels between partitions | at most 30 um | 29.60, 29.76 and 29.60 um | run 14 |
| Global route overflow, channel / top | 0 | 0 / 0 | run 17 |
| Channel routed, `signoff` timing | setup and hold slack 0 | setup and hold pass in both modes at every corner (setup +0.096 ns, hold +0.028 ns); SIGNOFF PASS | channel sign-off of run 17 |
| Top routed, `signoff` timing | setup and hold slack 0 | setup -0.069 ns at slow on one endpoint (`u_channel3`'s `res_ready`), hold +0.034 ns (run 16: +0.018 ns and +0.032 ns; release 1.0, run 15: setup -0.172 ns on 4 endpoints) | top sign-off of run 17 |
| Flat timing across the levels | slack 0, both modes, slow and fast | not read on run 17: every session stops on a partly annotated spare tie net of the top. Run 16: func slow -0.094 ns (the top into a channel's inferred gate, driven at 0.57 ns of slew); shift fast -0.011 ns output hold at `rsp_valid` (release 1.0, run 15: -0.195, -0.571 and -0.196 ns) | runs 16, 17 |
| DRC, LVS | clean | clean at both levels (density not checked) | sign-offs of run 17 |
| Static IR drop, channel + top | 2.0% + 1.0%, at most 3% | 0.315% + 0.095% = 0.410% (`make ir-sum`) | sign-offs of run 17 |
| Clock insertion, clk_core / mclk | 2.7 ns / 4.6 ns | 2.539 ns / 3.573 ns (`make clock-insertion`); on run 17 the check stops on the partly annotated net | run 16 |
| Skew within a domain | 0.6 ns | run 16: clk_core 0.485 ns; mclkN 1.427 ns (registers behind the channel's inferred gates). Run 17: the check did not run; the channel's own sign-off timing spreads its mclk registers over 0.708 ns at slow | runs 16, 17 |
| Clock skew at the channel's port registers | 0.5 ns func, 1.5 ns shift | func mclk 0.143 ns, clk_core 0.174 ns; shift clk_scan 1.047 ns (1.785 ns in run 14) | channel sign-off of run 17 |
| Idle over full-load power (cells), whole block | at most 15% | 1.05% at slow (0.97% typ, 0.99% fast), final netlists of run 17 (`make block-power`; 1.04% in run 14) | run 17 |
| Scan shift simulation | every chain | channel 4 of 4, top 20 of 20 (15,609 registers), final netlists | run 17 |
| Idle over full-load power (cells), channel | at most 15% | 2.67% (`make lpm_channel-idle-power`; 2.72% in release 1.0) | run 17 |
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

- Top (run 17): setup misses by 0.069 ns at slow from `u_clock_reset_ctrl.state[9]` into
  `u_channel3`'s `res_ready`, 2,560 um across the top through the buffers that the
  channels' 0.25 ns input slew limit asks for; the ECO rounds size cells only.
- Top (run 17), electrical: `u_channel3`'s `test_mode` reaches 0.83 ns of slew against the
  view's 0.25 ns (its buffer stands 1,007 um from the pin, and repair passes the constant
  net by), and `u_top_walk.u_tbm_table`'s `A_DOUT[12]` drives 66.84 fF against 64 fF.
- Top (run 17), parasitics: the spare tie net `spare_14_low` is partly annotated, and flat
  timing and the clock insertion check stop on it, so neither read run 17. On run 16 flat
  timing missed by 0.094 ns (func slow) and 0.011 ns (shift fast), and `mclkN` skew was
  1.427 ns against 0.6 ns.
- Channel (run 17): its `mclk` registers spread 0.708 ns at slow on routed wires in its own
  sign-off timing, against the 0.6 ns that the clock insertion check holds across the levels
  (0.315 ns at the clock-tree stage).
- Release 1.0 (run 15) misses setup by 0.172 ns on four endpoints, and its channel (run 13)
  fails the shift-mode port skew; run 17 is not released.
- The hand-off views' read-back check passes the channel's six sessions on run 17 (its
  boundary SDCs now state run 17's insertion); the top's six stop on the partly annotated
  spare tie net.
- The storm ran with zero delays; no installed simulator takes the block's SDF with the
  bench.
- `signoff/pending` lists every check that a full sign-off run fails today, with its cause.
