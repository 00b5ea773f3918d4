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
the fixed plan found five more cases (R15 to R19), writing the specification
found R20 to R26, and the Murphi model of the stop protocol found R27 to R31.
Later work that changes the architecture is reviewed the same way, and the
review of ECO 1 found R63 to R71, and its layouts and bench R72 to R74. The
review of the release 1.3 plan (Intrados-LPM Release 1.3 Plan) found R75 to
R83, the stop-control unit bench R84, the first layout of the plan R85, and a
sustained load with a stall of the response port and the boundary move's
synchronizers R86 and R87, and the review of R86's change R88.

A finding is serious when its case gives a wrong, lost or repeated result, a
hang, or a missed limit. It is moderate when the case breaks a budget or a test
without a wrong result, and low when a rule for the host or the chip prevents
it.

The last column names the run that covers each row. A bench run is a run of
the top-level testbench, selected with ``+test=NAME``, in
``signoff run signoff/intrados_lpm.toml --only design,bench``. ``make model``
runs the Murphi model at both sizes and its seven mutants, each of which must
fail. Every row names the runs that cover it, and no row rests on a run that
has not been made.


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
     - ``+test=findings``, with /32 routes and nested prefixes at every
       stride boundary from /0 to /32, checked against the linear search.
   * - R2
     - With ``rsp_ready`` low for 300 cycles under load, each channel finishes
       about 30 walks into its 8-entry ``res_fifo`` and drops about 22 results.
       The read port has no ready and the loop cannot stall.
     - serious
     - A finishing thread parks its result in ``u_ctx_walk`` and sets a finished
       bit. A drain pushes parked results in cycles without a read return, and
       the thread is freed only after the push.
     - ``+test=findings``, with ``rsp_ready`` low for 450 cycles in mid-load
       and every lookup answered once. ``+test=backpressure``, with shorter
       holds and random stalls.
   * - R3
     - After idle only bank group 0 is ready. With ``cmd_ready`` low for two
       cycles, the two-entry skid buffer sends two group-0 reads in successive
       cycles.
     - moderate
     - ``mc_if`` keeps the group of the last accepted read and never presents a
       read to that group in the next cycle. A rule against any two reads in a
       row to one group would stall for good when only one group has work.
     - The bank-group assertion of the controller models, on every accepted
       read in every bench run.
   * - R4
     - Controller models that answer after 8 to 32 cycles with random stalls
       average about 20 cycles. The workload then does not show the rate at the
       stated 32-cycle latency, and can fail for reasons of the testbench.
     - moderate
     - The workload run answers every read after 32 cycles, keeps ``cmd_ready``
       high and forces five-level walks.
     - ``+test=workload``, whose lookup rate is held to at least 0.6 by the
       locked goal. The measured rate is given in the Intrados-LPM
       Specification, section 5.
   * - R5
     - A stop sent to a channel that has gated itself is never acknowledged,
       because the gate reopened only when ``dsp_fifo`` filled. Writes then wait
       forever.
     - serious
     - ``chan_ctrl`` runs on the ungated branch, opens the gate on any change of
       the synchronized ``stop_req`` and raises ``stop_ack`` there.
     - ``+test=findings``, with stops, resets and restarts of idle-gated
       channels. ``make model``, with idle gating as an action, and its
       mutant ``mutant_no_wake``.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14). Idle over full-load power of the whole block on the final netlists:
       1.04% at slow (``make block-power``, run 14).
   * - R6
     - With channel 3 stopped, the first route update blocks every lookup
       behind it at the request port, although the other three channels should
       keep running.
     - serious
     - ``write_buf`` holds eight writes until every channel has completed them.
       Running channels get a write at once, and a stopped channel gets its
       outstanding writes replayed before any lookup when it restarts.
     - ``+test=stop_storm``, with writes in the traffic, lookups flowing
       throughout and identical RLDRAM contents at the end.
       ``+test=findings``, with six writes while channel 3 is stopped.
   * - R7
     - A channel whose controller stops answering cannot be reset, because the
       reset first drains the channel and the drain does not finish.
     - moderate
     - After 4,096 ``clk_core`` cycles the reset asserts anyway, and the
       abandoned lookups are counted in LOST and stated as lost. R16 and R19
       refine this fix.
     - ``+test=mute``, in which two controller models at a time stop
       answering, their channels are reset by the time-out and released, and
       all channels serve lookups afterwards.
       The storm on the final netlists (run 14, ``make storm``) does not make
       this case, so it stands on the RTL runs named here.
   * - R8
     - The register on the ungated branch that samples ``req_valid`` sits about
       2 ns ahead of the mean ``clk_core`` arrival, against 300 ps allowed for
       port registers.
     - moderate
     - Registers on the ungated branch that meet a port are balanced to the
       gated tree's insertion.
     - Run 10: met. With the column trees the ungated branch is clocked with
       the gated registers, and sign-off's clocks check, port skew included,
       passes on the routed top. In run 9 the stock tree had put
       ``gate_open`` 1.0 ns after the mean.
   * - R9
     - The top returned a channel to service while its synchronizer still held
       the old ``stop_req``. A quick second stop took the stale acknowledgement
       while a node write sat in the skid buffer, and the next reset discarded
       the write.
     - moderate
     - A strict four-phase handshake. The top holds a channel reset until it
       sees ``stop_ack`` low and then waits for ``stop_ack`` to rise again, and
       a write counts as pending until the controller accepts it.
     - ``make model``, with reset as an action, and its mutants
       ``mutant_restart_early`` and ``mutant_reset_release_early``.
       ``+test=stop_storm``, and ``+test=findings`` at the shortest spacing
       between ring events.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14).
   * - R10
     - The top's SRAMs bring their supplies out only on vertical Metal4,
       parallel to the TopMetal1 straps, so the top's grid cannot reach them.
     - serious
     - Metal5 straps run across the top's SRAMs.
     - Runs 9 and 10: ``signoff run`` grid and macro checks pass on the routed
       top, and its static IR drop is 0.64% (run 10).
   * - R11
     - With 4.6 ns of ``mclk`` insertion the command outputs miss setup by about
       1.2 ns, and the read inputs miss hold at the fast corner by up to 2.3 ns.
       The registers behind these ports sit in the channel, out of sight of the
       top's budgets.
     - serious
     - Controller budgets count from the ``mclkN`` pin at both levels (locked as
       ``against = "pin"``). The channel's ``mclk`` insertion is planned at
       about 3.0 ns, and read-input hold is repaired inside the channel.
     - Run 10: the channel's ``mclk`` insertion is 3.50 ns across the levels
       (``make clock-insertion``), and the command outputs' setup and the read
       inputs' hold pass in the channel's sign-off at every corner, and flat
       timing of the ``mclkN`` groups passes.
   * - R12
     - Three SRAMs in R0 leave a gap of about 110 um, or about 300 usable
       tracks, for about 320 north-south nets.
     - serious
     - ``u_ctx_key`` and ``u_ctx_walk`` are turned 90 degrees and stand side by
       side. Only ``u_ctx_next`` stays as a row, with about 210 nets across it.
     - Runs 6 (trial 17) and 9: the channel's global route has no overflow;
       ``runs/images/lpm_channel_groute_congestion.png`` is its congestion
       map.
   * - R13
     - The locked cell ceilings lie far above the planned sizes, so a design
       much larger than planned still passes the cell check.
     - moderate
     - Not adopted. The ceilings are twice each level's estimate, because
       synthesis settings alone move the count by half. The planned sizes stand
       in the specification, and the utilization targets and the outline hold
       the real size.
     - Run 1, first synthesis: 17,506 cells in the channel at ``THREADS`` =
       128 against 17,500, and 11,553 standard cells at the top against
       13,000, with nothing added or removed to move either count.
   * - R14
     - Reset synchronizers on the short ungated branch miss removal at the fast
       corner by about 0.15 ns.
     - moderate
     - Every reset synchronizer is clocked from a leaf of the tree it releases,
       and only the stop, wake and gate-enable logic uses the ungated branch.
     - Run 9: recovery and removal pass in both levels' sign-off. Flat timing
       finds, in shift mode only, removal -0.594 ns at the slow corner (run 10) from the
       top's ``in_reset`` register into a channel's branch reset synchronizer,
       a path that only flat timing sees. Run 11 removes that path in shift
       mode: ``test_mode`` now holds the channel reset at ``rst_n`` (row R37).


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
     - ``+test=write_order``, with channel 2 stopped and nine writes while the
       others serve lookups. Lookups keep flowing, the first eight writes wait
       and the ninth is answered write retry.
       The storm on the final netlists (run 14, ``make storm``) does not make
       this case, so it stands on the RTL runs named here.
   * - R16
     - A channel reset is requested while the host holds ``rsp_ready`` low. The
       drain cannot finish, the time-out expires, and good lookups whose
       results wait in the channel are discarded and counted lost.
     - serious
     - The 4,096-cycle timer runs only while the channel's ``res_fifo`` is empty
       at the ``clk_core`` end, and restarts whenever a result is taken from it.
     - ``+test=write_order``, with a channel reset while ``rsp_ready`` is held
       low for 5,000 cycles, and LOST0 still 0 afterwards.
       The storm on the final netlists (run 14, ``make storm``) does not make
       this case, so it stands on the RTL runs named here.
   * - R17
     - A write completed once every channel had it, while older lookups could
       still be walking the replaced nodes. The host reuses their memory, and a
       walk returns a wrong route with good status.
     - serious
     - A write completes only after every lookup accepted before it took effect
       in all channels has been answered. The top tracks this with two epoch
       counts.
     - Every bench run with node writes, which checks each write done against
       the lookups still unanswered when the last controller took the write.
       ``+test=write_order``, with a write behind a burst of slow lookups.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14).
   * - R18
     - Two prefixes in one node share a next hop. The results of a node are
       consecutive from its result pointer, so they cannot be arbitrary
       next-hop indices, and the two prefixes cannot both return that hop.
     - moderate
     - Results are route indices, consecutive within a node, which the host maps
       to next hops. There are at most 65,536 route indices.
     - ``+test=findings``, with four prefixes that share one next hop.
       The storm on the final netlists (run 14, ``make storm``) does not make
       this case, so it stands on the RTL runs named here.
   * - R19
     - After a forced channel reset the controller still returns data for
       reads accepted before it. New threads with the same numbers take that
       data as their own and follow wrong nodes.
     - serious
     - After a forced reset the channel stays out of service until the host
       writes RELEASE, having reset its controller or seen it idle.
     - ``+test=mute``, with late read data released while the channels are out
       of service, and the channels unused before RELEASE.
       The storm on the final netlists (run 14, ``make storm``) does not make
       this case, so it stands on the RTL runs named here.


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
     - ``+test=stop_storm``, with stops at random spacing behind transfers.
       ``make model``, with each crossing in flight until it is delivered.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14).
   * - R21
     - Channel 1 is stopped for a long time while the host updates routes.
       Writes cannot complete without channel 1, so after eight writes every
       write is answered write retry until channel 1 restarts.
     - moderate
     - None in hardware. Replay needs each write held until every channel has
       it, and a larger ``write_buf`` only moves the limit. The host is told to
       keep stops short during updates.
     - ``+test=write_order``, whose nine-write case of R15 shows the retry.
   * - R22
     - A controller keeps running through a 100 ns ``rst_n``. A read accepted
       just before the reset returns up to 229 ns later, after a new lookup has
       taken the thread number, and that walk follows the wrong node.
     - serious
     - The controllers are reset with ``rst_n``, which the integration notes
       require. The channel also drops read data for threads that are not
       waiting.
     - ``+test=resets``, whose controller models drop their reads at
       ``rst_n`` and which sends read data that no thread waits for just after
       ``rst_n``. No run has a controller that ignores ``rst_n``.
   * - R23
     - A lookup right after the chip reset reads an unwritten direct-table
       entry and can return a random route with status hit, because reset
       clears no SRAM.
     - low
     - None in hardware, because the host controls the case and a clearing
       sequence would add logic for it. The host writes the tables after
       power-up before relying on lookups.
     - ``+test=resets``, with a lookup presented through each chip reset and
       taken at the first edge where ``req_ready`` is high, checked against the
       tables written before the reset.
   * - R24
     - A host that raises ``req_valid`` only after seeing ``req_ready`` cannot
       get a request in once the top's gate has closed, because ``req_ready``
       stays low until ``req_valid`` wakes the gate.
     - low
     - None in hardware. The interface requires ``req_valid`` to be raised
       without waiting for ``req_ready``.
     - ``+test=ring_idle``, with a lookup raised while the top's gate is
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
     - ``+test=ring_idle``, with CONTROL[8] at 0 and at 1.


