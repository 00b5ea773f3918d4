Run 10: the channel through its ECO stage, the top on column trees
==================================================================

Channel, run 20. The channel was taken again from its clock-tree database of run 19
through the global-route stage, which now routes every net again after its incremental
update, and then through route, the new ECO stage and final (``make lpm_channel-gds``,
6 threads, about 30 minutes). The ECO stage found -0.329 ns of setup and -0.070 ns of hold
on the routed database, sized two drivers, added three hold cells and three diodes,
rerouted 43 nets and left +0.002 ns and +0.032 ns in 4 minutes.

====================  ============  ============  ============  ============
Figure                Global route  Routed        After ECO     Sign-off
====================  ============  ============  ============  ============
setup WNS (ns)        -0.368        -0.329        +0.002        pass
setup TNS (ns)        -6.09         n/a           0             0
hold WNS (ns)         -0.139        -0.070        +0.032        pass
antenna nets          0             n/a [1]_      0 [2]_        0
====================  ============  ============  ============  ============

.. [1] Not recorded: a second make, started by mistake on the same build folder, was
   stopped during the route stage but had already cut the route stage's log.
.. [2] Three nets after the ECO's own reroute, none after one antenna round.

``signoff run signoff/lpm_channel.toml --record`` (about 20 minutes, 4 jobs) passes every
check of function, layout and timing in func mode at every corner: DRC (density not
checked), LVS, antenna, routing, grid, equivalence, ``rtl``, crossings, gate-level
bench, bench, coverage, mutants, power (24.5 mW), IR drop (0.35%). It wrote the channel's
row of ``runs/signoff.csv``. Still open, each in ``signoff/pending``: in shift mode five
outputs miss output hold by up to 1.06 ns at slow (``scan_out[3]``, from a register on
the clk_core side, against the mean ``clk_scan`` arrival that the mclk side sets) and
``scan_in[2]`` misses hold by 0.002 ns at fast; clock slew of 166 ps against 150 ps at
the typical corner on nine clock pins of ``u_mc_if``; ``u_ctx_walk`` ``B_DOUT[28]`` drives
82 fF against the SRAM pin's 64 fF.

.. code-block:: text

   SIGNOFF FAIL lpm_channel (not signed off): 24 passed; failed: antenna, record; open:
     slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults

``antenna`` and ``record`` failed only because their pending rows still stood after
they had passed; both rows are removed.

The patched clock-tree script of commit ``d18b18a`` builds the channel's tree exactly as
before: ``make lpm_channel-cts`` wrote a database with the same SHA-256 as run 19's, and
the global-route stage of commit ``f28b852`` did too, so the channel's later stages stand.

Top. The top was laid out again on the channel's views
of run 20, with the column trees of ``clk_core``, routing reserves of 0.10 on Metal2 and
Metal3, the full global route after repair, and the ECO stage (``make intrados_lpm-gds``,
6 threads, about 40 minutes). The global route had no overflow and no net longer than
three times its pin box
(``images/intrados_lpm_groute_congestion_run10.png``); the routed top is
``images/intrados_lpm_final.png`` (``make intrados_lpm-picture``). The first run of this flow stopped with a segmentation fault in
``remove_buffers`` inside the incremental global route (``dbNet::mergeNet``); the chains
are now removed there only in a level without hard blocks.

====================  ============  ============  ============  ============
Figure                Placement     Clock tree    Global route  After ECO
====================  ============  ============  ============  ============
setup WNS (ns)        -1.214        -0.935        -0.954        -0.594
setup TNS (ns)        -6.67         -11.7         -49.0         -7.75
hold WNS (ns)         -0.661 [3]_   +0.030        -0.018        +0.032
====================  ============  ============  ============  ============

.. [3] Ideal clocks.

``signoff run signoff/intrados_lpm.toml --record`` (about 30 minutes, 8 jobs): 27 checks
pass, among them DRC and LVS of the whole GDS, antenna, routing, grid, clocks, every
function check, power (125.2 mW with the four channels' views) and IR drop (0.64%). It
wrote the top's rows of ``runs/signoff.csv``. Open:

* setup -3.41 ns at slow on 223 endpoints, all on the crossing from each channel's
  ``res_data`` (``mclkN``) into ``u_dispatch.count`` (``clk_core``), bounded by
  ``set_max_delay 5.0``. The top reads the channel through its view, whose arc from the
  ``mclk`` pin to ``res_data`` is 4.62 ns and carries the channel's own ``mclk`` latency;
  flat timing reads the same paths at -0.798 ns.
* in shift mode, hold -0.090 ns from ``ring_in_valid`` and output hold -0.008 ns on
  ``ring_out_valid``;
* ``test_mode`` and ``clk_scan``, held by case analysis in the flow, reach the channels
  unbuffered: 15 pins over the slew limit, ``clk_scan`` at 1,665 fF in shift; four leaves of
  the column trees drive 16 clock pins against the kit's fanout limit of 8; one SRAM output
  at 66.8 fF against 64 fF;
* ``levels``, because the channel has no passing run.

.. code-block:: text

   SIGNOFF FAIL intrados_lpm (not signed off): 27 passed; failed: clocks, record; open:
     slack, electrical, levels; not applicable: frozen, rebuilt

``clocks`` and ``record`` failed only on their stale pending rows, which are removed.

Across the levels, on the final netlists of channel run 20 and this top:

=============================  ==================================================  ========
Check                          Result                                              Limit
=============================  ==================================================  ========
flat timing, func, slow        -0.798 ns (res_data crossing), -0.419 ns            0
                               (``clk_core`` into a clock gate's enable)
flat timing, func, fast        pass                                                0
flat timing, shift             hold -0.309 ns at the ring ports, removal -0.594    0
                               ns from ``in_reset`` into a channel's reset
                               synchronizer (review row R14)
``clk_core`` insertion, skew   2.628 ns, 0.416 ns                                  2.7, 0.6
``mclkN`` insertion, skew      3.50 ns, 1.049 ns (ungated reset synchronizer       4.6, 0.6
                               against the gated registers)
IR drop sum                    0.351% + 0.635% = 0.986%                            3%
idle power, cells              top 1.25%, channel 5.21%, block 4.43%               15%
scan shift, top                8 of 20 chains (review row R37)                     all
=============================  ==================================================  ========

The figures of run 9 for the same checks were -3.59 ns, hold -1.16 ns, 4.34 ns and
1.75 ns of ``clk_core`` insertion and skew. Not run: a fix of R37, which needs both
levels laid out again.
