Run 17: the channel's clock plan closed, and the top on its views
=================================================================

Both levels were laid out again with the flow of this run's commit, on the RTL of run 16,
which this run does not change (channel at 8 threads, top at 6). The channel's sign-off of
run 14 (shift-mode port skew) and the clock insertion check of run 16 (``mclkN`` skew) gave
the reasons.

Why
---

An analysis of the channel of run 13 at the slow corner, every register's clock arrival in
a session of its own that read the shift SDC and the routed parasitics, gave three causes:

* ``clk_scan`` reached the ``mclk`` multiplexer through six ``sg13g2_buf_16`` 250 um apart,
  the first 240 um from the port: 0.93 ns, where ``mclk`` took 0.1 ns to its own input.
  Each stage cost about 0.12 ns, mostly the buffer's own delay.
* The tree of the ungated ``mclk`` branch started at its 14 registers' centre, 920 um north
  of the multiplexer. Its wire put 0.21 pF on the multiplexer's output, which then took
  0.57 ns at 0.68 ns of slew, ahead of every ``mclk`` register in both modes.
* The tree builder, with its insertion delay off, hung each of the 19 inferred ``mclk``
  gates level with the registers. The 613 registers behind them arrived at 2.6 to 3.4 ns,
  the other 1,633 at 2.0 to 2.3 ns.

In shift mode the first two put the ``mclk`` side at 3.0 to 4.4 ns and the ``clk_core``
side at 0.9 to 1.3 ns, a spread that no mean within 1.5 ns of both can cover; the third
made the ``mclkN`` skew of 1.427 ns across the levels.

Changes
-------

* ``flow/cts.tcl``, root feeds: a level may set ``cts_root_feed_spacing``. The first buffer
  then stands at the port and the others that far apart; the channel sets 600 um, three
  buffers over 1,708 um.
* ``flow/cts.tcl``, registers kept off the tree: on a net that a cell drives (the ``mclk``
  multiplexer), their own tree starts beside that cell, and the balancing delay cells stand
  there too.
* ``flow/cts.tcl``, hoisted gates (``cts_hoist_gates``, channel: ``mclk``): after the tree
  builder, each inferred gate whose registers arrive more than 0.1 ns after the mean of the
  registers behind no inferred gate takes its clock from the latest tree net that arrives
  early enough for its own latency (less 0.2 ns for the new buffer), behind the same root
  gate and with a load to spare under the fanout limit of 8, through a ``sg13g2_buf_16``
  beside that net's driver. A net's last free load goes to a further ``sg13g2_buf_16``
  whose net offers eight more. Delay cells then bring each gate's registers to within
  0.1 ns of the mean, in one coarse and two fine passes.
* ``flow/cts.tcl``, clock lead (``cts_clock_lead``, channel: ``u_ctx_next``'s ``B_CLK``,
  0.5 ns): the pin is taken from an earlier tree net behind the same root gate and padded
  back to within 50 ps of its target.
* ``flow/gating_arcs.tcl``, sourced by ``flow/abstract.tcl`` and ``flow/views/liberty.tcl``:
  each data input of a written view gets a ``max_transition`` of 0.25 ns, the slew that its
  setup arcs are taken at. Flat timing of run 16 missed through ``res_ready``, which the
  top drove at 0.57 ns; the top's repair and sign-off now hold its drivers to the view.

Trials at the clock-tree stage
------------------------------

Each trial ran the clock-tree stage on the same placement. Figures are at the slow corner
with placement estimates, from a session that reads each mode's SDC (``mclk`` registers in
func; over all registers in shift, and the port registers that the channel's sign-off of
run 14 listed):

======  ==========================================  =================  ==============  ================
Trial   Change                                      ``mclk``, func     Shift, worst    Verdict
                                                                       port register
                                                                       from the mean
======  ==========================================  =================  ==============  ================
run 13  as laid out in run 13                       2.195 to 3.251 ns  1.819 ns        (1.785 ns in
                                                                                       sign-off)
