Run 2: channel through placement and global route
=================================================

The channel was taken from the flow's synthesis through the project's floorplan, scan, power
grid, placement and global route stages (``make lpm_channel-groute``, 6 threads) on the RTL and
scripts of commit ``73c0ddb``, and placed again in a clean clone at commit ``107a5d3`` by
``.ci/run``, which gave the same placed figures. Timing is at the slow corner with the func
constraints, 5% derates, 0.2 ns setup uncertainty and ideal clocks. Scan flops and the 27 clock
gates that synthesis inferred are in.

The following table gives the figures.

=========================  ==================  ====================
Figure                     Placement           Global route
=========================  ==================  ====================
cells after synthesis      17,461
utilization (spec rule)    44.7% (target 52%)
setup WNS                  -0.876 ns           -4.100 ns
setup TNS                  -47.2 ns            -1,185 ns
hold WNS (ideal clocks)    -0.249 ns           -0.209 ns
overflow                                       15,599
=========================  ==================  ====================

The global router's own lines:

.. code-block:: text

   Metal2          142379        104260           73.23%             1 /  6 / 2136
   Metal3          174278        115102           66.05%             9 /  1 / 4928
   Metal4          173921         72395           41.63%             2 /  7 / 5842
   Metal5          223718         47711           21.33%             7 /  1 / 2693
   Total           714296        339468           47.52%            19 / 15 / 15599

Cause. The congestion map (``images/lpm_channel_groute_congestion.png``) shows the logic east
of the turned SRAMs above 80% and the corridors beside ``u_ctx_next`` and between ``u_ctx_key``
and ``u_ctx_walk`` saturated. About 450 nets cross the row of ``u_ctx_next``, against the plan's
210 and about 350 usable tracks in its gap (command register inputs and the skid buffer's
feedback, read data, and the key and write data that thread allocation sends towards the
command port). About 980 nets leave the channel between the turned SRAMs, which only Metal5 can
cross. The worst placed path runs from ``u_ctx_next`` through an inverter and an
``o21ai_1`` into ``u_mc_if.entry_addr``: the SRAM gives 5.59 ns, and the gate drives a long wire
at 1.42 ns slew into a scan flop with 0.63 ns setup. The second path runs from ``mc_cmd_ready``
through about 3.6 ns of logic into the command address register.

A trial placement with ``u_ctx_walk`` turned R90, facing east into the logic, cut the overflow
from 15,046 to 9,059 and placed WNS from -0.88 to -0.55 ns. It was not adopted, because it
changes the plan's floorplan, which needs the same review as any architecture change.

Open. Detailed routing was not started, since overflow and timing are far from the bar. The
next changes are in the RTL (a plain register at the pins of ``u_ctx_next`` and a command
register whose load does not depend on ``mc_cmd_ready`` within the cycle) and in the floorplan
(the turned SRAMs' orientation, or a wider partition), each judged at global route.
