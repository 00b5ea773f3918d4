..
   ---------------------------------------------------------------------------
   eco1.rst
   Plan of ECO 1 on the released top
   ---------------------------------------------------------------------------

##########################
Intrados-LPM ECO 1 Plan
##########################

1 Change
========

ECO 1 adds the stop request field, STATUS[23:20], to release 1.1 and makes
release 1.2. Bit N reads 1 while the top holds ``stop_req`` of channel N high
(Intrados-LPM Specification, section 9.1, and Intrados-LPM Interface,
section 5.3). The field is taken at the same ``clk_core`` edge as the rest of
STATUS. No other register, port, timing or protocol changes, and the channel
partition is release 1.1's.

In the RTL, ``ring_node`` gets the four ``stop_req`` bits as an input and puts
them into its STATUS word. The change, with the model and testbench, is one
patch, ``eco/eco1.patch``, which ``make`` applies to a copy of the released
sources. The released RTL, testbench, flow and databases stay as they are, so
release 1.1 still builds exactly.

The ECO is a scripted stage on the top's routed final database of release 1.1
(``eco/eco1.tcl``, ``eco/eco1_route.tcl``, ``eco/eco1_splice.py``,
``eco/eco1_check.tcl`` and ``eco/eco1_final.tcl``, run by ``make eco1``). It finds every cell and net by
query and checks each one against the driver that it must have before it
connects anything.

2 Registers
===========

The read-data register of the ring node takes a ring read at a ``clk_core``
edge and holds it until ``clk_ring`` has taken it into the response. In
release 1.1 one register, ``read_data[20]``, holds bits 20, 22, 26, 27 and 30
of a read, which are set in ID alone, and bits 21, 23 to 25, 28, 29 and 31
have no register. The patched synthesis has the registers in the following
table, which a comparison of the two netlists' register names gives.

====================  ============================================  ==============
Register              Function                                      Release 1.1
====================  ============================================  ==============
``read_data[20]``     ID read, or STATUS read and ``stop_req[0]``   input changes
``read_data[21]``     STATUS read and ``stop_req[1]``               new
``read_data[22]``     ID read, or STATUS read and ``stop_req[2]``   new
``read_data[23]``     STATUS read and ``stop_req[3]``               new
``read_data[26]``     ID read (bits 26, 27 and 30)                  new
====================  ============================================  ==============

Four registers are new. The top's 18 spare groups each hold an inverter, a
NAND, a NOR, an AND-OR-invert and a multiplexer with a tie-low cell, and no
register, so the function can't be made in metal alone. A register built from
two multiplexers with feedback would form combinational loops that neither
timing nor the equivalence proof accepts. The ECO is therefore functional: four
``sg13g2_sdfrbpq_1`` registers stand on runs of fill cells near the read-data
registers. Every other cell keeps its master, place and orientation.

A run of fill is taken only where no Metal1 wire or via of another net lies
over it. No run near the ring node is exactly a register wide, so the rest of
each run gets new fill (4 cells). The registers stand in the following places.

========================  ===================  =====================  ==============
Register                  Place (um)           Clock leaf             Leaf distance
========================  ===================  =====================  ==============
``read_data[21]``         (138.7, 1519.6) MX   ``clkbuf_2_2``         52.0 um
``read_data[22]``         (181.4, 1459.1) MX   ``clkbuf_2_3``         68.5 um
``read_data[23]``         (157.0, 1515.8) R0   ``clkbuf_2_1``         113.0 um
``read_data[26]``         (134.4, 1432.6) R0   ``clkbuf_2_0``         25.6 um
========================  ===================  =====================  ==============

Each register takes its clock from a different leaf of the read-data clock
gate (``_17694__leaf0_0``), so each leaf drives seven registers against the
library's fanout limit of eight. Reset is tied high from the tie cell of
``read_data[20]``, and scan enable comes from that register's scan-enable net.
The registers join the chain of ``read_data[20]``, chain 2, in order behind
it, so chain 2 grows from 1,042 to 1,046 registers. Its first and last
registers, and the other chains, are unchanged.

3 Spare gates
=============

Each function takes the nearest spare group that still has all the gates that
it needs, measured from the mean of its pins. The response side is served
first, then the register inputs. The 11 gates in use are given in the
following table. 79 spare gates stay free, and near the ring node groups 0 and
1 keep only their NOR gates and group 2 its NAND and NOR.

=================================  ==========================================  =============
Function                           Spare gates                                 Distance (um)
=================================  ==========================================  =============
``response[21]`` select            ``spare_0_mux2_1``                          91.9
``response[23]`` select            ``spare_0_a21oi_1``, ``spare_0_inv_2``      62.0
``response[20]`` read data NAND    ``spare_0_nand2_2``                         129.3
``response[22]`` read data NAND    ``spare_1_nand2_2``                         256.7
``read_data[20]`` select           ``spare_1_a21oi_1``, ``spare_1_inv_2``      56.6
``read_data[22]`` select           ``spare_2_a21oi_1``, ``spare_2_inv_2``      181.9
``read_data[21]`` select           ``spare_1_mux2_1``                          66.4
``read_data[23]`` select           ``spare_2_mux2_1``                          133.3
=================================  ==========================================  =============

