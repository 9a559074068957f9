=====================
Lewis-RVC block plan
=====================

Design
======

Lewis-RVC is the remote-line victim cache of the node controller, one per
socket link, built in ASAP7 at 1.0 GHz. When a local cache evicts a dirty line
that is homed on another socket, the line is parked here, so a later re-read
does not cross the link. The cache holds 1,024 lines (64 KB of data) in 128 sets
of eight ways. It serves re-reads from the mesh stop on the west edge, gives
lines up to snoops from the home socket on the east edge, and writes lines back
on the east edge when a set is full. The binding figures are in "Lewis-RVC
requirements", and names, units and the first floorplan follow "Lewis-RVC
architecture".

The cache is exclusive of the local caches. A read hit or a snoop hit
invalidates the line, so an eviction never needs a lookup and a line is in at
most one place in the block. What is seen at the ports, including every case in
which requests meet on one line, is specified in the interface document.

We split the cache into four bank partitions (``rvc_bank``, instances
``u_bank0`` in the north to ``u_bank3`` in the south). Each bank is a way group
that holds two ways of every set. The top (``lewis_rvc``) holds the ports, the
request router, the presence filter, the recall engine with the writeback
buffer, the response unit and the registers. The top sends at most one request
per cycle into the banks, and at most one line per cycle comes back.

The presence filter keeps one bit per bank per set, which is the home-knowledge
scheme of "HK-NUCA: Boosting Data Searches in Dynamic NUCA for CMPs" (section
HK-NUCA). A lookup is sent only to the banks whose bit is 1, so in a partly
filled cache most lookups leave banks idle.


Units
=====

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Unit
     - Function
     - Storage
   * - West and east ports
     - input registers with skid buffers, output registers, clock-gated wide
       registers
     - flops
   * - Request router
     - takes one request per cycle (snoops first, then reads and evictions in
       turn), holds a read or snoop that matches an eviction not yet sent, a
       snoop whose line a read holds in the recall table and a read that
       matches a snoop not yet sent, reads the presence and full bits, sends
       commands to the banks and tracks every bank's posted fill
     - eviction queue in the input skid buffer
   * - Presence filter
     - one bit per bank per set, read in one cycle with bypass of a same-set
       update from the previous cycle
     - 512 flops
   * - Fill placement
     - one "full" bit per bank per set, so a fill goes to a bank with a free
       way before any bank spills
     - 512 flops
   * - Recall engine
     - recall table of 13 entries (line address, state, one writeback-buffer
       slot each), of which reads hold at most 11, orders reads against lines
       that have left a bank but not the block
     - flops
   * - Writeback buffer
     - 64 slots of 576 bits, slot ``i`` belongs to recall entry ``i``
     - nine ``fakeregfile_64x64``
   * - Response unit
     - takes the one line per cycle from the banks, steers it to ``rdrsp`` or
       to the writeback buffer, merges bank status
     - one 576-bit response register
   * - Registers
     - counters and error capture in the core domain, register-port logic on
       ``reg_clk``, synchronizers
     - flops

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Unit
     - Function
     - Storage
   * - Command and fill input
     - command register, two 288-bit fill beats
     - flops
   * - Tag array
     - one macro per way, tag, coherence state, home, dirty and seven check
       bits per entry
     - two ``fakeram7_128x64``
   * - Data array
     - 512 data bits and 64 check bits per line, addressed by ``{set, way}``
     - four ``fakeram_256x128``, one ``fakeram_256x64``
   * - Valid and LRU
     - valid bit per way, one LRU bit per set, victim selection
     - 256 and 128 flops
   * - Posted fill
     - new tag and line waiting for a free slot, compared by every lookup, and
       the first half of a written-through line for one cycle
     - flops
   * - Tag and line ECC
     - tag decode in the compare cycle, line correction on every line read out
     - none
   * - Response output
     - response registers and the set's valid-count report
     - flops

A hit is invalidated by clearing its valid flop, so a tag macro is written only
by a fill.


Pipeline
========

Read hit
--------

Cycles count from the cycle in which the request transfers at the ``rdreq``
port (cycle 0).

===== ===========================================================
Cycle Stage
===== ===========================================================
1     arbitration, presence read with bypass, recall entry, command
      registers in the spine
2     wire from the spine to the bank input registers
3     the command's slot, tag address to the tag macros
4     tag read (218 ps), tag ECC, compare, way select, data address
5     data read (218 ps), line ECC correction, bank output registers
6     line on the wire to the spine, response register
7     steering, ``rdrsp`` output registers
8     ``rdrsp_valid`` at the port
===== ===========================================================

This is 8 cycles against the specification's limit of 11, so three stages are
left for wire or ECC if the first placement needs them.

Top to bank
-----------

A command that is present at the bank pins in cycle T gets its response at the
bank pins in cycle T+4 (``BANK_LATENCY``). Every command gets exactly one
response, and ``rsp_valid`` is 0 in every other cycle.

===== ===================================================================
Cycle Bank stage
===== ===================================================================
T     command at the pins, input registers (fill beat 0)
T+1   slot, tag macro address (fill beat 1 at the pins)
T+2   tag read, compare with ECC folded in, way select, data macro address
T+3   data read, line ECC correction, output registers
T+4   response at the pins
===== ===================================================================

Because the offset is fixed and the router sends at most one command per cycle
to each bank and at most one request per cycle in total, at most one line
reaches the spine in any cycle. No combinational path crosses the partition
boundary, and a bank never stalls.

Bank slots and the posted fill
------------------------------

Every command uses the tag macros in its slot and the data macros in the next
cycle, so no macro sees two accesses in one cycle. A lookup reads both tag
macros and compares its line with both tags and with the posted fill. A fill reads its victim's tag in
its slot and the victim's line in the next cycle, and returns a valid victim as
a spill. The new tag and line are posted. They wait in the fill registers and
are written in the first later slot that carries no command for this bank, the
tag in that slot and the line in the next cycle.

The example below has a fill at the pins in bank cycle 0, two lookups behind it
and an empty slot at cycle 4.

===== ============== ========================= ========================= ===============
Cycle At the pins    Tag macros                Data macros               Response
===== ============== ========================= ========================= ===============
0     fill F, beat 0
1     lookup A,      read F's victim tag
      F beat 1
2     lookup B       read tags for A, compare  read F's victim line
                     with posted F
3     none           read tags for B, compare  read A's line if hit
                     with posted F
4                    write F's tag             read B's line if hit      F (spill or
                                                                         none)
5                                              write F's line            A
6                                                                        B
===== ============== ========================= ========================= ===============

A fill into a free way reads no victim, so its slot can take a pending posted
write as well. Such a write-through fill writes the old tag in its own slot and
the old line in the next cycle, with the timing of a write in an empty slot,
and the old line's valid bit and LRU update are visible to the next slot. The
new fill then becomes the posted fill. Its victim is an invalid way other than
the one being written, and it never spills. Its first beat enters the fill
registers one cycle before the old line is written, so a second 288-bit
register behind a clock gate keeps the old first half for that cycle.

