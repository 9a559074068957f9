First synthesis and the recall-table size
=========================================

Runs ``bank-first-synthesis`` and ``top-first-synthesis`` (commit
``3369579``, 16 recall entries) and the placements that followed them
(``top-first-place`` at ``f5a7a5c``, ``bank-measured-outline`` and
``top-final`` at ``c30e33d``). Synthesis ran at the slow corner with LVT, RVT
and SLVT cells and the register policy that keeps every register; the figures
come from the synthesis logs and the flow's placement reports.

Cell counts
-----------

==========================  ===========  ===========  ======================
Level                       Synthesized  Flops        Placed (taps left out)
==========================  ===========  ===========  ======================
bank, first RTL             9,867        2,096        14,326
bank, write-through RTL     11,348       2,395        16,166
top, own logic              30,232       7,806        47,520
all levels (4 banks + top)  75,624       17,386       112,184
==========================  ===========  ===========  ======================

The bank came to about half of the requirements' estimate of 21,000 cells,
and the top's own logic to nearly twice its estimate of 16,000. In the top
the presence and full bits take about 6,700 cells, the recall engine about
5,900 (about 370 cells an entry), and the response unit 2,700. About 4,100
cells are inverters on flop outputs, because the kit's flops give only QN and
synthesis keeps every register's polarity as written. Placement adds port
buffers and repeaters: 50% over the synthesized area in the top and 30% in a
bank, which the outlines now allow for.

Choice of the recall-table size
-------------------------------

The requirements plan 16 entries and accept 8 to 24. The plan's pipeline
table shows an entry living about 12 cycles at one request per cycle, so 13
is the smallest size that sustains the line rate. We choose the size that
brings the placed cells of both levels nearest to 100,000. At 16 entries the
placement holds 112,184 cells, already above 100,000, so the smallest
allowed size is nearest: 13 entries, which removes about 1,100 synthesized
cells (1%) from the top. Nothing is added to reach a size.

With 13 entries the workload run still gives 100 requests per 100 cycles
and the read hit 8 cycles (``lewis_rvc_tb +test=workload`` and
``+test=latency`` on the RTL with 13 entries). The layout figures in the
README and in the other records come from the RTL with 16 entries; the top's
flow has not been run again at 13 entries.
