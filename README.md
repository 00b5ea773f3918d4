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

![Top level after placement, four channel abstracts on the south edge](runs/images/intrados_lpm_place.png)

The design is **not signed off**. It has reached placement at both levels and global route in
the channel; the channel's global route overflows and timing misses (see below).

## Targets and measured results

Every figure names the run record in `runs/` and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, lookups per clk_core cycle | at least 0.6 | 0.80 | bench workload, `aeada5b` |
| Stop, restart and reset events, under load, no lost or wrong result | at least 400 in 40,000 cycles | 420 events, zero errors | bench stop_storm, `aeada5b` |
| Channel cells | plan 17,500, ceiling 35,000 | 17,461 (THREADS 128) | run 2, `107a5d3` |
| Top cells | plan 13,000, ceiling 26,000 | 11,553 standard cells | run 1 and 3, `b28715b` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 18 of 20 | run 4, `be6b412` |
| Utilization, channel | 52% | 44.7% | run 2, `107a5d3` |
| Utilization, top | 54% | 44.7% | run 3, `73c0ddb` |
| Channels between partitions | at most 30 um | 29.68 um | run 3, `73c0ddb` |
| Setup at placement, channel (slow, OCV, 0.2 ns) | worst slack -0.36 ns or better | -0.876 ns | run 2, `107a5d3` |
| Setup at placement, top | worst slack -0.36 ns or better | -0.898 ns | run 3, `73c0ddb` |
| Channel global route overflow | 0 | 15,599 | run 2, `73c0ddb` |
| Clock insertion and skew, idle power, IR drop, DRC, LVS | requirement 8 | not measured | no clock tree or routing yet |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
slang front end, Verilator, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and, for `make model`
only, Debian's `rumur` package, which the target installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: what `.ci/run` calls (bench and mutants, the channel through placement, the floorplan check and its failing case, `signoff --early` at both levels) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | the mutation check of the bench |
| `make model` | the Murphi model of the stop protocol, outside CI |
| `make flow-channel`, `make flow-top` | the channel through global route, the top through placement |
| `make lpm_channel-STAGE`, `make intrados_lpm-STAGE` | one stage (synth, floorplan, scan, pdn, place, groute) |
| `make signoff` | every check at both levels; fails until the levels are routed |

Stages save a database each under `build/LEVEL/` and rerun when the content of their inputs
changes. `build/` is not committed.

## What is open

- Channel floorplan: about 450 nets cross the row of `u_ctx_next` against the plan's 210, and
  the global route overflows (run 2). A trial with `u_ctx_walk` turned to face the logic halved
  the overflow, but it changes the plan's floorplan and waits for review.
- Timing at placement misses the -0.36 ns bar at both levels. The two worst channel paths are an
  RTL matter (logic between `u_ctx_next` and the command register, and `mc_cmd_ready` through
  about 3.6 ns of logic), and the top's worst paths are the same channel path seen through its
  timing view.
- Not built yet: clock trees, routing, GDS, hand-off views, the flat timing, insertion and skew,
  idle power, IR drop, scan shift and four-state reset scripts, coverage in CI, and RTL freeze.
- `signoff/pending` lists every check that a full sign-off run would fail today, with its cause.