The router keeps these rules for each bank, and the bank relies on them:

* at most one command per cycle,
* a fill while a posted fill is pending in that bank (from the fill's slot to
  the first slot without a command or with the next fill) only into a set with
  a free way,
* no fills in consecutive cycles, because the command bus carries the second
  beat of the first fill in the second cycle.

A posted fill may wait any number of slots. Lookups compare it and the bank's
valid count includes it, so nothing is lost by the wait, and a lookup that hits
it cancels the write. A fill to one bank leaves every other bank without a
command in that slot, so every other bank writes its posted fill then, and at
most one bank holds a posted fill at any time. The router asserts this.

A lookup that matches the posted fill returns the posted line through the same
correction path. If two copies match (both ways, or a way and the posted fill)
the bank returns one of them, flags a duplicate and invalidates every copy.

Valid and LRU bypass
--------------------

The valid and LRU flops are read in a command's slot, but the command one slot
ahead changes them only in its compare cycle. A fill's victim is therefore
chosen in its own compare cycle from the valid bits read in its slot, with the
ways cleared by the command ahead (a hit, or a dropped tag) taken out and the
way set by a write-through in its slot put in. A fill right behind a read hit in
the same set finds the way that the hit freed, takes it and spills nothing, so
the line just read is never also written back. The fill's slot reads the LRU
way's tag only when both ways looked valid, and the bypass can only free a way,
so a fill that ends up in a freed way has read a tag that it does not use.

Tag errors
----------

The tag is decoded in the compare cycle, and a lookup decides hit or miss on
the corrected tag. A single error is corrected and reported (``STATUS_TAG_CE``,
counter ``TAG_CE``). The stored word is not rewritten and needs no retry,
because a hit clears the way's valid flop, so the faulty tag is never read
again and the next fill into that way writes a new one. A victim's spill address
is built from its corrected tag. A tag that cannot be corrected is never a hit.
Its valid flop is cleared, the line is lost and reported (``STATUS_TAG_UE``,
counter ``TAG_UE``, ``ERR_INFO`` with the tag bit set), and the lookup answers
miss. No decision is taken on an uncorrected tag.

Fill placement and presence
---------------------------

A fill sets the presence and full bits of its bank and set when it is sent, and
the presence read bypasses a same-set update from the previous cycle, so the
next cycle's lookup already sees the fill. Each bank reports its valid count for
the set of every command (``pres_*``). The top applies a report to the presence
and full bits unless a fill to the same bank and set was sent inside the
report's round trip. A stale presence 1 costs one extra lookup and a stale full 1
one less choice. A stale presence 0 would hide a line, so a fill sets both bits
at dispatch.

A fill goes to a bank whose full bit for the set is 0, and spills only when
every bank is full in that set. Banks with a free way and no posted fill are
chosen first, in turn, and then banks with a free way and a posted fill, which
the fill writes through. A spill goes only to a bank without a posted fill. A
bank that took a fill in the previous cycle is left out. The full bit is set at
dispatch and corrected by the report about seven cycles later, so a burst of
evictions into one set can spill early. For evictions to random sets this is
rare, and the spill count of ``lewis_rvc_tb +test=spills`` is compared with an
eight-way reference.

There is one exception to spilling only when full. If every bank with a free
way in the set took a fill in the previous cycle, the fill may go to a bank
that is full in the set and has no posted fill, and spill there, but only in a
cycle that no lookup can use. If a read or snoop can be sent, it goes, and the
fill waits one cycle and then finds the free bank open. Without the exception,
a stream of evictions whose free ways all lie in one bank ran at one per two
cycles (about 80% where two consecutive free ways were in one bank). With it,
64 back-to-back evictions into freed ways took 64 cycles against 77 before. The
cost is a few more spills when evictions alone stream into a filling cache. In
the spills run's first phase (768 evictions to random sets) we saw 27
writebacks against an eight-way reference of 21, of which 11 were spills of
this kind, and in the second phase 508 against 502.

A write-through fill relies on a free way, and a full bit of 0 always means
one. A fill sets the bit when it is sent, and a report is applied only if no
fill to that bank and set was sent after its command, so its count already
holds every fill that could have taken the way. The pipeline model checks this
(a full bit of 0 leaves a way free, and a write-through fill finds one).

Recall table
------------

Every request that can return a line (a fill or a lookup) takes a recall entry
when it is sent. The entry holds the line address and, for a fill, the spilled
line's address once the bank has returned it. It lives until its line, if any,
has left the block on ``wb`` or ``rdrsp``. A read checks the table after its
last bank response and waits behind a writeback or snoop line of its own
address until that line has left on ``wb``. A spill leaves its bank before any
later command's response from that bank, so the address of a spill in flight
is always in the table by then.

Reads hold at most ``ENTRIES - 2`` entries (11), counted by a register that
rises with each read sent and falls with each ``rdrsp`` transfer. The last two
entries are left to evictions and snoops, whose lines leave on ``wb``, so
neither ever waits for ``rdrsp_ready``. A read line held back by ``rdrsp``
therefore never stops evictions or their writebacks.

A snoop is not sent while a read of its line holds an entry, either in flight
or with its response not yet sent on ``rdrsp``. The router compares both
entries of the snoop buffer with the table's addresses and read marks, all
flops, and picks the head's result last, as it does against the eviction
buffer. The held snoop waits at the router like a snoop behind an unsent
eviction, and evictions and reads of other lines go ahead of it. A read waits
while a valid entry of the snoop buffer holds its line, by the same two-entry
compare, so it never passes an earlier snoop of its line. Once the read's entry
is free the snoop is sent as an ordinary lookup. A snoop thus never meets a
read line in the table, which the recall engine asserts, and snoops never wait
inside, so writebacks and snoop responses leave on ``wb`` in allocation order
with nothing on ``rdrsp`` in their way.

The size follows from the life of a spilling fill at one request per cycle:

===== ===========================================
Cycle Fill that spills
===== ===========================================
1     sent, recall entry taken
3     slot, victim tag address
6     spill at the response register
7     written into its writeback-buffer slot
8     read from the slot
9     ``wb`` output register
10    transfer on ``wb``
11    entry free, usable by a request sent in 12
===== ===========================================

An entry lives about 12 cycles, so one request per cycle needs at least 13
entries with a cycle of margin. The specification allows 8 to 24, and asks
for the size that brings the placed cells of both levels nearest to 100,000.
The first placement at 16 entries came to about 112,000 cells, so we take 13,
the smallest size that still sustains one request per cycle (the first
synthesis record in runs/ gives the counts). Short stalls on ``wb`` then stop
the input sooner. A read lives about 7 cycles, so 11 read entries still carry a
read-hit stream at one per cycle. Slot
``i`` of the writeback buffer belongs to entry ``i``, so slots 13 to 63 are
unused. A read line bypasses the
buffer into the ``rdrsp`` output register when that register is free, and waits
in its slot otherwise.

