Run 5: Murphi model of the stop protocol
========================================

``make model`` (rumur, 2 threads, C compiled with -O2 -mcx16) checked the channel stop, drain,
reset and restart handshake at two sizes, then seven mutants of the model, each of which undoes
one rule and must fail with its own message. What the model holds and leaves out is in section
9.7 of the specification.

The following table gives the two passing sizes.

=======  =======  ======  ===========  =========  ==========  ======
Size     Lookups  Writes  Ring events  States     Rules       Time
=======  =======  ======  ===========  =========  ==========  ======
writes   1        2       3            3,274,080  18,816,366  130 s
lookups  2        1       3            1,788,572  9,581,216   66 s
=======  =======  ======  ===========  =========  ==========  ======

A third size (two lookups and two writes, 11.8 million states) took 643 s, past the five-minute
bar, and is not part of ``make model``.

Against the first wording of the stop rules the model found five faults: a withdrawn stop that
took a stale ``stop_ack``, a replay that repeated a write still in ``dsp_fifo``, a write-done
still crossing in ``res_fifo`` when the top declared the channel stopped, completions reported
out of age order losing a newer write after a forced reset, and a ``write_buf`` slot freed while
``dispatch`` still held the write. The RTL already kept four of the rules. The third needed a
change: ``chan_ctrl`` now raises ``stop_ack`` only when ``res_fifo`` is empty on its ``mclk``
side (commit ``94a804e``). Each finding is a row of the review table and a part of the bench's
``model_cases`` run.

Not checked by the model: timing windows, multi-level walks, ECC, pickers, top-table writes,
write retry, the chip reset, the top's root gate and the ring crossings.
