Run 4: testbench, coverage and mutants
======================================

The bench (``tb/lpm_tb.sv``) ran under ``signoff run signoff/intrados_lpm.toml --only
design,bench`` and the channel's configuration, which tests the channel where it stands as
``dut.u_channel0`` to ``dut.u_channel3``.

The first mutation run (commit ``b28715b``, ten bench runs) caught 23 of 30 mutants over all
modules and 16 of 20 in control logic. The survivors were a write_buf replay skip, the request
skid buffer's epoch bit, a picker fairness bit, a free-list tree node, a bank-group eligibility
term, the ctx_walk write enable and four registers without a reset. A ``threads`` run (every
thread of each channel busy behind a stalling controller), a round-robin check within each
bank group, a completion check against the moment the last controller takes the write, and two
write_order parts were added (commit ``be6b412``). The second run caught 28 of 30 and 18 of 20.

=================================  ==========  ==========
Figure                             b28715b     be6b412
=================================  ==========  ==========
mutants caught, all modules        23 of 30    28 of 30
mutants caught, control logic      16 of 20    18 of 20
lookups per clk_core cycle         0.80        0.80
=================================  ==========  ==========

The four survivors left are the channel's gate enable and two loop flags without a reset, which
reload from reset-cleared logic in the first clock of the reset because the gate is held open,
and a clock gate's test enable stuck at 1, which changes power only. The bench's own coverage
run, made once by ``signoff --only coverage`` in a scratch folder, gave 99.3% of lines and 98.4%
of branches at commit ``b28715b`` with the bank-group assertion muted; coverage is not yet in CI.

A twelfth run, ``model_cases`` (commit ``aeada5b``), replays each of the stop-protocol
model's counterexamples. Its new checks have not yet been seen to fail on a bad input.
