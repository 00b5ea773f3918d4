Run 9: sign-off's RC corners in the flow, an ECO stage, and the first routed top
================================================================================

RC corners. The routed channel of run 6 read +0.315 ns in the flow's final stage and
-0.984 ns in sign-off. The flow's session had extracted the wires once and timed the
slow corner without them, and sign-off's SPEF carries ``*C_UNIT 1.12 PF`` at the slow
corner and ``0.88 PF`` at the fast one. Read into OpenROAD with its own SPEF, the flow's
database gave -0.50 ns on the same path; with the capacitance unit of that SPEF changed
to 1.12 it gave -0.98 ns, exactly sign-off's figure. The flow now scales the platform's
layer and wire capacitance per corner for its estimates, writes
``final_{slow,typ,fast}.spef`` with the scaled unit and reads each at its corner, and the
channel's timing views are written from them.

==============================  =====================  =====================
Path issue_valid to B_MEN       Flow, one extraction   Flow, scaled per corner
==============================  =====================  =====================
worst setup, slow (ns)          -0.50                  -0.98
sign-off, same database (ns)    -0.984                 -0.984
==============================  =====================  =====================

Channel, run 19. With the scaled estimates the channel was placed and routed again
(``make lpm_channel-gds``, 6 threads). The clock-tree stage now also sizes up the drivers
of failing recovery paths: the reset tree that repair had built from size-1 buffers
missed recovery by 0.48 ns, and 28 cells sized up gave +1.69 ns on the routed database
(``repair_timing`` leaves recovery paths alone). The route stage repairs antennas on the
routed wires: 71 nets after the first pass, then 6, then 1.

====================  ============  ============  ============  ============
Figure                Placement     Clock tree    Global route  Routed
====================  ============  ============  ============  ============
setup WNS (ns)        +0.015        +0.007        -0.442        -0.093
setup TNS (ns)        0             0             -39.2         -0.155
hold WNS (ns)         -0.165 [1]_   +0.030        -0.232        -0.017
overflow / DRC        n/a           n/a           0             0 router markers
antenna nets          n/a           n/a           0             1
====================  ============  ============  ============  ============

.. [1] Ideal clocks.

``signoff run signoff/lpm_channel.toml`` on run 19 (about 20 minutes, 4 jobs): DRC (density
not checked) and LVS clean, routing, grid, placement, crossings (1,050 listed), equivalence,
``rtl`` (3,086 of 3,087 registers proved, one on random runs), gate-level bench, bench,
coverage, mutants, power (24.5 mW, 10.1 mW of it in the clock), static IR drop (0.35%)
pass. Open: setup -0.093 ns (2 endpoints, ``u_mc_if.skid_valid`` into ``u_ctx_next``'s
read enable), hold -0.017 ns (2), one antenna net (ratio 271 on Metal3 into
``u_ctx_next`` ``A_DIN[16]``), four SRAM input pins over 0.595 ns of slew, two clock pins
at 151 ps against 150 ps at the typical corner, and in shift mode the output hold of
``scan_out[3]`` and the clk_core-side outputs (-1.52 ns) and the port skew (1.66 ns
against 1.5 ns). The shift-mode register hold of run 6 (-2.15 ns) is gone with the
shift SDCs' exception between roots (review row R36).

ECO stage. ``flow/eco.tcl`` takes the routed database, extracts it in a session of its
own (``extract_parasitics`` drops the router's patches from the database that it reads,
36,898 of them on the channel), sizes up the drivers of slew and capacitance violators,
sizes failing recovery paths, repairs setup by sizing only and hold with the kit's delay
cells, legalizes only the cells that moved, routes the changed nets again and runs the
antenna rounds. Buffering on the routed database was tried and dropped: placement
estimates of the touched nets miss the detour around ``u_ctx_next``, and a repair that
predicted +0.024 ns came out at -0.681 ns once routed. Developed on the routed channel of
run 6 and measured there with ``signoff --only slack,electrical,antenna``:

======================================  =================  =================
Item                                    Before (run 6)     After the ECO
======================================  =================  =================
setup, func, slow (ns)                  -0.984 (228)       -0.061 (7)
hold, func, fast (ns)                   -0.045             +0.028
SRAM slew pins over, slow               15                 2
antenna nets                            50                 0
router violations                       0                  0
======================================  =================  =================

It changed 22 cell sizes, added 18 delay cells and 66 diodes, and rerouted 72 nets in
16 minutes on 4 threads. It is now a stage of the flow between route and final.