5 Found by the model of the stop protocol
=========================================

The cases found by the Murphi model of the stop protocol are listed in the
following table. Each was found on the protocol as first written, and the state
of the RTL is given with each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R27
     - A stop is set on a channel and cleared after ``stop_req`` has
       risen but before ``stop_ack``. The top drops ``stop_req``, sees
       ``stop_ack`` low and returns the channel to service. The acknowledgement
       of the first stop arrives late, a second stop takes it as its own, and
       the top declares the channel stopped with a node write still in
       ``mc_if``. A reset then discards the write.
     - serious
     - Once ``stop_req`` has risen, the top keeps it high until it has seen
       ``stop_ack`` and the channel is drained. Only then does it restart the
       channel, lowering ``stop_req`` and waiting for ``stop_ack`` low. The RTL
       holds this rule.
     - ``make model`` and ``mutant_withdrawn_stop``. ``+test=findings`` and
       ``+test=stop_storm``, with stops set and cleared at the shortest ring
       spacing. Two ring writes lie further apart than the synchronizer
       latency, so the bench reaches the case only on a channel whose drain
       outlasts one ring write.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14).
   * - R28
     - A node write is in the channel's ``dsp_fifo`` when a stop is set and
       then cleared before ``stop_req`` rises. The restart replays every write
       that the channel has not completed, which includes the one still in
       ``dsp_fifo``, and the channel performs it twice.
     - serious
     - ``write_buf`` keeps a send pointer per channel. Only a channel reset
       moves it back, to the oldest entry, skipping the entries that the
       channel has completed. A stop alone never moves it back. The RTL holds
       this rule.
     - ``make model`` and ``mutant_replay_in_flight``. ``+test=stop_storm``
       and ``+test=findings``, in which each controller must take exactly one
       write command for each RLDRAM write done. ``+test=write_order``, with
       channel resets while ``write_buf`` holds a write that the reset channel
       has completed and another channel lacks.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14).
   * - R29
     - A write done is still crossing ``res_fifo`` when the channel raises
       ``stop_ack``. The top sees ``stop_ack``, no outstanding lookup and an
       empty ``res_fifo`` on its side, and declares the channel stopped. A
       reset then clears ``res_fifo``, the write never completes at the top,
       and its replay performs it twice.
     - serious
     - The channel raises ``stop_ack`` only when ``res_fifo`` is also empty as
       its ``mclk`` side sees it, and the top holds its drained condition for
       four cycles before it believes it. Fixed in the RTL.
     - ``make model`` and ``mutant_done_in_flight``. ``+test=findings``, with
       a node write followed at once by a stop and a reset request.
       ``+test=stop_storm`` and ``+test=write_order``, with exact counts of
       write commands at each controller.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14).
   * - R30
     - Two writes to one node are replayed to a channel after a forced reset,
       and a second reset is requested. The controller accepts both, but the
       channel reports the later one done first, because it scans its
       pending completions by slot. The forced reset discards the other
       completion, the replay after RELEASE sends only the older write, and
       the channel keeps the older node while the later write is answered
       write done.
     - serious
     - A channel has one node write in flight at a time and reports write done
       in the order its controller accepted the writes, and ``write_buf``
       returns completions in request order. A forced reset then discards only
       the newest completions, and their replay in order restores the node.
       The RTL holds this rule.
     - ``make model`` and ``mutant_done_order``. No bench run replays the
       case, because ``+test=mute`` forces its resets with no node write in
       flight. The end-of-run comparison of every controller's RLDRAM with the
       expected tables would show such a lost write in any run.
       The storm on the final netlists (run 14, ``make storm``) does not make
       this case, so it stands on the RTL runs named here.
   * - R31
     - A write completes in both channels and is answered write done while
       ``dispatch`` still holds it and reads its sent state. A new write that
       takes the freed slot is then taken as already sent.
     - serious
     - A slot retires only after every channel has reported its write done,
       which needs the write to have been sent to every channel. The RTL holds
       this rule.
     - ``make model``, without a mutant. The bench covers it only through the
       write-order checks of ``+test=write_order`` and ``+test=stop_storm``.
       On the final netlists (top of run 14, channel of run 13, zero delays),
       ``make storm`` ran ``+test=stop_storm`` with 420 stop, restart and reset
       events a seed, two seeds, with no lost, repeated or wrong result (run
       14).


