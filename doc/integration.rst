..
   ---------------------------------------------------------------------------
   integration.rst
   Outline, pins, power and interfaces for the chip
   ---------------------------------------------------------------------------

##############################
Intrados-LPM Integration Notes
##############################

1 Block
=======

Intrados-LPM is placed once in the coprocessor, with the four RLDRAM
controllers abutting its south edge, each under the channel it serves. It is
built as two hardened levels. ``lpm_channel`` is placed four times inside
``intrados_lpm``, and the top's GDS holds the four channels, so it is the
block's whole layout.

Both levels are delivered with their GDS, LEF abstract, netlist, power-pin
netlist, SPEF for the slow, typical and fast corners, Liberty for each mode and
corner, and a boundary SDC for each of the modes ``func`` and ``shift``. The
top is also delivered with its DEF. ``make views`` writes the views of both
levels with a manifest that names the run and the commit they come from.

Each level's boundary SDC states its clocks' insertion, the mean arrival at
the level's registers at the slow and the fast corner of the layout, and
counts the port budgets from it. The level's own SDC, which its sign-off
reads, counts them from the register nearest that mean, so the budgets of the
two SDCs differ by that register's offset from the mean. ``make views-check``
times every level, mode and corner with both SDCs and compares their port
slack after that offset.

The present layout is release 1.3 (tag ``v1.3``), which is run 21 at both
levels, on the RTL of commit ``f45febf`` and the flow of commit ``a829d73``. A
``make signoff`` from a clean checkout rebuilt it with the same databases and
gave SIGNOFF PASS at both levels (Intrados-LPM Release 1.3 Record). Section 11
lists what is open. Each figure in these notes names the run that made it. The
outline, pins and supply straps of sections 3 to 5 were measured on run 12,
and the floorplan and power-grid stages that make them have not changed since.
The port slack of sections 6.2, 7.1 and 8 was measured on the routed top of
run 14 and not again. Run 21's sign-offs pass setup and hold at both levels,
these ports included.

Release 1.3's channel GDS breaks the kit's antenna rule on three nets into
``u_ctx_key``'s inputs (cumulative ratios 278.5, 262.3 and 238.4 against 200),
which the sign-off's antenna check does not show; section 11 lists it. The flow
after it (run 24) puts a diode beside every SRAM input, estimates the rule at
every macro and partition input of the routed layout and buffers an input whose
estimate is above 160. On run 24 the project's antenna check passes at both
levels, with no gate over 200 beyond the 220 that may stand (Run 24 record).
Run 24 is not a release.

Release 1.2 (tag ``v1.2``), the release before it, is the channel of
run 18 and the top of run 18 with ECO 1 (Intrados-LPM ECO 1 Plan), which adds
STATUS[23:20] (Intrados-LPM Interface, section 5.3). Its ports, pins, outline,
power grid and clock names are those of the present layout. Its netlists, GDS,
DEF, SPEF, timing views, clock trees and the insertion that its boundary SDCs
state are its own.
Its channel shift SDC names one clock, ``clk_scan``, on both clock pins and
counts every port from the mean over all registers, where the present one
times the ``clk_core`` pin as a clock of its own, ``clk_scan_core``. Its chains
hold 15,613 registers (section 9), and its spare groups hold gates only, 105
in each channel and 79 left at the top after ECO 1 (section 10).


2 Clocks and resets
===================

The clocks, roots, resets, crossings and clock stops are described in the
Intrados-LPM Clocking and Reset Note, with the timing that the chip must
supply (section 5 there) and the measured insertion and skew (section 8
there). The following rules bind the chip.

* The clocks need no relation to each other. Every crossing inside the block is
  synchronized, so the chip must not balance one clock against another at the
  block's pins.
* An ``mclkN`` must keep running while its channel is out of chip reset. It may
  stop while ``rst_n`` is low. A stop or a reset of a channel whose ``mclkN``
  has stopped does not finish until the clock returns. A lookup or write that
  ``dispatch`` gives a channel before its ``mclkN`` runs waits for that clock,
  so every ``mclkN`` must run before the host sends requests.
* ``test_mode`` changes only while ``rst_n`` is low or every clock is stopped,
  because the root multiplexers can glitch while they switch.
* ``rst_n`` is the only reset pin. It is active low, may assert and release at
  any time against any clock, and must stay low for at least 100 ns. The
  clocks must run for the block to leave reset.
