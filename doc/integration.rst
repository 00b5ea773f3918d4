..
   ---------------------------------------------------------------------------
   integration.rst
   Clocking, reset and integration notes for the chip
   ---------------------------------------------------------------------------

##############################
Intrados-LPM Integration Notes
##############################

1 Block
=======

Intrados-LPM is placed once in the coprocessor, with the four RLDRAM controllers
abutting its south edge, each under the channel it serves. It is delivered as
two hardened levels. ``lpm_channel`` is placed four times inside
``intrados_lpm``. Each level comes with its GDS, LEF, Liberty for each corner,
netlist, SPEF, and an SDC for each of the modes ``func`` and ``shift``.

The outline, pin sides and layers are those of the Intrados-LPM Specification,
section 10. The block routes up to TopMetal1 and leaves TopMetal2 to the chip,
except for its own supply straps.


2 Clocking
==========

The block takes four kinds of clock, listed in the Intrados-LPM Specification,
section 7.1. The chip must supply them as follows.

* ``clk_core`` comes from the chip PLL and enters at the centre of the north
  edge.
* ``mclkN`` comes from controller N and enters on the south edge under channel
  N. The controller's command and read-data ports are timed against it.
* ``clk_ring`` comes from the register ring on the west edge.
* ``clk_scan`` comes from the test pin and is used only in shift mode.

The clocks need no relation to each other. All crossings inside the block are
synchronized, so the chip must not balance one clock against another at the
block's pins.

Each root inside the block starts with a multiplexer cell that selects
``clk_scan`` when ``test_mode`` is 1. The multiplexer can glitch while it
switches, so ``test_mode`` must change only while ``rst_n`` is low or every
clock is stopped.

The insertion from each clock pin to its flops is budgeted in the
Intrados-LPM Specification, section 12. An ``mclkN`` must keep running while
its channel is out of chip reset. A stop or a reset of a channel whose ``mclk``
has stopped does not finish until the clock returns.

The port budgets of the Intrados-LPM Specification, section 12, apply at the
block's pins. Host and ring budgets count from the mean clock arrival at the
block's registers, and controller budgets from the ``mclkN`` pin.


3 Reset
=======

``rst_n`` is the only reset pin. It is active low, may assert and release at any
time against any clock, and must stay low for at least 100 ns. Assertion acts
at once. Release passes through a two-stage synchronizer in each clock domain,
so each domain leaves reset on the second or third edge of its own clock after
``rst_n`` rises. The clocks must therefore run for the block to leave reset.

The controllers must be reset with ``rst_n``. A controller that kept running
could return data for a read accepted before the reset to a thread that a new
lookup has since taken.

The channel resets are generated inside the block from ring commands, and the
chip supplies nothing for them. In shift mode ``test_mode`` holds all resets
inactive.

No port accepts a transfer while the logic behind it is in reset.
``req_ready`` rises once the block can take requests. Ring packets that arrive
before the ring node has left reset are dropped and not forwarded, so the ring
master must start after the chip reset has ended.


4 Host
======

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


5 Controllers
=============

Each controller must return reads in command order, with the command's tag,
within 32 ``mclk`` cycles, and execute commands to one address in the order it
accepts them. After a forced channel reset the host must reset that controller,
or see it idle, before it writes the channel's RELEASE bit. A channel reports
write done when its controller accepts a write, so a controller reset that
drops accepted writes is not seen by the block. The host must then write that
channel's nodes again after RELEASE.


6 Register ring
===============

The block is one node of the chip's daisy-chained register ring, with its ports
on the west edge. A request reaches the block when its hop count is 0 on
arrival. The block forwards all other packets one ``clk_ring`` cycle after it
arrives. The ring master keeps one request outstanding at a time.


7 Power
=======

The block's supply pins are TopMetal2 straps on the chip's pitch, which the
chip's grid joins. The static IR-drop limit of 3% per rail is shared between the
block's two levels, as the Intrados-LPM Specification, section 11, derives. The
drop in the chip's grid above the block comes on top of that.


8 Test
======

The block has 20 scan chains, on ``scan_in[19:0]`` and ``scan_out[19:0]``,
shifted by ``clk_scan`` with ``test_mode`` and ``scan_en`` at 1. In func mode
both are held at 0 and ``scan_out`` carries no function.
