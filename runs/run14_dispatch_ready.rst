Run 14: dispatch without dsp_ready in its choice, and a routed top on the channel of run 13
===========================================================================================

The top was laid out again on the RTL and flow of commit ``b8f000e`` (8 threads), on the
channel views of run 13, which this run does not change. The channel keeps its layout and
sign-off of run 13. Trials at placement and at the clock-tree stage came first, each judged
before the next; the top's layout is the run listed as 14 in the table of runs.

Where run 13 left the top
-------------------------

The top of run 13 stopped at global route twice on the channel views of run 13. The
second attempt was read again at the start of this run, from its clock-tree database, with
its first global route and the repair after it replayed in a session of its own:

* The first route left two gcells over by one track, on Metal5 beside the TBM table
  (x = 2,837 um), and the router asked for the 5 % adjustment on Metal5 to be taken back
  (``GRT-0704``).
* Repair then met 281 hold violators, the worst -4.007 ns at the scan input of
  ``u_write_buf.entry_word[0][14]``. Its capture clock reached the register at 4.11 ns at the
  fast corner, against 0.92 ns for the launching register: the column-tree net
  ``_17719__node6_7_2_net``, whose pins span about 460 x 100 um, read 0.73 pF on the route's
  parasitics and put 3.01 ns on the leaf buffer after it. The router had sent that clock net
  round the overflowed gcells.
* Setup at the first route was -2.081 ns, led by the write path to ``dsp_data`` and by the
  channels' ``dsp_ready`` into the dispatch head.

The top's sign-off of run 12 had failed by 1.417 ns on the ``dsp_ready`` paths. At
placement of the run-13 flow on the run-13 channel views the 11 worst paths all started at a
channel's ``dsp_ready`` and ended at the dispatch head or a ``dsp_data`` register
(-0.861 ns). The channel's timing view drives ``dsp_ready`` 3.1 to 3.4 ns after ``clk_core``
at the slow corner, within its own budget of 1.5 ns before the next edge, while the top ran
it through the channel choice into 64 head, 388 ``dsp_data`` and 72 count enables.

Trials
------

=====  ==============================================================  ===============  ========
Trial  Change                                                          Worst setup      Verdict
=====  ==============================================================  ===============  ========
a      run-13 RTL, delay-oriented ABC mapping (``ABC_AREA = 0``)       -1.96 ns at      rejected
                                                                       placement
b      ``dispatch`` loads a channel's output register only while it    -0.020 ns at     adopted
       is empty; Metal5 without adjustment                             placement,
                                                                       -1.059 ns at
                                                                       clock tree
c      as b, with ``request_data``, ``u_req_in.skid_data`` and         -2.225 ns at     rejected
       ``u_clock_reset_ctrl.timer`` off inferred gates                 placement,
                                                                       -0.860 ns at
                                                                       clock tree
=====  ==============================================================  ===============  ========

Trial a synthesized to 10,456 cells against 12,194, with about the same area, but its worst
paths at placement were still ``dsp_ready`` into the dispatch head, 1.1 ns worse than the
area mapping on the same paths. The cause was the structure, not the mapping.

Trial b is review row R58: ``can_load`` no longer takes ``dsp_ready``, so a channel takes at
most one word in two cycles and ``dsp_ready`` only clears its output register's valid bit.
The top bench passes 21 of 21 with ``lookups_per_cycle`` 0.8, as before. At the clock-tree
stage the worst paths were the host's ``req_valid`` into the gates of the request registers
(-1.06 ns) and ``u_channel3``'s ``res_valid`` into a stop timer's gate (-0.85 ns); each gate
stands at the ``clk_core`` root, 1.5 ns ahead of its registers.

Trial c took those registers off their gates. Their enables then became 194 multiplexers
behind a fanout tree from ``req_valid`` (-0.860 ns at the clock tree), while in trial b the
repair at global route took the gated paths to +0.083 ns. Trial b's flow went on.

Layout of this run
------------------

The top of trial b, on the flow of ``b8f000e`` at 8 threads (a session of trial b's global
route at 4 threads gave the same figures):

================  ============  ============  ============  ============  ============
Figure            Placement     Clock tree    Global route  Routed        After ECO
================  ============  ============  ============  ============  ============
setup (slow)      -0.020        -1.059        -0.408        -0.709        -0.371
TNS               -0.036        -2.917        -0.893        n/a           -0.954
hold (fast)       -1.093        +0.026        -0.061        +0.021        +0.036
overflow          n/a           n/a           0             n/a           n/a
================  ============  ============  ============  ============  ============

Placement figures are before the clock tree (ideal clocks). Both global routes ended with no
overflow, and the router took 2 s for each, against 3 min 37 s for the first route of run 13.
The detailed route ended with no violation.

The ECO's sizing took the routed -0.709 ns to -0.089 ns on the routed wires (39 cells sized
up), and the changed nets, routed again, gave -0.371 ns on five endpoints:

