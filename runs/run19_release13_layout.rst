Run 19: release 1.3 layout, boundary margin, the channel's shift clocks, spare registers
========================================================================================

Both levels were laid out again on release 1.2's outlines with ECO 1's field in the RTL and
the changes of the Intrados-LPM Release 1.3 Plan (channel at 8 threads, top at 6). The
release 1.2 record gave the reasons: flat timing passed func slow by +0.001 ns from
``u_channel3``'s ``res_empty`` into the top's gate ``_17687_``, and ECO 1 had to add four
registers on fill.

Why
---

* **Boundary paths.** Flat timing on release 1.2's databases, with the new boundary table,
  failed the +0.15 ns margin on two paths, both from ``res_empty`` into a clock gate's
  enable at the top's root: ``u_channel3`` +0.001 ns and ``u_channel2`` +0.094 ns. The
  other six paths had +0.240 to +1.174 ns. On ``u_channel3``'s path 1.604 ns sat in shift-hold
  cells, 0.692 ns in a NAND and an ``sg13g2_inv_1`` over the 644 um from ``res_empty`` to its
  pin, and 0.762 ns in ``_11927_``, a ``sg13g2_nor2_2`` driving 138 fF over 670 um into the
  gate.
* **Shift-hold cells.** The channel's shift SDC named one clock on both of its clock pins
  and counted every port from the mean over all registers, most of them behind the deeper
  ``mclk`` tree and the 1.3 mm ``clk_scan`` feed. The flow had put 166 cells on 37 outputs'
  func paths to meet hold in that view.
* **Spares.** The spare groups held gates only.

Changes
-------

* ``constraints/lpm_channel.shift.sdc`` and its boundary copy: the ``clk_core`` pin carries
  a clock of its own in shift, ``clk_scan_core``, with ``clk_scan``'s waveform, and the ports
  of each side count from their own side's mean. ``signoff/lpm_channel.toml`` gives it
  ``clk_scan``'s period and uncertainty and lists the two under ``related_clocks``.
* ``flow/cts.tcl``, ``flow/shift_hold.tcl``: shift hold of the ports is measured in a session
  for each corner; cells go behind a port buffer only where a port still misses.
* ``flow/port_registers.tcl``: after global placement every register within three cells of
  logic of a pin to the top, and the cells on the way, move to within 40 um of the pin;
  the input FIFO's storage bank, ``stop_ack`` and ``stop_seen`` stay, named in a list.
* ``flow/place.tcl``: an SRAM output's buffer goes just outside the macro's halo on the
  pin's edge.
* ``flow/cts.tcl``, top: a clock gate's enable is driven from beside the gate, by its
  driver where that loads nothing else, and by a ``sg13g2_buf_4`` otherwise.
* ``flow/spares.tcl``: every spare group also holds four ``sg13g2_sdfrbpq_1`` registers and
  a tie-high cell.
* ``flow/eco.tcl``, ``flow/intrados_lpm/eco.tcl``, ``flow/flow.mk``: the channel's ECO stage
  runs in rounds as the top's does, and a round that leaves hold below 0 is followed by
  another; nets left without a route after the antenna rounds are routed once more.

Trials
------

The channel was laid out five times before its final flow. Each trial ran from placement.

=====  ===============================================  ===================================================
Trial  Change tried                                     Result
=====  ===============================================  ===================================================
1      The whole cone of each top-facing pin to its     -7.762 ns at placement: ``res_ready``'s read
       registers (depth 10) drawn to the pins           multiplexer at the pins, 300 um from its storage
2      Registers alone, then global placement again     -0.267 ns after the ECO stage, on
       around them (incremental)                        ``u_ctx_next``'s read data into the command
                                                        register
3      As 2, with cells ahead of the clock pins of      Review row R76: 26 of 32 ``res_data`` registers
       output registers that missed shift hold          0.50 to 0.81 ns after the ``clk_core`` mean at
                                                        global route, over sign-off's 0.5 ns
4      Registers and the cells on the way, no second    Six SRAM output buffers legalized 147 um away,
       global placement, the SRAM buffer rule for       north of ``u_ctx_next``; with a rule for the macro's
       south-facing pins                                bottom edge alone, ``u_ctx_key``'s and
                                                        ``u_ctx_walk``'s east- and west-facing buffers
                                                        went 150 to 260 um away
