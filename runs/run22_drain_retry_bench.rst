Run 22: a drain-order round for the locked bench
=================================================

The channel's mutation run of run 21 left mutant 103 alive: ``'~retry_valid'`` stuck at 1
in the advance of ``issue``'s finish picker, so the picker also moves on when a drained
result that parked again is launched. The result that it was offering then waits a whole
sweep. Only the drain order changes, and the top-level bench accepts answers in any order.
The drain-order unit bench catches the same change (``make drain-order-fails``), but the
sign-off counts only its own bench.

A round was written for the end of the bench's ``threads`` run, on a branch that did not
land. Channels 1 to 3 are stopped, and with ``rsp_ready`` low 16 lookups fill the way to
the host and a burst of 40 more parks in channel 0. Each lookup is sent alone, and its
thread is the tag of the first-level read that follows it at ``mc0_cmd_*``. Single pops
drain results until a burst answer leaves, four node writes to bank groups 5 to 7 follow,
and each later pop frees a space in ``res_fifo`` that a waiting write done takes, so the
result drained into it parks again. From the first burst answer on, every answer must
follow round-robin thread order (Intrados-LPM Specification, section 4.3). On the present
RTL the round checked 45 drained results. With ``tests/drain_order/retry_advances.patch``
applied to a copy of the RTL, the ``threads`` run failed and the other eleven passed::

    ERROR 268489.000 ns channel 0 drained parked thread 13 after thread 44, out of round-robin order
    BENCH FAIL

On run 21's databases, ``signoff run CONFIG --only bench,gatesim,mutants,coverage -j 3``
gave the following at each level.

=====================================  ===================  =======================
Figure                                 Run 21               With the round
=====================================  ===================  =======================
Channel mutants, all modules           27 of 30             27 of 30
Channel mutants, control logic         18 of 20 (90%)       19 of 20 (95%)
Channel survivors                      0, 11, 14, 102, 103  0, 11, 14, 102
Top mutants, all / control             29 of 30 / 17 of 20  29 of 30 / 17 of 20
Coverage, channel / top (lines)        100% / 99.8%         100% / 99.8%
Bench and gate-level runs              pass                 pass
=====================================  ===================  =======================

The bench is one of the locked files, and a CI rehearsal of the branch failed on it::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 6 locked files are missing or changed: tb/lpm_tb.sv

The round was therefore withdrawn, and the sign-off bench is the locked one. Mutant 103
stays a survivor of the channel's sign-off, and the drain-order unit bench remains its
test. The round also had weaknesses of its own. The ports do not show the retry, so a
later change of the write done's timing would let the round pass without one. Its fill of
16 lookups rests on section 5.2's count of merge grants, and it used one seed.
