Run 23: antenna diodes at every SRAM input, and an antenna check of the GDS
===========================================================================

Both levels were laid out again on the RTL of ``f45febf`` with the flow of commit
``efde93c`` (channel at 8 threads, top at 6). This record gives what had been measured when
it was written: the channel's layout, its strict antenna check and the first checks of its
sign-off. The top's layout was still running; none of its checks had run.

Why
---

The channel's GDS of release 1.3 breaks the kit's antenna rule on nets into SRAM inputs,
although ``check_antennas`` and the sign-off's antenna check pass it. Two causes add up:

* The router's check reads an SRAM from its abstract. It does not see the metal and gates
  inside the macro, whose own wire takes up to 41% of the limit.
* The kit's antenna deck counts a driver or diode that only a higher metal joins to the
  gate. While a lower metal is etched, such a diode does not yet protect the gate.

Changes
-------

* ``flow/diodes.tcl``: an ``sg13g2_antennanp`` goes just outside the halo beyond the SRAM
  edge nearest each SRAM input, clock pins included, and beside each partition input and
  each gate that a partition output drives (the top's partition diodes, as before).
  ``flow/groute.tcl`` and ``flow/intrados_lpm/groute.tcl`` place them after the stage's
  repairs and before the final global route, so no repair buffer stands between a diode
  and its pin. ``flow/final.tcl`` writes ``final_pin_diodes.rpt``, which lists every
  macro or partition input that has no diode within 80 um.
* ``scripts/antenna/antenna.py`` (``make lpm_channel-antenna``, ``make
  intrados_lpm-antenna``): runs a copy of the kit's antenna deck, made at run time in
  the work folder, in which every gate is held to the ratio without a diode (Ant.b, 200).
  A layer's metal counts towards the cumulative ratio only while no diffusion of more
  than 0.16 um2, diode or driver, is joined to the gate by the layers up to it. An Ant.b
  marker with a ratio of at most 220 stands and is listed; any other marker fails. A
  marker whose ratio cannot be read, a failed KLayout run or a deck that does not end
  also fail. ``make signoff`` runs the check at both levels.
* ``make antenna-fails`` (in CI): four layouts of one 1 um2 gate with about 300 um2 of
  metal. The check must fail on the gate without a diode and on the gate whose diode only
  Metal4 joins (the kit's deck passes that one: 0 markers), and pass the gate whose diode
  Metal1 joins and, with one gate standing, a gate at a ratio of 211.

Failing case on the layout of release 1.3
------------------------------------------

``make flow-channel`` on commit ``fc06764`` (release 1.3's flow), run on this machine,
and the check on its GDS (3 min 43 s)::

    markers in the report: 74
    gates over 200 and up to 220, standing: 10
      gate at (129.94, 1098.32): cumulative ratio 212.6, over 200 from Metal3
      (and four more pairs at 209.3, 203.5, 203.1 and 201.2)
    failing: 6
      gate at (87.94, 1011.95): cumulative ratio 278.5, over 200 from Metal4
      gate at (89.75, 1011.95): cumulative ratio 278.5, over 200 from Metal4
      gate at (87.94, 989.52): cumulative ratio 262.3, over 200 from Metal3
      gate at (89.75, 989.52): cumulative ratio 262.3, over 200 from Metal3
      gate at (109.19, 970.64): cumulative ratio 238.4, over 200 from Metal3
      gate at (111.00, 970.64): cumulative ratio 238.4, over 200 from Metal3
    ANTENNA FAIL: 6 failing, 10 standing

The three failing pairs are gates inside ``u_ctx_key``, beside its pins ``A_ADDR[7]``,
``A_BIST_ADDR[4]`` and ``B_BIST_ADDR[0]``.

Channel
-------

The first pass took each diode's location from the pin itself. The legalizer then moved
``u_ctx_next``'s diodes above the macro, up to 170 um from their pins, and global routing
overflowed (3,091). Beyond the nearest edge the diodes join the port strip's region, every
one stands within 70 um of its pin, and the global route has no overflow. The second pass
skipped the SRAMs' clock pins, whose nets are of type ``CLOCK``, and the check failed on
one gate pair at 256.9. The third pass is run 23's channel:

* 924 diodes, three SRAMs of 308 inputs each; ``final_pin_diodes.rpt``: 0 of 924 inputs
  without a diode within 80 um.
* Global route overflow 0. The router's antenna rounds after the detailed route: 36, 3
  and 0 nets over the ratio.
* ECO rounds: setup -0.002 ns and then +0.017 ns at slow, hold +0.032 and +0.039 ns at
  fast (the flow's own figures, not the sign-off's). Design area 701,977 um2, 64%
  utilization (``final.log``).

The check on run 23's channel GDS (``make lpm_channel-antenna``)::

    markers in the report: 20
    gates over 200 and up to 220, standing: 2
      gate at (432.20, 910.18): cumulative ratio 201.3, over 200 from Metal3
      gate at (432.20, 908.21): cumulative ratio 201.3, over 200 from Metal3
    failing: 2
      gate at (100.79, 1002.27): cumulative ratio 251.1, over 200 from Metal3
      gate at (102.60, 1002.27): cumulative ratio 251.1, over 200 from Metal3
    ANTENNA FAIL: 2 failing, 2 standing

**The channel still fails the check, on one gate pair.** (The Run 24 record establishes
its net: ``u_ctx_key``'s ``A_BIST_ADDR[1]``, ``net36``.) It lies inside ``u_ctx_key``, at
y = 1002.27 um, where its pins ``A_ADDR[0]``, ``A_ADDR[1]``, ``A_CLK``, ``A_MEN`` and
``A_WEN`` enter. The marker's figures (Metal2 69.3, Metal3 180.9, and 0 on Metal4 and
above) show that the gate's first diffusion joins it on Metal4. Which net it is was not
established: the DEF routes of ``A_ADDR[0]``, ``A_ADDR[1]``, ``A_MEN`` and ``A_WEN`` join
their diodes through Metal2 and Metal3, the clock net of ``A_CLK`` has no Metal4, and the
GDS net was not traced.

An ad hoc reading of the DEF routes (a script outside the repository) of the 24
``u_ctx_key`` input nets that enter between y = 985 and 1020 um found 7 whose diode is not
joined to the pin by Metal1 to Metal3. In ``A_REN``'s net (``net115``, tied low), for
one, the router joins the pin's Metal3 to the diode's by a 2 um Metal4 jog. The
failing gate pair may belong to one of them; that was not established. The reading shows
that the router may join a diode above Metal3, and the flow has no step yet that finds
such a net or routes it again.

Sign-off of run 23's channel (``signoff run signoff/lpm_channel.toml -j 4``, 16:01 to
16:39 UTC)::

    SIGNOFF PASS lpm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its antenna check passes: that check does not see the metal and gates inside the SRAMs,
which is what this run's own check adds. The slack check's worst func paths: setup +0.017 ns at the slow corner, hold +0.041 ns at the fast corner
(run 21: +0.002 and +0.046 ns).

Top
---

The top's floorplan, placement and tree took the new channel views. Its global route put
564 diodes at the two SRAMs' inputs and 1,465 at the partitions' edges, with no overflow
and setup at -0.45 ns on global-route estimates. When this record was written the top had
been routed and its ECO stage was running; its sign-off and its antenna check had not
run.