a       feed at 600 um from the port, ungated tree  1.734 to 2.790 ns  1.304 ns        replaced by e
        from the multiplexer
b       as a, each gate hoisted through a buffer    1.910 to 2.205 ns  1.310 ns        rejected: 19
        of its own on its own path up the tree                                         loads on one net
c       as a, the gates taken from one net share a  gates 0.19 to      n/a             rejected
        tree of buffers                             0.73 ns late
d       as a, each gate on the latest net with a    0.936 to 2.203 ns  1.302 ns        rejected: three
        load to spare                                                                  gates ahead of
                                                                                       the stop gate
e       as d, behind the same root gate, with       1.835 to 2.150 ns  1.251 ns        adopted
        trunk buffers
======  ==========================================  =================  ==============  ================

Trial b put 19 loads on the tree's first net against the fanout limit of 8. In trial c the
shared trees added two levels and long wires, and the gates arrived late, which delay cells
cannot mend. In trial d three gates took the branch ahead of the stop gate
``u_chan_ctrl.u_mclk_gate``, which would have clocked their registers during a stop, and the
balance, which counted them into that branch, left the ungated registers at 0.94 ns. Trial e
hoisted 19 gates, with 13 delay cells after them, each gate's registers within 0.17 ns of
the mean of the others; setup and hold kept their slack at the stage (+0.104 ns and
+0.029 ns).

Trial e was routed first, without a clock lead. After the ECO its setup missed by 0.187 ns, from ``u_ctx_next``'s
read data (5.6 ns after its clock) into ``u_mc_if.skid_addr[16]``, whose registers the
hoisted gates no longer delayed, and one net kept an antenna violation after three rounds.
The SRAM's read enable had 1.06 ns of setup to spare, its read address 2.25 ns, so its read
clock now leads by 0.5 ns (1.611 ns against a target of 1.547 ns at the stage).

Channel flow
------------

Worst setup at slow and hold at fast (ns), from each stage's log:

==============  ========  ========  ==========  ========
Stage           Setup     Hold      Overflow    Run 13
==============  ========  ========  ==========  ========
placement       +0.179    -0.223    n/a         +0.179
clock tree      +0.104    +0.029    n/a         +0.101
global route    -0.201    -0.072    0           -0.155
routed          -0.442    +0.001    0           -0.087
ECO             +0.096    +0.041    0           +0.083
==============  ========  ========  ==========  ========

The ECO found two antenna violations and repaired them in its first round. The routed
utilization is 52.07% (``make lpm_channel-check-routed-floorplan``, 50% to 54% allowed).

Channel sign-off
----------------

``signoff run signoff/lpm_channel.toml --record -j 8 -v``: **SIGNOFF PASS**, 29 passed, the
channel's first. A first run, before the ``lpm_channel:clocks`` pending row was removed,
failed only on that row: nothing failed under it.

=================================  =====================  =====================
Figure                             Run 14 (layout 13)     Run 17
=================================  =====================  =====================
Shift-mode port skew, slow         1.785 ns, fails        1.047 ns
Shift-mode port skew, typ          1.125 ns               0.705 ns
``mclk`` port skew, func, slow     0.443 ns               0.143 ns
``clk_core`` port skew, slow       0.165 ns               0.174 ns
``mclk`` mean arrival, slow        2.352 ns               1.740 ns
``clk_scan`` mean, shift, slow     2.723 ns               1.980 ns
Clock slew, typ                    143.5 ps               147.5 ps
Setup, worst                       +0.083 ns              +0.096 ns
Hold, worst                        +0.036 ns              +0.028 ns
Cell area                          402,238 um2            401,605 um2
Power, typical, workload           23.49 mW               24.22 mW
=================================  =====================  =====================

Sign-off's clocks check, shift mode::

    port_skew/shift/slow_1p08V_125C/clk_scan: 1.0469 ns (at most 1.5),
      u_dsp_fifo.wr_binary[2]$_DFF_PN0_/CLK at 0.933, mean 1.98; 0 of 1042 port registers over