Throughput
----------

In a full cache every presence bit is 1, so a lookup uses one slot in every
bank, and a fill uses one slot in one bank and later one free slot there. Fills
rotate over the banks, so a fill to one bank usually leaves the slots that the
other banks need for their posted writes. The full bits can still force two
fills a few cycles apart into the one bank with a free way. Without
write-through the second fill had to wait until that bank saw a slot without a
command, and in a full cache every lookup uses every bank, so the 1:1 workload
lost about three cycles in a hundred. With write-through the second fill writes
the first, and the 1:1 mix of evictions and reads, the read-hit stream and the
snoop stream all run at one request per cycle.

A posted fill waits for a free slot as long as lookups keep its bank busy, and
the router never holds a lookup for it. An earlier rule held lookups for a cycle
after a posted fill had waited four slots. With the cache nearly full and
traffic in groups of 8 evictions and 8 read hits, that put one idle cycle in
every group (16 requests in 17 cycles, 94%). Without the rule such groups run
at one request per cycle.

Model checking
--------------

The protocol between the ports, the router, the banks and the recall table is
model-checked in Murphi (``make model``) before the router and recall engine
are written. One model covers the messages, with the eviction queue and the
recall table. The other follows the bank pipeline cycle by cycle with the
posted fill and its compare. It runs twice, with two banks sharing one set and
with one bank holding two sets, where a fill can meet the posted fill of the
other set and write it through. Both models check ownership, data, order and
deadlock.


Bank interface
==============

All bank ports are on ``clk`` except the scan ports and the repeater set
(``thru_*``, under "Partitions and budgets"), and every port but the repeater
set's is registered on the bank side.

============= ========= ===== ===========================================================
Name          Direction Width Meaning
============= ========= ===== ===========================================================
clk           in        1     core clock
rst_n         in        1     synchronous reset from the top's reset pipeline, active low
cmd_valid     in        1     a command for this bank
cmd_fill      in        1     1 fill, 0 lookup
cmd_line      in        40    line address
cmd_meta      in        5     fill only: ``{dirty, state, home}``, header bits [44:40]
cmd_data      in        288   fill data, ``line[287:0]`` with the command and
                              ``line[575:288]`` in the next cycle
rsp_valid     out       1     response, exactly four cycles after the command
rsp_hit       out       1     the response carries a line
rsp_hdr       out       64    line address, stored meta, hit and ue, in the link layout
rsp_line      out       576   corrected line
rsp_status    out       5     line CE, line UE, tag CE, tag UE, duplicate
pres_valid    out       1     equal to ``rsp_valid``
pres_set      out       7     set of the command
pres_count    out       2     valid ways plus a posted fill in that set after the command
scan_en       in        1     scan shift enable
scan_in       in        2     scan chain inputs
scan_out      out       2     scan chain outputs
============= ========= ===== ===========================================================

``rsp_hdr`` and ``rsp_line`` are all zero unless ``rsp_hit`` is 1, so the top
joins the four banks' buses with an OR. Two banks that hit in the same cycle
for one lookup mean a duplicate, which the top flags. The response unit drops
the line UE of a response that found more than one copy, in one bank or in
two, before the counters and the error capture, as "Lewis-RVC interface"
gives in section Duplicate eviction. ``rsp_status``,
``pres_set`` and ``pres_count`` are zero in every cycle without a response,
during reset included.

A fill's victim is an invalid way (way 0 first), else the LRU way. A fill that
meets a pending posted fill must find an invalid way other than the posted
fill's, which a bank assertion checks. After the posted write the way is valid
and the LRU bit points at the other way. A hit clears its valid flop, and LRU is
otherwise changed only by fills. A tag with one error is used corrected. A tag
that cannot be corrected is never a hit, its valid flop is cleared and the line
is lost, which the top counts.


Clocks and resets
=================

``clk`` enters on the south edge. A root buffer in the south strip drives a
trunk on M7 over ``u_bank3`` to the channel and over ``u_bank2`` into the
spine, where it branches to the near banks' clock pins and to the top's own
trees. Trunk buffers sit only in top area (south strip, channels, spine). Each
bank's pin is reached earlier by the mean clock latency of the bank's flops
(242 ps at SS and 109 ps at FF on the routed bank), so that bank and spine
registers are balanced. The tree builder reaches the pin earlier by the bank's
latest path, which ends at its SRAMs about 60 ps (SS) later than its flops, so
a chain of buffers in front of each pin makes up the difference. Inter-level
skew is measured by the project's flat timing script.

The far banks' clock pins are left out of the tree while it is built. A sink
that stands alone across a bank from the rest of its clock made the tree
builder ease its slew limits for the whole tree. The pin of ``u_bank3`` then
hangs on the trunk in its channel, behind a delay of about six buffers, and the
pin of ``u_bank0`` is fed from the trunk's entry into the spine by a branch
across ``u_bank1``. For the same reason the reset synchronizers on ``clk``
stay in the spine.

Every clock or control net that crosses a bank (the trunk, the branch to
``u_bank0``, ``scan_en`` and both reset inputs) does so as one straight piece
of M7 from a BUFx24 just short of the bank to a BUFx8 just past it, with five
times the least spacing, so that the wire and its spacing take six tracks.

Both levels budget the boundary from their own mean clock arrival and give the
other side no hold time, since every ``-min`` delay is 0, while setup keeps
hundreds of picoseconds in the 550 ps split. A skew between the levels is
therefore covered on the hold side only by the launching flop's clock-to-output,
so we bound the difference between the mean arrival at each bank's flops and at
the top's flops by the scan flop's fastest clock-to-output, early-derated, less
the 5 ps hold uncertainty: 62 ps at SS (70.9 ps) and 26 ps at FF (33.3 ps).

``reg_clk`` serves only the register-port logic in the south strip, whose
flops are fenced in the middle of the strip, so its tree crosses no bank. The
request and the acknowledge cross on two-flop synchronizers (``rvc_sync``), and the
address and data are held stable while a request is outstanding. The core-side
crossing registers are cleared only by ``reg_rst_n`` brought into ``clk``, never
by ``rst_n``. ``rst_n`` is also brought into ``reg_clk``, so no new access is
forwarded while the core is in reset. Together these give the behaviour of the
interface document, where ``reg_ack`` rises only for an access that the core
performed out of reset.