Top. The top was placed on the channel's views of run 19 and routed for the first time.
Its first global route overflowed by 178,139. Each controller's pins had been spread over
its channel's width by the pin placer, so the controller nets ran up to 300 um sideways in
the 25 um south strip; and below the two SRAMs, which take half of the 235 um band right
above the pin fields of ``u_channel1`` and ``u_channel2``, the nets to the outer channels
had too few tracks and spilled over the channels. With every controller pin placed below
its channel's pin, the band raised to 296 um and lighter layer reserves (0.30 on Metal2
and Metal3, 0.10 above), the placed top routed globally with no overflow in 10 s, on
1.83 m of wire against 3.4 m. The flow's detailed router then ended with no violation in
14 minutes (6 threads), and two antenna rounds left none.

The routed top is far from closed. After the repair at global route, the incremental
global route sent some of the changed nets around the die: one net of 268 mm, eight nets
296 mm beyond their pin boxes, some of them down the 30 um gaps between channels. Among
them are a leaf of the ``clk_core`` tree, whose 2.05 ns of slew puts ``u_write_buf``'s
registers 4.34 ns after the pin, and ``request_data[19]`` (0.86 pF). A full global route
after the incremental one, now in the global-route stage, left 15 such nets and 52 mm in
a trial; the band below the SRAMs stays near full after repair
(``images/intrados_lpm_groute_congestion.png``, drawn by the global-route stage). 

``signoff run signoff/intrados_lpm.toml`` on this top (about 35 minutes, 6 jobs): DRC and
LVS of the whole GDS clean, antenna, routing, grid, macros, placement, equivalence,
``rtl``, structure, crossings (2,832 listed), gate-level bench, bench, coverage, mutants,
power (126.6 mW with the four channels' views), static IR drop (0.42%) and the
constraint checks pass. Open: setup -3.79 ns (393 endpoints, from
``u_channel2`` ``res_data`` into the dispatch counters), hold -1.16 ns (8), minimum pulse
width on the detoured clock leaf, clock slew (62 pins), ``clk_core`` port skew 1.0 ns on
``gate_open``, 29 pins over their slew limit and 9 over their capacitance limit on the
detoured nets, ``clk_scan`` without a port buffer, and the channel's own verdict.

The verdict lines of the two runs follow. Each "failed" check of the top, and ``rtl`` of
the channel, failed only because a pending row still named it after the check had
passed; those rows are removed.

.. code-block:: text

   SIGNOFF FAIL lpm_channel (not signed off): 23 passed; failed: rtl; open: antenna, slack,
     clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL intrados_lpm (not signed off): 10 passed; failed: gatesim, size, equiv, rtl,
     structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
     corners, parasitics, record; open: slack, clocks, electrical, levels

Across the levels. ``make flat-timing`` read both routed netlists with each channel's SPEF
(``read_spef -path``): func slow -2.06 ns (``clk_core``) and -3.59 ns (``mclk2``, from
``scan_in[12]``), func fast hold -0.91 ns, shift hold -1.16 ns; every session fails.
``make clock-insertion``: ``clk_core`` 4.34 ns of insertion (limit 2.7 ns) with 1.75 ns of
skew, the top's registers at 2.59 to 4.34 ns and each channel's clk_core side at 2.7 to
2.85 ns; ``mclkN`` 3.54 ns (limit 4.6 ns) with 0.55 ns of skew; ``clk_ring`` 1.27 ns.

Scan on the final netlists. ``make NETLIST_STAGE=final lpm_channel-scan-shift`` passes
all four chains of the channel (3,052 registers). At the top the simulation passes the
top's four chains and the second chain of each channel, and fails the other twelve
channel chains, from about 130 to 480 mismatches each, near the end of the check. The same
channel netlist passes alone, where its inputs are held still. The clock gates that
synthesis infers have their test enable tied low, so their registers shift only while
the functional enable is high, and at the top the channel's inputs come from registers
that shift; the channel's failing ``clk_core`` chain holds 768 registers behind 8 such
gates. This is review row R37; it is reasoned from the netlists and not yet shown by a
simulation. The scan enable check passes on both final netlists (3,052 and 3,261 enable
pins). ``make ir-sum`` reads 0.348% + 0.423% = 0.771% of 3%.

Not run on these databases: the ECO stage (added after them) and idle power on the final
netlists.
