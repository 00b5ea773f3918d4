..
   ---------------------------------------------------------------------------
   design_review.rst
   Review findings against the Intrados-LPM plan
   ---------------------------------------------------------------------------

##########################
Intrados-LPM Design Review
##########################

1 Review
========

Before design work, the plan of Intrados-LPM was reviewed by working concrete
cases through it. The cases covered ordinary operation, limits, errors and mode
changes, and the budgets were computed again. Only faults that could be shown
with a failing case were kept, and the plan was then fixed. A second reading of
the fixed plan found five more cases (R15 to R19), and writing the specification
found the rest (R20 onwards). Later work that changes the architecture is
reviewed the same way.

A finding is serious when its case gives a wrong, lost or repeated result, a
hang, or a missed limit. It is moderate when the case breaks a budget or a test
without a wrong result, and low when a rule for the host or the chip prevents
it. No run exists yet, so every entry in the last column is planned.


2 Plan review
=============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 192.0.2.0/28 and 192.0.2.1/32 loaded, a lookup of 192.0.2.1
       returns the /28 route. Internal bitmaps hold /0 to /3 of each stride, so
       the levels end at /31.
     - serious
     - The external bitmap of an L4 node marks the /32 prefixes, whose results
       follow the internal ones.
     - ``+test=findings`` (planned), with /32 routes and a prefix at every
       stride boundary from /8 to /32, checked against the linear search.
   * - R2
     - With ``rsp_ready`` low for 300 cycles under load, each channel finishes
       about 30 walks into its 8-entry ``res_fifo`` and drops about 22 results.
       The read port has no ready and the loop cannot stall.
     - serious
     - A finishing thread parks its result in ``u_ctx_walk`` and sets a finished
       bit. A drain pushes parked results in cycles without a read return, and
       the thread is freed only after the push.
     - ``+test=backpressure`` (planned), with ``rsp_ready`` low for several
       hundred cycles in mid-load and every lookup answered once.
   * - R3
     - After idle only bank group 0 is ready. With ``cmd_ready`` low for two
       cycles, the two-entry skid buffer sends two group-0 reads in successive
       cycles.
     - moderate
     - ``mc_if`` keeps the group of the last accepted read and never presents a
       read to that group in the next cycle. A rule against any two reads in a
       row to one group would stall for good when only one group has work.
     - Testbench assertion on each controller port, in all runs (planned).
   * - R4
     - Controller models that answer after 8 to 32 cycles with random stalls
       average about 20 cycles. The workload then does not show the rate at the
       stated 32-cycle latency, and can fail for reasons of the testbench.
     - moderate
     - The workload run answers every read after 32 cycles, keeps ``cmd_ready``
       high and forces five-level walks.
     - ``+test=workload`` (planned), whose lookup rate is held to at least 0.6
       by the locked goal.
   * - R5
     - A stop sent to a channel that has gated itself is never acknowledged,
       because the gate reopened only when ``dsp_fifo`` filled. Writes then wait
       forever.
     - serious
     - ``chan_ctrl`` runs on the ungated branch, opens the gate on any change of
       the synchronized ``stop_req`` and raises ``stop_ack`` there.
     - ``+test=ring_idle`` (planned), with stops, resets and restarts of
       idle-gated channels. Murphi model with idle gating as an action
       (``make model``, planned).
   * - R6
     - With channel 3 stopped, the first route update blocks every lookup
       behind it at the request port, although the other three channels should
       keep running.
     - serious
     - ``write_buf`` holds eight writes until every channel has completed them.
       Running channels get a write at once, and a stopped channel gets its
       outstanding writes replayed before any lookup when it restarts.
     - ``+test=stop_storm`` (planned), with writes in the traffic, lookups
       flowing throughout and identical RLDRAM contents at the end.
   * - R7
     - A channel whose controller stops answering cannot be reset, because the
       reset first drains the channel and the drain does not finish.
     - moderate
     - After 4,096 ``clk_core`` cycles the reset asserts anyway, and the
       abandoned lookups are counted in LOST and stated as lost. R16 and R19
       refine this fix.
     - ``+test=findings`` (planned), in which one controller model stops
       answering, the channel is reset, and all channels serve lookups
       afterwards.
   * - R8
     - The register on the ungated branch that samples ``req_valid`` sits about
       2 ns ahead of the mean ``clk_core`` arrival, against 300 ps allowed for
       port registers.
     - moderate
     - Registers on the ungated branch that meet a port are balanced to the
       gated tree's insertion.
     - ``signoff run`` timing, clocks check, at the top (planned). Insertion and
       skew script (planned).
   * - R9
     - The top returned a channel to service while its synchronizer still held
       the old ``stop_req``. A quick second stop took the stale acknowledgement
       while a node write sat in the skid buffer, and the next reset discarded
       the write.
     - moderate
     - A strict four-phase handshake. The top holds a channel reset until it
       sees ``stop_ack`` low and then waits for ``stop_ack`` to rise again, and
       a write counts as pending until the controller accepts it.
     - Murphi model with reset as an action (planned). ``+test=stop_storm`` at
       the shortest spacing between events (planned).
   * - R10
     - The top's SRAMs bring their supplies out only on vertical Metal4,
       parallel to the TopMetal1 straps, so the top's grid cannot reach them.
     - serious
     - Metal5 straps run across the top's SRAMs.
     - Top floorplan and grid stage in CI, which fails on an unconnected supply
       (planned). ``signoff run`` grid and macro checks (planned).
   * - R11
     - With 4.6 ns of ``mclk`` insertion the command outputs miss setup by about
       1.2 ns, and the read inputs miss hold at the fast corner by up to 2.3 ns.
       The registers behind these ports sit in the channel, out of sight of the
       top's budgets.
     - serious
     - Controller budgets count from the ``mclkN`` pin at both levels (locked as
       ``against = "pin"``). The channel's ``mclk`` insertion is planned at
       about 3.0 ns, and read-input hold is repaired inside the channel.
     - ``signoff run`` timing at both levels and the flat timing script, with
       the insertion script reporting the channel's ``mclk`` insertion
       (planned).
   * - R12
     - Three SRAMs in R0 leave a gap of about 110 um, or about 300 usable
       tracks, for about 320 north-south nets.
     - serious
     - ``u_ctx_key`` and ``u_ctx_walk`` are turned 90 degrees and stand side by
       side. Only ``u_ctx_next`` stays as a row, with about 210 nets across it.
     - Channel global route in the first trial, with the congestion map kept
       (planned).
   * - R13
     - The locked cell ceilings lie far above the planned sizes, so a design
       much larger than planned still passes the cell check.
     - moderate
     - Not adopted. The ceilings are twice each level's estimate, because
       synthesis settings alone move the count by half. The planned sizes stand
       in the specification, and the utilization targets and the outline hold
       the real size.
     - Cell count at the first synthesis, reported against the planned sizes
       (planned).
   * - R14
     - Reset synchronizers on the short ungated branch miss removal at the fast
       corner by about 0.15 ns.
     - moderate
     - Every reset synchronizer is clocked from a leaf of the tree it releases,
       and only the stop, wake and gate-enable logic uses the ungated branch.
     - ``signoff run`` timing, recovery and removal, at both levels and in flat
       timing (planned).


