Run 24: an antenna estimate at macro and partition inputs, and a buffer where it is high
=========================================================================================

Both levels were laid out again on the RTL of ``f45febf`` with the flow of commit
``d3afee8`` (channel at 8 threads, top at 6). The channel reran from its ECO stage on run 23's
routed database; the top reran from its floorplan, since the channel's abstract changed.

Why
---

Run 23's channel passed ``check_antennas`` and its sign-off, and the project's antenna
check of its GDS (``make lpm_channel-antenna``) failed on one gate pair inside
``u_ctx_key`` at a cumulative ratio of 251.1 from Metal3, against 200. ``check_antennas``
does not see an SRAM's own wire, and it counts a diode that only a higher metal joins to
the pin. The router had joined that pin's diode by Metal4, which left the pin's Metal3
uncounted by the router and counted by the rule.

Changes
-------

* ``flow/pin_antenna.py`` (run by ``openroad -python``): an estimate of the kit's rule, as
  the project's check applies it, at every macro and partition input of a routed
  database. For each layer from the pin's own, it takes the island of metal that joins
  the pin by the layers up to that one, from the routed wires and the pins' shapes; it
  stops at the first layer whose island holds a diffusion (an antenna cell, a standard
  cell's output, or a pin with a diffusion area in its abstract). Each layer adds its
  metal over the gate area in the island, and the macro's own ratio
  (``ANTENNAMAXAREACAR`` of its abstract, on the layers below that first diffusion) is
  added. Overlapping shapes count twice, so it errs high.
* ``flow/eco.tcl``: after the router's antenna rounds, rounds of the estimate. Each input
  whose estimate is above ``pin_antenna_limit`` (160, in each level's
  ``eco_settings.tcl``) and whose own net's wire adds to it gets an ``sg13g2_buf_2``
  beside the pin, just beyond the halo on the nearest edge
  (``flow/pin_antenna.tcl``); the buffer takes the pin, which is left a net of a few
  microns, and the long wire and the pin's diode end at the buffer's input. The two nets
  are routed again and the estimate runs again, at most three rounds. The buffer that the
  router's rounds give an SRAM input (from the second round on) now stands at the same
  place; it stood above or below the macro before, which for ``u_ctx_key`` and
  ``u_ctx_walk``, whose pins face east and west, was far from the pin.
* ``flow/final.tcl`` writes ``final_pin_antenna.rpt``: the estimate of every macro and
  partition input, worst first, and those over 200.
* ``flow/abstract.tcl``: the channel's abstract carries antenna values, which the writer
  leaves out. Each input has ``ANTENNAGATEAREA`` (the gates on its net inside the
  channel) and, for each layer from the one below the pin's, ``ANTENNAMAXAREACAR``: the
  worst cumulative ratio of those gates up to that layer inside the channel, the port
  counted as no diffusion. A port whose island on its own layer holds a diode or driver
  has ``ANTENNADIFFAREA``. The top's router and the top's estimate then see the
  channel's gates behind each pin.

The estimate against the check
------------------------------

On release 1.3's channel (rebuilt from ``fc06764``, run 23 record) the estimate put eight
inputs above 201.5, all in the SRAMs; the check of that GDS found eight gate pairs above
200. Matched by place::

    input                         estimate   check of the GDS
    u_ctx_key A_ADDR[7]              279.6   278.5 (failing)
    u_ctx_key A_BIST_ADDR[4]         263.8   262.3 (failing)
    u_ctx_key B_BIST_ADDR[0]         239.5   238.4 (failing)
    u_ctx_key B_DIN[18]              213.7   212.6
    u_ctx_key A_DIN[10]              210.5   209.3
    u_ctx_key B_BIST_BM[19]          204.7   203.1
    u_ctx_next A_DIN[1]              202.2   201.2

The check's eighth pair (203.5, at (96.34, 989.52)) was not matched to an input; the
estimate's eighth input, ``u_ctx_key`` ``A_BIST_ADDR[3]``, read 207.8.

On run 23's channel the estimate read 252.5 at ``u_ctx_key``'s ``A_BIST_ADDR[1]`` (net
``net36``: Metal2 9.0, Metal3 182.1, first diffusion on Metal4), where the check read
251.1 (Metal2 69.3 with the SRAM's own, Metal3 180.9). That is the failing pair of run 23,
whose net the run 23 record had not established. Its next input was 168.9 (``u_ctx_walk``
``B_DIN[1]``); every other was below 98.

Channel
-------

* ECO rounds (the flow's figures): round 1 setup -0.002 ns at slow, hold +0.032 ns at fast;
  round 2 +0.019 ns and +0.039 ns, kept. In each round the router's antenna check found 0
  nets. The estimate's first round listed two inputs over 160, ``u_ctx_key``'s
  ``A_BIST_ADDR[1]`` (252.5) and ``u_ctx_walk``'s ``B_DIN[1]`` (168.9); each got a buffer,
  and the second round read a worst of 97.6. Round 2 of the ECO found none over 160.
* ``final_pin_antenna.rpt``: 924 inputs, none over 200, worst 97.6 (``u_ctx_key``
  ``A_BIST_BM[9]``). ``final_pin_diodes.rpt`` lists the two buffered inputs as without a
  diode within 80 um: their nets are the buffers' short nets, and their diodes stand on
  the buffers' inputs.
* Design area 701,995 um2, 64% (``final.log``).

The check of the channel's GDS (``make lpm_channel-antenna``, run on its own with
``python3 scripts/antenna/antenna.py --threads 4``, 18:16 to 18:22 UTC)::

    markers in the report: 10
    gates over 200 and up to 220, standing: 2
      gate at (432.20, 910.18): cumulative ratio 201.3, over 200 from Metal3
      gate at (432.20, 908.21): cumulative ratio 201.3, over 200 from Metal3
    failing: 0
    markers whose ratio could not be read: 0
    ANTENNA PASS: 0 failing, 2 standing

The standing pair is the input of ``hold8789`` (``sg13g2_dlygate4sd3_1``, net
``alloc_key[17]``), the same pair as in run 23.

Sign-off of the channel (``signoff run signoff/lpm_channel.toml -j 4``, 18:16 to 18:46
UTC)::

    SIGNOFF PASS lpm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its worst func paths: setup +0.019 ns at the slow corner, hold +0.041 ns at the fast corner
(run 23: +0.017 and +0.041 ns).

Top
---

The top was laid out from its floorplan on the channel's new views. The stage figures
follow (the flow's, in ns).

==============  ==========  ==========
Stage           Setup       Hold
==============  ==========  ==========
global route    -0.251      -0.065
routed          -0.345      -0.060
ECO round 1     -0.473      +0.040
ECO round 2     -0.160      +0.040
ECO round 3     +0.109      +0.041
==============  ==========  ==========

* Global route: 564 diodes at the SRAMs' inputs and 1,466 at the partitions' edges,
  overflow 0. With the channel's pins now carrying gate areas and ratios, the stage's
  antenna repair inserted 71 jumpers on 55 nets and 19 diodes, then 7 jumpers on 4 nets
  and 4 diodes. The router's antenna rounds after the detailed route: 41, 2 and 0 nets
  over the ratio.
* ECO: round 3 is kept. Its worst path after round 1 ran from ``u_top_walk``'s
  ``s6_internal_rank[1]`` into ``answer_result[15]`` (-0.473 ns, the only endpoint below
  0 after round 2 at -0.16 ns). The estimate's first round listed seven inputs over 160;
  in four of them (the four channels' ``mc_rd_data[7]``, 166.2) the whole figure is the
  channel's own wire below Metal4, which no buffer at the top changes, and they were left.
  The other three, all on ``u_channel1`` and each with its diode joined by Metal5, got a
  buffer: ``dsp_data[16]`` (193.7), ``dsp_data[78]`` (179.9) and ``dsp_data[61]`` (166.9).
  The router joined ``dsp_data[78]``'s buffer by Metal5 as well, and its estimate stayed at
  179.9, of which 178.8 is the channel's own wire; the rounds leave an input that already
  has its buffer as it is.
* ``final_pin_antenna.rpt``: 1,328 inputs, none over 200, worst 179.9 (``dsp_data[78]``
  above). ``final_pin_diodes.rpt`` lists 110 inputs without a diode within 80 um: the three
  buffered ones, and 107 SRAM inputs, 103 of ``u_tbm_table`` and 4 of ``u_dir_table``,
  whose diodes legalization moved further off; their estimates are at most 91.4.
* Design area 5,086,141 um2, 92% (``final.log``).

The check of the top's GDS, which holds the four channels (``make intrados_lpm-antenna``,
run on its own with ``python3 scripts/antenna/antenna.py --threads 4``, 19:28 to 19:38
UTC)::

    markers in the report: 18
    gates over 200 and up to 220, standing: 4
      gate at (432.20, 910.18): cumulative ratio 201.3, over 200 from Metal3
      gate at (432.20, 908.21): cumulative ratio 201.3, over 200 from Metal3
      gate at (1798.84, 1516.76): cumulative ratio 200.4, over 200 from Metal4
      gate at (1798.84, 1518.47): cumulative ratio 200.4, over 200 from Metal4
    failing: 0
    markers whose ratio could not be read: 0
    ANTENNA PASS: 0 failing, 4 standing

The first pair is the channel's ``hold8789``, given in the channel's own coordinates; the
second is the input of the top's ``_12150_`` (``sg13g2_nand4_1``).

Sign-off of the top (``signoff run signoff/intrados_lpm.toml -j 4``, 19:29 to 20:07
UTC)::

    SIGNOFF PASS intrados_lpm: 32 passed; not applicable: frozen, rebuilt

Its worst func paths: setup +0.109 ns at the slow corner, hold +0.041 ns at the fast corner;
cell area 434,380 um2 (run 21: +0.056 and +0.039 ns, 435,394 um2). Its ``faults`` check
passed and its ``record`` check passed against ``runs/signoff.csv`` (run 21's rows).

Project checks
--------------

Run on the layout of this run, each on its own and not as one ``make signoff``:

* Routed floorplan check (``make lpm_channel-check-routed-floorplan
  intrados_lpm-check-routed-floorplan``): pass at both levels.
* Flat timing (``make flat-timing``): PASS in its four sessions. Func at slow: setup
  +0.019 ns on each ``mclkN`` (into ``u_issue``'s picker), +0.109 ns on ``clk_core``;
  func at fast: hold +0.041 ns on ``clk_core``. Clock insertion and skew (``make
  clock-insertion``): PASS.
* IR drop sum (``scripts/ir_sum/ir_sum.py`` given the two sign-offs' reports, since they
  were written to folders of their own): 0.408% against 3.0% (channel 0.317%, top 0.091%).
* On the final netlists (``NETLIST_STAGE=final``): scan shift PASS at the channel (4
  chains, 3,179 registers) and the top (20 chains, 16,057 registers); scan enable PASS
  (3,179 and 3,345 enable pins); idle power PASS (channel 3.09%, the top's own cells
  1.36% and the block 2.74%, against 15%).
* ``make storm``: PASS, 2 runs each on the RTL and the netlist. ``make block-power``: PASS
  (idle over sustained 0.90% typical, 0.98% slow, 0.92% fast).
* ``make views-check``: PASS, 12 sessions; ``make views-check-fails``: each bad input
  fails.
* ``make antenna-fails``, ``make faults`` (7 of 7 planted faults), ``make four-state``,
  ``make formal formal-fails`` and the unit benches with their failing cases
  (``status-edges``, ``stop-control``, ``park-drain``, ``drain-order``): pass.

Every group of checks that ``make signoff`` runs passed on this layout (20:47 UTC), but
in separate runs, not as one ``make signoff`` from a clean checkout.

Pictures: ``runs/images/lpm_channel_final_run24.png`` and
``runs/images/intrados_lpm_final_run24.png``.

What stays open
---------------

* The estimate reads the routed database, not the GDS, and counts overlapping shapes
  twice. Its limit of 160 leaves room for what it leaves out; the check of the GDS is the
  rule's own.
* ``u_channel1/dsp_data[78]`` stays at an estimate of 179.9 behind its buffer.
* The views of ``make views`` write their own abstracts, which carry no antenna values.
* Run 24 is not a release: no ``make signoff`` from a clean checkout has built it.