* The controllers must be reset with ``rst_n``. A read accepted just before the
  reset can return up to 32 ``mclkN`` cycles later, after its thread number has
  been given to a new lookup.
* The channel resets are made inside the block from ring commands, and the chip
  supplies nothing for them.
* No port accepts a transfer while the logic behind it is in reset.
  ``req_ready`` rises once the block can take requests. Ring packets that
  arrive before the ring node has left reset are dropped and not forwarded, so
  the ring master must start after the chip reset has ended.


3 Outline and keep-outs
=======================

The outline and the placement of the channels and SRAMs of the routed top
(run 12) are given in the following table. Coordinates are in microns from the
block's lower left corner. The Intrados-LPM Specification, section 10,
derives the sizes.

==========================  ==================================================================
Item                        Size and position
==========================  ==================================================================
Die                         3,426.24 x 1,617.84 um (5,543,108 um2)
Core                        (4.80, 3.78) to (3,421.44, 1,614.06)
South strip                 y 0 to 25.2, the top's cells for the controller ports
Channels                    830 x 1,345 um each, lower left corners of their outlines at
                            y 25.2 and x 10.08 (``u_channel0``, R0), 869.68 (``u_channel1``,
                            MY), 1,729.44 (``u_channel2``, R0), 2,589.04 (``u_channel3``, MY)
Gaps between channels       29.60, 29.76 and 29.60 um, with 10.08 um west of ``u_channel0``
                            and 7.20 um east of ``u_channel3``
Top band                    y 1,370.2 to 1,614.06 (243.86 um to the core's edge), the top's
                            logic and SRAMs
Channel pin fields          x 163.20 to 441.12 (``u_channel0``), 1,268.64 to 1,546.56
                            (``u_channel1``), 1,882.56 to 2,160.48 (``u_channel2``),
                            2,988.00 to 3,265.92 (``u_channel3``), on each channel's north edge
``u_dir_table``             784.48 x 118.78 um, R0, at (462.72, 1,495.28), between the fields
                            of ``u_channel0`` and ``u_channel1``
``u_tbm_table``             784.48 x 118.78 um, R0, at (2,182.08, 1,495.28), between the fields
                            of ``u_channel2`` and ``u_channel3``
Host window                 x 1,473.12 to 1,953.12, at the centre of the north edge between
                            the two SRAMs
==========================  ==================================================================

Inside the outline, the gaps between the channels and the margins beside the
outer two hold no cells, the SRAMs keep a 10 um halo and the channels a 2 um
halo. The top routes signals on Metal2 to TopMetal1 and the channels on
Metal2 to Metal5, so the chip must route nothing over the block on TopMetal1
or below. TopMetal2 carries no signal of the block. Its supply straps
(section 5) are its only shapes there, and the rest of TopMetal2 over the
block is left to the chip's power grid. The block needs no halo of its own
outside the outline. Its signal pins reach 0.72 um into the die from the edge.


4 Pins
======

4.1 North edge
--------------

The north edge carries 177 pins on Metal4, each 0.2 x 0.72 um, within the
host window, at least 1.44 um apart. Their spans in the routed top of run 12
are given in the following table.

=========================================  =====  ============================
Pins                                       Count  x (um)
=========================================  =====  ============================
``scan_out[19:0]``                         20     1,473.60 to 1,902.72
``rsp_data[31:0]``                         32     1,666.56 to 1,852.32
``req_ready``                              1      1,678.08
``req_data[95:0]``                         96     1,679.52 to 1,816.32
``req_valid``                              1      1,817.76
``rsp_ready``, ``rsp_valid``               2      1,853.76, 1,855.20
``rst_n``                                  1      1,856.64
``scan_in[19:0]``                          20     1,858.08 to 1,950.24
``clk_core``                               1      1,904.16
``test_mode``, ``scan_en``, ``clk_scan``   3      1,944.48, 1,951.68, 1,953.12
=========================================  =====  ============================

The groups interleave within their spans. The exact position of every pin is
that of the delivered DEF.

4.2 South edge
--------------

The south edge carries 185 pins for each controller, 740 in all, on Metal4,
each 0.72 um deep and 0.2 um wide (0.3 um for ``mcN_cmd_addr``), at least
0.48 um apart. Every controller pin stands exactly below the pin of its
channel. ``u_channel1`` and ``u_channel3`` are mirrored, so controllers 1 and 3
see their pins in the reverse order of controllers 0 and 2. The pins of
controller 2 lie at those of controller 0 plus 1,719.36 um, and the pins of
controller 3 at those of controller 1 plus 1,719.36 um. The spans of
controllers 0 and 1 in the routed top of run 12 are given in the following
table.

===================================  =====  ==========================  ==========================
Pins                                 Count  x, controller 0 (um)        x, controller 1 (um)
===================================  =====  ==========================  ==========================
``mcN_cmd_tag[7:0]``                 8      16.80 to 508.80             1,200.96 to 1,692.96
``mcN_cmd_addr[19:0]``               20     57.12 to 542.88             1,166.88 to 1,652.64
``mcN_cmd_wdata[71:0]``              72     364.80 to 566.40            1,143.36 to 1,344.96
``mcN_cmd_write``                    1      367.20                      1,342.56
``mcN_cmd_ready``                    1      492.00                      1,217.76
``mcN_cmd_valid``                    1      511.20                      1,198.56
``mcN_rd_data[71:0]``                72     568.80 to 763.20            946.56 to 1,140.96
``mcN_rd_valid``                     1      573.60                      1,136.16
``mcN_rd_tag[7:0]``                  8      583.20 to 746.40            963.36 to 1,126.56
``mclkN``                            1      748.80                      960.96
===================================  =====  ==========================  ==========================

The command pins lie under ``u_ctx_next`` and its corridor, and each
``mcN_cmd_addr`` pin lies under the SRAM read-data pin that feeds its
register. The read-data pins and ``mclkN`` lie at the channel's east end
(the west end for controllers 1 and 3), next to the corridor that carries
them north.

4.3 West edge
-------------

The west edge carries the 99 pins of the register ring on Metal3, each
0.72 x 0.2 um, at least 1.26 um apart, in the top band. Their spans in the
routed top of run 12 are given in the following table.

===================================  =====  ============================
Pins                                 Count  y (um)
===================================  =====  ============================
``ring_in_data[47:0]``               48     1,370.04 to 1,429.26
``ring_in_valid``                    1      1,430.52
``ring_out_data[47:0]``              48     1,431.78 to 1,491.00
``ring_out_valid``                   1      1,492.26
``clk_ring``                         1      1,493.52
===================================  =====  ============================

The east edge has no pins.


5 Power
=======

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V at
the slow corner). Its supply pins are TopMetal2 straps running east to west
across the core, which the chip's grid must join. They are given in the
following table (run 12).

