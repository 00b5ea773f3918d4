Run 15: the top's ECO in rounds
================================

The routed top of run 14 was taken through the ECO again, in rounds, with the flow of this
run's commit (8 threads). Nothing before the ECO changed: the top's stages up to detailed
route are those of run 14, whose databases the stamps kept, and the channel is that of run
13.

Why
---

In run 14 the ECO's sizing read -0.089 ns on the routed wires and -0.371 ns once the nets
that it changed had been routed again. A second session of the same ECO on that result,
started by hand in a build folder of its own, read -0.172 ns: sizing on wires that now fit
the sized cells found more. The top's ECO stage (``flow/intrados_lpm/eco.tcl``) therefore
runs the partition's ECO (``flow/eco.tcl``) in rounds, each in a folder of its own whose
routed database is the one before it. Rounds stop when setup passes, when a round gains less
than 0.01 ns or leaves hold below 0, or after three; the last round that gained is the
result. The channel's ECO stage is unchanged.

Rounds
------

=====  ==============  ========  ============  =============  ============  ===========
Round  Routed setup    Cells     Sizing's own  Nets routed    After the     Hold after
       before sizing   sized up  estimate      again          round         the round
=====  ==============  ========  ============  =============  ============  ===========
1      -0.709          39        -0.089        84             -0.371        +0.036
2      -0.371          8         -0.092        18             -0.172        +0.036
3      -0.172          6         -0.097        11             -0.222        +0.036
=====  ==============  ========  ============  =============  ============  ===========

Setup is in ns at the slow corner, hold at the fast corner. Round 1 repeats the ECO of run
14 exactly. Round 3 lost 0.05 ns and was kept out, so the stage's result is round 2's
database: setup -0.172 ns on four endpoints, TNS -0.408 ns, hold +0.036 ns, design area
5,085,425 um2. Round 1's antenna repair took two nets over the ratio to none in three passes;
rounds 2 and 3 found none.

The endpoints left after round 2 (``final_setup.rpt``):

====================================  ========  ===============================================
Endpoint                              Slack     Path
====================================  ========  ===============================================
``answer_result[15]``                 -0.172    the rank sum in ``top_walk`` (run 14)
``dsp_data[103]``                     -0.14     write data from ``u_write_buf``'s send pointer
``_17675_/GATE``                      -0.10     ``u_channel3``'s ``res_valid`` into a stop
                                                timer's gate at the ``clk_core`` root
``answer_result[14]``                 -0.002    the rank sum, as ``answer_result[15]``; the
                                                report rounds it to 0.00, sign-off reads -0.0023
====================================  ========  ===============================================

Sizing alone cannot take the last two much further: the gate's enable starts at the
channel's pin, and round 3's sizing left it at -0.097 ns by its own estimate.

Sign-off
--------

``signoff run signoff/intrados_lpm.toml --record -j 8``: **SIGNOFF OPEN**, 29 passed; open:
slack and levels, both in ``signoff/pending``. Setup -0.172 ns at slow (typical +1.377 ns,
fast +2.087 ns; shift +1.884 ns at slow), hold +0.036 ns, and hold passes in both modes at
every corner. Also passing: exceptions, electrical, clocks (port skew 0.700 ns in shift,
typical clock slew 49.2 ps), DRC (0, density not checked), LVS, bench (``lookups_per_cycle``
0.8), mutants (96.7%, control 85%), coverage (lines 99.8%, branches 99.0%), faults, power
125.75 mW at slow, IR drop 0.125%; ``make ir-sum`` gives 0.301% + 0.125% = 0.426% of 3.0%.
``runs/signoff.csv`` holds the top's figures of this run.

Checks
------

On the top of this run and the channel of run 13:

=====================================================  ============================================  ======
Check                                                  Result                                        Verdict
=====================================================  ============================================  ======
``make flat-timing``                                   func slow -0.195 ns, from the top's           fail
                                                       ``u_clock_reset_ctrl.state[8]`` through a
                                                       channel input into ``u_channel2``'s inferred
                                                       gate ``_29293_``; func fast passes; shift
                                                       slow and fast miss output hold at
                                                       ``scan_out[3]`` by 0.571 and 0.196 ns, as in
                                                       run 14
``make clock-insertion``                               ``clk_core`` insertion 2.530 ns, skew         fail
                                                       0.382 ns; ``mclkN`` skew 1.427 ns
``make intrados_lpm-check-routed-floorplan``           utilization 54.60%                            pass
``make NETLIST_STAGE=final intrados_lpm-scan-shift``   20 chains, 15,609 registers                   pass
``make NETLIST_STAGE=final intrados_lpm-scan-enable``  3,269 enable pins                             pass
``make NETLIST_STAGE=final intrados_lpm-idle-power``   idle over full load 1.46%                     pass
``make views-check``                                   11 of 12 sessions; the channel's shift slow   fail
                                                       session, as in run 14
=====================================================  ============================================  ======

The func-mode miss of flat timing is a path that the top's sign-off cannot see: the top
drives the input at 4.73 ns, 3.46 ns after the edge at the channel's pin, and inside
``u_channel2`` it runs through nine cells (a ``sg13g2_buf_1`` driving 58 fF and a
``sg13g2_nor2_1`` with 1.21 ns of slew among them) into the enable of an inferred gate at the
channel's ``clk_core`` root, which sees the clock 1.54 ns after the block's pin. The
channel's timing view has setup arcs into its registers but carries no clock-gating check.
In run 14 the same flat session reported only its worst path, -0.371 ns, so this path was
not listed there.

Not run or not checked
----------------------

* ``make storm`` and ``make block-power`` did not run again: the second ECO round sized 8
  cells beyond run 14's and changed no function. Their figures are those of run 14's final
  netlists.
* The channel was not laid out or signed off again; its figures are those of its sign-off of
  run 14 on its layout of run 13.
