Run 11: channel resets held in shift, pops counted from a register, the top laid out again
==========================================================================================

The channel is run 20 of run 10, unchanged: no input of its stages changed (each stage's
content stamp still matches). Only the top changed, on commits ``16ba40e`` to the commit
of this record; the last layout is that of ``082b3be`` with the top's global-route stage
of this record's commit.

Changes
-------

* RTL, ``clock_reset_ctrl``: ``test_mode`` holds each channel's reset input at ``rst_n``.
  The scan shift simulation of run 10 failed 12 of the 20 chains, all in the channels.
  The cause given in review row R37, inferred clock gates with a tied test enable, was
  wrong: the scan stage had already moved all 40 of the top's and 28 of the channel's
  inferred gates to ``scan_en``. The channel reset was ``rst_n & !reset_bit``, and
  ``reset_bit`` shifts with the top's chains, so it cleared the channels' reset
  synchronizer stages, which sit on three of each channel's four chains, while they
  shifted. The change also removes the shift-mode removal path of review row R14.
* RTL, ``dispatch``: ``pop_lookup`` and ``pop_epoch`` are registered before the
  outstanding counters (review row R38). A result word from a channel's ``mclk`` side had
  run through the counters' adders, -0.798 ns in flat timing of run 10. The sequencer
  holds results back for two cycles before a forced reset, so no registered pop is still
  waiting when ``flush`` takes the count as lost.
* Top func SDC: ``mclk0`` to ``mclk3`` are propagated. They have no tree at the top, and
  with them ideal the placed top read every controller input 1.74 ns short: the
  partition's own ``mclk`` latency, which the controller budgets, counted from the mclk
  pin, take into account.
* Top floorplan: a ``sg13g2_buf_16`` behind the ``test_mode`` and ``clk_scan`` pins and a
  ``sg13g2_buf_8`` for each partition's pin (``buffer_ports`` skips inputs under case
  analysis); a ``sg13g2_dlygate4sd3_1`` on each of the 98 ring ports, for shift-mode hold;
  and the top's four tied scan outputs lose the port buffer that ``buffer_ports`` gave them
  (see below).
* Top global route: a stage script of its own (``flow/intrados_lpm/groute.tcl``), whose
  repair between the first and the final route works on placement estimates. The
  partition's stage is unchanged.

Bench and mutants on the new RTL: ``signoff run --only lock,design,bench`` passes 21 of 21
items at 0.80 lookups per cycle; ``--only mutants`` catches 29 of 30 (96.7%) and 17 of 20
control mutants (85%). The four survivors are the channel's known registers without a
reset and a redundant skid term (run 7).

The first layout
----------------

``make intrados_lpm-gds`` (6 threads). The global-route stage stopped three times:

1. with the shared script, ``repair_timing`` inside the incremental global route stopped
   with ``GRT-0228`` (a horizontal edge usage of 65535 at gcell (36, 213), an underflow in
   the router's bookkeeping);
2. repairing on global-route parasitics outside the incremental router, ``repair_design``
   stopped with a segmentation fault, twice on the same database;
3. the top's own stage then repairs on placement estimates and routes every net again.

A second version of that stage also removes rebuffer chains: the first, which kept them,
left 22 ``rebuffer`` cells in a row on a crossing in ``u_ring_node`` (3.3 ns).

====================  ============  ============  ============  ============
Figure                Placement     Clock tree    Global route  After ECO
====================  ============  ============  ============  ============
setup WNS (ns)        -0.009        -1.176        -0.592        -0.541
setup TNS (ns)        -0.010        -4.48         -59.3         -1.34
hold WNS (ns)         -1.677 [1]_   +0.030        -0.131        +0.028
overflow              n/a           n/a           0             0
====================  ============  ============  ============  ============

.. [1] Before the clock tree, with ``clk_core`` and ``clk_ring`` ideal.

The placed top meets the bar of -0.36 ns: -0.009 ns, against -1.214 ns in run 10, all of
whose failing paths were controller inputs read with ``mclkN`` ideal. After the tree the
worst path is a clock gate's enable (``_16352_``), from a channel's ``dsp_ready`` through
the dispatch output register's load logic to an inferred gate that stands at the root of
``clk_core``, 1.3 ns ahead of the registers it gates.

On that layout, the scan shift simulation (``make NETLIST_STAGE=final
intrados_lpm-scan-shift``) passed all 16 channel chains, which confirms the cause of R37,
and failed the top's own four: their last registers held the right bits, but each scan
output port was driven twice in the written netlist. ``buffer_ports`` had put a buffer on
each of the top's four tied scan outputs, and the stitch left it driving a net named after
the port. Sign-off's ``structure`` check failed on the same four nets (drivers that can
fight), and flat timing and the clock insertion check stopped on them as partly annotated
nets. Sign-off of that layout (``--record``, 8 jobs) also read setup -1.924 ns on the
``res_data`` crossing into ``pop_lookup_q`` through the channel views (run 10: -3.41 ns),
the shift-mode ring input hold passing, and ``ring_out_valid`` output hold -0.074 ns at
slow: the ring ports' delay cells were gone from the final netlist, taken out by the
repairs as needless buffers. The floorplan now removes the four port buffers and holds
the delay cells from the repairs (``dont_touch``).