Every reset synchronizer asserts asynchronously, so its falling edge can
arrive at any time against the clock, and other logic keeps running: the
banks for two cycles, the registers and the core side of the crossing through
a core reset, the core through a register port reset. Fed straight to
synchronous-reset flops, such a fall violates setup, and some flops would
clear at one edge and the rest at the next while that logic samples them. A
register read in that cycle could return a count that is neither the old value
nor 0. Each copy that reaches synchronous-reset flops in ``clk``, and the copy
of ``rst_n`` in ``reg_clk``, therefore passes two more flops without reset
(``rvc_sync``) before any logic uses it, so that both its assertion and its
release fall on clock edges. The core's own copy (``u_core_retime``) feeds every
core unit, the registers, the core side's decision to perform an access and
the banks' reset pipeline, so all of them clear at one edge, and an access is
performed either wholly before that edge or after the reset. This delays the
core's reset and its release by two cycles, and the interface document gives
the port windows that follow.

``reg_rst_n`` in ``reg_clk`` is not retimed, since the flops that it clears
are read elsewhere only through the request synchronizer. The held write,
address and data and ``reg_rdata`` have no reset, so the core never samples a
half-cleared field. Simulation-only checks (left out of synthesis by a
``SYNTHESIS`` guard) report any change of a retimed copy outside the time step
of a rising edge of its clock, and any change of a held field or of
``reg_rdata`` at an edge that does not load it.

Each domain has a reset synchronizer (``rvc_reset_sync``, asynchronous
assertion, synchronous release). Everything else has synchronous reset, because
no ASAP7 scan flop has an asynchronous reset. The banks get a registered copy
of the core reset from the top's reset pipeline. The top holds every request
ready at 0 until that pipeline has released the banks, and the interface
document bounds the first ready at 16 cycles after the synchronized release.
A core reset clears the valid flops, the presence and full bits and the recall
table, so the cache is empty afterwards.

Modes:

======== ====================== ===================== ===========
Mode     ``clk``                ``reg_clk``           ``scan_en``
======== ====================== ===================== ===========
func     1.0 ns                 10 ns, asynchronous   0
shift    10 ns                  10 ns                 1
======== ====================== ===================== ===========


Scan
====

Both levels have full scan on the ASAP7 scan flop, with chains inside one clock
domain only. Every clock gate is an ``ICGx1`` cell behind ``rvc_clock_gate``,
with its test enable on ``scan_en``, so gated registers shift. ``scan_en`` gets
a buffer tree at both levels.

* The top has nine chains. Chains 0 to 7 are on ``clk``, and chain ``2b`` and
  ``2b+1`` each pass through one of the two chains of ``u_bank<b>`` (top chain
  ``2b`` through bank chain 0, ``2b+1`` through bank chain 1). Chain 8 is on
  ``reg_clk``.
* Each bank has two chains on ``clk``.
* The chains of one domain are balanced within 10%. Chain 8 is the only chain on
  ``reg_clk``, so it is far shorter than the others.

The RTL ties the end of each chain to 0 and leaves its start unread. In a
bank and for chain 8 these are ``scan_out`` and ``scan_in``. Top chains 0 to 7
cross ``u_bank3`` and ``u_bank2`` in the repeater set, so they end at a tied
``thru_away_in`` bit of ``u_bank2`` and start at a ``thru_toward_out`` bit of
it. The flow swaps every plain flop for its scan twin after the floorplan and
stitches the chains by location right after global placement, at both levels,
with one script. A flop's domain is the clock port that its clock pin reaches
back through clock gates and buffers. The script replaces the tie at each
chain's end by the chain's last flop, gives every scan port a buffer and writes
the chain report (length, domain, first and last flop) to the level's reports.

Within a domain the flops are cut into one band per chain, so that the chains
come out equal with the bank chains counted in. Each band is threaded as a
serpentine over rows about 4 um tall. Where both ends of a stretch lie on one
side of its band, it runs out over one half of the band and back over the
other, so it ends near where it leaves.

* In a bank the bands run from west to east, chain 0 in the west half. Each
  chain starts and ends at the bank's south edge.
* In the top the bands run from south to north in the order of the banks'
  scan pins, so chains 6 and 7 take the southern spine flops and chains 0
  and 1 the northern ones. A chain takes the western half of its band from
  ``scan_in`` to the bank, and the eastern half from the bank back to
  ``scan_out``.
* A synchronizer's first stage is always followed by its own second stage,
  so it never ends a chain and feeds no other flop.

At the top, once the clock tree is built, each stretch of a chain between its
ports and its bank is threaded again leaf by leaf, so that scan neighbours
share a clock leaf and their shift paths need no hold cells. Each stretch
keeps its flops, so the lengths below do not change.

The ASAP7 scan flop has only an inverted output, so a chain of N flops
inverts N times.

Flops left off the chains:

============================== ==================================================
Flops                          Reason
============================== ==================================================
``u_*_reset`` (4 x 2 flops)    Reset synchronizers. Their flops need an
                               asynchronous reset, which no ASAP7 scan flop has.
============================== ==================================================

Chains as stitched. The bank figures are from its current layout, and the top
figures from a trial on the top's placed database, which still holds 16
recall entries.

======= ===== =========== ========================================= ======
Level   Chain Domain      Order                                     Length
======= ===== =========== ========================================= ======
bank    0     ``clk``     west half of the bank                     1,198
bank    1     ``clk``     east half of the bank                     1,197
top     0     ``clk``     northern spine band, ``u_bank0`` chain 0  2,163
top     1     ``clk``     northern spine band, ``u_bank0`` chain 1  2,164
top     2     ``clk``     spine band, ``u_bank1`` chain 0           2,163
top     3     ``clk``     spine band, ``u_bank1`` chain 1           2,164
top     4     ``clk``     spine band, ``u_bank2`` chain 0           2,163
top     5     ``clk``     spine band, ``u_bank2`` chain 1           2,163
top     6     ``clk``     southern spine band, ``u_bank3`` chain 0  2,164
top     7     ``clk``     southern spine band, ``u_bank3`` chain 1  2,163
top     8     ``reg_clk`` register port                             75
======= ===== =========== ========================================= ======

Each top chain on ``clk`` holds 965 to 967 top flops and one bank chain. The
``clk`` chains differ by at most one flop, against the limit of 10%.

Two checks are run on the chains. The chain walk follows each chain in a
stage's database from ``scan_in`` to ``scan_out`` and checks its domain, the
coverage, the balance and its last flop (``make check-scan-bank``,
``check-scan-top``, and ``check-scan-fails`` on a bank with a cut chain). The
shift simulation runs the routed netlist with ``scan_en`` high, shifts a random
pattern through every chain and compares 128 bits at each ``scan_out`` after
exactly the chain's length, with its inversion (``make scan-sim-bank``,
``scan-sim-top``, and ``scan-sim-fails`` on a netlist with one scan input tied
low). The top's netlist runs with the bank's netlist for the four banks.


Partitions and budgets
======================

Routing layers
--------------

``rvc_bank`` routes signals and supply up to M5. The top routes up to M7 and
owns M6 and M7 over the banks. One hardened bank is placed four times:

======== =========== ===============================
Instance Orientation Pin edge faces
======== =========== ===============================
u_bank0  R0          south, the north channel
u_bank1  R0          south, the spine
u_bank2  MX          north, the spine
u_bank3  MX          north, the south channel
======== =========== ===============================

Boundary budget
---------------

A bank's inputs arrive 550 ps after the clock edge, and its outputs must reach
its pins 550 ps before the next edge. That leaves the top 550 ps each way for
the wire between the spine and a bank. The far banks are the hard case, about
190 um of wire north or south over the near bank, on M7 with repeaters in the
channel. Inside the bank every input goes straight to a register and every
output leaves one, so 450 ps less the 30 ps uncertainty is ample there. These
budgets stand in the bank's own sign-off file and are revised from placed
timing. Timing is also checked flat across both levels.

Repeater set
------------

A far bank's buses cannot cross its near bank as bare wire, so every bank
carries a set of repeaters for the nets that cross it, and one bank master
serves all four instances. Each bit is one ``BUFx16f`` behind a repeater
wrapper that synthesis keeps, and nothing else. The fields and the tie-off
rule are given in the interface document.

============= ===== ============================================ ======================
Part          Bits  Nets                                         Used in
============= ===== ============================================ ======================
away, far     338   a far bank's command, reset and scan inputs  ``u_bank1``, ``u_bank2``
away, south   41    register acknowledge and read data, ends of  ``u_bank2``, ``u_bank3``
                    top scan chains 0 to 7
toward, far   659   a far bank's response, presence report and   ``u_bank1``, ``u_bank2``
                    scan outputs
toward, south 50    register request, write flag, address and    ``u_bank2``, ``u_bank3``
                    write data, starts of top scan chains 0 to 7
============= ===== ============================================ ======================

The set has 1,088 bits. The top reaches a far bank in two pieces, about 60 um
over the near bank's logic rows to the ``thru_*`` pins and about 95 um over the
macro band and the channel to a repeater in the channel and the far bank's
pins. The register port's ``reg_clk`` flops stay in the south strip, so that
tree crosses no bank, and only the nets to its core side in the spine use the
set. The clock trunks, the scan enable and the two resets from the south strip
cross as single nets and do not use it.

The cell is strong and fixed in the base revision. It drives about 95 um of M7
(about 22 fF), and the ECO cannot upsize a thousand cells. The bank's
constraints give the ``thru_*`` outputs that load and the inputs the slew that
the top delivers, so that the bank's own repair and its timing views see the
real case.

The paths are combinational in the bank and get budgets of their own, in the
same terms as the registered ports (input after the clock edge, output before
the next one):

======= ============ ============= ===================================
Set     Input        Output        Left for the buffer and bank wire
======= ============ ============= ===================================
away    250 ps       550 ps        200 ps
toward  550 ps       250 ps        200 ps
======= ============ ============= ===================================

The top's wire on each side and the buffer fit in the cycle with the far
bank's own 550 ps budget. Each ``-min`` input delay is the top's shortest
wire, so hold repair does not pad these paths. Flat timing checks the whole
path from the spine to a far bank and back.

Bank critical cycles
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycle
     - Time left for logic and wire in the 1,000 ps period
   * - T+2: tag read, tag ECC, compare, way select, data address
     - 702 ps, after 30 ps uncertainty, 218 ps tag access and 50 ps setup at
       the data macros
   * - T+3: data read, line correction, output registers
     - 752 ps, after 30 ps uncertainty and 218 ps data access, less the output
       register's setup

The tag column sits in the middle of the macro band to keep the way-select
fanout to the four data macros short.

Port budgets
------------

The specification's port delays are 350 ps on the west edge, 500 ps on the east
edge and 4 ns on the register port, with a ``BUFx4`` driver and 5 fF load on
every port. Scan ports have 40% of the period in both modes. Every port has a
register next to its pin.

Other targets
-------------

The SLVT share (at most 25% of cells) and the hold-buffer share (at most 10% of
cell area, in each revision) are measured by the project's own scripts at both
levels. Hold into every SRAM and register-file input has 50 ps of margin at
every corner. ``HB1xp67`` to ``HB4xp67`` are allowed for it (one per input
instead of about five ``BUFx2``), the macros' clock pins are on the register
tree, and the base revision repairs macro-input hold with margin for the ECO's
10 ps, so the ECO need not touch these inputs.


Floorplan (estimate)
====================

Every size in this section rests on the pre-synthesis estimate and will be
replaced by the figures of the first synthesis.

Outline
-------

The outline comes from cell area: flops at 0.3645 um2 (the scan flop), other
cells at their average area, plus 15% for the clock tree and repair, over 52% in
a bank and 50% in the top. Before synthesis we take an average of 0.090 um2 for
the other cells.

=============================== ================== ================
Item                            Bank               Top
=============================== ================== ================
flops                           about 3,050        about 5,200
other cells                     about 17,950       about 11,000
cell area with 15%              3,140 um2          3,320 um2
macros                          7,043 um2          2,107 um2
utilization                     52%                50%
area                            19,600 um2         10,850 um2
=============================== ================== ================

The macro areas are from the kit's LEF views: ``fakeram_256x128`` 16.72 x 84 um,
``fakeram_256x64`` 16.72 x 42 um, ``fakeram7_128x64`` 16.72 x 21.6 um and
``fakeregfile_64x64`` 8.36 x 28 um.

A bank is drawn as 125 x 157 um (19,625 um2), full width. The die is 125 x
715 um (89,375 um2). Four banks take 78,500 um2 and leave the top 10,875 um2,
which puts it at 49.9%. The die is 5.7 times as tall as it is wide, against about six in the
specification.

Outline from the first placement
--------------------------------

