==========================
Lewis-RVC design review
==========================

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets, clock and power plans, and the design's own hazards.
Each finding below has a failing case, and the plan was changed for each.
Severity is that of the plan before the fix.

Bench runs report in the runs table. Layout runs marked "not yet run" have no
record in runs/ yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup held every bank for two cycles. In a full cache every presence
       bit is 1, so reads ran at 0.5 line per cycle and a 1:1 eviction and read
       mix at 0.8.
     - high
     - A lookup takes one slot and a hit clears its valid flop. A fill takes one
       slot and posts its write, which lookups also compare. Lines return at
       full width, so a bank can return a line every cycle.
     - ``lewis_rvc_tb +test=streams`` and ``+test=workload`` (lines per cycle
       over a full cache), the pipeline model in ``make model``
   * - R2
     - A spill left its bank one cycle before a lookup's line. A read hit and a
       fill two cycles later in one bank needed its response bus in the same
       cycle, and a snoop hit and a spill in two banks needed the writeback
       buffer's one write port.
     - high
     - Every command returns at most one line at one fixed offset, and the
       router sends at most one request per cycle.
     - ``rvc_bank_tb +test=pairs`` (every ordered pair, one access per macro per
       cycle), ``lewis_rvc_tb +test=ordering`` (snoop hit, then a spilling
       eviction to another bank one cycle later)
   * - R3
     - A snoop could overtake an accepted eviction of the same line that had
       not reached a bank, answer "no copy", and leave the dirty line parked.
     - high
     - The router compares reads and snoops with evictions not yet sent and
       sends a matching eviction first. The interface document gives the
       outcome for both orders and for one cycle.
     - ``lewis_rvc_tb +test=ordering``, the message model in ``make model``
   * - R4
     - Nothing held read lines in flight when ``rdrsp_ready`` fell. About eight
       lines, each the only copy, were still returning to two registers.
     - high
     - Every request that can return a line takes a recall entry and a
       writeback-buffer slot, where a read line waits. Snoops are ordered
       against held read lines. 13 entries, the size nearest to 100,000 placed cells that still sustains one request per cycle.
     - ``lewis_rvc_tb +test=backpressure`` (1,000 cycles held, then 50%
       random, delivery once)
   * - R5
     - Fills went to banks in turn and chose a victim in that bank only, so a
       set spilled with six ways free. 512 random evictions into an empty cache
       gave 54 spills against 2 for eight-way LRU.
     - medium
     - A full bit per bank per set in the top. A fill goes to a bank with a
       free way and spills only when every bank is full in the set.
     - ``lewis_rvc_tb +test=spills`` (count against an eight-way LRU reference)
   * - R6
     - A core reset during a register read let ``reg_ack`` rise with cleared or
       metastable data.
     - high
     - The core-side crossing registers are cleared only by ``reg_rst_n``
       brought into ``clk``, and ``rst_n`` is brought into ``reg_clk``.
       ``reg_ack`` rises only for an access performed out of reset.
     - ``lewis_rvc_tb +test=reset_core`` (reset stepped across a read and a
       write, access in the first cycle after), sign-off crossings check (not
       yet run)
   * - R7
     - Seven 16.72 um macros side by side in a 120 um bank left 0.42 um of pin
       gap per macro for 266 M4 pins and their hold buffers.
     - high
     - Five columns, the tag column (check-bit and both tag macros, 85.2 um) in
       the middle, mirrored pairs with 12 um common gaps.
     - floorplan script placing macros by query and the CI floorplan check,
       runs/ bank global route record with no overflow in the gaps (not yet
       run), runs/ bank hold repair record at FF (not yet run)
   * - R8
     - The outline was too small. The bank came to 53% without the 15% for the
       tree and repair, and the top's flops at scan-flop area pushed it past
       50%. The spine could not hold the register files and all west pins.
     - high
     - Outline from cell area with flops at 0.3645 um2, first estimate 125 x
       715 um with 125 x 157 um banks, writeback buffer as two rows in the
       spine's east half, west pins over 86 um on M4 and M6.
     - runs/ trial synthesis record of both levels with area by cell class (not
       yet run), CI utilization check, runs/ trial placement record (top global
       route, not yet run), CI pin check (side, middle half, order, layers)
   * - R9
     - Hold buffers at the macro inputs (772 in a bank, 702 in the top, 50 ps
       at every corner) built from ``BUFx2`` would pass 10% of cell area.
     - medium
     - ``HB1xp67`` to ``HB4xp67`` allowed, macro clock pins on the register
       tree, macro-input hold repaired in the base revision with margin for the
       ECO.
     - hold-buffer share script on both revisions and both levels, sign-off
       hold and flat timing at FF (not yet run)
   * - R10
     - The full-width return buses of R1 raise a far bank's nets over the near
       bank to about 1,000 and M7 use there to 65 to 80%.
     - medium, from the R1 fix
     - Far-bank buses on M7 over the near bank with repeaters in the channel.
       If the top's global route overflows, the far banks' buses are narrowed
       and the throughput cost is shown.
     - runs/ trial placement record (top global route with the banks as
       blocks, congestion and overflow) (not yet run)
   * - R11
     - The first workload runs of the RTL reached 97 requests per 100 cycles
       against one per cycle. The full bits often forced two fills a few cycles
       apart into the one bank with a free way in the set. The second fill
       waited for that bank's posted write, which needs a slot without a
       command for the bank, and in a full cache every lookup uses every bank.
       Each such collision cost one idle cycle.
     - medium
     - Write-through fill. A fill into a free way reads no victim, so a bank
       whose full bit is 0 takes a fill even while its posted fill is pending.
       The old tag is written in the new fill's slot and the old line in the
       next cycle, and the new fill becomes the posted fill. Banks without a
       posted fill are still chosen first, and a spill still waits for one.
     - ``lewis_rvc_tb +test=workload`` (figure ``line_rate_pct``), the pipeline
       model in ``make model``

Not counted as a finding: the installed simulation models of the macros are
unfit. The ``fakeram`` models OR a write into the old word, the register file's
model has other ports than its LEF and Liberty views, and ``fakeram7_128x64``
has none. The project simulates its own models behind the wrappers.