6 Found by placement and global route
=====================================

The first placements and global routes of the channel showed the cases in the
following table. Each changes the floorplan or the thread loop's registers, so
each was worked through like a plan finding before it was adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R32
     - With ``u_ctx_key`` and ``u_ctx_walk`` side by side against the west
       edge, the pins of ``u_ctx_key`` faced the back of ``u_ctx_walk``. About
       980 nets from the registers between them had to cross ``u_ctx_walk``
       on Metal5 alone, and the global route overflowed by 15,599.
     - serious
     - ``u_ctx_key`` (R90) stands against the west edge and ``u_ctx_walk``
       (R270) against the east edge, both against the north edge, and they face
       each other across the logic column. The band between them and
       ``u_ctx_next`` keeps the corridor beside ``u_ctx_next`` open to the
       north, and the corridor holds wires and no cells.
     - Run 6, channel global route.
   * - R33
     - The command register took ``u_ctx_next``'s read data through two gates
       and a long wire (1.42 ns slew), and ``mc_cmd_ready`` reached the same
       registers through about 3.6 ns of logic. Placed setup missed by
       0.88 ns. A plain read register with a multiplexer at the command port
       would fix the first path but costs the command outputs about 0.6 ns,
       which the 2.9 ns budget cannot give once the tree is built.
     - moderate
     - The command register and both skid entries take the read data through
       one multiplexer whose select is formed from registers, and
       ``mc_cmd_ready`` only chooses between the held and the taken outcome.
       The command address pins lie under the read data pins that feed them.
       The loop keeps its 8 cycles and the outputs come straight from
       registers.
     - Run 6, channel placement and clock tree; bench, every run.
   * - R34
     - The pointer add of the node evaluation was mapped as a ripple
       increment behind the popcount, and missed setup by 0.87 ns after the
       clock tree.
     - moderate
     - The upper parts of the child and result pointers are incremented in
       the correction cycle, from the corrected node, and the evaluation only
       selects them by its low carry. The child index stays one cycle.
     - Run 6, channel clock tree; bench, every run.
   * - R35
     - After the clock tree the channel's global route overflowed by 5,817,
       most of it over ``u_ctx_next``, while the same placement without the
       tree routed with none. The detailed placer keeps cells that belong to no
       group out of a group's region, so the 560 hold cells added next to the
       read data registers in the port strip were moved north of the SRAM, and
       each read data bit crossed the SRAM's row twice.
     - serious
     - Before each detailed placement, every cell without a group that lies in
       a region joins that region's group. A trial that turned all three
       SRAMs (run 6, trial 16, outside the flow) is not needed and was not
       adopted.
     - Run 6, trial 17: no overflow, +0.095 ns setup and +0.031 ns hold after
       the tree.
   * - R36
     - In shift mode a channel's ``clk_core`` side and its ``mclk`` side both
       run on ``clk_scan``, through the top's tree and through the channel's
       own root, about 3 ns apart. Flat timing of a placed stand-in showed hold
       misses of up to 3.2 ns and removal misses of up to 1.9 ns on the paths
       between them, such as ``dsp_write_pending`` into the wake synchronizer.
       Neither level's sign-off sees them, because each times its own root.
     - moderate
     - Fixed in the constraints. Each shift SDC finds the registers of every
       clock root and drops hold from one root's registers into the functional
       D pins of another's scan flops. While ``scan_en`` holds SCE at 1,
       ``sg13g2_sdfrbpq`` loads SCD (its next state is
       ``(SCE*SCD)+(SCE'*D)``), so those paths carry nothing that a chain
       shifts. The scan path itself and every setup check stay timed. The
       channel's shift hold went from -2.149 ns (108 endpoints) to -0.029 ns
       (2 endpoints, ``scan_in`` into a picker) at the slow corner.
     - Run 9: channel sign-off timing in shift mode;
       ``make lpm_channel-scan-enable`` (every SCE reaches ``scan_en``
       through buffers only) and ``make scan-enable-fails``. Flat timing of
       both routed levels (run 9) finds in shift mode a hold miss only on a
       scan path inside the top, and the removal miss of row R14.

   * - R37
     - The scan shift simulation of the top's final netlist fails 12 of its
       20 chains, all of them channel chains, which pass in the channel's own
       simulation of the same netlist. The cause first given here, inferred
       clock gates with their test enable tied low, was wrong: the scan stage
       already moves every inferred gate's test enable to ``scan_en`` (40 at
       the top, 28 in the channel), and the channel's final netlist has no
       gate with a tied test enable. The cause is the channel reset. At the
       top it was ``rst_n & !reset_bit``, and the sequencer's ``reset_bit``
       registers shift with the top's chains, so each channel's reset input
       toggled while its reset synchronizer stages, which sit on three of
       its four chains, were shifting. The one channel chain that passes
       holds no synchronizer stage.
     - serious
     - Fixed in the RTL: ``test_mode`` holds each channel's reset input at
       ``rst_n`` (``clock_reset_ctrl``), as it already holds every
       synchronizer's output.
     - Run 9, ``make NETLIST_STAGE=final intrados_lpm-scan-shift``: 8 of 20
       chains. Run 11: 20 of 20 chains pass on the final netlists.

   * - R38
     - Flat timing of run 10 reads -0.798 ns at the slow corner on the
       crossing from a channel's result FIFO words (``mclk``) into the top's
       outstanding counters: 1.97 ns inside the channel and 3.45 ns in the
       counters' adders, against the crossing's 5 ns bound. The top's placed
       timing read -1.214 ns, all of it on controller inputs timed with
       ``mclkN`` ideal, which leaves out the partition's own 1.74 ns of mclk
       latency that the controller budgets, counted from the mclk pin, take
       in; after the tree the same paths pass by 0.61 ns.
     - moderate
     - ``dispatch`` registers ``pop_lookup`` and ``pop_epoch`` before the
       counters, so a result leaves the counts one cycle later (never early).
       The top's func SDC propagates ``mclk0`` to ``mclk3``, which have no tree
       at the top. The top's sign-off still reads the crossing through the
       channel views, whose arcs carry the channel's mclk latency.
     - Run 11: the bench passes at 0.80 lookups per cycle; the top places at
       -0.013 ns; flat timing no longer fails on the ``res_data`` crossing
       (func slow -0.108 ns, on ring crossings). The top's sign-off reads
       -1.820 ns on the crossing through the views (-3.41 ns in run 10): open.

   * - R39
     - With ``pop_lookup`` and ``pop_epoch`` registered (row R38), the planted
       fault of row R30, a second node write taken while the first write done
       still waits in the channel, no longer fails ``+test=findings``. The
       fault acts only when a finishing lookup holds the write done in the
       cycle after the controller takes the write, with the next write at the
       head of the dispatch queue. Pops counted a cycle later move the
       dispatch of lookups, and ``+test=findings`` no longer meets that cycle
       (it catches the fault on 4 of 8 seeds). No check of the bench changed.
     - moderate
     - The fault's entry names ``+test=write_order``. A round at its end holds
       the responses until every ``res_fifo`` is full and then sends two node
       writes, so the first write done waits in every channel, and the lost
       done stalls ``write_buf``.
     - Run 12, ``signoff run signoff/intrados_lpm.toml --only faults``: all
       six planted faults caught, ``done_order`` by ``+test=write_order``.
       The added round failed the fault on 8 of 8 seeds and passed the design
       on 8 of 8.

   * - R40
     - The top samples each channel's ``res_data`` on ``clk_core``, but the
       word left the channel from ``res_fifo``'s storage, which ``mclk``
       writes. The crossing so lay on the partition boundary, and the channel
       view's arc carried the channel's ``mclk`` latency: the top's sign-off
       read -1.820 ns on 142 endpoints against the 5 ns bound (run 11), while
       flat timing passed them. ``stop_ack``, a register on the ungated
       ``mclk`` branch, failed the same bound by up to 1.548 ns.
     - serious
     - ``res_fifo`` reads into a ``clk_core`` register, loaded with the next
       slot whenever the synchronized write pointer shows it filled, so it
       holds exactly the word that the direct read gave whenever
       ``res_valid`` is 1. ``stop_ack`` passes a two-stage ``clk_core``
       synchronizer in ``chan_ctrl``. Every crossing between ``mclk`` and
       ``clk_core`` now lies inside the channel.
     - Reading of the changed plan before its run, with a simulation of
       ``lpm_async_fifo`` with the register against its previous form under
       random asynchronous clocks, clock stops and resets: 25,000,000 read
       cycles and 18.9 million compared words with no mismatch; a copy that
       loads the wrong slot gave 3.1 million. Run 12: the bench passes at both
       levels, the channel mutants pass, coverage passes at both levels.

   * - R41
     - The load enable of the result register only keeps it from sampling a
       slot that is still being written. Without it the register holds the
       same word whenever ``res_valid`` is 1, and the bench passes all its
       runs, so a fault there goes unseen.
     - moderate
     - A formal check of ``lpm_async_fifo`` with ``READ_REGISTER`` set, at
       the channel's 32-bit width, with free write and read clocks and both
       ends reset through ``lpm_reset_sync`` from one reset. k-induction at
       depth 24 proves, for any clock ratio, clock stop and reset timing,
       that the read word does not change at a read-clock edge after which
       ``rd_empty`` is 1, outside the read reset and during it, and that
       every valid word is the word written for that position, in order.
       The edge at which the read reset asserts is left out, because the
       reset sets ``rd_empty`` while that edge can still load a word. Each
       synchronizer stage is an exact sample, so metastability is not
       covered, and neither are shift mode nor the ``core_ready`` term of
       ``res_valid``.
     - ``make formal``: proof by k-induction at depth 24 in 18 s, and every
       cover reached. ``make formal-fails``: with the load enable tied to 1
       the proof fails on the held-word property at step 6. The check, added
       to a copy of the bench with references into the design, had passed
       the design on 21 of 21 runs and failed the copy without the enable;
       sign-off's design check rejects such a bench (run 12).

   * - R42
     - The top band at the outline goal, 244 um instead of 296 um, overflowed
       at 235 um in run 3 because the two SRAMs stood over the pin fields of
       ``u_channel1`` and ``u_channel2``. Each channel's 147 pins to the top
       spread over 526 um of its north edge, and no gap between two fields
       held an SRAM of 784 um.
     - serious
     - The channel's pins to the top take a 280 um field at the west end of
       its logic column, and the top mirrors ``u_channel1`` and
       ``u_channel3``. The fields then pair, and each table SRAM stands in the
       827 um between two fields. The channel's abstract declares SYMMETRY X
       Y, and a mirrored origin keeps the pins on the 0.48 um tracks. The
       integration notes give the mirrored pin order for controllers 1 and 3.
     - Reading of the changed plan before its run: ``place_inst -orientation
       MY`` puts the box's lower left at the location, all north pins land on
       the track grid, and the TopMetal1 supply pins cross the same
       TopMetal2 straps. Run 12: the top routes with no overflow at 53.72%
       routed utilization in 5,543,000 um2.

   * - R43
     - With ``u_channel0`` 2.4 um from the core's edge, the top's power grid
       check found every VSS rail of the band unconnected, though the stacked
       vias were drawn. The same outline with the channels from 10.08 um
       passes.
     - moderate
     - The channels start at 10.08 um. The cause inside the grid check was
       not found.
     - Run 12, trial grids at 7.2, 10.08, 12.48 and 15.36 um: only 7.2 um
       fails.

   * - R44
     - A channel's ``clk_core`` pin closer to the root than the first trunk
       inverter on its side found no trunk node, and its leaf took the feed
       left over from the other side's last pin. In the trial of the new
       outline ``u_channel2``'s pin, 44 um east of the root, hung on the west
       trunk's far end at x = 253 um, and balancing grew to 508 delay cells
       with leaves up to 4.16 ns.
     - serious
     - Such a pin hangs on the root net.
     - Run 12 trial: 284 delay cells and leaves within 2.43 to 2.67 ns after
       the fix.

   * - R45
     - The ring's event counters cleared inside the adder's input, so the
       address held from ``clk_ring`` passed a comparator, the clear
       multiplexer and a 16-bit saturating adder before the ``clk_core``
       register: -0.108 ns in flat timing (run 11) and -0.187 ns at
       placement in the first trial of the new outline, against the 5 ns
       crossing bound.
     - moderate
     - The clear selects after the adder: a cleared counter takes the
       cycle's event count, which equals the sum from zero, so the result is
       the same in every cycle.
     - Run 12: the bench passes; the ring path leaves the worst paths of the
       top's placement.

   * - R46
     - The clock gate of ``dispatch``'s skid register took its enable through
       the channels' ``dsp_ready`` inputs and the dispatch logic, and the gate
       stands at the ``clk_core`` root, about 2 ns ahead of its registers:
       -0.134 ns in the top's sign-off of run 11.
     - moderate
     - The empty skid slot follows the input on every cycle, so its enable is
       ``!skid_valid``, a register. The slot is read only while
       ``skid_valid`` is 1, and it loads the incoming word in the same edge at
       which ``skid_valid`` rises, as before.
     - Run 12: the bench passes at 0.80 lookups per cycle.

   * - R47
     - In shift, the channel's ``clk_core``-side outputs missed output hold by
       up to 1.06 ns at the slow corner (``scan_out[3]``), because the port
       budgets count from the mean ``clk_scan`` arrival over both roots, which
       the larger ``mclk`` side sets, and the ``clk_core`` side's registers
       arrive earlier. ``scan_in[2]`` missed input hold by 0.002 ns for the
       mirror reason.
     - moderate
     - The clock-tree stage gives each such port delay cells next to its
       port buffer, by its func hold slack less the difference of the means
       at each corner, with a margin of 0.08 ns in the channel. At the top
       the host and ring ports get the same, with 0.25 ns, because flat
       timing counts the channels' registers into the mean.
     - Open. Run 12: 40 delay cells in the channel and 227 in the top. The
       channel's sign-off still reads -0.60 ns on ``res_data[14]`` in shift:
       the stage sized the cells from func arrivals, but in shift
       ``clk_scan`` reaches the ``mclk`` multiplexer from the north pin
       field, 1.3 mm away, so the shift mean is 2.54 ns and not the 2.02 ns
       estimated. The two cells on ``dsp_ready`` also lengthen the top's
       paths from that pin into the root clock gates' enables.

   * - R48
     - ``mclk`` skew was 1.049 ns against 0.6 ns between the ungated branch's
       reset synchronizer and the gated registers (run 10). The ungated
       branch is the late one: the tree builder counts the root gate as a
       macro with the gated tree's latency inside and pads the branch ahead
       of it with a chain of size-16 buffers (27 of them in run 12's first
       layout, 0.9 ns past the gated tree). Balancing as first written then
       delayed the whole gated tree by 0.45 ns, its read inputs needed 16
       more hold cells, and the port strip overflowed by one or two tracks.
     - moderate
     - The channel's tree is built without the tree builder's insertion
       delay, the ungated branch's registers stand in the port strip by the
       root, and the clock-tree stage brings the ungated branch to within
       0.25 ns of the gated one with 18 delay cells.
     - Run 12: channel trials with and without each change; the layout of
       run 12 routes with no overflow, mclk leaves at 2.24 to 2.44 ns at the
       clock-tree stage.

   * - R49
     - Five leaves of the top's ``clk_core`` column trees drove 16 clock pins
       against the kit's fanout limit of 8 (run 11), and ``u_ctx_walk``
       ``B_DOUT[28]`` drove 82 fF against the SRAM pin's 64 fF (run 10).
     - moderate
     - A clock net of more than eight pins gets a level of size-16 buffers in
       groups of eight ahead of the balancing. An output of ``u_ctx_key`` or
       ``u_ctx_walk`` whose furthest load lies more than 120 um away gets a
       buffer at the pin.
     - Run 12: five clock nets split in the top; 58 SRAM outputs buffered in
       the channel, whose sign-off passes every electrical limit.

   * - R50
     - Of the channel's four mutants that survived since run 7, two are
       killed by new bench checks. Group 0's round-robin picker with
       ``low_found`` inverted at node 19 of level 1 picks a busy thread, and
       ``mc_if``'s ``queue_empty`` without ``~done_valid`` acknowledges a
       stop while a write done still waits.
     - moderate
     - The controller model fails a read command for a thread whose previous
       read has not returned. ``+test=threads`` gives a thread of group 0
       out again while lower threads still walk, so the picker must wrap to
       it. ``+test=model_cases`` holds ``mclk0`` two to four edges after the
       controller takes the last write of a drain and checks that STATUS
       shows no stop until the clock runs again (section 9.7), although the
       integration notes allow ``mclkN`` to stop only while ``rst_n`` is low.
     - Run 12, ``signoff run signoff/lpm_channel.toml --only mutants``: 27 of
       30 and 18 of 20 control mutants killed; the bench passes at both
       levels.

   * - R51
     - Two surviving channel mutants have no effect at any port:
       ``u_walk_pipe.s2_valid`` and ``u_mc_if.rd_valid`` without their
       resets. Three more survive that the draw of run 12 added: group 3's
       picker at threads 62 and 63, ``stop_last`` stuck at 0 and ``clk_scan``
       inverted at the ``mclk`` multiplexer.
     - low
     - ``s2_valid`` and ``rd_valid``: the gated ``mclk`` side leaves reset
       through a synchronizer on its own clock, so two edges pass with the
       reset asserted. At the first, ``s2_valid`` loads ``return_valid``,
       which is 0 while ``rd_valid`` and the waiting vector are in reset;
       ``rd_valid`` then reaches only the context SRAMs' read enable and
       address, whose data no stage uses. Only ``test_mode`` releases the
       reset without edges, where the functional outputs are not defined.
       ``stop_last`` stuck at 0 keeps a stopped channel's gate open, which
       changes clock activity and no port; ``clk_scan`` inverted matters in
       shift mode alone. Group 3's picker at threads 62 and 63 stays open:
       a wrap round there was tried, and under that load the channel reuses
       lower threads and never reaches thread 63.
     - Run 12 channel mutation run; a probe outside the bench counted 48
       channel resets asserted with ``s2_valid`` high and 43 with
       ``rd_valid`` high, with at least two gated edges in reset each time.

   * - R52
     - In shift mode every clock of the channel carries ``clk_scan``, and the
       port budgets count from the mean arrival over all its registers, which
       the ``mclk`` side sets. ``clk_scan`` crosses the channel to the
       ``mclk`` root, unbuffered 1.2 ns at the slow corner. The ``clk_core``
       side's registers then stood up to 2.06 ns before the mean (against
       1.5 ns), and its outputs missed shift-mode hold by up to 0.60 ns
       after delay cells that had been sized from func-mode slack (run 12).
       Those cells also sat on ``dsp_ready`` in func mode, in the top's
       worst paths.
     - serious
     - ``clk_scan`` reaches the ``mclk`` multiplexer through six size-16
       buffers. The shift-mode delay cells are counted from hold slack
       measured in a session that reads the shift SDC, in rounds, with small
       buffers for the last part of a deficit. Two further fixes were tried
       and rejected. A root next to the ``clk_scan`` pin put 0.5 ns on
       ``mclk``, and the global route overflowed over ``u_ctx_next`` (84 and
       196 in two trials). A ``clk_core`` tree held to at least 1.75 ns
       kept the port registers within 1.35 ns of the shift mean, but the top's
       ``clk_core`` insertion, limited to 2.7 ns, includes the channel's.
       The shift-mode port skew therefore stays open.
     - Run 13 trials at the clock-tree stage: shift-mode skew over all
       registers 1.97 ns unbuffered, 1.67 ns with the buffers, 1.35 ns with
       the 1.75 ns floor, 1.57 ns with the root at the ``clk_scan`` pin.
       Channel sign-off of run 13: shift-mode hold passes at every corner;
       shift-mode port skew 1.785 ns against 1.5 ns stays open. Run 17
       closes it (row R60).

   * - R53
     - With the tree builder's insertion delay off, registers behind the
       channel's inferred gates arrived up to 0.8 ns after the others, and the
       ``mclk`` and ``clk_core`` port skews failed (0.604 and 0.656 ns against
       0.5 ns, run 12): the controller command registers sit behind gates,
       and ``res_fifo``'s read side hangs on the ``clk_core`` root beside the
       gates. With the insertion delay on, the tree builder padded every
       ``mclk`` register to the latest gated one, 3.5 to 3.9 ns. Without any
       gate on the gated ``mclk`` the channel gained 1,500 enable
       multiplexers, and its global route overflowed over ``u_ctx_next``.
     - serious
     - The controller command registers (``mc_cmd_wdata``, ``mc_cmd_addr``,
       ``mc_cmd_tag``) take no inferred gate, and the port strip holds the
       cells that feed their own outputs back. Registers that hang straight on
       a root's net, ahead of its gate or on the port, are off their nets
       while the tree builder runs, and get a buffer tree of their own,
       padded to within 0.25 ns of the rest of their clock. Registers behind
       the remaining gates still arrive up to 0.8 ns late, which the
       block-level skew check sees.
     - Run 13 trials: with no gates on the gated ``mclk``, skew over all
       ``mclk`` registers 0.175 ns, overflow 200 to 1,769 and setup
       -1.2 to -1.8 ns at global route; with only the command registers
       ungated, overflow 0 and -0.155 to -0.355 ns. Channel sign-off of run
       13: func-mode port skew passes for both clocks, and clock slew at the
       typical corner is 143 ps against 150 ps. Run 17 hoists the remaining
       gates (row R60).

   * - R54
     - Antenna repair sets every cell to PLACED before it legalizes. It moved
       the channel's ``mclk`` root gate, which stood in the port strip and
       belonged to no group of that region, 250 um north, and the gated tree
       then started 1.36 ns after the pin (run 12).
     - moderate
     - Fixed cells join their region's group, and antenna repair restores
       their status afterwards.
     - Run 13: a trial of the global-route stage on the clock-tree database
       of run 12 showed the move with the gate in no group and none with it
       in the strip's group. The root feed buffers, held with dont_touch,
       had no supply connection in the database until the final stage
       released them; the channel's grid check then passed (sign-off of run
       13).

   * - R55
     - Every channel output that the top samples leaves from a ``clk_core``
       register, so the top's bounds from ``mclkN`` to ``clk_core`` match no
       path when the channels are read by their timing views (sign-off's
       exceptions check, run 12). Flat timing reads the channels' netlists,
       where the channels' own crossings need those bounds.
     - low
     - The bounds apply only where flat timing sets ``flat_channels`` before
       it reads the top's SDC.
     - The top's sign-offs of runs 14 and 15 pass ``exceptions`` (3 of 3),
       and flat timing of runs 14 and 15 read the bounds with
       ``flat_channels`` set.

   * - R56
     - The channels' ``dsp_ready`` reached the enable of the dispatch head's
       inferred gate at the ``clk_core`` root 1.417 ns late, and the gates of
       the ``dsp_data`` registers up to 0.797 ns late (run 12), because a
       gate at the root sees the clock about 1.3 ns before its registers.
     - serious
     - The dispatch head and the ``dsp_data`` registers take no inferred
       gate. Their enables become multiplexers ahead of the registers.
     - Run 13 trial of the top on the channel views of run 12: no
       ``dsp_ready`` path left among the worst at the clock-tree stage; at
       global route the worst is the write path to the outer channels'
       ``dsp_data`` registers (-0.126 ns with the later repair changes). The
       top on the channel views of run 13 did not reach a routed layout
       (see the record of run 13). The top's sign-offs of runs 14 and 15,
       with R58 besides, find no ``dsp_ready`` path and no miss at these
       registers.

   * - R57
     - Repair at global route removed the buffers that placement had put at
       three ``u_ctx_next`` read outputs, and the SRAM then drove the whole
       net to the command address registers: 135.8 fF against the pin's
       64 fF, and -0.096 ns on two endpoints once routed (run 13, second ECO
       round).
     - moderate
     - The ECO stage buffers an SRAM output again next to its pin where the
       furthest load lies beyond 120 um, moves an SRAM output's buffer back
       where legalization left it more than 30 um away, and takes no size-1
       buffer.
     - Run 13, third ECO round: five outputs buffered again, setup +0.083 ns,
       no capacitance violator; the channel's sign-off passes ``slack`` and
       ``electrical``.

   * - R58
     - Every choice in ``dispatch`` waited on the channels' ``dsp_ready``,
       which a channel's timing view drives 3.1 to 3.4 ns after ``clk_core``
       at the slow corner: through the choice it reached the head, the
       counts, the ``dsp_data`` registers and the write buffer's take. The
       top's sign-off of run 12 failed by 1.417 ns on those paths, and the
       flow of run 13 on the channel views of run 13 reached -0.861 ns at
       placement.
     - moderate
     - ``dispatch`` loads a channel's output register only while it is
       empty, so ``dsp_ready`` only clears that register's valid bit. A
       channel so takes at most one word in two cycles, against the 0.15
       lookups per cycle that each channel needs at the specified rate.
     - Run 14: the bench passes 21 of 21 with ``lookups_per_cycle`` 0.8, as
       before; placement -0.020 ns, no ``dsp_ready`` path among the worst
       at placement, clock tree or global route.
   * - R59
     - The channel's timing view carried no clock-gating check, and its
       arcs were taken at a step on the input. Flat timing of run 15 missed
       by 0.195 ns from the top into ``u_channel2``'s inferred gate
       ``_29293_`` through ``res_ready``, where the top's sign-off, timed by
       the view, passed with +0.080 ns.
     - moderate
     - The views carry each input's gating checks (``flow/gating_arcs.tcl``)
       and take their setup arcs at 0.25 ns of input slew; each pin's arcs
       stand in a fixed order.
     - Run 16: ``res_ready``'s setup arc rises by 0.226 ns at the slow
       corner; flat timing's miss there falls to -0.094 ns, from a top
       driver at 0.57 ns of slew, and stays open; the top's sign-off passes
       setup (+0.018 ns). Run 17: the views hold each data input to 0.25 ns
       of slew (``max_transition``); the top's repair then added 1,988
       buffers, its setup missed by 0.069 ns into ``u_channel3``'s
       ``res_ready``, and flat timing did not run (run 17 record).

   * - R60
     - The channel's shift-mode port registers spread 1.785 ns round the
       mean ``clk_scan`` arrival against 1.5 ns (run 14), and the ``mclkN``
       skew across the levels was 1.427 ns against 0.6 ns (run 16). Three
       causes, measured on the routed channel of run 13 at the slow corner:
       six feed buffers 250 um apart took ``clk_scan`` 0.93 ns to the
       ``mclk`` multiplexer, where ``mclk`` took 0.1 ns; the ungated
       branch's tree started 920 um from the multiplexer and loaded its
       output with 0.21 pF (0.57 ns at 0.68 ns of slew); and the 19 inferred
       ``mclk`` gates hung level with the registers, so that the registers
       behind them arrived at 2.6 to 3.4 ns and the others at 2.0 to 2.3 ns.
     - moderate
     - The feed starts at the port with buffers 600 um apart; the ungated
       branch's tree starts beside the multiplexer; each inferred ``mclk``
       gate is hoisted to an earlier tree net behind the same root gate,
       with a load to spare under the fanout limit, and padded to within
       0.1 ns of the mean of the ungated registers (``flow/cts.tcl``). With
       the capture registers no longer late, ``u_ctx_next``'s read clock
       leads by 0.5 ns for its read data. Trials that hoisted every gate
       onto one net (19 loads), shared one tree per net (gates up to
       0.73 ns late) or took the branch ahead of the stop gate were
       rejected (run 17 record).
     - Channel sign-off of run 17: SIGNOFF PASS; shift-mode port skew
       1.047 ns, ``mclk`` port skew 0.143 ns; its equivalence check proves
       all 3,086 registers' clocks equal to the synthesised netlist.
       The clock insertion check across the levels did not run on run 17
       (a partly annotated net of the top); in the channel's own sign-off
       timing its ``mclk`` registers spread 0.708 ns at the slow corner on
       routed wires (1.520 to 2.228 ns), against 0.315 ns at the clock-tree
       stage, which stays open.


   * - R61
     - Four misses after run 17. The top's ``res_ready`` into
       ``u_channel3`` missed setup by 0.069 ns: the response merge forms it
       and carries it 2,560 um, and the channel's own path from the pin kept
       0.58 ns of a 1.5 ns budget. ``test_mode``'s buffer for ``u_channel3``
       stood 1,007 um from the pin (0.83 ns of slew), and an SRAM output had
       no buffer at the top (66.84 fF). The extraction read one spare tie
       net in two parts. The channel's ``mclk`` registers behind gate
       ``_29286_`` arrived 0.31 ns after the latest others, since the
       gate's output went round ``u_ctx_next``.
     - moderate
     - ``res_ready``'s channel budget is 2.4 ns; a hoisted gate far from
       its tree drives it through a buffer; the top keeps its south strip
       for port buffers, buffers SRAM outputs at their pins and puts
       ``test_mode``'s buffers at the channel pins; the top's ECO moves a
       cell of a net that the extraction reads in parts and routes it
       again; the channel's ECO asks more hold on its scan inputs, twins
       clock buffers over 0.145 ns of slew and buffers SRAM inputs that
       still break the antenna rule (run 18 record).
     - Run 18: both levels' sign-offs pass (channel 29 passed, top 31
       passed); ``res_ready`` slacks +1.254, +0.874, +0.859 and +0.575 ns
       into the four channels (+0.449, +0.104, +0.130 and -0.069 ns in run
       17); flat timing passes in both modes at slow and fast (func slow
       +0.001 ns); the clock insertion
       check passes (``mclkN`` skew 0.466 ns, ``clk_core`` 0.377 ns). On run
       17's database the net step found ``spare_14_low`` and, after moving
       ``spare_14_a21oi_1`` two sites, no partly annotated net.
   * - R62
     - The views' read-back check failed one session of run 18, the
       channel's shift mode at the fast corner: the boundary SDC gave 325
       ports 0.083 ns more hold slack than the channel's own SDC, against
       0.074 ns allowed. The check's reference session read the own SDC in
       OpenSTA, where ``at_mean_arrival`` counts the SRAMs' clock pins as
       registers and picked ``u_ctx_next``'s ``B_CLK`` (0.840 ns, mean
       0.883 ns). Sign-off reads the own SDC in OpenROAD, which leaves the
       macros out and counts from a register. In shift mode the channel's
       clock reaches its ``clk_core`` side at 0.38 to 0.50 ns and its
       ``mclk`` side at 0.94 to 1.16 ns (fast corner), so no register lies
       at the mean: at the slow corner the register that sign-off counts
       from arrives 0.253 ns (late) after the stated 2.01 ns. The check's
       allowance, 0.03 ns and 5% of the insertion, modelled neither.
     - low
     - The reference session runs in OpenROAD, as sign-off reads the own
       SDC. It records each clock's reference register with its early and
       late arrival, and which port delays name it (from the timer's own
       ``write_sdc``; a delay line it cannot read fails the session). The
       check subtracts that register's offset from the stated insertion
       on those ports and allows 5 ps for the rest; the stated insertion
       stays held to within 0.1 ns of the layout's mean. A new failing case
       is an output budget 0.02 ns long (``flow/views/check.tcl``,
       ``flow/views/reference.tcl``).
     - ``make views-check`` on run 18's views, and again in the release
       1.1 run: 12 of 12 sessions pass, the largest difference after the
       offset 0.000 ns in each;
       ``make views-check-fails``: all five bad cases fail. The offsets
       are +0.054 and +0.089 ns (channel func slow, ``clk_core`` and
       ``mclk``), +0.253 ns (channel shift slow) and -0.022 ns (channel
       shift fast).