The ID and STATUS decodes can't both be 1, so the AND-OR-invert with an
inverter gives the OR of the ID bit and the masked stop request. A multiplexer
whose first input stays on its tie-low net gives the masked stop request of
bits 21 and 23.

In the response, the released NAND of the inverted write flag and
``read_data[20]`` now serves bits 26, 27 and 30 from ``read_data[26]``, and
bits 20 and 22 get NANDs of their own. Bit 23's released write-data AND is
kept, and an AND-OR-invert with an inverter adds the read data. Bit 21 takes a
multiplexer of write data and read data, so its released write-data NAND
(``_09899_``) is left without a load and its output net is removed. The
inverter behind it (``_09900_``) then inverts the buffered write flag for the
three new gates that take the inverted flag. The STATUS decode's two
buffers, ``place9565`` and ``place9564``, take one and three of the new select
pins, and the write flag's buffer ``place10165`` takes bit 21's multiplexer.
So every driver keeps to the library's fanout limit of eight. Sign-off's
electrical check failed on a first layout whose inverted write flag and decode
buffer drove 10 and 11 pins, and a second one that put the select pins on the
decode's own ``sg13g2_nor2_1`` left 0.037 ns of the 5 ns crossing from
``clk_ring`` into ``read_data[10]`` in flat timing (0.80 ns now).

4 Nets and route
================

The change connects 37 nets: 15 new ones (the outputs of the four registers
and of the 11 spare gates) and 22 released nets that gain or lose pins. These
are the four ``stop_req`` nets, the ID decode and the STATUS decode's two
buffered nets, the buffered write flag and the inverter net of bit 21,
``access_data[21]``, the write-data AND of bit 23, ``read_data[20]``, the
released NAND's output, the four leaf nets of the read-data clock gate, the
scan-enable net, the tie-high net of ``read_data[20]`` and the tie-low nets of
spare groups 0, 1 and 2.

The router rips up and moves the wires of nets that it was not asked to route.
A first trial that let it route the change alone changed 238 nets, mostly
clock nets across the die. The route therefore holds every other net: in a
session read from the patched DEF, each becomes special, with its shapes
copied as special wires, which the router takes as fixed. The routed nets
alone are then spliced into the patched DEF, whose other nets keep their
released wiring.

A held wire can cover a pin that the change connects, and the router keeps
less than the rule's spacing to some special wires. Each round therefore lets
go of the held nets that its violations name, and after a round without
violations the spliced layout is checked on the whole die by the router's own
rule check. A held net that breaks a rule with a routed one is let go, and the
route starts again in a new session. The rounds of ECO 1 are given in the
following table.

=======  ======================================  ==================================
Round    Result                                  Nets let go
=======  ======================================  ==================================
1        route: 19 violations                    10
2        route: 4 violations                     4
3        route: 1 violation                      1
4        route clean, rule check: 5 markers      5, among them the first net of
                                                 ``clk_ring``'s gated tree and the
                                                 read-data gate's output
5        route: 1 violation                      1
6        route: 1 violation                      1
7        route clean, rule check: 4 markers      4, among them a net of the
                                                 read-data gate
8        route clean, rule check clean           none
=======  ======================================  ==================================

So 63 nets are routed again: the 37 that the change connects and 26 let go.
With the removed output net of bit 21's NAND, sign-off's frozen check may count
at most 64 nets as rerouted. The stage allows 12 rounds.

The longest changed net is ``stop_req[1]``, with a half-perimeter of 825 um
from its register to the multiplexer of group 1 and to the buffer that drives
``u_channel1``'s pin. The longest new net is the select of ``read_data[23]``,
247 um.

5 Timing
========

Every new path lies in ``clk_core``, or crosses between ``clk_core`` and
``clk_ring`` under the crossing's 5 ns limit. The crossing from ``clk_ring``
into the new registers runs from the held access address through the decodes,
as into the released read-data registers. The ECO stage's own timing after
extraction, in functional mode, is given in the following table.

=====================  ==================  ==================  ===================
Endpoint               Setup at slow (ns)  Crossing at slow    Hold at fast (ns)
=====================  ==================  ==================  ===================
``read_data[20]``      +5.804              +1.980              +0.320
``read_data[21]``      +4.856              +1.803              +0.559
``read_data[22]``      +5.551              +1.793              +0.383
``read_data[23]``      +5.368              +1.682              +0.442
``read_data[26]``      none                +2.176              none
``response[20..23]``   +37.42 or more      +3.749 or more      +0.245 or more
Whole top              +0.146              +0.80               +0.054
=====================  ==================  ==================  ===================

``read_data[21]`` takes ``stop_req[1]`` over the longest wire, and its path
keeps 4.856 ns at the slow corner and 0.559 ns of hold at the fast one.
``read_data[26]`` takes the ID decode alone, which comes from the held access
address, so its only path is the crossing. Sign-off and flat timing time both
modes at every corner (ECO 1 record).

6 Frozen
========

The sign-off compares the ECO'd layout with release 1.1's final database and
holds ports, pin shapes, pin order, outline, placement and the clock tree,
except the four new registers, which are new sinks of the read-data gate's
leaves. The layers above Metal5 are held too. The goals are 4 cells added,
none removed, moved or resized, and at most 64 nets rerouted. Sign-off does
not count fill cells.
