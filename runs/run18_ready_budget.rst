Run 18: res_ready's budget, the late mclk gate, the top's strip, pins and split nets
====================================================================================

Both levels were laid out again with the flow of this run's commit, on the RTL of run 16,
which this run does not change (channel at 8 threads, top at 6). The top's sign-off of run
17 (slack, electrical and parasitics) and the channel's ``mclk`` spread on routed wires gave
the reasons.

Why
---

* **Top setup -0.069 ns into ``u_channel3``'s ``res_ready``.** The top forms each
  channel's ``res_ready`` in the response merge from its count and the reset controller's
  channel state; to ``u_channel3`` it runs 2,560 um. Probed on the top's final database and
  extracted parasitics of run 17, the slacks into the four channels' ``res_ready`` were
  +0.449, +0.104, +0.130 and -0.069 ns, and into their ``stop_req`` and ``dsp_valid`` at
  least +1.34 ns. The wire is buffered about every 750 um already; an estimate from the
  path's stage delays gives a repeater every 375 um about the same 1.1 ns. The channel's own path from the pin, into an
  inferred clock gate's enable, kept 0.58 ns of its 1.5 ns budget, through a ``nor2_1``
  that drives 90 fF in 1.05 ns: its flow had no reason to make it faster. At
  ``u_channel3``'s pin the top's signal arrived 2.11 ns after the channel's mean register
  arrival.
* **Top electrical.** ``u_channel3``'s ``test_mode`` buffer stood 1,007 um from the pin
  (global placement puts it anywhere on the line between the root buffer and the pin).
  ``u_tbm_table``'s ``A_DOUT[12]`` drove a ``sg13g2_buf_8`` 204 um away; the top had no
  SRAM output buffer setting, which the channel has had since run 13.
* **Top parasitics.** In the routed database of run 17, ``spare_14_low`` has five wire
  ends, a ``Via1`` and a ``Via2`` at one point, on ``spare_14_mux2_1``'s ``S`` pin. Its
  extraction (the flow's and sign-off's) ends the branch to ``spare_14_a21oi_1`` at that
  point without joining it to the rest of the net; the geometry is whole, and LVS passes.
* **Channel ``mclk`` spread, 0.708 ns at slow.** On run 17's final database, grouped by
  leaf driver, the registers arrive at 1.60 to 1.98 ns except two gated groups: the 29
  picker registers behind gate ``_29288_`` (1.60 ns) and the 23 registers behind
  ``_29286_`` (2.29 to 2.32 ns). ``_29286_`` is held to the channel's port strip south of
  ``u_ctx_next``; the first buffer of its tree stands 170 um north, beyond the SRAM. Its
  routed output goes round the SRAM and takes 107 fF at 0.68 ns of slew (0.55 ns in the
  gate and 0.33 ns in the next buffer), where the placement estimate that sized its delay
  cells ignores the detour.

Changes
-------

* ``constraints/lpm_channel.func.sdc`` and ``constraints/boundary/lpm_channel.func.sdc``:
  ``res_ready``'s input budget is 2.4 ns from the channel's mean ``clk_core`` arrival (1.5 ns
  before, and still for ``dsp_valid``, ``dsp_data`` and ``stop_req``). This asks more of the
  channel, and gives no time away: its flow now makes the path from the pin fast enough for
  the top's wire. ``flow/views/views.mk``'s unmatched-SDC case edits the other budget line.
* ``flow/cts.tcl``, hoisted gates: a hoisted gate whose furthest load lies beyond
  ``cts_hoist_drive_length`` (channel: 60 um) drives it through a ``sg13g2_buf_16`` beside
  the gate. In the channel this is ``_29286_`` alone.
* ``flow/place.tcl``, SRAM outputs: the top now sets ``sram_output_buffer`` (``sg13g2_buf_4``)
  and ``sram_output_buffer_length`` (120 um), as the channel does.
* ``flow/place.tcl``, buffers at partition pins: each instance that ``pin_buffers`` names
  (top: ``test_mode_channel*``) moves onto the partition pin that it drives, and
  legalization puts it in the nearest free site.
* ``flow/place.tcl``, port strip: see "Trials" below.
* ``flow/intrados_lpm/eco.tcl`` and ``flow/intrados_lpm/eco_nets.tcl``: after the ECO
  rounds, a session lists the drivers whose nets the extraction reads in parts
  (``report_parasitic_annotation``). For each, the first load left out moves four sites
  along its row (or back, or eight), every net on it is routed again, and the database is
  extracted again; a third session must find none, or the stage fails.