==================================================  ======================================
Endpoint                                             Path
==================================================  ======================================
``answer_result[15]``, ``[14]``, ``[13]``            the rank sum in ``top_walk``, from
(-0.371, -0.20, -0.01 ns)                            ``s6_internal_rank`` beside the TBM
                                                     table (x = 3,026 um) to the result
                                                     register at x = 1,762 um, 27 cells
``dsp_data[103]`` (-0.27 ns)                         write data from ``u_write_buf`` at
                                                     x = 1,250 um through the shared
                                                     write-data logic at x = 2,800 um back
                                                     to ``u_channel1``'s register at
                                                     x = 1,580 um
``_17675_/GATE`` (-0.09 ns)                          ``u_channel3``'s ``res_valid`` into
                                                     a stop timer's gate at the root
==================================================  ======================================

The worst path in the top's sign-off (func, slow corner), shortened to its ends and its
last stages::

    Startpoint: u_top_walk.s6_internal_rank[1]$_DFF_P_
    Endpoint: answer_result[15]$_SDFF_PN0_
                        0.0310    0.0010    2.3240 ^ u_top_walk.s6_internal_rank[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1  179.2722    0.2912    0.4019    8.9899 ^ place7611/X (sg13g2_buf_4)
         1    6.0923    0.1686    0.3482    9.3381 v _17290_/Y (sg13g2_a21oi_1)
                                            9.3384   data arrival time
                        0.0352    0.0003    9.4137 ^ answer_result[15]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3869    8.9677   library setup time
                                           -0.3707   slack (VIOLATED)

The rank sum is ``internal_result = s6_result_pointer + s6_internal_rank`` in ``top_walk``,
a 16-bit add that the area mapping turns into a ripple of size-1 cells; ``child_index`` is
the same shape at 17 bits. Both operands are known a stage earlier, but on the routed top
the paths into ``s6_internal_rank`` keep only 1.518 ns of setup slack (from ``s5_key``), and
the add, with its cells spread along about 600 um, takes about 6 ns of the path above
(from the register's output to the last sum bit, 0.44 ns to 6.43 ns on the routed wires), so
moving the add ahead of the ``s6`` registers alone would not close it (a timing session on
the final database; no RTL was changed for it).

Both long paths run across much of the band; no repair step in this flow moves the shared
logic. Routed utilization is 54.59% against a target of 52% to 56%
(``make intrados_lpm-check-routed-floorplan``, which passes). The pictures of the placed
cells and of the congestion at global route are ``images/intrados_lpm_final_run14.png`` and
``images/intrados_lpm_groute_congestion_run14.png`` (``make intrados_lpm-picture`` and the
global-route stage). The map is hottest, at 80% to 100% of the tracks, in the
band between the channels' north edges and the SRAMs over most of its width; the band
between the two SRAMs and the west and east ends stay below about 60%.

Later trials
------------

Four more trials started from this layout's settings, in a build folder of their own; none
is the layout of this run:

=====  ==============================================================  ==========================  ========
Trial  Change                                                          Result                      Verdict
=====  ==============================================================  ==========================  ========
d      ``scan_out[3]`` among the ``clk_ring`` shift-hold ports (one    -0.801 ns at global route   stopped
       delay cell), ``u_clock_reset_ctrl.timer`` off inferred gates
e      as d, with delay-oriented ABC mapping                           -0.342 ns at placement,     stopped
                                                                       +0.102 ns after repair at
                                                                       global route; the second
                                                                       route did not clear its
                                                                       overflow
f      as e, with 5 % adjustment on Metal3 instead of 10 %             overflow 0, but -9.351 ns   stopped
                                                                       setup and -3.813 ns hold
                                                                       at global route
g      delay-oriented ABC mapping alone, on this run's flow            -1.102 ns at placement,     stopped
                                                                       -0.960 ns at clock tree,
                                                                       -1.123 ns at global route
                                                                       (overflow 0)
=====  ==============================================================  ==========================  ========

In trial d the rank sums led again, from ``s6_result_pointer`` (-0.80 ns). In trial e the
adders left the worst paths at placement (10,657 synthesis cells against 12,173), but the
second global route after repair still had gcells over by one or
two tracks in the band between x = 2,200 and 2,765 um, below the TBM table, after 134 of
its 150 extra iterations, and was stopped there. Trial f's second route cleared its
overflow after 40 extra iterations by sending some nets far round: a ``sg13g2_nor2_1`` on
the write path to ``dsp_data[305]`` drove 0.87 pF, and a ``clk_core`` leaf of
``u_write_buf`` arrived 3.0 ns after its neighbour, as in the second attempt of run 13.
In trial g, delay-oriented mapping without the other changes (10,736 synthesis cells), the
write data from ``u_write_buf`` into the ``dsp_data`` registers led at every stage
(-1.123 ns into ``dsp_data[32]`` at global route), and the rank sums were not among the
worst. None of the four trials went on to a detailed route.

Top sign-off
------------

``signoff run signoff/intrados_lpm.toml --record -j 8``: **SIGNOFF OPEN**, 29 passed; open:
slack and levels, both listed in ``signoff/pending``.

* slack: func setup -0.371 ns at the slow corner (typical +1.377 ns, fast +2.087 ns);
  shift setup +1.884 ns at slow; hold +0.036 ns (func, fast) and passes in both modes at
  every corner.
* levels: the channel's report was written before ``rtl/top/dispatch.sv`` changed, so the
  channel's sign-off ran again on its layout of run 13 (``signoff run
  signoff/lpm_channel.toml --record -j 8``): SIGNOFF OPEN, 28 passed, open only on clocks
  (shift-mode port skew ``clk_scan`` 1.785 ns against 1.5 ns, as in run 13). Setup
  +0.083 ns, hold +0.036 ns, IR drop 0.301%, power 23.49 mW, mutants 90% (control 90%),
  lines and branches 100%, DRC 0.
* Passing at the top, among others: exceptions (3 of 3; the bounds from ``mclkN`` to
  ``clk_core`` now apply only in flat timing), electrical (19 of 19), clocks (13 of 13;
  typical clock slew 49.2 ps, port skew 0.702 ns in shift against 1.5 ns), DRC (0, density
  not checked), LVS, bench (``lookups_per_cycle`` 0.8), mutants (96.7%, control 85%; the
  four survivors are the registers without a reset and the redundant skid term of run 7),
  coverage (lines 99.8%, branches 99.0%), faults (6 of 6), power (125.76 mW at the slow
  corner, 99.60 mW of it in the macros), IR drop 0.126%.

Checks across the levels and on the final netlists
--------------------------------------------------

On the top of this run and the channel of run 13:

======================================================  ===========================================  ======
Check                                                   Result                                       Verdict
======================================================  ===========================================  ======
``make flat-timing``                                    func slow -0.371 ns (the top's rank sum);    fail
                                                        func fast passes; shift slow and fast miss
                                                        output hold at ``scan_out[3]`` by 0.571 and
                                                        0.196 ns
``make clock-insertion``                                ``clk_core`` insertion 2.532 ns, skew        fail
                                                        0.382 ns; ``mclkN`` insertion 3.573 ns,
                                                        skew 1.427 ns against 0.6 ns
``make ir-sum``                                         0.301% + 0.126% = 0.426% of 3.0%             pass
``make storm-rtl``, ``make storm-netlist``              420 events in 19,868 and 19,926 cycles       pass
                                                        (two seeds, zero delays), no lost or wrong
                                                        result
``make NETLIST_STAGE=final intrados_lpm-scan-shift``    20 chains, 15,609 registers                  pass
``make NETLIST_STAGE=final intrados_lpm-scan-enable``   3,269 enable pins                            pass
``make NETLIST_STAGE=final intrados_lpm-idle-power``    idle over full load 1.46%                    pass
``make intrados_lpm-check-routed-floorplan``            utilization 54.59%                           pass
``make block-power``                                    idle over full load 1.04% slow, 0.97% typ,   pass
                                                        0.98% fast (sustained 127.5 mW at slow)
``make views-check``, ``make views-check-fails``        11 of 12 sessions (see Views); the four bad  fail,
                                                        inputs each fail                             pass
======================================================  ===========================================  ======

Flat timing's shift-mode miss comes from the mean that the port's budget counts from:
flat timing takes it over every register on ``clk_scan``, the channels' ``mclk`` registers
included (reference pin at 3.29 ns at the slow corner), while the last ``clk_ring``
register of chain 3 launches at 1.78 ns and reaches the port at 2.77 ns. The top's own
sign-off, which sees each channel through its timing view, passes the port. Trial d put one
delay cell on ``scan_out[3]``.

Views
-----

``make views`` wrote both levels' views from the channel of run 13 and the top of run 14.
The channel's boundary SDCs now state the insertions of run 13 (``mclk`` 2.35 ns slow and
0.94 ns fast, ``clk_scan`` in shift 2.72 ns and 1.13 ns), and ``stop_ack`` counts from the
mean ``clk_core`` arrival like the channel's other outputs, since it leaves a ``clk_core``
register from run 12 on; before, the check read its setup slack 1.666 ns against the
channel's own 2.824 ns. The top's boundary SDCs keep the insertions of run 11, which the
check finds within 0.1 ns of run 14. ``make views-check`` then passes 11 of its 12
sessions. The channel's shift mode at the slow corner fails: the port slacks of the
boundary SDC differ from those of the channel's own SDC by 0.447 ns on 325 ports (first
``dsp_data[0]``, 32.511 ns against 32.064 ns). The own SDC counts from a reference
register near the mean of a spread that the shift-mode port skew (1.785 ns) splits in two
groups, and the boundary SDC from the mean itself; the check allows 5% of the largest
insertion and 0.03 ns.

Not run or not checked
----------------------

* The channel was not laid out again; its layout, views and figures are those of run 13,
  and its sign-off ran again only because the top's RTL that its bench reads changed.
* Trials d to g did not reach a detailed route, so the shift-hold cell on ``scan_out[3]``
  was not timed flat.
* ``make model`` did not run; the stop protocol's RTL did not change.
* The storm ran with zero delays, as before; no installed simulator takes the block's SDF
  with the bench.
* DRC density was not checked at either level (sign-off's note).
