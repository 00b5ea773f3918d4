Run 1: first synthesis and the thread count
===========================================

Both levels were synthesized with the flow's kept settings (``flow/lpm_channel.mk``,
``flow/intrados_lpm.mk``: slang front end, ``ABC_AREA = 1``, the project's synthesis script)
on the RTL of commit ``b28715b``. The channel was then
synthesized again with only the ``THREADS`` default changed, to find the value that comes
nearest the planned 17,500 cells. The counts below are the flow's ``synth_stat.txt`` totals,
SRAM macros included.

Channel cells against ``THREADS``:

=======  ======  ==============
THREADS  Cells   Area (um2)
=======  ======  ==============
122      16,946  546,000
124      17,189  550,000
126      17,225  550,000
128      17,506  552,000
=======  ======  ==============

The count rises by about 70 cells a thread, with about 150 cells of noise from ABC between
neighbouring values. ``THREADS`` stays at 128, which gives 17,506 cells, the nearest to 17,500.
The rate analysis of the specification needs about 34 busy threads a channel, so 128 leaves
the rate untouched. An earlier pass on a previous RTL version gave 17,771 at 128 and 17,437 at
124; the table above is the one on the committed RTL.

The top, with the four channels as black boxes, gave 11,559 cells (11,553 standard cells, the
two 256x64 SRAMs and the four channel instances), against the planned 13,000. Nothing was added
or removed to move either count. The area includes the SRAM macros (three of 96,270 um2 in the
channel, two of 93,180 um2 at the top).

Not run here: placement, timing and any check on the netlists. Those are in the next records.