* ``flow/eco.tcl``, with the channel's ECO settings in ``flow/lpm_channel/eco_settings.tcl``
  (sourced by the ECO alone, so that they do not reach the other stages' stamps), for the
  three misses of the channel's first sign-off of this run (see "Channel sign-off"):

  * the hold repair takes 0.15 ns off the scan inputs' -min input delay, for the repair
    alone (``eco_port_hold_extra``);
  * a register clock pin over 0.145 ns of slew at either corner gets a twin of its leaf
    buffer beside it, on the same input net (``eco_clock_slew``);
  * from the second antenna round on, an SRAM input whose net still breaks the rule gets a
    ``sg13g2_buf_2`` beside the pin (``sram_input_buffer``), and the count left after the
    rounds is printed.
* ``doc/spec.rst``, section 12: the channel's ``clk_core`` port budgets.

Trials
------

**The late gate.** A first trial moved each hoisted gate beside the first buffer of its
tree. The channel's port-strip region put ``_29286_`` back where it stood, and the
clock-tree stage's figures did not change. The trial that was kept buffers the gate's output instead; on the
same placement, the routed ``mclk`` registers (extracted in a session of their own, slow
corner, before the ECO) spread as follows:

=========================  ===============  ===========================  ========
Clock-tree script          Earliest group   Latest group                 Spread
=========================  ===============  ===========================  ========
as in run 17               1.727 ns         2.457 ns (behind _29286_)    0.730 ns
gate output buffered       1.690 ns         2.139 ns (behind _29286_)    0.449 ns
=========================  ===============  ===========================  ========

**The split net.** On run 17's ECO database, a session that destroyed ``spare_14_low``'s
wire and routed it again got the same wires back, and the extraction split the net again:
the global router's incremental pass reported 0 nets rerouted, and the detailed router gave
the same pins the same wires. Moving
``spare_14_a21oi_1`` by two sites (legalization took 0.96 um) and routing its net again
ended with no partly annotated net in the next session, with no routing violation. This is
the step in ``flow/intrados_lpm/eco_nets.tcl``; its first session on run 17's database is
the check failing on a bad input::

    partly annotated nets: 1 (spare_14_low)
    spare_14_a21oi_1 moved from 2725.44 1470.42 to 2726.4 1470.42
    ...
    partly annotated nets: 0

**The port strip.** The top's first placement, on the views of a first channel layout of
this run (before the gate buffer), read -2.96 ns. Its
worst paths ended in ``dsp_data`` registers, and 48 of those registers' tie cells, with
about 100 other band cells, stood in the south strip, 1,350 um from their loads: the
routability passes of global placement had spread the band's cells into the strip and into
the 30 um gaps between the channels, which have no rows, so legalization put the latter into
the strip. ``flow/place.tcl`` now moves each cell below the band to just above the
channels at the same x, unless one of its nets reaches a port in the strip or a channel pin
on the strip's north edge. Three versions were placed on the same database before that
rule: counting the supply nets' ports kept the tie cells in (46 moved, -2.48 ns);
judging by the strip's rows alone left the cells in the gaps (126 moved, -2.29 ns); and judging by
ports alone moved a repair buffer of ``mc0_rd_data[33]`` into the band (319 moved,
-0.111 ns on the controller inputs). The rule kept moved 307 cells, and placement read
-0.029 ns, with only the port buffers and 12 repair buffers on port nets left in the strip.
In the top's layout of this run, on the final channel views, it moved 144 cells.

Channel flow
------------

The channel's stages from synthesis to the route are those of a single run of this flow,
less the three ECO steps above; the ECO stage then ran again, alone, on its routed
database. Worst setup at slow and hold at fast (ns), from each stage's log:

==============  ========  ========  ==========  ========
Stage           Setup     Hold      Overflow    Run 17
==============  ========  ========  ==========  ========
placement       +0.242    -0.224    n/a         +0.179
clock tree      +0.110    +0.030    n/a         +0.104
global route    -0.566    -0.077    0           -0.201
routed          +0.091    +0.003    0           -0.442
ECO             +0.084    +0.037    0           +0.096
==============  ========  ========  ==========  ========

The ECO twinned three leaf buffers (``clkbuf_4_3__f__14492_``, ``clkbuf_6_16__f_mclk_gated``
and ``clkbuf_4_6__f__14492_``), each for one pin, and buffered ``u_ctx_next``'s ``A_ADDR[7]``
in its second antenna round; no antenna violation was left. The routed utilization is
52.05% (``make lpm_channel-check-routed-floorplan``).

Channel sign-off
----------------

The first sign-off of this run's channel, before the ECO steps (``signoff run
signoff/lpm_channel.toml --record -j 7 -v``), was **SIGNOFF FAIL**, 26 passed::

    fail nets: 1 nets break an antenna rule: net6540 on Metal3 at
      u_ctx_next.u_macro/A_ADDR[7] (ratio 325.59, at most 200.00)
    fail hold/shift/fast_1p32V_m40C: -0.014298 ns (at least 0), scan_in[0] to
      u_mc_if.skid0_addr_other[1]$_DFF_PN0_/SCD; 1 of 6316 endpoints miss
    fail slew/func/typ_1p20V_25C: 152.93 ps (at most 150), u_mc_if.write_busy$_DFFE_PN0P_/CLK