7 Review of ECO 1
=================

Before the patch of ECO 1 was put together, its changed specification and its
plan were read by a reviewer who had no part in them, against the released
RTL, netlist and a trial of the ECO stage. The findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R63
     - The ECO's sign-off configuration held a placeholder in its frozen
       exceptions, so ``signoff validate`` stopped with an invalid value and
       no check of the ECO could run.
     - moderate
     - The exceptions name the four new registers. Sign-off counts no fill
       cells, so the removed fill cells are not listed.
     - ``signoff validate signoff/intrados_lpm_eco1.toml``; the frozen
       check of the ECO's sign-off (ECO 1 record).
   * - R64
     - The frozen table listed Metal1 to Metal5 and Via1 to Via4 as held
       layers, which the ECO routes on. The frozen check then failed on
       every rerouted net (40 to 49 changes a layer).
     - moderate
     - The held layers are those above Metal5 (TopVia1 to TopMetal2); the
       reason names the changed ones, and the rerouted nets are bounded by
       the ``nets_rerouted`` goal.
     - The frozen check on the ECO'd top: 11 of 11 items pass (ECO 1
       record).
   * - R65
     - The register sites were chosen against Metal1 alone. Held Metal2
       wires of unchanged nets covered pins of new registers and spare gates,
       so a route with every other net held ended with 19 Metal2
       violations, and the router crashed (``updateDbAccessPoints``) on a
       database read from the ``.odb``. A route with no net held changed
       238 nets, clock nets across the die among them.
     - serious
     - The route runs from DEF with every other net held as special wires,
       and lets go of each held net that a round's violations name; the
       routed nets are spliced into the patched DEF, and the whole die is
       checked by the router's rule check before the next round. The
       ``nets_rerouted`` goal is the stage's count of changed, let-go and
       removed nets.
     - ``make eco1``: eight rounds, 26 nets let go, the last rule check
       clean; sign-off's routing, DRC, frozen and goals checks pass (ECO 1
       record).
   * - R66
     - The patch carried the RTL alone, and the released bench masks STATUS
       so that it never reads bits 23:20; the bench passed whatever the field
       held, and the fault named in the configuration did not exist.
     - moderate
     - The patch adds a model of the stop request to the reference package
       and checks every STATUS read against it, with directed cases for
       each state of section 9.1, a withdrawn stop, a forced reset, a reset
       during a restart, reads at both edges of ``stop_req`` and reads inside
       the storm; the fault swaps two channels' bits in a copy of the patch.
     - ``make eco1-bench``; the ECO sign-off's ``faults`` check (ECO 1
       record).
   * - R67
     - ``make signoff`` built and judged release 1.1 alone. No target ran the
       project's own checks on the ECO'd top, whose chain 2 holds 1,046
       registers.
     - moderate
     - ``make signoff`` builds ECO 1 after release 1.1, runs its sign-off and
       runs every project check on the ECO'd top, with the ECO's own chain
       list (``eco/eco1_checks.mk``).
     - ``make eco1-checks`` (ECO 1 record); the ``make signoff`` of release
       1.2 (release 1.2 record).
   * - R68
     - No timing figure of the ECO existed: the trial's endpoint report
       crashed in ``get_property`` and the routed trials crashed before
       timing. The stage reads the func SDC alone.
     - moderate
     - The final session reports each changed register's input with
       ``report_checks``; sign-off and flat timing time both modes at slow
       and fast on the ECO'd top.
     - ECO 1 record: endpoint slacks, sign-off's slack check and flat timing.
   * - R69
     - With a reset requested and the stop bit 0, a channel in the drain
       before ``stop_req`` rises and one in a restart both read 0 in every
       STATUS field, so the text that the field tells these states apart
       overstated it. "The value at the edge" left open which value a read
       at the edge where ``stop_req`` rises returns (0).
     - low
     - The specification, section 9.1, and the interface, section 5.3, say
       which states the field separates, that a pending reset shows in
       CONTROL's reset bit alone, and that a read returns the value held in
       the cycle that ends at its edge.
     - The bench's reads at both edges of ``stop_req`` (ECO 1 record).
   * - R70
     - Software can't tell release 1.2 from 1.1 by ID, which stays
       ``4C50_4D01``.
     - low
     - None in the layout: the change request leaves every other register
       as it is. A stopped channel of release 1.1 reads stop request 0, a
       combination that release 1.2 never shows, and the specification,
       section 9.1, says so.
     - Not tested; a rule for software.
   * - R71
     - The plan named chain 0 where the script lengthens chain 2, counted 10
       spare gates for 11, 14 new nets for 15 and 22 changed for 21, said
       bit 21's write-data AND was kept, and left out the new ``clk_ring``
       to ``clk_core`` paths through the decodes and the buffer between
       ``stop_req[1]`` and ``u_channel1``.
     - low
     - The plan (Intrados-LPM ECO 1 Plan) gives the figures of the ECO
       stage's own report.
     - ``eco_plan.rpt`` of ``make eco1``.
   * - R72
     - The first complete ECO layout fed the new pins from the released
       inverter of the write flag and from the STATUS decode's first buffer,
       which then drove 10 and 11 pins against the library's limit of
       eight, and sign-off's electrical check failed.
     - moderate
     - Bit 21's released inverter, free once its write-data path takes a
       multiplexer, inverts the buffered write flag for the new gates, and
       the new pins go on buffers with fanout to spare.
     - The ECO's sign-off: electrical passes, worst fanout 6 (ECO 1
       record).
   * - R73
     - The second layout put the four new select pins on the STATUS
       decode's own ``sg13g2_nor2_1``, whose delay rose to 0.86 ns, and flat
       timing then left 0.037 ns of the 5 ns crossing from ``clk_ring``'s
       ``access_address[4]`` into ``read_data[10]`` (0.82 ns in release
       1.1).
     - moderate
     - The decode's two buffers take one and three of the select pins, each
       within its fanout of eight.
     - ``make eco1``: the stage reads that crossing at +0.80 ns; flat timing
       on the ECO'd top (ECO 1 record).
   * - R74
     - The released test ``model_cases`` withdraws a stop in its round
       ``withdrawn_early_round`` expecting ``stop_req`` still low, but a
       STATUS read placed there by the patched bench showed ``0015e000``:
       channel 0's stop request was already 1, so the round does not
       withdraw a stop before ``stop_req`` rises.
     - low
     - The round stays as it is in the locked bench. A unit bench of the
       top's stop control (``clock_reset_ctrl``, ``ring_node`` and four
       ``chan_ctrl``) withdraws a stop at every offset from 40 cycles before
       ``stop_req`` would rise to 16 after it, and its failing cases (a rise
       that wins over a withdrawal in the same cycle, and the stop_req that
       drops before ``stop_ack`` of R27) fail it. A top-level round could
       withdraw in time only with the channel's output register held full
       for a whole ring write, which was not tried.
     - ``make stop-control``, ``make stop-control-fails`` (in CI).