======  ======  ==========  ========  ========================================  ==================
Net     Straps  Width (um)  Pitch     y of the strap centres (um)               x (um)
======  ======  ==========  ========  ========================================  ==================
VDD     22      2.2         75.6 um   55.18 + 75.6 k (k = 0 to 20), and 10.00   4.80 to 3,421.44
VSS     22      2.2         75.6 um   17.38 + 75.6 k (k = 0 to 21)              4.80 to 3,421.44
======  ======  ==========  ========  ========================================  ==================

The straps end at the core's edges, 4.80 um inside the west and east edges,
except that the ``VDD`` strap at y 10.00 ends at x 3,420.50. Below them the top
has TopMetal1 straps every 50.4 um, Metal5 straps across its SRAMs and Metal1
rails. The band and the south strip meet only through the gaps between the
channels, which the regular pitch filled with ``VDD`` straps alone, so each gap
carries one more ``VSS`` TopMetal1 strap, at x 856.34, 1,713.06 and
2,569.94 um (power grid log of run 12). Each channel's supply pins are its own
TopMetal1 straps (16 ``VDD`` and 17 ``VSS``, 2.2 um wide, every 50.4 um), which
the top's TopMetal2 straps reach with vias where they cross them. Each SRAM's
``VDDARRAY`` pins join ``VDD``.

The static IR-drop limit of 3% per rail is shared between the levels, 2.0% to
the channel and 1.0% to the top (Intrados-LPM Specification, section 11).
Sign-off computes each level's static drop from ideal supplies on that
level's own supply pins, which at the top are the TopMetal2 straps along their
whole length. The drop along the straps and in the chip's grid therefore comes
on top of the block's figures, which are given in the following table.