The first placement showed that the tree and repair grow the cell area far
more than 15%. Port buffers, which a hardened block needs at every port, and
timing repair added about 30% in a bank. In the top, repeaters on the far
banks' buses and port buffers added about 50%, and we allow 6% more there
for the clock tree and hold cells. The flow now derives the outline from the
synthesized netlist with these measured allowances (``FLOORPLAN_GROWTH`` in
each level's flow settings):

=============================== ================== ================
Item                            Bank               Top
=============================== ================== ================
flops at 0.3645 um2             2,395              7,810
other cells                     8,953 at 0.0913    19,858 at 0.0966
cell area                       1,690 um2          4,765 um2
growth allowed                  30%                56%
macros                          7,043 um2          2,107 um2
utilization                     52%                50%
area                            17,770 um2         19,080 um2
drawn                           124.956 x 145.26   124.956 x 734.94
=============================== ================== ================

The die is 124.956 um wide, a whole number of sites, and 5.9 times as tall
as it is wide. With banks of 145.26 um, the same 6 um south strip and 8 um
channels, the spine is about 131 um tall. These figures come from the top
synthesized at 16 recall entries (runs ``top-measured-outline`` and
``bank-measured-outline``); 13 entries shrink the top by about 1%.

The stack below keeps the pre-synthesis heights, which the flow replaces by
the figures above.

Stack
-----

From south to north:

============== ======== =============== ===============================================
Region         Height   From y (um)     Contents
============== ======== =============== ===============================================
south strip    6 um     0               clock root, register port on ``reg_clk`` with its
                                        reset synchronizers, port buffers
u_bank3        157 um   6               far bank, mirrored
channel        8 um     163             repeaters and pins of u_bank3
u_bank2        157 um   171             near bank, mirrored
spine          65 um    328             ports, router, filter, recall engine, buffer
u_bank1        157 um   393             near bank
channel        8 um     550             repeaters and pins of u_bank0
u_bank0        157 um   558             far bank
============== ======== =============== ===============================================

The channels are 8 um against the specification's maximum of 12 um. The spine
is centred at y = 360.5 um, 3 um north of the die's centre.

Most of the top's cells are in the spine, with the west port logic at its west
end, the east port logic at its east end, and the router, presence filter,
recall engine and response unit between them. The writeback buffer stands in
the east half, clear of the east edge, as two rows of register files (five and
four, 28 um tall each, 56 um of the 65 um). In each row neighbours are mirrored
so their pin edges face each other across a gap that holds their hold buffers.
With about 3,000 um2 of cells and the buffer in the spine, the spine alone is
near 63% full (estimate). That local density is the figure the first placement
must check.

Bank
----

The seven macros stand in five columns along the edge away from the pins: four
data macros, and one column holding the check-bit macro and both tag macros
(42 + 21.6 + 21.6 = 85.2 um, about a data macro's height) in the middle.
Neighbouring columns are mirrored so that their pin edges face each other across
common gaps of 12 um. Across the width this needs 5 x 16.72 = 83.6 um of macros,
three 12 um pin gaps and about 1 um at each of the two back-to-back joins, which
makes 121.6 um of the 125 um. The band is about 87 um deep (85.2 um and halos),
which leaves 70 um of rows between it and the pin edge.

About 980 signal pins sit on the spine-facing edge. On M5, one pin every other
track (0.096 um) takes about 94 um of the 125 um edge.

Pins
----

The bus pins sit in the middle half of each long edge (y = 179 to 536 um),
centred on the spine, in ascending bit order from north to south. On the west
edge the order is ``evict``, ``rdreq``, ``rdrsp``, and on the east edge
``snp``, ``wb``. Inside each link the order is valid, ready, header, line.

One pin every other track on M4 (0.096 um) and M6 (0.128 um) gives 18.2 pins per
um. The spine's 65 um holds about 1,185 of the 1,350 west pins. The other 165
are on M6 only, at 7.8 pins per um, because M4 over the near banks belongs to
the banks. They add 21 um. The west pins therefore span about 86 um (y = 317
to 404 um), and each pin beyond the spine needs an M7 track over a near bank.
The 708 east pins take 39 um, all beside the spine.

The south edge carries ``clk``, ``rst_n``, the 78 register-port pins and the 19
scan pins on M5.


Wire over the near bank
=======================

A far bank's buses run on M7 over the near bank to the channel, where their
repeaters and the far bank's pins meet. M7 has a 0.064 um pitch, so 1,953
tracks cross the 125 um width, and about 1,650 remain after the supply straps
(estimate).

==================================================== ==========
Nets over one near bank                              M7 tracks
==================================================== ==========
far bank inputs (command, fill beat, reset, scan)    339
far bank outputs (response, line, status, presence)  about 645
west pins beyond the spine on that side              about 83
clock branch (double width and spacing), scan enable about 6
total                                                about 1,075
==================================================== ==========

That is about 65% of the tracks. With the repeater set these nets no longer
run the whole bank: each meets its near bank's repeater pins, which lie in
three stretches of about 85 um in all, so close to the band the nets need
about 93% of the M7 tracks above those stretches. The top's M7 supply pairs
therefore stand only between the stretches.


Power
=====

Grid
----

A bank has M1 rails, vertical M5 straps that are also its supply pins, and
macro grids down to the SRAMs' M4 supply pins. The top has M6 and M7 straps
over the whole die, joined to the banks' M5 straps. The M7 straps are the
block's supply pins and are fed from the chip grid above.

IR budget
---------

The static drop limit is 3% per rail across both levels, because the drops of
the two levels add. We split it as follows, at the 0.63 V of the slow corner:

========= ====== ======= =================================================
Level     Share  Drop    Measured from
========= ====== ======= =================================================
rvc_bank  1.0%   6.3 mV  its M5 supply pins to its cells and macros
lewis_rvc 2.0%   12.6 mV its M7 supply pins to its cells and the bank pins
total     3.0%   18.9 mV
========= ====== ======= =================================================

The top's share is the larger one, since its grid carries the current of all
four banks and feeds each bank's M5 straps along their whole length (M6
straps over every bank at 10.8 um or closer), and the bank's abstract gives
each strap as touching pin pieces, so that the top takes a bank's current
where it flows.

Macro power
-----------

The IR analysis takes these figures for the macros, with the cells' power from
the workload run's activity:

====================== ===== ============ ============
Macro                  Power In a bank    In the top
====================== ===== ============ ============
``fakeram_256x128``    5 mW  4 (20 mW)
``fakeram_256x64``     3 mW  1 (3 mW)
``fakeram7_128x64``    3 mW  2 (6 mW)
``fakeregfile_64x64``  2 mW               9 (18 mW)
total                        29 mW        18 mW
====================== ===== ============ ============

The macros take 134 mW over the whole block, and a bank's 29 mW is about 46 mA
at 0.63 V.


Verification
============

The testbenches are written from the interface document and check against a
reference model. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. Results
and run records are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Run
     - What it covers
   * - ``lewis_rvc_tb +test=workload``
     - full cache, 1:1 evictions and re-reads, all outputs ready, figure
       ``line_rate_pct`` (target at least 100) and the activity for power
   * - ``lewis_rvc_tb +test=latency``
     - figure ``read_hit_cycles`` (8, limit 11)
   * - ``lewis_rvc_tb +test=streams``
     - read-hit and snoop streams on a full cache, lines per cycle
   * - ``lewis_rvc_tb +test=ordering``
     - eviction against snoop and read of one line in both orders and in one
       cycle, snoop hit followed by a spill to another bank, reads and snoops
       against pending writebacks and held read lines
   * - ``lewis_rvc_tb +test=snoop_order`` (also the second part of
       ``ordering``)
     - a snoop and a read of one held line in one cycle or up to three cycles
       apart, while the snoop waits behind a held snoop of another line or
       behind an unsent eviction with every recall entry taken; the snoop hits
       and the read misses after it
   * - ``lewis_rvc_tb +test=backpressure``
     - ``rdrsp_ready`` low for 1,000 cycles in a read-hit stream, then random,
       ``wb_ready`` random, delivery exactly once
   * - ``lewis_rvc_tb +test=spills``
     - spill count from an empty cache against an eight-way LRU reference,
       no spill after a core reset when fills find the bank at the head of
       the turn order holding two lines of their set, and then 1,024
       evictions into the full sets, each writing back the LRU line of the
       bank in turn, twice for every set and bank
   * - ``lewis_rvc_tb +test=reset_core``
     - ``rst_n`` alone in mid-traffic and across register accesses, a request
       in the first cycle after release, register accesses raised during the
       reset and not acknowledged before the port forwards again
   * - ``lewis_rvc_tb +test=reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, an access in the first ``reg_clk``
       cycle after release
   * - ``lewis_rvc_tb +test=reset_copy`` (also the second part of
       ``reset_core``)
     - a read of ``SCRATCH`` with ``rst_n`` falling at six points inside a
       ``clk`` period, from the request's rise to past the read's cycle; the
       design checks that each retimed reset changes only at an edge of its
       clock
   * - ``lewis_rvc_tb +test=status_reset`` (also the third part of
       ``reset_core``)
     - a read of ``STATUS`` with 11 recall entries holding reads behind a
       held ``rdrsp``, and ``rst_n`` falling at three points inside a
       ``clk`` period, 0 to 27 cycles after the request's rise; it returns 11
       or 0
   * - ``lewis_rvc_tb +test=ecc``
     - single and double errors in evicted lines, on ``rdrsp`` and ``wb`` and
       in the counters, every uncorrectable syndrome with odd parity, every
       nonzero syndrome with even parity, one-bit syndromes with even parity
       alone in one word, lone single errors in the top data bits and check
       byte of every word, and an uncorrectable tag on a fill's LRU victim in
       way 1
   * - ``lewis_rvc_tb +test=duplicate``
     - eviction of a line already held
   * - ``lewis_rvc_tb +test=duplicate_ue`` (also the second part of
       ``duplicate``)
     - two copies of a line, one with a double error, in one bank or in two,
       found by a read or a snoop; ``LINE_UE`` and ``ERR_INFO`` stay clear
   * - ``lewis_rvc_tb +test=registers``
     - register map and handshake
   * - ``lewis_rvc_tb +test=counter_reset`` (also the second part of
       ``registers``)
     - 16 core resets in mid-traffic, with events in the cycles before the
       reset edge, each followed by every register once the block is quiet
   * - ``lewis_rvc_tb +test=random +seed=N``
     - random mix with the scoreboard
   * - ``rvc_bank_tb +test=pairs``
     - every ordered pair of bank commands back to back, with an assertion that
       no macro sees two accesses in one cycle, a hit followed zero to two
       cycles later by a fill to the same set, and both LRU values of every set
   * - ``rvc_bank_tb +test=tag_ecc``
     - tag single and double errors in one way or both, injected through the
       macro model, on hits, misses and spill victims, and line double errors
       in every word
   * - ``rvc_bank_tb +test=posted``
     - posted fill, its compare, write-through fills (same set and other set,
       and a lookup that hits the old posted fill in the new fill's slot), and
       a posted fill that waits behind 40 lookups in a row
   * - ``rvc_bank_tb +test=thru``
     - every bit of both repeater sets, with a walking one and a walking zero
       over each set and 256 random words, with the bank idle. Every other
       run also compares each repeater output with its input in every cycle
   * - ``rvc_bank_tb +test=random``
     - random bank commands against a bank model

Beyond the sign-off checks, the project's own scripts cover the scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels, and the
utilization, SLVT share and hold-buffer share of each level. The macros are
simulated with the project's own models, because the installed ones either OR a
write into the old word, have other ports than their LEF and Liberty views, or
are missing.

Mutants
-------

The sign-off mutant run on this RTL left eight survivors. We added tests for
four of them, and each new check was seen to fail on its mutant with
``+signoff_mutant=N`` in the sign-off's bench build and to pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Test that kills it
   * - 4, ``syndrome[6]`` stuck at 0 in the compare for data bit 37 of
       word 2 in ``u_bank3``
     - ``ecc``: every uncorrectable syndrome with ``p`` = 1 is made in the
       check byte alone. The mutant matches syndrome 108 and flips data bit
       37 of a word that must come back as stored.
   * - 14, ``u_port_core_retime`` output stuck at 1
     - ``reset_core``: the register side never sees the core reset, so an
       access raised during the reset is forwarded at once and acknowledged
       three or four ``reg_clk`` edges after the release. The interface
       holds it back until the fifth edge, so ``reg_ack`` must not rise
       before the sixth.
   * - 31, the limit 71 of ``correctable`` read as 69 in word 6 of
       ``u_bank2``
     - ``ecc``: lines with one single error each, in data bits 56 to 63 or
       the check byte of one word. Errors in data bits 62 and 63 are still
       corrected but no longer counted in ``LINE_CE``.
   * - 101, the report update of ``full`` for bank 0, set 38 enabled in
       every cycle but its own
     - ``spills``: a fill no longer sets the bit, so bank 0 takes a third
       line of set 38 and spills while other banks have room. The bench
       follows the placement rule to send fills to a set whose bank at the
       head of the turn order holds two lines, 382 times over all sets.

The other four cannot be seen at the ports by our reasoning below. The
sign-off's proof did not decide them within its time, so they stay survivors
and are not counted as proved.

* Mutant 9 (``count[0]`` stuck at 0 in ``count == 2'd2`` of the eviction
  buffer) changes nothing, because a push needs ``in_ready`` and a pop needs
  ``head_valid``, so ``count`` only takes 0, 1 and 2, and for those values
  the compare depends on ``count[1]`` alone.
  The later sign-off runs number it 10. ``make mutant-proofs`` (part of
  ``make check``) proves it equivalent in two steps. First, an unbounded
  proof (property-directed reachability) on ``rvc_skid_buffer`` alone shows
  that after a reset ``count`` never reaches 3 and that the mutated compare
  equals the design's in every reachable state, given one rule of the
  environment: a pop only while the head is valid. Second, a SAT proof on
  the top's RTL shows that the top keeps that rule for the eviction buffer
  in every state, with the registers' values free and the banks, memories
  and kit cells as black boxes. Each step fails on its planted case
  (``make mutant-proofs-fails``): without the rule the first finds a pop
  from an empty buffer that wraps the count, and a copy of the router that
  grants an eviction without a valid head breaks the second. Sign-off does
  not read these proofs, so its mutant score still counts the mutant as a
  survivor.
* Mutant 95 (``!rst_n`` stuck at 1 in ``line_enable`` of ``u_bank0``) only
  clocks the line registers in every cycle. They load the line on a hit and
  0 otherwise, and the unmutated enable also writes 0 in the cycle after a
  hit and during reset, so they hold the same values and only the clock
  gate's activity changes.
* Mutants 98 (``fill_here`` of bank 0, set 106 inverted) and 105 (reports
  never applied to ``present`` of bank 0, set 69 after reset) leave a
  presence bit at 1 for a bank that holds no line of the set. That bank gets
  an extra lookup and answers miss. It reads no valid tag, so no tag error
  is counted. The extra command can keep the bank's posted fill waiting,
  which the bank handles without a limit, and the router's posted bank is
  always the bank that took the last fill, which is already last in the turn
  order, so placement and spills do not change either.

The sign-off mutant run on the RTL with the retimed core reset left one
more survivor, 21: the event register of ``SNOOP_HITS`` keeps its value
through a core reset instead of clearing. Since the registers clear at the
same edge as the rest of the core, only an event in the cycle before the
reset edge shows it, as a count of 1 after the reset. ``counter_reset``
kills it. After its resets in mid-traffic it aims ten more core resets on
an idle block, each of which brings one kind of counted event (read hit
with a corrected or an uncorrectable line word, corrected tag, uncorrectable
tag in another bank, duplicate, read miss, snoop hit, snoop miss, eviction,
writeback) to the last edge before the core's reset edge, and it fails with
"bench setup" if a kind's aim was not seen to land. With the same fault
planted in each of the eleven event registers in turn, it fails for every
one, in the simulator and in Verilator from random flop values.

At a release the bank's mutants count only the top's bench. The mutated
module then stands in all four bank instances. Run ``bank-release`` caught
24 of the 30 mutants drawn over all modules and 19 of the 20 in control
logic. Three checks were added for three of the survivors, and run
``release-bench`` (bench and mutants only, since a release run takes no
``--only``) reads 26 of 30 and 20 of 20 for the top's bench alone (86.7% and
100%), and 29 of 30 with the bank's own bench as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Test that kills it
   * - 4, ``lru[75]`` stuck at 0
     - ``spills``: once every set holds two lines in every bank, 1,024
       evictions spill each set twice from each bank, and every writeback
       must carry the older line of the bank in turn. On the second spill of
       set 75 in a bank the mutant gives up the line that the first one
       wrote.
   * - 29, ``syndrome[4]`` stuck at 0 in ``syndrome != '0`` of word 2
     - ``ecc``: one-bit syndromes with ``p`` = 0, each alone in one word of
       its line. The mutant takes syndrome 16 in word 2 for a clean word, so
       the line leaves with ue 0 and ``LINE_UE`` misses it. With errors in
       every word, another word's flag would hide it.
   * - 94 (control), ``victim`` stuck at 0 in ``tag_uncorrectable[victim]``
       of ``hit``
     - ``ecc``: a spill turns each bank's LRU bit of one set to way 1, whose
       tag is then made uncorrectable. Each of the next four fills must drop
       its victim without a writeback. The mutant reads the flag of way 0,
       whose tag the fill did not read and whose last read was clean, and
       spills a line under an address built from the bad tag.

The other four cannot be seen by the top's bench.

* Mutant 7 (reset value of ``pres_count`` read as 2) changes the count only
  while the bank is in reset, when ``pres_valid`` is 0, and the presence
  filter applies a count only with a valid report. The bank's own bench
  checks the bank's outputs during reset and catches it.
* Mutants 20 and 24 (``thru_toward_in`` bits 662 and 674) act in
  ``u_bank3`` and ``u_bank2``, which carry the register crossing. Bit 662 is
  address bit 1, which the register decoder ignores, and bit 674 is write
  data bit 5, inverted in both banks and so restored. The bank's own bench
  catches both.
* Mutant 27 (``!posted_valid`` stuck at 1 in ``spill_possible``) shows only
  when a fill meets a posted fill in its bank and reads both ways of its set
  valid in its slot. The router sends a fill to a bank with a posted fill
  only when the set's full bit is 0, which every fill sets at dispatch and
  only a report after the last fill clears. The set then holds at most one
  line in that bank, the posted fill included, and the commands between
  dispatch and the slot can only clear ways. Neither bench catches it.

Flat timing, skew and reset
---------------------------

``make own-checks`` runs three checks of our own. Flat timing reads the top's
final netlist and parasitics with the bank's linked into all four instances,
one session for each corner and mode, under the top's constraints as sign-off
reads them. The skew check takes the core clock's arrivals from the func
sessions. The reset check simulates the RTL top in four states with the macro
models starting unknown and checks the link readies and valids and
``reg_ack`` at every cycle, through both resets, idle cycles and a few
register accesses, evictions and reads. ``make own-checks-fails`` shows each
failing on a bad input.

The figures below are from run ``own-checks-first``, on the routed top of run
``top-cts-sink-slew`` (16 recall entries) with the routed bank of run
``bank-trunk-name``. Each flat session took 10 to 13 seconds at 4 threads.

=========================  ==========  ==========  ==========  ==========
Flat timing (ps)           SS func     SS shift    FF func     FF shift
=========================  ==========  ==========  ==========  ==========
Setup WNS                  +40.6       +229.6      +262.5      +534.2
Setup across the boundary  +104.0                  +526.8
Setup inside the banks     +40.6                   +311.6
Setup inside the top       +59.6                   +262.5
Hold WNS                   +17.5       +17.5       +6.6        +6.6
Hold across the boundary   +160.4                  +74.8
Hold inside the banks      +43.0                   +16.5
Hold inside the top        +17.5                   +6.6
=========================  ==========  ==========  ==========  ==========

TNS is 0 in every session. The bank's own sign-off read +40.5 ps of setup at
SS and +13.7 ps of hold at FF, and flat timing agrees on setup while the
banks' hold reads 2.8 ps better. The top's hold at FF reads +6.6 ps flat
against +19.8 ps in the flow's final report, which reads its parasitics once
for both corners. On the SS func session, sta read +45.2 ps of setup and
+17.6 ps of hold without the SRAM derate, where the router's timer read
+44.1 and +17.5 ps on the same inputs.

=====================================  ==============  ==============
Clock arrival of ``clk`` (ps)          SS              FF
=====================================  ==============  ==============
Top flops, min to max (mean)           563 to 578      315 to 332
                                       (571.4)         (323.3)
Register files                         638 to 643      358 to 364
Bank flops, all four banks             495 to 553      281 to 319
Bank SRAMs                             566 to 591      316 to 342
Skew in the top's flops                15.2            16.5
Skew in one bank's flops               39.7            18.9
Bank flops minus top flops, means      -42.3 to -59.7  -15.2 to -33.8
Bound                                  62              26
=====================================  ==============  ==============

The skew check fails at FF, where ``u_bank1`` and ``u_bank2`` are clocked
31.1 and 33.8 ps ahead of the top's flops. Hold across the boundary still
holds with 74.8 ps, so those paths rest on their wires and on the top's hold
cells rather than on the flops' clock-to-output. The reset check passed with
899 samples of each of the six outputs, none unknown, and all eight reads
answered.

