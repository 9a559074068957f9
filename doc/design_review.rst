==========================
Lewis-RVC design review
==========================

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets, clock and power plans, and the design's own hazards.
Each finding below has a failing case, and the plan was changed for each.
Severity is that of the plan before the fix. R12 to R17 came from a second
review of the plan. R12 and R13 were already handled by the design, and the
plan now states how. R18 to R22 came from the review of revision 2 (the
repeater set across the near banks), which followed the first full pass of
the top.

Bench runs report in the runs table. Layout runs are named by their record in
runs/.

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
       ``reg_ack`` rises only for an access performed out of reset. The
       registers and the start of an access take the core's reset retimed
       onto ``clk`` edges, as every core unit does.
     - ``lewis_rvc_tb +test=reset_core`` (reset stepped across a read and a
       write, access in the first cycle after), sign-off crossings check (passes
       at both levels, runs bank-final and top-final)
   * - R7
     - Seven 16.72 um macros side by side in a 120 um bank left 0.42 um of pin
       gap per macro for 266 M4 pins and their hold buffers.
     - high
     - Five columns, the tag column (check-bit and both tag macros, 85.2 um) in
       the middle, mirrored pairs with 12 um common gaps.
     - floorplan script placing macros by query and the CI floorplan check,
       run record "Bank: room in the SRAM gaps" (the gaps widened once the
       routed bank showed detours, 4 gcell edges over the adjusted capacity
       at global route), bank sign-off hold at FF +12.8 ps (run record
       "Bank: whole sign-off passes")
   * - R8
     - The outline was too small. The bank came to 53% without the 15% for the
       tree and repair, and the top's flops at scan-flop area pushed it past
       50%. The spine could not hold the register files and all west pins.
     - high
     - Outline from cell area with flops at 0.3645 um2, first estimate 125 x
       715 um with 125 x 157 um banks, writeback buffer as two rows in the
       spine's east half, west pins over 86 um on M4 and M6.
     - run record of the first synthesis (area by cell class at both levels),
       the share check (``make check-shares-bank``, ``check-shares-top``),
       run records "Top: outline" and "Top: hold cells, utilization and skew
       between the levels" (global route and routed utilization), CI
       floorplan check (pin side, middle half, order, layers)
   * - R9
     - Hold buffers at the macro inputs (772 in a bank, 702 in the top, 50 ps
       at every corner) built from ``BUFx2`` would pass 10% of cell area.
     - medium
     - ``HB1xp67`` to ``HB4xp67`` allowed, macro clock pins on the register
       tree, macro-input hold repaired in the base revision with margin for the
       ECO.
     - hold-buffer share script at both levels (bank 7.4%, top 3.9% in the
       base revision), sign-off hold at FF, flat timing at FF
       (``make flat-timing``); the ECO revision is not built yet
   * - R10
     - The full-width return buses of R1 raise a far bank's nets over the near
       bank to about 1,000 and M7 use there to 65 to 80%.
     - medium, from the R1 fix
     - Far-bank buses on M7 over the near bank with repeaters in the channel.
       If the top's global route overflows, the far banks' buses are narrowed
       and the throughput cost is shown.
     - run records "Top: outline" (global route with the banks as blocks,
       no overflow on real capacity) and "Top: slew over the banks and the
       clock leaves". The routes fit, but the far banks' buses cross a near
       bank on M7 for about 145 um with no room for repeaters, and sign-off
       reads their slew at up to 219 ps against 120 ps. This stays open:
       the far banks' buses need fewer nets or a path beside the near banks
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
   * - R12
     - A read hit of line A in the LRU way of set S is sent in one cycle, and in
       the next an eviction into S goes to A's bank. If the fill chose its
       victim from the valid flops as its slot read them, A would still look
       valid, and A would be written back on ``wb`` as well as returned on
       ``rdrsp``.
     - high
     - Already handled. The fill chooses its victim in its compare cycle from
       the valid bits corrected by the clears of the command one slot ahead and
       by a write-through in its slot, so it takes the way that the hit freed
       and spills nothing. The plan now states the bypass.
     - ``lewis_rvc_tb +test=ordering`` (read of A, then an eviction into A's
       set one cycle later, over several sets), ``+test=backpressure``, and
       the bank runs ``rvc_bank_tb +test=pairs`` and ``+test=posted``
   * - R13
     - A parked line's stored tag has one flipped bit. A lookup that compared
       the stored tag as read would miss the line and leave it parked, and a
       spill of it would carry a wrong address.
     - high
     - Already handled. The bank corrects the tag in the compare cycle and
       decides on the corrected tag, and a spill takes its address from it. A
       hit clears the valid flop, so the faulty word is never read again. An
       uncorrectable tag is never a hit: the way is dropped and counted, and
       the lookup answers miss.
     - ``lewis_rvc_tb +test=ecc`` (one-bit tag error on a read and a snoop of
       a dirty line, a two-bit error, a spilled victim with a one-bit error),
       ``rvc_bank_tb +test=tag_ecc``
   * - R14
     - With the cache nearly full and traffic in groups of 8 evictions and 8
       read hits, the last fill of each group stayed posted behind the reads,
       and the rule that held lookups for a cycle after four waiting slots put
       one idle cycle in every group: 16 requests in 17 cycles (94%).
     - medium
     - The four-slot rule is gone. A posted fill stays posted, compared by
       lookups and counted in the valid count, until a slot without a command
       for its bank or a write-through fill. A fill gives every other bank a
       free slot, so at most one bank holds a posted fill, which the router
       asserts. The bank needed no change.
     - ``lewis_rvc_tb +test=streams`` (groups of 8 evictions and 8 read hits
       in a full cache for at least 2,000 cycles, 100 requests per 100
       cycles), ``+test=workload``
   * - R15
     - ``rdrsp_ready`` held low while reads kept coming filled all 13 recall
       entries with read lines, so no fill could take an entry and
       ``evict_ready`` fell. A local cache that waits to evict before it takes
       read responses then hangs. A snoop of a held read line also waited in
       the table and blocked every later response on ``wb``.
     - high
     - Reads hold at most 11 entries, and the other two stay for evictions and
       snoops. A snoop is held at the router while a read of its line holds an
       entry, and is looked up once that read's response has left. The
       table no longer holds snoops, and ``wb`` keeps allocation order. Progress
       on ``evict`` and ``wb`` never depends on ``rdrsp_ready``.
     - ``lewis_rvc_tb +test=backpressure`` (``rdrsp_ready`` low through more
       read hits than the table holds, evictions that spill still taken and
       written back, a snoop of a held read line and one of another line),
       ``+test=ordering``
   * - R16
     - When every free way of the sets being filled lay in one bank, the
       eviction stream ran at one per two cycles, because a bank never takes
       fills in consecutive cycles. 64 evictions into freed ways took 77 cycles.
     - medium
     - When every bank with a free way in the set took the previous cycle's
       fill, the fill spills into a full bank without a posted fill, but only
       if no lookup can use the cycle. Otherwise the lookup goes and the fill
       takes the free way a cycle later. The spill count of evictions alone
       into a filling cache rises a little (27 against a reference of 21 in the
       first phase of the spills run).
     - ``lewis_rvc_tb +test=streams`` (64 back-to-back evictions into freed
       ways at one per cycle, and read hits alternating with such evictions),
       ``+test=spills`` (spill count against the reference)
   * - R17
     - Every reset synchronizer asserts asynchronously, so its fall reached
       synchronous-reset flops at any time while other logic kept running,
       and some flops could clear an edge before others. With the recall
       engine's count bits clearing at two edges, a ``STATUS`` read stepped
       across a core reset with 11 entries in use returned 10.
     - medium
     - Every copy that reaches synchronous-reset flops in ``clk``, and the
       copy of ``rst_n`` in ``reg_clk``, passes two flops without reset
       before any logic uses it, so all core flops, the registers and the
       banks' reset pipeline clear at one edge. The register port's held
       fields and ``reg_rdata`` have no reset. Simulation-only checks report
       a retimed copy that changes away from a rising edge of its clock, and
       a held field that changes at an edge that does not load it.
     - ``lewis_rvc_tb +test=reset_core`` (its status_reset part: the
       ``STATUS`` read at 84 reset times) and ``+test=reset_reg``, with the
       checks; ``make bench-fails`` plants the unretimed core reset and the
       reset of the held fields, and each fails its run; sign-off crossings
       check
   * - R18
     - A repeater of the size first planned (BUFx4 class) driving about
       95 um of M7 (about 1.14 kohm and 22 fF) reads 83 to 91 ps at its own
       pin at SS before the wire adds its part, so the far end misses 90 ps
       and likely 120 ps. The bank would judge the pin at 5 fF and see nothing
       to fix, the top's ECO cannot change a cell inside a bank, and upsizing
       about 1,010 used bits is over the ECO's 3% of a bank's cells.
     - high
     - Every repeater bit is a fixed BUFx16f, kept from synthesis to the ECO.
       The bank's constraints give the thru outputs 24.6 fF and the inputs
       the top's 31 ps slew. The outline grows by the set's own area (bank
       19,096 um2, die 96,289 um2).
     - Bank sign-off electrical (run bank-repeaters: 0 pins over 120 ps, thru
       outputs at most 36 ps at SS), top sign-off electrical (run
       retimed-reset-signoff: 0 pins over 120 ps), the ECO's count over 90 ps
       (runs top-eco-spaced and top-eco-allowance), ``make crossing-length``
   * - R19
     - Every clock crossing spans a whole bank (147 um) between two top
       areas, so no clock piece of at most 95 um exists without a cell inside
       a bank. A clock buffer inside the bank would be data to the bank's own
       constraints, and a timing model drops arcs from clock inputs.
     - high
     - The scan enable and both reset inputs cross as single straight
       pieces with a BUFx24 driver and five-fold M7 spacing. The clock pieces
       read up to 82.5 ps at SS that way (run top-retimed-reset), above the
       condition of about 55 ps, so every bank has a dedicated clock repeater
       bit (``thru_clock_in`` to ``thru_clock_out``, one fixed BUFx16f in the
       repeater band, held to 60 ps at its ports and timed as an away bit).
       The clock crosses ``u_bank3``, ``u_bank2`` and ``u_bank1`` on their
       bits in the RTL and in the layout, each piece becoming two of 65 to
       95 um with the same spacing.
     - ``make check-slew`` (every pin against the SDC's limits, clock paths
       at 60 ps, both modes, SS, TT and FF) and the flow clock report on
       sign-off's extraction, run top-clock-bits; the bank bench's ``thru``
       run checks the bit
   * - R20
     - The top fed each bank's M5 supply straps from one M6 band at
       mid-height, while the bank's own check fed them along their whole
       length, so neither level saw the drop along a strap.
     - high
     - The top's M6 straps cover every bank, joined to every M5 strap pin, and
       the bank's abstract gives each strap as touching pieces of 2.7 um, so
       the top takes the bank's current where it flows.
     - Sign-off ir at both levels (runs bank-repeaters and
       retimed-reset-signoff), and the flat sum per rail against 3% in the
       README
   * - R21
     - Thru paths under the bank's registered budgets (550 ps in, 550 ps
       out) have -130 ps before the buffer's own delay, and with zero -min
       delays hold repair pads them.
     - medium
     - The thru ports have their own budgets (away 250 ps in and 550 ps out,
       toward 550 ps in and 250 ps out) and a -min input delay of 20 ps, the
       top's shortest wire at FF.
     - Bank sign-off timing (run bank-repeaters: thru setup +59.9 ps, hold
       +21.9 ps), flat timing of the far-bank paths at SS and FF in both
       modes (``make flat-timing``)
   * - R22
     - If the scan enable or a scan net passes a repeater inside a bank, case
       analysis on the port stops at the bank's timing view and the
       equivalence holds cannot pass a black-box bank.
     - medium
     - The scan enable crosses as a spaced single net. The thru inputs that
       the scan stitch drives (the far banks' scan inputs at the near bank,
       and the chain ends at ``u_bank2``) are held at 0 under ``[[inserted]]``.
     - Sign-off equiv and slack in both modes at the top (run
       retimed-reset-signoff)

