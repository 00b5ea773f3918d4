Run 3: top level through placement
==================================

The top was synthesized with the four channels as black boxes and placed on the channel's
abstract from run 2 (``make intrados_lpm-place``, 6 threads, commit ``73c0ddb``). The channel's
timing views come from its global-routed database with ideal clocks, so every figure that
crosses a channel boundary is an estimate.

The following table gives the figures.

=========================  ===============================
Figure                     Value
=========================  ===============================
standard cells             11,553 (plan 13,000)
die                        3,440 x 1,605.2 um
utilization (spec rule)    44.7% (target 54%)
channel gaps               29.68 um (limit 30 um)
setup WNS / TNS            -0.898 ns / -3.35 ns
hold WNS (ideal clocks)    -0.655 ns
=========================  ===============================

The top band was raised from the plan's 195 um to 235 um, because at 195 um the first
placement filled the band to 74%. The worst paths run from ``mcN_cmd_ready`` into
``u_channelN``: they are the channel's own ``mc_cmd_ready`` path of run 2 seen through its
timing view. Scan chains 0 to 2 on ``clk_core`` hold 1,040, 1,039 and 1,039 flops and chain 3 on
``clk_ring`` 139 flops. The layout picture is ``images/intrados_lpm_place.png``.

Not run: clock trees, hold repair, global and detailed routing at the top.