The flow's own ECO had found that net in each of its three antenna rounds, routed once more
and gone on without a count; it now prints the count left after the rounds. After the ECO steps, the same command gave **SIGNOFF PASS, 29
passed**:

=================================  =====================  =====================
Figure                             Run 17                 Run 18
=================================  =====================  =====================
Shift-mode port skew, slow         1.047 ns               1.067 ns
``mclk`` port skew, func, slow     0.143 ns               0.211 ns
``clk_core`` port skew, slow       0.174 ns               0.175 ns
``mclk`` mean arrival, slow        1.740 ns               1.787 ns
``clk_core`` mean arrival, slow    1.11 ns                1.118 ns
``clk_scan`` mean, shift, slow     1.980 ns               2.010 ns
Clock slew, typ                    147.5 ps               100.5 ps
Setup, worst                       +0.096 ns              +0.084 ns
Hold, worst                        +0.028 ns              +0.036 ns
Cell area                          401,605 um2            401,480 um2
Power, typical, workload           24.22 mW               24.31 mW
IR drop                            0.315%                 0.281%
=================================  =====================  =====================

The channel's boundary SDCs state this run's insertion (``clk_core`` 1.12 and 0.47 ns,
``mclk`` 1.79 and 0.78 ns, ``clk_scan`` in shift 2.01 and 0.88 ns, slow and fast).

Top flow
--------

The top was laid out again on the channel's views of this run at 6 threads. Worst setup at
slow and hold at fast (ns), and design area, from each stage's log:

==============  ========  ==========  ==========  ========  ==========  ========
Stage           WNS       TNS         Hold        Overflow  Area (um2)  Run 17
==============  ========  ==========  ==========  ========  ==========  ========
placement       +0.098    0           -0.646      n/a       5,009,635   +0.028
clock tree      -1.109    -2.697      +0.030      n/a       5,073,707   -1.069
global route    -0.023    -0.023      -0.120      0         n/a         -0.135
routed          -0.155    n/a         -0.019      0         n/a         -0.307
ECO round 1     +0.030    n/a         +0.031      0         5,090,035   -0.142
==============  ========  ==========  ==========  ========  ==========  ========

Setup passed after the first round, which is the stage's result. The first session of
``flow/intrados_lpm/eco_nets.tcl`` found no partly annotated net. Placement moved 144 cells
from below the band, buffered 51 SRAM outputs at their pins and moved the four
``test_mode`` buffers onto their channels' pins.

Top sign-off
------------

``signoff run signoff/intrados_lpm.toml --record -j 7 -v``: a first run failed only on the
pending rows of slack, electrical and parasitics, under which nothing failed. With those
rows removed, the same command gave **SIGNOFF PASS, 31 passed**, the top's first. Its
``levels`` check reads the channel's passing sign-off of this run.

=================================  =====================  =====================
Figure                             Run 17                 Run 18
=================================  =====================  =====================
Setup, func, slow                  -0.069 ns              +0.030 ns
Hold, worst of all corners         +0.034 ns              +0.031 ns
``res_ready`` slack, channels 0-3  +0.449, +0.104,        +1.254, +0.874,
                                   +0.130, -0.069 ns      +0.859, +0.575 ns
Worst input slew against 0.25 ns   0.834 ns (test_mode)   0.229 ns (res_ready)
Worst SRAM output load             66.84 fF               34.33 fF
Partly annotated nets              1                      0
Shift-mode port skew, slow         0.735 ns               0.802 ns
``clk_core`` port skew, slow       0.191 ns               0.142 ns
Cell area                          440,219 um2            438,270 um2
Power, typical, workload           128.37 mW              128.62 mW
IR drop                            0.095%                 0.101%
Outline                            5,543,100 um2          5,543,100 um2
=================================  =====================  =====================

Setup is worst at ``u_channel3``'s ``res_valid`` into the top's inferred gate ``_17687_``
(+0.030 ns); hold at ``u_top_walk.s1_data[35]`` into a write-buffer register's scan input
(+0.031 ns). DRC (0), LVS, antenna, clocks, constrained, exceptions, bench
(``lookups_per_cycle`` 0.8), mutants (96.7%, control 85%), coverage (99.8% and 99.0%),
faults, goals and levels pass. ``runs/signoff.csv`` holds both levels' figures of this run.