5      Final flow, ECO in one pass                      Setup +0.114 ns, hold -0.039 ns into
                                                        ``u_ctx_next``'s ``A_ADDR[3]``, and that input's
                                                        antenna buffer left open (sign-off's LVS and
                                                        routing checks)
=====  ===============================================  ===================================================

Channel
-------

The channel's final flow at 8 threads gave the following worst setup at slow and hold at
fast (ns), against release 1.2's channel (release 1.1's run 18).

==============  ==========  ==========  ============  ============
Stage           Setup       Hold        Release 1.2   Release 1.2
                                        setup         hold
==============  ==========  ==========  ============  ============
placement       -0.250      -0.224      +0.242        -0.224
clock tree      +0.096      +0.028      +0.110        +0.030
global route    -0.158      -0.056      -0.566        -0.077
ECO round 1     +0.114      -0.039      +0.084        +0.037
ECO round 2     +0.113      +0.033      n/a           n/a
==============  ==========  ==========  ============  ============

The placement miss is the input budget of ``res_ready`` into the read register
``res_data``, which the tree stage's repair takes back. The placement stage drew 35
registers and 37 logic cells to their pins and moved 49 of them: ``res_empty`` now stands
33 um from ``res_valid`` (644 um), ``core_ready`` 53 and 76 um from ``dsp_ready`` and
``res_valid`` (490 and 568 um), ``dsp_full`` 35 um (501 um) and ``res_data[0]`` 64 um (280 um).
``stop_ack`` (732 um), the second stage of the acknowledge's ``clk_core`` synchronizer, and
``stop_seen`` (529 um), the ``clk_core`` register ahead of the stop synchronizer, were named
in the exclusion list and stayed. ``core_ready`` is the second stage of the ``mclk``-up
synchronizer and was not in the list, so it moved without its first stage (review row
R87).

The clock-tree stage measured every port's shift hold at slow and fast and found none
missing (worst +0.025 ns at the tree), so **no shift-hold cell stands on any channel port**,
against 166 on 37 outputs in release 1.2. The one func hold chain across a channel pin, on
``mc_cmd_ready`` behind its port buffer, serves the controller port's func hold and stays.
The ECO's first round left -0.039 ns of hold into ``u_ctx_next``'s ``A_ADDR[3]``, behind the
antenna buffer that its second antenna round put there, and that buffer's input open; the
second round repaired the hold, and the net session after it routed the open net again.
The ECO stage's database, rebuilt by ``make`` in the build folder, is byte for byte the one
of the trial folder that the sign-off below read.

``signoff run signoff/lpm_channel.toml --record -j 6`` on this channel gave **SIGNOFF PASS,
29 passed** (``record`` not applicable, since the run wrote the record)::

    setup +0.113 ns at slow (release 1.2 +0.084), hold +0.032 ns at fast (+0.036)
    shift hold +0.032 ns at fast, +0.065 ns at slow
    port skew 0.203 ns, IR drop 0.272% (0.281%), power 24.96 mW (24.31)
    cell area 406,723 um2 (401,483), wire 1.898 m (1.880), placed cells 23,705

The same sign-off on the channel's first ECO (one pass) had failed on that open net and the
hold miss behind it (routing, LVS, parasitics, slack), and its ``record`` check on power
(24.952 mW against 24.312 recorded).

Top
---

The top was laid out on the channel's views of the first ECO, since the second ran beside
it; the two channels have the same outline, pins and clock tree, and their views differ
only by the ECO's changes inside. The channel's final files then replaced the first ones in
the build, the top's GDS was streamed again with them, and every check below reads the
second channel. The top's stage figures (setup at slow, hold at fast, ns) follow.

==============  ==========  ==========  ============
Stage           Setup       Hold        Release 1.2
==============  ==========  ==========  ============
clock tree      -1.035      +0.027      -1.109
global route    -0.023      -0.132      -0.023
routed          -0.503      -0.042      -0.155
ECO round 1     -0.106      +0.028      +0.030
ECO round 2     -0.105      +0.030      n/a
==============  ==========  ==========  ============