The last layout
---------------

``make intrados_lpm-gds`` from the floorplan (about 35 minutes at 6 threads). A first try of
this layout held the ring delay cells with ``dont_touch`` to the end: ``global_connect``
and the router passed them by, and sign-off found 196 supply pins on no net. The top's
global-route stage now releases them after its repair and connects them.

====================  ============  ============  ============  ============  ============
Figure                Placement     Clock tree    Global route  Routed        After ECO
====================  ============  ============  ============  ============  ============
setup WNS (ns)        -0.013        -0.633        -0.654        -0.341        -0.134
setup TNS (ns)        -0.013        -7.35         -58.2         -2.1 [2]_     -1.74
hold WNS (ns)         -1.676 [1]_   +0.031        -0.134        n/a           +0.011
overflow              n/a           n/a           0             0             0
====================  ============  ============  ============  ============  ============

.. [2] The ECO stage's first line on the routed database, at the start of its setup repair.

The placed top meets the bar of -0.36 ns. After the ECO stage the worst paths are the
clock gate enable of ``_16352_`` (-0.134 ns) and crossings in ``u_ring_node``.

``make NETLIST_STAGE=final intrados_lpm-scan-shift``: **all 20 chains pass** (15,473
registers), against 8 of 20 in run 10, which closes review row R37.

``make flat-timing`` on the final netlists of channel run 20 and this top:

* func fast passes;
* func slow -0.108 ns, on the crossings from ``u_ring_node.access_address`` (``clk_ring``)
  into its ``lost`` counters (``clk_core``); the ``res_data`` crossing of run 10
  (-0.798 ns) and the clock gate enable (-0.419 ns) no longer fail;
* shift slow: output hold -0.162 ns on ``ring_out_valid``; shift fast: output hold
  -0.098 ns on ``rsp_data``; the removal miss of review row R14 is gone.

``signoff run signoff/intrados_lpm.toml --record -j 8`` (about 35 minutes), which wrote the
top's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL intrados_lpm (not signed off): 24 passed; failed: power, ir, parasitics,
     faults; open: slack, electrical, levels; not applicable: frozen, rebuilt, record


Passing among others: structure, grid, antenna, crossings, equivalence, placement,
routing, corners, bench, coverage, clocks, constraints, exceptions, SDC, macros, LVS,
``rtl`` and the gate-level bench. Open or failing, each in ``signoff/pending``:

* setup -1.820 ns at slow on 142 endpoints, the crossings from each channel's
  ``res_data`` read through its view, whose arcs carry the channel's ``mclk`` latency
  (run 10: -3.41 ns); flat timing passes them. Hold passes in both modes at every corner,
  the ring ports' shift-mode hold included;
* five leaves of the ``clk_core`` column trees drive 16 clock pins against the fanout
  limit of 8; slew and capacitance pass, with ``test_mode`` and ``clk_scan`` buffered;
* ``parasitics``: 192 nets of the 98 ring delay cells read as partly annotated, since the
  cells' names carry brackets, which sign-off's SPEF does not give back; ``power`` and
  ``ir`` stop on the same names. The floorplan of commit ``2f3a131`` names the cells
  without brackets. That layout has not been run.
* ``faults``: the planted fault ``done_order`` is now caught by the bench's
  ``write_order`` test (7 replayed writes short) and no longer by ``findings``, which the
  fault's entry names; not looked into in this run;
* ``levels``, because the channel has no passing run.

Not run this time: the idle power check and the IR drop sum, whose figures stay those of
run 10.