Not counted as a finding: the installed simulation models of the macros are
unfit. The ``fakeram`` models OR a write into the old word, the register file's
model has other ports than its LEF and Liberty views, and ``fakeram7_128x64``
has none. The project simulates its own models behind the wrappers.

Findings of the first full pass
===============================

The README, the run records, the constraints, the flow and the layout
pictures of the first full pass (revision 1) gave eight findings on the
closure itself. Each has its fix at the cause, or a reason for none.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Finding
     - Fix or reason
     - Run or test
   * - F1
     - Signal slew across the near banks could not close in the floorplan of
       revision 1 (spaced nets still read 113 ps).
     - The repeater set of revision 2 (R18 to R22), and every core cell in
       the spine, so that no signal net crosses a bank outside the set and
       the control pieces.
     - Sign-off electrical of the top, run retimed-reset-signoff; ``make
       crossing-length`` (0 nets over 100 um)
   * - F2
     - The four ``tool:`` rows of the per-port search rested on a run stopped
       after 40 minutes.
     - Patience 6 in the top's configuration. The whole run of
       top-repeaters ended the search in 64 minutes, and the rows went.
     - Whole sign-off runs of top-repeaters (stopped after the search),
       clean-checkout-2 (SIGNOFF PASS on top-port-buffers),
       clean-checkout-3 (SIGNOFF PASS on top-allowance, 159 minutes),
       rtl-fixes-signoff (SIGNOFF PASS on top-rtl-fixes, 42 minutes) and
       retimed-reset-signoff (SIGNOFF PASS on top-retimed-reset, 79 minutes
       beside two other runs)
   * - F3
     - Setup and slew repair used the HB delay cells as buffers, and the
       hold-buffer share left them out.
     - HB cells are barred in every repair but hold repair, which runs on
       its own, and the share counts every HB cell.
     - ``make check-shares-top`` (4,326 HB cells, 4.1% of cell area, run
       top-retimed-reset)
   * - F4
     - The register port's flops were placed in the spine, so reg_clk's tree
       crossed two banks.
     - The reg_clk flops and the logic that serves them alone are fenced in
       the south strip, and reg_clk gets a root buffer at its pin.
     - Flow clock report: every pin of a reg_clk net lies within 5.2 um of
       the die's south edge, so none crosses a bank, and the setup skew is
       11.6 ps without the uncertainty in the final report (top-retimed-reset)
   * - F5
     - The tree builder built for 1.6 times its slew limits, cause unknown.
     - The cause was a clock sink alone across a bank: the far banks' clock
       pins and a few clk flops in the strip. The far banks hang on the
       tree after it is built, and every clk flop stands in the spine.
     - Flow clock report: 4 clock pins over 60 ps at SS, three of them at
       the ends of pieces across a bank (top-retimed-reset); clk skew
       31.4 ps at SS on the layout before it (top-rtl-fixes)
   * - F6
     - The top fed the banks from one M6 band and the register files away
       from their pins.
     - M6 straps over every bank on its M5 pin pieces (R20), M5 and M6
       straps across the register files, and an M7 pair over each file made
       a supply pin.
     - Sign-off ir of the top, run retimed-reset-signoff
   * - F7
     - Hold cells padded scan inputs that met hold by 5 to 15 ps; a stitch
       order by clock leaf was not tried.
     - Tried: re-threading the chains by clock leaf after the tree first
       moved three slew buffers that also fed logic, because each link was
       cut at the first input on the flop's output net. The cut now lies
       beyond every repeater that feeds anything else. With the step on,
       the HB cells fall from 4,192 to 2,089 and, with each stretch ending
       at its exit, flat setup stays at +43.9 ps, but the plain flow left
       one router marker there. The layout of record keeps the stitch order,
       since its sign-off runs were made on it (``signoff/pending``).
     - Record "Top: scan order by clock leaf, repaired" (runs scan7-control,
       scan7-reorder and scan7-reorder-exit: sign-off gatesim and equiv,
       chain walk and shift simulation pass with the step on)
   * - F8
     - 131,104 placed cells against the planned "about 100,000".
     - The README states the corrected planned size and why; nothing is
       padded or cut.
     - README, Targets and results