The clock-tree stage drove 32 clock-gate enables from beside their gates: 17 drivers moved
there and 15 through a ``sg13g2_buf_4``. The ECO's second round gained less than 0.010 ns
and was kept out. The worst path runs from ``u_write_buf.entry_node[5]`` into ``dispatch``'s
``dsp_data[178]``, whose clock arrives 0.50 ns before the launch clock (2.08 against
2.58 ns); 19 endpoints miss, by 0.586 ns in all.

.. figure:: images/lpm_channel_final_run19.png

   The routed channel of run 19: ``u_ctx_key`` and ``u_ctx_walk`` at the north end, the
   pins to the top on the north edge between them, ``u_ctx_next`` above the port strip.

.. figure:: images/intrados_lpm_final_run19.png

   The routed top of run 19.

The top's sign-off (``signoff run signoff/intrados_lpm.toml --record -j 7``) fails its slack
check on that path::

    fail setup/func/slow_1p08V_125C: -0.10558 ns (at least 0),
      u_write_buf.entry_node[5]$_DFF_P_/Q to dsp_data[178]$_DFF_P_/D;
      19 of 7540 endpoints miss, by 0.5858 ns in all

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and parasitics failed func slow and
passed the other three sessions. The boundary table of func slow follows (ns), with release
1.2's figures.

===========  ==============  ========  ===========  =======================================
Channel      Direction       Run 19    Release 1.2  Path of run 19
===========  ==============  ========  ===========  =======================================
u_channel0   top to channel  +1.176    +1.174       reset controller to ``res_data[31]``
u_channel0   channel to top  +0.371    +0.240       ``core_ready`` to gate ``_17961_``
u_channel1   top to channel  +0.543    +0.742       reset controller to ``res_data[31]``
u_channel1   channel to top  +0.500    +0.341       ``core_ready`` to gate ``_17935_``
u_channel2   top to channel  -0.058    +0.683       reset controller to ``res_data[31]``
u_channel2   channel to top  +0.625    +0.094       ``core_ready`` to gate ``_17934_``
u_channel3   top to channel  +0.056    +0.474       reset controller to ``res_data[31]``
u_channel3   channel to top  +0.335    +0.001       ``core_ready`` to gate ``_17943_``
===========  ==============  ========  ===========  =======================================

Every channel-to-top path now holds the +0.15 ns margin, from ``core_ready`` rather than
``res_empty``. Two top-to-channel paths miss it: from the top's reset controller through
``res_ready`` and the result FIFO's read side into the read register ``res_data``, which the
placement now draws to its pin while its read multiplexer stays by the FIFO's storage.
Flat hold passes: func fast +0.028 ns, shift slow +0.065 ns and shift fast +0.028 ns. The
arrival of ``clk_scan`` at each channel's two clock pins, reported in shift, is given below
(ns); the top brings it to the ``clk_core`` pin 0.80 to 1.31 ns after the ``clk_scan`` pin
at slow and 0.27 to 0.54 ns after at fast.

===========  ============  ============  ============  ============
Channel      ``clk_core``  ``clk_scan``  ``clk_core``  ``clk_scan``
             slow          slow          fast          fast
===========  ============  ============  ============  ============
u_channel0   1.822         1.018         0.814         0.545
u_channel1   1.790         0.818         0.763         0.407
u_channel2   1.886         0.581         0.793         0.249
u_channel3   1.829         0.787         0.802         0.389
===========  ============  ============  ============  ============

Spare registers and ECO 1
-------------------------

``spares.txt`` lists 105 gates and 84 registers in 21 groups in the channel, and 90 gates
and 72 registers in 18 groups at the top, each group with a tie-low and a tie-high cell.
Every spare register is in a scan chain of its clock; the channel's chains grew from 749,
749, 748 and 840 to 772, 771, 771 and 856 registers at placement. ``scripts/spare_map``
maps ECO 1 onto the routed top's spares (``SPARE_DB=build/intrados_lpm/final.odb openroad
-exit scripts/spare_map/eco1_spares.tcl``), taking the nearest spare of each kind to
``read_data[20]`` at (140.6, 1402.4) um::

    spare_1_sdfrbpq_1_1  sdfrbpq_1  121.8 um   clock clknet_4_0__leaf_clk_core_direct_leaf0_2_net
    spare_1_sdfrbpq_1_3  sdfrbpq_1  125.9 um   clock clknet_4_7__leaf_clk_core_direct_leaf0_1_net
    spare_1_sdfrbpq_1_0  sdfrbpq_1  129.4 um
    spare_1_sdfrbpq_1_2  sdfrbpq_1  136.9 um
    spare_1_mux2_1 125.6, spare_0_mux2_1 254.5, spare_2_mux2_1 325.9 um
    spare_1_a21oi_1 99.7, spare_0_a21oi_1 257.9, spare_2_a21oi_1 317.9 um
    spare_1_inv_2 97.7, spare_0_inv_2 251.7, spare_2_inv_2 327.8 um
    spare_1_nand2_2 121.7, spare_0_nand2_2 248.8 um