3 Second review
===============

The findings of the second reading are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - Channel 2 is stopped and nine node writes arrive. Eight fill
       ``write_buf``, the ninth stalls the request port, which is in order, and
       every lookup behind it waits until channel 2 restarts.
     - serious
     - A write that finds ``write_buf`` full is accepted, not performed and
       answered write retry. The request port never stalls on writes.
     - ``+test=findings`` (planned), with channel 2 stopped and nine writes
       while the others serve lookups. Lookups keep flowing and the ninth write
       is answered write retry.
   * - R16
     - A channel reset is requested while the host holds ``rsp_ready`` low. The
       drain cannot finish, the time-out expires, and good lookups whose
       results wait in the channel are discarded and counted lost.
     - serious
     - The 4,096-cycle timer runs only while the channel's ``res_fifo`` is empty
       at the ``clk_core`` end, and restarts whenever a result is taken from it.
     - ``+test=resets`` (planned), with a channel reset while ``rsp_ready`` is
       held low for 5,000 cycles, and no lookup lost.
   * - R17
     - A write completed once every channel had it, while older lookups could
       still be walking the replaced nodes. The host reuses their memory, and a
       walk returns a wrong route with good status.
     - serious
     - A write completes only after every lookup accepted before it took effect
       in all channels has been answered. The top tracks this with two epoch
       counts.
     - ``+test=findings`` (planned), checking that each write done follows the
       responses of all older lookups.
   * - R18
     - Two prefixes in one node share a next hop. The results of a node are
       consecutive from its result pointer, so they cannot be arbitrary
       next-hop indices, and the two prefixes cannot both return that hop.
     - moderate
     - Results are route indices, consecutive within a node, which the host maps
       to next hops. There are at most 65,536 route indices.
     - ``+test=findings`` (planned), with prefixes that share a next hop.
   * - R19
     - After a forced channel reset the controller still returns data for
       reads accepted before it. New threads with the same numbers take that
       data as their own and follow wrong nodes.
     - serious
     - After a forced reset the channel stays out of service until the host
       writes RELEASE, having reset its controller or seen it idle.
     - ``+test=findings`` (planned), with late read data after a forced reset
       and the channel unused before RELEASE.