8 Review of the release 1.3 plan
================================

The plan of release 1.3 was reviewed against the requirements, the
architecture and the first trial layout of the channel (run 19 as it stood
at global route), and its budgets were computed again. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R75
     - The channel's shift SDCs looked up the lag for a corner named
       ``typ``, and sign-off names its typical corner ``typical``, so the
       shift SDC stopped with an error in sign-off's typical session, in the
       full run and under ``--early``.
     - serious
     - The lag is gone (R76). The shift SDCs read no corner name.
     - ``signoff run signoff/lpm_channel.toml --early`` (sdc 22 of 22) and
       the channel's sign-off of run 19.
   * - R76
     - Clocking the ``res_data`` and ``stop_ack`` registers later by cells
       ahead of their clock pins, to make up their shift hold, put 26 of
       the 32 ``res_data`` registers 0.50 to 0.81 ns after the ``clk_core``
       mean at global route (sign-off allows 0.5 ns) and would have raised
       the block's ``clk_core`` insertion to about 3.19 ns against 2.7 and
       its skew to about 1.0 ns against 0.6.
     - serious
     - No register's clock is moved. The shift SDC times the ``clk_core``
       pin as a clock of its own, ``clk_scan_core``, with ``clk_scan``'s
       waveform, so the ports of the ``clk_core`` side count from that
       side's own mean. Sign-off's clock limits get an entry for it with
       ``clk_scan``'s period and uncertainty, and ``related_clocks`` names
       the two as one source.
     - The channel's sign-off of run 19 (port skew, slack and clocks),
       ``make clock-insertion``.
   * - R77
     - Moving the registers alone left their logic behind: ``res_empty``
       stood 28 um from its pin but drove 543 um back to its NAND, and the
       path from its clock to ``res_valid`` grew from 1.361 to 2.132 ns.
       ``dsp_full`` moved 500 um from the NOR that drives its D input.
     - moderate
     - The move takes the logic cells on the way from each register to its
       pin along, up to three of them, and no other logic (run 19's final
       script). The run record gives the boundary paths from flat timing.
     - Flat timing's boundary table on run 19.
   * - R78
     - The spare registers do not serve ECO 1 as stated. Groups 0 to 3 near
       the ring node take an asynchronous reset, while ECO 1's new registers
       have none, so connecting D and Q alone fails equivalence; groups 0
       to 2 have no tie-high cell, and their multiplexers are taken by
       ECO 1's gates.
     - moderate
     - Every group holds a tie-high cell, and the specification says that
       an ECO may tie a spare register's reset to it by metal. The run
       record maps ECO 1 onto the routed top's spares with the gated clock
       and states each distance.
     - Run 19 record (ECO 1 on the spares).
   * - R79
     - The hand-off boundary shift SDC could not be read on its own, since
       it looked for a corner variable, and it stated run 18's ``clk_scan``
       insertion, which the lag moved by 0.3 to 0.5 ns.
     - moderate
     - The lag is gone (R76). The boundary SDC states each shift clock's
       insertion from run 19's final channel.
     - ``make views-check`` on run 19.
   * - R80
     - The flat check compared the lag at the first cells inside the
       channel with the SDC's lag at the pin, which differ by the SDC's
       driving cell (1.279 against 1.10 ns at slow), and no session
       measured the typical value.
     - low
     - The lag and its check are gone (R76). Flat timing reports the two
       pins' arrivals in shift for the record and judges them through the
       hold checks alone.
     - ``make flat-timing`` on run 19.
   * - R81
     - Moving ``stop_ack`` put it 690 um from the first stage of its
       synchronizer, whose settling time fell from 6.244 to 5.792 ns, and
       moved ``stop_seen`` 599 um from its crossing.
     - low
     - The two stages of a synchronizer move together, and ``stop_seen``,
       which is not a stage, is drawn like any register (R87).
     - Run 20's placement log and the crossings check of its sign-off.
   * - R82
     - The clock-tree stage added its shift-hold cells after its own hold
       repair, and ended at -0.393 ns of func hold.
     - low
     - No cell goes ahead of a clock pin any more (R76), and the remaining
       shift-hold cells sit behind port buffers, where they only add hold.
     - Run 19's clock-tree log.
   * - R83
     - Several figures of the plan disagreed with the records: release 1.2
       had 166 shift-hold cells on 37 ports, not 82; the channel's input
       budget for ``res_ready`` is 2.4 ns, not 1.5; a spare register is
       63.5 um2, so the registers add about 5,400 and 4,660 um2; and the
       ``res_data`` paths into the top end on the same gate enables as
       ``res_valid``.
     - low
     - The plan gives the records' figures.
     - Intrados-LPM Release 1.3 Plan.
   * - R84
     - The stop-control unit bench found that the sequencer acts on a
       stored stop bit one ``clk_core`` edge after the write takes effect,
       where the specification said "from that edge" and "at that edge".
       Nothing at the ports shows the difference.
     - low
     - The specification, section 9.2 and 9.3, and the interface, section
       6.2, say that the next edge is meant. The RTL is unchanged.
     - ``make stop-control``.
   * - R85
     - Drawing the result FIFO's read register ``res_data`` to its pins
       left its read multiplexer by the storage, so the path from the top's
       reset controller through ``res_ready`` into ``res_data`` lost its
       margin: flat timing of run 19 read -0.058 ns into ``u_channel2`` and
       +0.056 ns into ``u_channel3``, against +0.683 and +0.474 ns in
       release 1.2 and the +0.15 ns asked.
     - serious
     - The placement leaves the read register out of the move, so it stays
       by its read multiplexer and the storage.
     - Flat timing's boundary table (run 20 record).
   * - R86
     - At the read peak of a busy channel, one read return per ``mclk``
       cycle, a parked result never got the context read port, which it
       took only in a cycle without a return, and results that finished
       later went straight into ``res_fifo``. With ``rsp_ready`` low for
       1,000 to 3,000 cycles under a sustained load, 41 to 93 lookups were
       still unanswered 20,000 cycles after it rose, and a write waited on
       their epoch as long.
     - serious
     - A finishing thread parks while any result is parked, so that space
       in ``res_fifo`` goes to the oldest results, and ``issue`` grants no
       read while a result is parked and ``res_fifo`` has space, so that the
       returns stop and the drain gets the port. The specification,
       section 5.2, derives the longest answer time, and the interface,
       section 3.2, gives it to the host as its time-out.
     - ``make park-drain`` and its failing case on the former drain
       (``make park-drain-fails``); the workload run of the bench (0.80
       lookups per cycle).
   * - R87
     - The boundary move drew ``core_ready``, the second stage of the
       ``mclk``-up synchronizer, to within 53 and 76 um of ``dsp_ready`` and
       ``res_valid`` and left its first stage about 500 um away, and the
       exclusions were a list of names.
     - moderate
     - The flow finds every synchronizer from the netlist (a register fed
       straight from a register on its own clock, whose input comes straight
       from another clock's register or a tie cell), and a stage drawn to a
       pin takes its partner along by the same displacement.
     - Run 20's placement log (23 synchronizers, the two reached from the
       pins moved with their partners) and the crossings check of its
       sign-off.
   * - R88
     - With ``rsp_ready`` high in one ``clk_core`` cycle of every 8 (also 3,
       4, 16 and 64) after a sustained load, two drains in flight shared the
       one space that each pop freed. The second parked again after the
       round-robin picker had passed it, so the same threads were passed
       over on every sweep, and 81 lookups were still open after 125,000
       cycles with ``rsp_ready`` high, beyond the answer bound of the
       specification, section 5.2. The fault predates R86's change.
     - serious
     - One drain is in flight at a time, and a drained result that parks
       again is launched next, ahead of the picker. Section 5.2 counts the
       space that a write done or a new result can take, and the node
       writes' cycles on the command port.
     - ``make park-drain`` (its run with ``rsp_ready`` high one cycle in
       eight) and its failing case without the retry
       (``make park-drain-fails``).