Its equivalence check proved every register's clock and edge equal to the synthesised
netlist (3,086 of 3,086), so each register still sits behind the gates it had. The clock
slew at the typical corner, 147.5 ps against 150 ps, is the closest margin of the check; the
power rose by 3%, from the hoisting buffers and delay cells.

Also on this layout: scan shift through the 4 chains, scan enable (3,086 pins), idle power
2.67% (limit 15%) and the floorplan check pass. The layout picture is
``images/lpm_channel_final_run17.png`` (``make lpm_channel-picture``).

Top flow
--------

The top was laid out again on the channel's views of this run at 6 threads. Worst setup at
slow and hold at fast (ns), and design area, from each stage's log:

==============  ========  ==========  ==========  ========  ==========  ========
Stage           WNS       TNS         Hold        Overflow  Area (um2)  Run 16
==============  ========  ==========  ==========  ========  ==========  ========
placement       +0.028    0           -0.867      n/a       5,011,158   -0.145
clock tree      -1.069    -1.927      +0.030      n/a       5,075,164   -1.056
global route    -0.135    -0.412      -0.092      0         n/a         -0.219
routed          -0.307    n/a         -0.063      0         n/a         -0.554
ECO round 1     -0.142    n/a         +0.035      0         5,091,974   -0.401
ECO round 2     -0.069    n/a         +0.034      0         5,091,980   -0.098
ECO round 3     -0.069    n/a         +0.034      0         5,091,980   +0.018
==============  ========  ==========  ==========  ========  ==========  ========

Round 3 gained nothing, and round 2 is the stage's result. Placement's repair met the
channels' new input slew limit with 1,573 buffers on 721 nets, and the clock-tree stage's
with 415 on 371; cell area rose from 431,800 to 440,219 um2. The routed utilization is
55.42% (``make intrados_lpm-check-routed-floorplan``, 52% to 56% allowed; 54.36% in run 16).

Top sign-off
------------

``signoff run signoff/intrados_lpm.toml --record -j 7 -v``: **SIGNOFF FAIL**, 28 passed;
failed: parasitics, electrical; open: slack. ``levels`` passes for the first time, on the
channel's passing sign-off of this run. The pending list then held the slack row alone; the
rows for parasitics and electrical were written after this run.

* ``slack``: setup -0.069 ns at slow, one endpoint::

      setup/func/slow_1p08V_125C: -0.068799 ns, u_clock_reset_ctrl.state[9]$_DFFE_PN0P_/Q
        to u_channel3/res_ready; 1 of 7460 endpoints miss

  The path runs 2,560 um from the clock and reset control at x = 580 um to ``u_channel3``'s
  pin at x = 3,144 um, through a ``sg13g2_buf_16`` at 580 um, an ``a21oi`` at 1,477 um and
  buffers at 1,487, 1,866 and 2,611 um; the last wire, 530 um, takes 0.36 ns. The ECO rounds
  size cells only. Hold passes (+0.034 ns).
* ``electrical``: ``u_channel3``'s ``test_mode`` at 0.834 ns of slew against the view's
  new 0.25 ns, at every corner and in both modes. Its buffer ``test_mode_channel3`` stands at
  x = 2,079 um, 1,007 um from the pin: global placement put it there, and repair passes
  the net by, since it is constant in both modes. ``u_top_walk.u_tbm_table``'s
  ``A_DOUT[12]`` drives 66.84 fF against the SRAM pin's 64 fF.
* ``parasitics``: the tie net ``spare_14_low`` of one spare group is partly annotated at
  every corner. The extracted network holds the three inputs of ``spare_14_a21oi_1`` apart
  from the tie's tree; LVS passes. The split is already in the extraction of the routed
  database that the ECO starts from (``eco_route_slow.spef`` of round 1), so the ECO did not
  make it. Its cause was not found in this run.