========================  ===================  ======
Figure                    Measured             Run
========================  ===================  ======
Channel IR drop, static   0.325%               21
Top IR drop, static       0.109%               21
Sum                       0.434% of 3%         21
Channel power, workload   24.92 mW             21
Top power, workload       129.1 mW, with the   21
                          four channel views
========================  ===================  ======


6 Controllers
=============

6.1 Abutment
------------

Each controller abuts the south edge under its channel. Its pins must line up
with the block's south pins of section 4.2, on Metal4, so that every net joins
by abutment. Inside the block each controller net runs straight north across
the 25.2 um strip, through its port buffer, to the channel's own pin, and
``mclkN`` runs to the channel's ``mclk`` pin with no cell between them.

6.2 Timing
----------

The controller budgets are 2.9 ns on the inputs and 2.5 ns on the outputs,
with 0 ns minimum both ways, counted from the ``mclkN`` pin. The Intrados-LPM
Clocking and Reset Note, section 5.2, states what the controller must meet. On
the routed top of run 14 the inputs left 0.541 ns of setup slack
(``mc1_cmd_ready``) and the outputs 1.106 ns (``mc0_cmd_addr[16]``) at the slow
corner, and hold passed with at least 0.479 ns at the fast corner, in a timing
session on the final database and SPEF with the func SDC.

6.3 Rules
---------

Each controller must return reads in command order, with the command's tag,
within 32 ``mclkN`` cycles, and execute commands to one address in the order it
accepts them (Intrados-LPM Interface, section 4.2). After a forced channel reset
the host must reset that controller, or see it idle, before it writes the
channel's RELEASE bit. A channel reports write done when its controller accepts
a write, so a controller reset that drops accepted writes is not seen by the
block. The host must then write that channel's nodes again after RELEASE.


7 Host
======

7.1 Timing
----------

The request and response ports are timed to 3.6 ns in and out, from the mean
arrival of ``clk_core`` over the top's registers. The host's inputs must reach
the pins within 3.6 ns of that arrival, and the block's outputs are valid
7.143 - 3.6 - 0.2 = 3.343 ns after it. The chip's clock tree must therefore
treat the ``clk_core`` pin as a sink with the insertion that the top's
delivered boundary SDC states.

On the routed top of run 14 the host outputs passed setup with at least
1.742 ns and output hold with 0.298 ns (fast corner). The closest host input
was ``req_data[91]`` in setup at the slow corner, with 0.395 ns, and
``req_valid`` in hold at the fast corner, with 0.133 ns.

7.2 Rules
---------

The host connects to the request and response ports on the north edge and must
keep the following rules, which the Intrados-LPM Interface sets out in full.

* ``req_valid`` is raised without waiting for ``req_ready``, because the block
  wakes its clock on ``req_valid``.
* A tag is not reused while it is outstanding.
* All direct-table entries, and all TBM nodes in use, are written after
  power-up before lookups are relied on. Reset does not clear the tables.
* Results are route indices, which the host maps to next hops.
* A write answered write retry is sent again later.
* Lookups counted in LOST0 to LOST3 get no response and are timed out by the
  host.

While a channel is stopped or out of service, writes cannot complete, and
every write after the eighth is answered write retry. Stops must therefore be
kept short when routes are being updated.


8 Register ring
===============

The block is one node of the chip's daisy-chained register ring, with its ports
on the west edge. A request reaches the block when its hop count is 0 on
arrival. The block forwards all other packets one ``clk_ring`` cycle after
they arrive. The ring master keeps one request outstanding at a time, and the
block answers each request within 16 ``clk_ring`` cycles.

The ring ports are timed to 16 ns in and out of the 40 ns period, from the mean
arrival of ``clk_ring`` over its registers, and the chip's clock tree must treat
the ``clk_ring`` pin as a sink with the insertion that the top's delivered
boundary SDC states. On the routed top of run 14 the ring paths passed setup
with 18.16 ns of slack and hold with 0.341 ns. For hold in shift mode each of
the 98 ring data and valid ports has a delay cell (``sg13g2_dlygate4sd3_1``)
beside its port buffer, placed by the floorplan stage. In run 14 the
clock-tree stage added two more on each of the 49 ring outputs (Intrados-LPM
Clocking and Reset Note, section 7), and they were not counted again. The
stop, reset and restart of a channel over the ring are described in the
Intrados-LPM Clocking and Reset Note, section 6.


