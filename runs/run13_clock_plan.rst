Run 13: channel clock plan, measured shift-mode hold and the top's late enables
===============================================================================

Both levels were laid out again on the RTL of commit ``59825c6``, which this run does not
change, with the flow of this run's commit (channel: 8 threads to global route, 6 for the
ECO rounds; top: 8 threads). Trials at the clock-tree stage and at global route came first,
each judged before the next; the channel's layout is the run listed as 13 in the table of
runs.

Channel clocks
--------------

Run 12 left three clock classes open in the channel: port skew (``mclk`` 0.604 ns,
``clk_core`` 0.656 ns against 0.5 ns), shift-mode output hold (-0.60 ns on 34 outputs) and
shift-mode port skew (``clk_scan`` 2.061 ns against 1.5 ns). An analysis of the routed run-12
channel, every register's clock arrival at the slow corner, gave their causes:

* The tree builder, with its insertion delay off, hangs each inferred gate level with the
  registers, so the registers behind a gate arrive 0.6 to 0.8 ns after the others. The
  controller command registers (``mc_cmd_wdata``, ``mc_cmd_addr``, ``mc_cmd_tag``) sit behind
  gates, at 3.1 ns against a mean of 2.5 ns. The ``clk_core`` registers without a gate
  (``res_fifo``'s read side) hang on the root's first level at 0.51 ns, against 1.08 to
  1.29 ns behind the gates.
* ``clk_scan`` runs unbuffered from its pin among the top pins to the ``mclk`` multiplexer,
  1,700 um away: 0.78 ns to the multiplexer's input and 0.67 ns through it, against 0.24 ns
  for ``mclk``.
* Antenna repair at global route sets every cell to PLACED before it legalizes, and moved the
  ``mclk`` root gate, which belonged to no group of the port strip's region, 250 um north.

The attempts, at the clock-tree stage (placement estimates, slow corner, skew over all
registers of a clock) unless a global route is named:

======  ======================================================  ===============  ===============  ================
Trial   Change                                                  ``mclk``         shift skew       Verdict
======  ======================================================  ===============  ===============  ================
a       insertion delay on, ungated branch taken off the net    mean 3.81 ns     2.71 ns          rejected
b       no gate on the gated ``mclk``, insertion delay off,     mean 2.37 ns,    1.67 ns          overflow 200 to
        registers on root nets taken off, ``clk_scan`` fed      skew 0.175 ns                     1,769 at global
                                                                                                  route
c       as b, root next to the ``clk_scan`` pin                 mean 2.83 ns     0.66 ns          overflow 84 to
                                                                                                  196
d       as b, ``clk_core`` held to 1.75 ns                      mean 2.41 ns     1.35 ns          breaks the top's
                                                                                                  2.7 ns insertion
e       gates kept, command registers ungated, root nets        mean 2.51 ns     1.79 ns          adopted
        taken off, ``clk_scan`` fed                                              (sign-off)
======  ======================================================  ===============  ===============  ================

Trial b removed 1,500 enables into multiplexers. Their cells round the port strip's
registers went north with the new data, and each bit crossed ``u_ctx_next`` twice; keeping
the cells that feed a strip register's own output in the strip brought the crossing nets back
from 353 to 221, but the global route still overflowed over ``u_ctx_next`` and setup fell to
-1.2 to -1.8 ns there. Trial c cured the shift-mode skew, but put 0.5 ns on ``mclk``, and the
read inputs' hold cells crowded the strip's east end. Trial d met the skew limit but would have
put the top's ``clk_core`` insertion over its 2.7 ns budget.

The layout of this run uses trial e. Every register that hangs straight on a root's net (14
on the ungated ``mclk`` branch, 40 on the ``clk_core`` pin) is taken off while the tree builder
runs and gets a tree of its own, padded to within 0.25 ns of the rest of its clock (nine
delay cells). ``clk_scan`` reaches the ``mclk`` multiplexer through six ``sg13g2_buf_16``.
Fixed cells join their region's group, and antenna repair restores their status.

Shift-mode hold
---------------

The delay cells for shift-mode hold are counted from slack measured in a session of their own
that reads the shift SDC, in up to three rounds, with ``sg13g2_buf_2`` for the last part of a
deficit (``flow/shift_hold.tcl``). In this run ``dsp_ready``, ``res_valid`` and
``stop_ack`` each took two ``sg13g2_dlygate4sd3_1`` in the first round (-0.875 ns of slack at
slow before them), and 180 cells went in over all ports. Shift-mode hold passes at every
corner in sign-off.

Setup repair and ECO
--------------------

Repair aims 0.1 ns past zero after placement. ``remove_buffers`` after a global route stopped
with a segmentation fault in the router's net removal (``dbNet::mergeNet``) in the channel, as
at the top in run 11, so the rebuffer chains wait for the ECO stage. A first ECO put a size-1
buffer on a long wire from a ``u_ctx_next`` read output (0.66 ns on 0.09 pF), and setup fell
from -0.087 to -0.587 ns. The ECO stage now takes no size-1 buffer, and moves an SRAM output's
buffer back next to its pin where legalization left it more than 30 um away (two moved).

====================  ============  ============  ============  ============
Figure                Placement     Clock tree    Global route  After ECO
====================  ============  ============  ============  ============
setup WNS (ns)        +0.179        +0.101        -0.155        -0.096
setup TNS (ns)        0             0             -0.882        -0.181
hold WNS (ns)         -0.223        +0.030        -0.181        +0.036
overflow              n/a           n/a           0             0
====================  ============  ============  ============  ============

Routed utilization is 52.15% (``make lpm_channel-check-routed-floorplan``).

Channel sign-off
----------------

``signoff run signoff/lpm_channel.toml --record -j 6``:

::

    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.095923 ns (at least 0), u_ctx_next.u_macro/B_DOUT[16]
            to mc_cmd_addr[16]$_DFF_PN0_/D; 2 of 6337 endpoints miss, by 0.1742 ns in all
    FAIL  electrical   13 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_ctx_next.u_macro/B_DOUT[16]
            135.8 fF (at most 64), u_ctx_next.u_macro/B_DOUT[18] 128 fF (at most 64)
    OPEN  clocks       12 of 13 items passed
            fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.7882 ns (at most 1.5),
            u_dsp_fifo.wr_binary[2]$_DFF_PN0_/CLK at 0.9382, mean 2.726

Func-mode port skew, clock slew at the typical corner and shift-mode hold, open in run 12,
pass. The two setup misses and the capacitance misses lie on the same ``u_ctx_next`` read
outputs. Repair at global route removed the buffers that placement had put at B_DOUT[16], [18]
and [19], so the SRAM drives the net to the command address registers itself; those registers
lost their inferred gate in this run, and the multiplexer that took its place sits on that
path.

The remaining verdicts are listed in ``runs/index.rst`` and ``signoff/pending``.

Not run or not checked
----------------------

* No ECO round inserted a buffer at the three SRAM outputs above; the rule that moves such a
  buffer back found none left there.
* The block-level skew check (``make clock-insertion``) still sees the registers behind the
  channel's inferred gates up to about 0.8 ns after the others.
