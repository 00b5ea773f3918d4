Run 21: both levels on the mended flow, smaller clock-tree buffers at the top
==============================================================================

Both levels were laid out on the RTL of ``f45febf`` and the flow of commit ``a829d73``
(channel at 8 threads, top at 6). The channel is the one that the run 20 record tried with
``res_data`` out of the boundary move, rebuilt by ``make flow-channel`` byte for byte.

Why
---

* **Run 20's failures.** Flat timing failed two top-to-channel paths into ``res_data``
  (-0.024 and -0.008 ns), the top's electrical check failed on ``u_channel3``'s
  ``res_ready`` (0.269 ns of slew), and the top's routed utilization was 56.77%, above
  56%. The first two have flow fixes from run 20 (the exclusion names ``res_data*``, and
  the ECO stage leaves a diode net that breaks a limit to ``repair_design``).
* **The top's clock tree was built of the strongest buffer.** The tree builder takes the
  strongest buffer of its list as root, sink and characterization buffer::

      [INFO CTS-0050] Root buffer is sg13g2_buf_16.
      [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

  In run 20's top every one of its 833 buffers was a ``sg13g2_buf_16`` (45.4 um2), 37,821
  um2 in all, 4.8 points of the routed utilization, and each drove at most eight sinks
  within 60 um. The split of run 20's cell area by kind (final database) follows.

  ======================================  =======  ==========
  Kind                                    Cells    Area (um2)
  ======================================  =======  ==========
  Tree builder's buffers (``clkbuf_*``)   837      37,821
  Placement repair buffers (``place*``)   2,318    37,438
  Port buffers (``input*``, ``output*``)  1,180    17,471
  Hold delay cells (``hold*``)            485      7,934
  Spare cells                             162      5,848
  ======================================  =======  ==========

Changes
-------

* ``flow/intrados_lpm/settings.tcl``: the top's tree builder gets ``sg13g2_buf_8``,
  ``sg13g2_buf_4`` and ``sg13g2_buf_2``, so ``sg13g2_buf_8`` is its root and sink buffer.
  The channel keeps its list.
* ``flow/eco.tcl``, ``flow/intrados_lpm/eco_settings.tcl``: the top's ECO repairs setup
  to a margin of 0.08 ns. With the new tree and no margin the three rounds left the sizing
  at -0.064, +0.001 and +0.015 ns on the routed wires, and the new route of the resized
  nets took 0.04 to 0.07 ns back::

      ECO round 1: setup -0.123 ns at slow, hold 0.039 ns at fast
      ECO round 2: setup -0.066 ns at slow, hold 0.039 ns at fast
      ECO round 3: setup -0.028 ns at slow, hold 0.039 ns at fast

  The channel's ECO has no margin, and its stage rebuilt its database byte for byte.

Channel
-------

The placement drew 8 registers and 16 logic cells to the pins to the top (run 20: 40 and
48), and ``res_data`` stayed by its read multiplexer. ``core_ready`` and ``stop_ack`` moved
with their first stages::

    boundary cells: 8 registers and 16 logic cells behind the pins, furthest register 457 um, 21 moved, 2 stages moved with their partners

The stage figures follow (ns, setup at slow and hold at fast).

==============  ==========  ==========  ============  ============
Stage           Setup       Hold        Run 20        Run 20
                                        setup         hold
==============  ==========  ==========  ============  ============
placement       -0.02       -0.08       -0.04         -0.08
clock tree      +0.11       +0.03       +0.11         +0.03
global route    -0.12       -0.14       -0.22         -0.15
ECO round 1     +0.002      +0.045      +0.031        +0.031
==============  ==========  ==========  ============  ============

``signoff run signoff/lpm_channel.toml --record -j 3`` gave **SIGNOFF PASS, 29 passed**::

    setup +0.002 ns at slow, hold +0.046 ns at fast, shift hold +0.046 ns at fast
    port skew 0.182 ns, IR drop 0.325%, power 24.92 mW
    cell area 409,037 um2, wire 1.919 m, placed cells 23,924, DRC 0

The setup figure is the channel's own ``mclk`` path into the issue picker's
``request[6]``, and it holds 0.002 ns. The channel's routed utilization is 53.03% (50% to
54%).