9 Test
======

The block has 20 scan chains, on ``scan_in[19:0]`` and ``scan_out[19:0]``,
shifted by ``clk_scan`` with ``test_mode``, ``scan_en`` and ``rst_n`` at 1 and
``mclk0`` to ``mclk3`` held low. Chains 0 to 3 are the top's, and chains 4N+4
to 4N+7 are those of channel N. The Intrados-LPM Clocking and Reset Note,
section 7, gives each chain's clock and the shift-mode timing.

In func mode ``test_mode``, ``scan_en`` and ``clk_scan`` are held at 0 and
``scan_out`` carries no function. ``test_mode`` and ``clk_scan`` each drive
a ``sg13g2_buf_16`` behind their pins and a ``sg13g2_buf_8`` for each
channel. ``test_mode`` holds every reset synchronizer's output inactive and
each channel's reset input at ``rst_n``, and it holds every root gate open.

The scan shift simulation of run 21's final netlists passes all 20 chains,
with 16,057 registers in all, of which each channel holds 3,179. The chains
include the spare registers of section 10. Every scan enable pin (3,179 in
each channel and 3,345 at the top) reaches ``scan_en`` through buffers only.
Only shift is constrained, and capture has not been timed. The SRAM wrappers
tie the macros' BIST inputs off, so the block gives no access to memory BIST.


10 Spare cells
==============

Each level carries spare cells for later metal-only changes, in groups
placed after global placement next to logic cells taken at an even step
through the placed cells, so that they follow the logic's spread. A group
holds five gates (``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_a21oi_1`` and ``sg13g2_mux2_1``) with their inputs on the group's
``sg13g2_tielo`` and their outputs open, a ``sg13g2_tiehi``, and four
``sg13g2_sdfrbpq_1`` registers. A register's clock is the net of the nearest
functional register's domain ahead of any inferred clock gate, its reset is
that register's reset or the group's tie-high, its scan enable that
register's, and its D the tie-low. The registers are stitched into the scan
chains of their clock, so an ECO connects their D and Q only and leaves the
clock tree and the chains as they are (Intrados-LPM Specification, section
10.3). A spare cell is named ``spare_G_KIND`` (``spare_3_nand2_2``), a spare
register ``spare_G_sdfrbpq_1_I``, and the tie cells ``spare_G_tie`` and
``spare_G_tiehi``. The placement stage of each level lists the spare gates
and registers in ``spares.txt`` in that level's build folder, which is
delivered with the level's views. The counts are given in the following
table.

==============  ======  =====  =========  =========  ======
Level           Groups  Gates  Registers  Tie cells  Run
==============  ======  =====  =========  =========  ======
each channel    21      105    84         42         19
top             18      90     72         36         21
==============  ======  =====  =========  =========  ======

The four channels carry the same spare cells, since the channel is hardened
once.


11 Open items
=============

The items in the following table are open on release 1.3, the present layout.
``signoff/pending`` is empty.

==========================  ===========================================================  ======
Item                        Status                                                       Run
==========================  ===========================================================  ======
Surviving mutants           four in the top's bench: ``gate_enable``, ``s3_drain`` and   21
                            the finish picker's ``cand_valid`` without their resets,
                            and ``skid1_from_read`` stuck at 1. Five in the channel's
                            bench: four of review row R51, and the finish picker
                            advancing on a retry launch, which only the unit bench of
                            the drain order catches
Answer-time bound           derived by hand (Intrados-LPM Specification, section 5.2)    21
                            and not proven. The benches measure worst answers near
                            500 cycles with ``rsp_ready`` high.
DRC                         clean at both levels, density not checked, and the top       21
                            checked with the channels as black boxes
Antenna rule in the GDS     the channel breaks it on three nets into ``u_ctx_key``       24
                            (278.5, 262.3 and 238.4 against 200), seen by the
                            project's antenna check with the SRAMs' own metal and
                            gates; the top was not checked. The layout of run 24
                            passes that check at both levels, and is not a release
Antenna values in views     the abstracts of ``make views`` carry none, so the chip's    24
                            router does not see the gates behind the top's inputs
Capture mode                no constraints, not timed                                    none
==========================  ===========================================================  ======