Group 1's four registers would take ECO 1's four read-data bits. They hang on the ungated
``clk_core`` branch, so each would move its clock pin onto a leaf of the read-data gate
(``_17962_``, within its fanout of 8) or take a spare multiplexer as its hold loop, and
their reset, which is group 1's domain reset, would be tied to the group's tie-high, since
ECO 1's registers have none. The groups near the ring node hold one multiplexer each, so
three of ECO 1's gates come from groups 0 and 2, 250 to 330 um away. The change was not
made: this is the map of the cells that would serve.

Before and after
----------------

The following table compares run 19 with release 1.2 (the channel of release 1.1 and the
top of ECO 1).

=================================================  ===================  ===================
Figure                                             Release 1.2          Run 19
=================================================  ===================  ===================
Boundary slack, worst channel to top (flat, slow)  +0.001 ns            +0.335 ns
Boundary slack, worst top to channel (flat, slow)  +0.474 ns            -0.058 ns
Channel setup / hold (sign-off)                    +0.084 / +0.036 ns   +0.113 / +0.032 ns
Top setup / hold (sign-off)                        +0.030 / +0.031 ns   -0.106 / see record
Shift-hold cells on channel ports                  166 on 37 outputs    0
Channel cell area                                  401,483 um2          406,723 um2
Spare gates / registers, channel                   105 / 0              105 / 84
Spare gates / registers, top                       90 / 0               90 / 72
Channel power, typical workload                    24.31 mW             24.96 mW
Channel wire length                                1.880 m              1.898 m
Channel IR drop                                    0.281%               0.272%
=================================================  ===================  ===================

What failed or went unchecked
-----------------------------

* The top's sign-off fails on setup (-0.106 ns, above), and flat timing fails the
  top-to-channel margin at ``u_channel2`` and ``u_channel3``. Run 19 is not a release.
* The top was laid out on the views of the channel's first ECO, and the checks and the
  channel's sign-off read the second. ``make`` rebuilt the channel's ECO database in the
  build folder byte for byte as the trial folder's, and the top's stamps were written again
  on the swapped views without laying the top out again.
* ``make clock-insertion`` fails each ``mclkN``'s skew at 0.672 ns against 0.6 ns
  (``u_mc_if.pending_addr[18]`` at 2.277 ns against a picker register at 1.605 ns; 0.466 ns
  in release 1.2). ``clk_core`` passes: insertion 2.624 ns against 2.7 ns, skew 0.474 ns.
  The channel's own sign-off, which judges port-register skew alone, passes.
* ``make intrados_lpm-check-routed-floorplan`` fails: the top's routed utilization is
  56.73%, above the floorplan check's 56% (55.18% in release 1.2). The spare registers,
  the enable buffers and the repair of the -0.106 ns path share the increase, which has not
  been split. The channel's is 52.73%, within 50% to 54%.
* The channel's scan shift simulation on its final netlist passes (4 chains, 3,170
  registers). Not run on run 19 by the time of this record: the top's scan shift, scan
  enable at both levels, idle and block power, the storm, the views and their read-back
  check, and the failing cases of flat timing on these layouts.
* The top's sign-off had passed 16 checks and failed only ``slack`` when this record was
  written; its remaining checks (DRC, gate-level simulation, mutants, faults) had not
  ended. ``runs/signoff.csv`` keeps release 1.2's rows: run 19's sign-offs ran with
  ``--record`` in the build and are not the figures that a release's ``record`` check will
  compare against.