=================================  =====================  =====================
Figure                             Run 16                 Run 17
=================================  =====================  =====================
Setup, func, slow                  +0.018 ns              -0.069 ns
Hold, worst of all corners         +0.032 ns              +0.034 ns
Shift-mode port skew, slow         0.650 ns               0.735 ns
``clk_core`` port skew, slow       n/a                    0.191 ns
Cell area                          431,800 um2            440,219 um2
Power, typical, workload           125.26 mW              128.37 mW
IR drop                            0.095%                 0.095%
=================================  =====================  =====================

DRC (0), LVS, clocks, constrained, exceptions, bench (``lookups_per_cycle`` 0.8), mutants
(96.7%, control 85%), coverage (99.8% and 99.0%), faults, goals (5,543,100 um2) and levels
pass. ``runs/signoff.csv`` holds both levels' figures of this run. The layout picture is
``images/intrados_lpm_final_run17.png``.

Checks
------

=====================================================  ============================================  ======
Check                                                  Result                                        Verdict
=====================================================  ============================================  ======
``make flat-timing``                                   every session stops: 1 net partly annotated   fail
                                                       (``spare_14_low``); no timing was read
``make clock-insertion``                               stops on the same net                         fail
``make lpm_channel-scan-shift`` (final netlist)        4 of 4 chains, 3,086 registers                pass
``make intrados_lpm-scan-shift`` (final netlists)      20 of 20 chains, 15,609 registers             pass
``make LEVEL-scan-enable`` (final netlists)            3,086 and 3,269 enable pins reach             pass
                                                       ``scan_en`` through buffers only
``make lpm_channel-idle-power``                        2.67% (124.81 mW sustained, 3.33 mW idle)     pass
``make LEVEL-check-routed-floorplan``                  52.07% and 55.42%                             pass
``make views``, ``make views-check``                   6 of 12 read-back sessions pass: the          fail
                                                       channel's six (with its boundary SDCs of
                                                       this run); the top's six stop on the partly
                                                       annotated ``spare_14_low``
``make ir-sum``                                        0.315% + 0.095% = 0.410% of 3.0%              pass
=====================================================  ============================================  ======

The channel's boundary SDCs state the insertion of this run's layout (``mclk`` 1.74 and
0.78 ns, ``clk_core`` 1.11 and 0.46 ns, ``clk_scan`` in shift 1.98 and 0.89 ns, slow and
fast); with run 13's figures the read-back check failed on them. The channel's ``mclk``
registers, in its own sign-off timing at the slow corner, spread from 1.520 ns (29 picker
registers of one issue group) to 2.228 ns (23 registers in ``u_mc_if``), 0.708 ns, where the
clock-tree stage's estimate was 0.315 ns; the clock insertion check, which would judge it
against 0.6 ns across the levels, did not run.

After the sign-offs, on the final netlists of this run (zero delays for the storm, the
typical corner for idle power unless named):

=====================================================  ============================================  ======
Check                                                  Result                                        Verdict
=====================================================  ============================================  ======
``make storm-netlist``                                 ``stop_storm``, seeds 1 and 2: 420 events a   pass
                                                       seed in 19,868 and 19,926 cycles, no error
``make intrados_lpm-idle-power``                       top cells 1.47% (36.10 mW sustained,          pass
                                                       0.53 mW idle)
``make block-power``                                   whole block 1.05% at slow, 0.97% typical,     pass
                                                       0.99% fast
=====================================================  ============================================  ======

What stays open
---------------

* Top setup -0.069 ns on ``u_channel3``'s ``res_ready``, the top's ``test_mode`` slew at
  ``u_channel3`` and the SRAM output load, and the partly annotated spare net, which keeps
  flat timing and the clock insertion check from running. Each needs a step of the top's
  ECO or floorplan stage; none was tried in this run.
* The spread of the channel's ``mclk`` registers on routed wires (0.708 ns), where the
  hoisting's delay cells were sized on placement estimates.
* The top of run 17 is not released; release 1.0 stays the channel of run 13 and the top of
  run 15.