.. figure:: images/lpm_channel_final_run21.png

   The routed channel of run 21.

Top
---

The top was laid out from its floorplan on the final channel's views. The tree builder's
buffers are now 816 ``sg13g2_buf_8`` and 16 smaller ones, 832 cells and 19,828 um2 (run 20:
37,821 um2). The stage figures follow (ns).

==============  ==========  ==========  ============  ============
Stage           Setup       Hold        Run 20        Run 20
                                        setup         hold
==============  ==========  ==========  ============  ============
placement       -0.06       -0.30       +0.01         -0.30
clock tree      -1.26       +0.02       -1.21         +0.03
global route    -0.23       -0.07       -0.15         -0.08
ECO round 1     -0.108      +0.039      -0.108        +0.023
ECO round 2     +0.056      +0.039      -0.014        +0.030
==============  ==========  ==========  ============  ============

The worst path after global route runs from the reset controller's timer into the enable
of the root gate ``_17935_`` (-0.23 ns; -0.11 ns on run 20's tree), and after the ECO from
``u_write_buf`` into ``dispatch``'s ``dsp_data[98]`` (+0.056 ns). After routing, five nets
broke the slew limit, none of them with a diode, and round 1's ``repair_design`` mended them
(1,372 diode nets kept from it, none left to it for a limit).

.. figure:: images/intrados_lpm_final_run21.png

   The routed top of run 21.

``signoff run signoff/intrados_lpm.toml --record -j 8`` passed every check of the design and
failed its electrical group on one item alone, the pending row of run 20's ``res_ready``
slew, which nothing failed under any more::

    fail pending/*: nothing fails under the pending row intrados_lpm:electrical: remove the row

With the three rows of ``signoff/pending`` removed, the sign-off of ``make signoff`` gave
**SIGNOFF PASS, 32 passed** (``record`` included, against the figures that the first run
wrote)::

    setup +0.056 ns at slow, hold +0.039 ns at fast, shift hold +0.042 ns at fast
    IR drop 0.109%, power 129.1 mW, cell area 435,394 um2, wire 2.004 m, DRC 0
    fanout: 0 pins over; worst place9220/X 6 (at most 8)
    mutants 96.7% and 85% in control, coverage 99.8% of lines and 99.0% of branches

The same run's channel sign-off gave **SIGNOFF PASS, 30 passed**, ``record`` included.

Flat timing and clocks
----------------------

``make level-checks`` on both levels' final netlists and parasitics passes. Flat timing
passes func at slow (setup +0.002 ns in the channels' own ``mclk`` paths, +0.056 ns on
``clk_core``) and at fast (hold +0.042 ns), and shift at slow and fast (hold +0.105 and
+0.042 ns). The boundary table follows (ns), with run 20's figures.

===========  ==============  ========  ========  =================================================
Channel      Direction       Run 21    Run 20    Path of run 21
===========  ==============  ========  ========  =================================================
u_channel0   top to channel  +1.045    +0.781    ``dsp_valid[0]`` to ``dsp_full``
u_channel0   channel to top  +1.257    +0.957    ``core_ready`` to gate ``_17961_``
u_channel1   top to channel  +0.741    +0.410    reset controller to the channel's gate ``_29772_``
u_channel1   channel to top  +0.674    +1.035    ``core_ready`` to gate ``_17935_``
u_channel2   top to channel  +0.416    -0.008    reset controller to the channel's gate ``_29772_``
u_channel2   channel to top  +1.169    +0.760    ``core_ready`` to gate ``_17934_``
u_channel3   top to channel  +0.229    -0.024    reset controller to the channel's gate ``_29772_``
u_channel3   channel to top  +0.748    +0.730    ``core_ready`` to gate ``_17943_``
===========  ==============  ========  ========  =================================================

Every boundary path holds the +0.15 ns margin. No path ends in ``res_data`` any more, and the
closest, into ``u_channel3``, holds it by 0.079 ns.

``make clock-insertion`` passes: ``clk_core`` 2.589 ns of insertion (2.7 ns) and 0.387 ns of
skew, each ``mclkN`` 2.063 ns and 0.365 ns, ``clk_ring`` 1.280 ns and 0.196 ns.

Project checks
--------------

One ``make signoff`` (``SIGNOFF_JOBS=10``) ran on run 21's build, with ``signoff/pending``
empty and the boundary SDCs stating run 21's mean arrivals, and ended with status 0. Its
flow targets found every stage up to date.

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
``signoff run``, both levels               SIGNOFF PASS: channel 30 passed, top 32 passed
``make faults``, ``four-state``,           pass (faults 7 of 7), and the formal failing
``formal``, ``formal-fails``               case fails
``make level-checks``                      pass: flat timing in 4 sessions, clock
                                           insertion and skew, IR drop sum 0.434%
``make LEVEL-check-routed-floorplan``      channel 53.03% (50% to 54%), top 54.82%
                                           (52% to 56%), both pass
``make storm``                             pass, RTL and final netlists, 420 events in
                                           30,521 and 30,122 cycles, zero errors
``make block-power``                       pass: 0.87% typ, 0.95% slow, 0.89% fast
``LEVEL-scan-shift``, ``-scan-enable``,    pass: channel 4 chains, 3,179 registers; top 20
final netlists                             chains, 16,057 registers; 3,179 and 3,345
                                           enable pins through buffers
``LEVEL-idle-power``, final netlists       pass: channel cells 3.09%, top cells 1.22%,
                                           block cells 2.71% (15%)
``make views-check``,                      12 of 12 read-back sessions pass; the failing
``views-check-fails``                      cases fail
``status-edges``, ``stop-control``,        pass, and every failing case fails;
``park-drain``, ``drain-order``, each      park-drain's worst answers 497, 498, 483 and
with its ``-fails``                        489 cycles, writes done in 331, 331, 332, 258
=========================================  ==============================================

Before and after
----------------

=================================================  ===================  ===================
Figure                                             Run 20               Run 21
=================================================  ===================  ===================
Boundary slack, worst top to channel (flat, slow)  -0.024 ns            +0.229 ns
Boundary slack, worst channel to top (flat, slow)  +0.730 ns            +0.674 ns
Channel setup / hold (sign-off)                    +0.031 / +0.031 ns   +0.002 / +0.046 ns
Top setup / hold (sign-off)                        +0.017 / +0.031 ns   +0.056 / +0.039 ns
Top electrical (sign-off)                          1 slew violation     none
Top routed utilization                             56.77%               54.82%
Top cell area                                      450,898 um2          435,394 um2
Tree builder's buffers at the top                  37,821 um2           19,828 um2
clk_core insertion / skew                          2.656 / 0.431 ns     2.589 / 0.387 ns
Each mclkN's skew                                  0.342 ns             0.365 ns
Top power, typical workload                        132.0 mW             129.1 mW
Channel power, typical workload                    24.66 mW             24.92 mW
IR drop, channel + top                             0.233% + 0.124%      0.325% + 0.109%
=================================================  ===================  ===================

What failed or went unchecked
-----------------------------

* The channel's setup slack is +0.002 ns, in its own ``mclk`` path into the issue
  picker's ``request[6]``. It passes, and it leaves no margin for a change of tool or
  thread count.
* The ECO margin of 0.08 ns comes from the three rounds of one layout. It was not tried on
  another.
* Four mutants survive the top's bench, as in run 20: ``gate_enable``, ``s3_drain`` and the
  finish picker's ``cand_valid`` without their resets, and ``skid1_from_read`` stuck at 1
  (review row R51's class).
* The answer-time bound of the specification, section 5.2, is derived by hand and is not
  proven.
* Run 21 is not a release: its layout, sign-offs and checks ran in one build at commit
  ``a829d73`` and the commits that followed it with figures and documents, and no clean
  checkout rebuilt them.