4 Found while writing the specification
=======================================

The findings made while the specification was written are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - An idle-gated channel gets a lookup, and ``stop_req`` rises in the next
       cycle. The gated ``mclk`` side has not yet seen the entry, so the channel
       raises ``stop_ack`` with the lookup still in ``dsp_fifo``. The top then
       waits for a count that does not fall, or resets the channel with the
       lookup inside. The top alone cannot wait for ``dsp_fifo`` to empty,
       because no channel port shows the FIFO's write end.
     - serious
     - The channel acknowledges only when its synchronized "``dsp_fifo`` holds
       an entry" level is 0. The top raises ``stop_req`` at least two
       ``clk_core`` cycles after its last transfer, so that the level always
       crosses first.
     - ``+test=stop_storm`` at the shortest spacing between a transfer and a
       stop (planned). Murphi model with each crossing as a message in flight
       (planned).
   * - R21
     - Channel 1 is stopped for a long time while the host updates routes.
       Writes cannot complete without channel 1, so after eight writes every
       write is answered write retry until channel 1 restarts.
     - moderate
     - None in hardware. Replay needs each write held until every channel has
       it, and a larger ``write_buf`` only moves the limit. The host is told to
       keep stops short during updates.
     - ``+test=findings`` (planned), whose nine-write case of R15 shows the
       retry.
   * - R22
     - A controller keeps running through a 100 ns ``rst_n``. A read accepted
       just before the reset returns up to 229 ns later, after a new lookup has
       taken the thread number, and that walk follows the wrong node.
     - serious
     - The controllers are reset with ``rst_n``, which the integration notes
       require. The channel also drops read data for threads that are not
       waiting.
     - ``+test=resets`` (planned), whose controller models drop their reads at
       ``rst_n``. No run has a controller that ignores ``rst_n``.
   * - R23
     - A lookup right after the chip reset reads an unwritten direct-table
       entry and can return a random route with status hit, because reset
       clears no SRAM.
     - low
     - None in hardware, because the host controls the case and a clearing
       sequence would add logic for it. The host writes the tables after
       power-up before relying on lookups.
     - ``+test=resets`` (planned), with an access in the first cycle after
       ``rst_n`` and results checked once the tables are written.
   * - R24
     - A host that raises ``req_valid`` only after seeing ``req_ready`` cannot
       get a request in once the top's gate has closed, because ``req_ready``
       stays low until ``req_valid`` wakes the gate.
     - low
     - None in hardware. The interface requires ``req_valid`` to be raised
       without waiting for ``req_ready``.
     - ``+test=ring_idle`` (planned), with a request raised while the gate is
       closed.
   * - R25
     - The controller of channel 1 stops its clock. A stop of channel 1 does not
       finish, since ``stop_ack`` lives on ``mclk``. A reset request times
       out and asserts the reset, then waits for ``stop_ack`` to rise again
       until the clock returns.
     - low
     - None. The integration notes require each ``mclk`` to run while its
       channel is out of chip reset.
     - No run. The testbench keeps every ``mclk`` running.
   * - R26
     - Idle gating is turned off with CONTROL[8], yet the channels still gate
       their clocks, because the channel has no port that carries the bit.
     - low
     - None. CONTROL[8] is specified for the top's gate alone, and the channel's
       gate closes only when the channel is idle.
     - ``+test=ring_idle`` (planned), with CONTROL[8] at 0 and at 1.