Checks
------

=====================================================  ============================================  ======
Check                                                  Result                                        Verdict
=====================================================  ============================================  ======
``make flat-timing``                                   4 of 4 sessions: func slow setup +0.001 ns    pass
                                                       (``_17687_``), func fast hold +0.031 ns,
                                                       shift hold +0.116 and +0.031 ns
``make clock-insertion``                               ``clk_core`` 2.561 ns, skew 0.377 ns;         pass
                                                       each ``mclkN`` 2.148 ns, skew 0.466 ns;
                                                       ``clk_ring`` skew 0.263 ns
``make ir-sum``                                        0.281% + 0.101% = 0.382% of 3.0%              pass
``make lpm_channel-scan-shift`` (final netlist)        4 of 4 chains, 3,086 registers                pass
``make intrados_lpm-scan-shift`` (final netlists)      20 of 20 chains, 15,609 registers             pass
``make LEVEL-scan-enable`` (final netlists)            3,086 and 3,269 enable pins reach             pass
                                                       ``scan_en`` through buffers only
``make lpm_channel-idle-power``                        2.65%                                         pass
``make intrados_lpm-idle-power``                       top cells 1.28%                               pass
``make storm-netlist``                                 ``stop_storm``, seeds 1 and 2: 420 events a   pass
                                                       seed in 19,868 and 19,926 cycles, no error
``make LEVEL-check-routed-floorplan``                  52.05% and 55.18%                             pass
``make block-power``                                   whole block 0.99% at slow, 0.91% typical,     pass
                                                       0.93% fast
``make views``, ``make views-check``                   11 of 12 read-back sessions pass; the         fail
                                                       channel's shift mode at fast fails (below)
``make views-check-fails``                             each bad SDC and the bad view fail            pass
=====================================================  ============================================  ======

The views' read-back check compares each port's slack under the boundary SDC with its slack
under the level's own SDC. In the channel's shift mode at the fast corner all 325 ports
differ by about 0.083 ns, against the 0.074 ns allowed::

    port hold slack: 325 ports compared with the own SDC, allowed difference 0.074 ns
    port hold slack: largest difference 0.083 ns at mc_rd_data[8] (1.134 against 1.051)

The boundary SDC states 0.88 ns, and the layout's mean ``clk_scan`` arrival is 0.883 ns; the
own SDC counts from the register that ``at_mean_arrival`` picks, which the uniform offset
puts 0.08 ns before the mean. The top's shift mode at slow failed in the same way (0.178 ns
against 0.160 ns) while its boundary SDCs still stated the insertion of run 11; with this
run's (``clk_core`` 2.28 and 1.00 ns, ``clk_ring`` 1.29 and 0.54 ns, ``clk_scan`` 2.65 and
1.13 ns) it passes (0.128 ns against 0.163 ns).

What stays open
---------------

* The views' read-back check (above).
* One ``make signoff`` from a clean checkout has not run to its end on run 18, and run 18
  is not released. A rebuild by ``make signoff`` from a clean clone of commit ``2921ca1`` was
  started at 03:16, at the pinned thread counts, alongside the checks above. Its flows ended
  at 04:33 with the same layouts: the channel's placed, clock-tree, global-route, routed, ECO
  and final databases, its final netlist, LEF and three timing views, and the top's placed,
  clock-tree, global-route, routed, ECO and final databases and final netlist are byte for
  byte those of this record; both GDS files hold the same records, apart from the dates in
  the library and structure headers (a comparison that skips those two record types, and
  that tells this channel from its first layout of this run), and the top's extracted SPEF
  differs in its date line alone. The rebuild's sign-offs then passed: **SIGNOFF PASS at
  ``lpm_channel`` (30 passed) and at ``intrados_lpm`` (32 passed)**, each with its ``record``
  check, which compares every figure with ``runs/signoff.csv`` of this run. The project's
  checks that ``make signoff`` runs after them (faults, four-state, formal, level checks,
  floorplan, storm, block power, scan, idle power and views) were still running when this
  run was recorded; they ran on the same databases in this run's own build, with the results
  above.
* Flat timing's func slow margin is 0.001 ns, into the top's gate ``_17687_``, where the
  top's own sign-off reads +0.030 ns.

The first two items were closed after this record: the views' check now reads the own SDC
as sign-off does and compares port slack after the offset of the register that it counts
from (review row R62), and release 1.1 is this run rebuilt by one ``make signoff`` from a
clean checkout, signed off with every project check passing (``release_1.1.rst``).

The layout pictures are ``images/lpm_channel_final_run18.png`` and
``images/intrados_lpm_final_run18.png``.
