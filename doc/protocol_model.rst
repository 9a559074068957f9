=========================
Lewis-RVC protocol models
=========================

The ordering rules of the router, the banks and the recall table are checked in
two small Murphi models before the router and the recall engine are written.
``model/messages.m`` follows the messages between the ports and the units, with
the eviction queue and the recall table, and is checked with two queue
depths. ``model/pipeline.m`` follows the
router, the presence filter and the bank pipelines cycle by cycle, with the
posted fill, and is checked at two sizes. Both are checked with Rumur.
``make model`` builds and runs them outside CI (``model/model.mk``, build folder
``build/model/``) and fails when either finds an error or does not finish.

Both models use the smallest size at which requests collide: three line
addresses in one set and two banks of one way, so that every line can be
displaced by the other two. Lines and banks are scalarsets in the message
model, so Rumur's symmetry reduction counts each state once up to renaming. The rules checked are those of "Lewis-RVC
architecture", sections Organization and units and Pipeline, with the decisions
listed below wherever those sections leave a choice.

The pipeline model is also run with one bank of one way holding two sets, with
two lines in the first set and the third line in the second. A fill can meet a
pending posted fill with a free way only in another set, because in one set the
fill's own full bit stays 1 until its posted write is done. This second run is
the one that reaches write-through fills.

Message model
=============

The model contains:

* the local side, which evicts lines it holds (with new data 0 or 1), reads
  lines it does not hold and fetches lines from the home, and the home, which
  snoops any line,
* the ``evict``, ``rdreq`` and ``snp`` input registers and the queue of
  accepted, unsent evictions (two entries),
* the router: snoops first, then reads and evictions in turn, no snoop or read
  is sent while an accepted eviction of its line is still queued, reads hold
  at most ``ENTRY_COUNT - 2`` entries (one of three), and a snoop is not sent
  while a read of its line holds an entry,
* two banks of one way. A fill may go to either bank, so every placement that
  stale full bits allow is covered, and takes an invalid way before a valid one,
* the recall table (three entries) in allocation order. Every lookup and fill
  takes an entry when it is sent. Bank responses return in the order sent,
  after any delay,
* ``rdrsp`` and ``wb`` with ready chosen freely in every state, except that
  the local side may at any time, while it holds a line, keep ``rdrsp_ready``
  low until one of its evictions has been accepted.

An entry moves through these states:

======================= ====================================================
State                   Meaning
======================= ====================================================
``ISSUED``              bank response on its way
``READ_LINE``           read hit, line waits for ``rdrsp``
``READ_WAIT``           read miss behind a line of its address waiting for ``wb``
``READ_MISS``           read miss, ready to answer
``SNOOP_LINE``          snoop hit, line waits for ``wb``
``SNOOP_WAIT``          snoop miss behind a read line (only with the old rule)
``SNOOP_MISS``          snoop miss, ready to answer
``SPILL_LINE``          capacity spill, line waits for ``wb``
======================= ====================================================

A bank response, a wake-up or a port transfer that an entry's state does not
expect stops the check with an error. The model checks:

* ownership: every line is in exactly one place (the local side, the home, the
  eviction queue, a bank, a bank response or a recall entry),
* data: every copy inside the block, and every line that leaves it, holds the
  latest data written by the local side,
* order: bank responses return in the order sent, ``wb`` and ``rdrsp`` leave in
  allocation order, a read that answers miss finds its line at the home, and a
  snoop answers miss only if its line was not inside the block when the snoop
  transferred or has left since,
* no lookup hits a bank and matches a recall entry at once,
* reads never hold more than their share of entries, and a snoop never meets
  a read line in the table,
* deadlock: from every reachable state the block can drain (no entry, no queued
  eviction, no request waiting, and the local side no longer holding
  ``rdrsp_ready``), and no state has every rule disabled.

The second run has an eviction queue of one entry. With three lines, a full
queue, a local side that holds a line for eviction and a line in the table
can then all occur at once, which the wait of ``rdrsp`` on ``evict`` needs.

Pipeline model
==============

The model advances one clock cycle per step. In each cycle the router sends at
most one request (a lookup, a fill or nothing) and one line may leave the
recall table. Cycles are counted from the cycle in which the router sends the
request:

===== ====================================================================
Cycle Event
===== ====================================================================
I     presence and full bits read, request sent, a fill sets its bits
I+2   slot in each target bank (tag macros), compare with the posted fill
I+3   data array access of that command
I+5   line and presence report at the bank pins
I+6   report applied to the presence and full bits, line in the recall table
===== ====================================================================

The model contains the router's rules for fills (placement by full bits,
write-through into a bank with a posted fill and a free way, spills only to a
bank without a posted fill, no fills to one bank in consecutive cycles, and the
early spill when the only free ways are in the bank of last cycle's fill), its
view of each bank's posted fill, which stays posted until the bank gets a cycle
without a command, the presence and full bits of each set with the report drop
rule, the bank ways, the posted fill and its compare, the posted tag and data
writes, the valid bypass from one slot to the next, and the recall entries.
Lookups are reads or snoops. There are four entries, taken when a request is
sent and freed when its line has left, and reads may hold two of them
(``ENTRY_COUNT - 2``). A read of a line is not sent while another read of it
holds an entry, and a snoop of that line waits as well. Lines leave the recall
table at any time after they reach it.

The router sends an early spill only in a cycle that no lookup can use. The
model has no lookup queue and allows it in any cycle, which includes that
case.

It checks that:

* no lookup skips a bank that holds its line, so no presence bit is a stale 0
  (this holds for every bank that holds a line, and for every fill before its
  slot),
* no data array is accessed twice in one cycle (a slot's tag macros serve
  either its command or the posted tag write, never both),
* no command returns more than one line, so at most one line reaches the spine
  in a cycle,
* a fill that reaches a bank whose posted fill is still waiting finds a free way
  once that posted fill is written (so a write-through fill never spills), a
  posted write never overwrites a valid way, and no line is lost or
  duplicated,
* a full bit of 0 leaves a way free in its bank and set, counting valid ways,
  the posted fill and fills before their slot,
* at most one bank holds a posted fill, and reads hold at most two entries.

The constant ``CLEAR_BYPASS`` set to 0 makes a fill choose its victim from the
valid bits as read in its slot, without the clears of the command one slot
ahead. That variant is not part of ``make model``.

Results
=======

Runs of ``make model`` with four threads:

==================== ============================ ========= =========== ======
Model                Size                         States    Rules fired Time
==================== ============================ ========= =========== ======
messages             3 lines, 2 banks x 1 way,    551,742   2,737,446   21 s
                     3 entries, 2 queued
                     evictions
messages_short_queue as above, 1 queued eviction  495,518   2,374,638   19 s
pipeline             3 lines in 1 set, 2 banks x  2,068,745 5,245,571   48 s
                     1 way, 4 entries
pipeline_sets        3 lines in 2 sets, 1 bank x  494,898   1,286,622   9 s
                     1 way, 4 entries
==================== ============================ ========= =========== ======

No run finds an error. The whole target took 1 min 54 s with the builds, on a
machine shared with other jobs. The log rule stops a run after five minutes
and fails it.

The pipeline model had six entries before. With the read and snoop kinds it
did not finish at six entries (11.3 million states in 320 s, no error up to
then) or at five (8.5 million in 233 s), so we cut it to four. Four entries
still cover a command and a fill six cycles later, which is the far end of the
drop window, but no longer five or six commands in flight at once.

We tried the message model with four lines and the short queue. Its
exploration ended at about 5.1 million states in 160 s, but the drain check did
not finish within five minutes, so it is not part of the target and the new
rules are not shown deadlock-free at that size.

Decisions for the specification
===============================

The models needed the following choices. Each one must be stated in the
specification, and the router and recall engine must follow it.

Router and presence filter
--------------------------

* A report from a command sent in cycle I is dropped for bank b if a fill to
  bank b and the same set was sent in any of the cycles I+1 to I+6, where I+6
  is the cycle in which the report is applied. A fill and a report that update
  the same bits in one cycle are resolved in favour of the fill. Both ends of
  this window are needed (cases 5 and 6 below).
* A fill sets both the presence bit and the full bit of its bank and set to 1
  in the cycle it is sent. The presence read of the next cycle sees it through
  the bypass (case 4).
* A fill goes to a bank whose full bit is 0 in the set, also one with a
  posted fill, which the new fill then writes through (case 9). When every
  full bit is 1 it goes to a bank without a posted fill, and if there is none
  it waits. A bank that took a fill in the previous cycle takes no fill. If
  that bank holds every free way of the set, the fill may spill into a full
  bank without a posted fill, in a cycle that no lookup can use.
* A posted fill waits for a cycle in which its bank gets no command, however
  long lookups keep the bank busy. No lookup is held for it. The router
  considers it written after that cycle, or after a new fill to the bank, and
  at most one bank holds a posted fill.
* A snoop or read is compared, in the cycle it would be sent, with every
  accepted eviction not yet sent, including one accepted in that cycle's edge.
  An eviction accepted after the snoop or read but before it is sent is
  therefore seen as well, which is one of the free outcomes of "Lewis-RVC
  interface", section Requests that meet on one line.
* Snoop priority applies only to a snoop that may be sent. A snoop held behind
  a queued eviction must not stop that eviction or a read of another line
  (case 8).

Banks
-----

* A hit's valid clear, a fill's victim clear and a posted tag write's valid set
  (with its LRU update) must be visible to the compare and victim choice of the
  command in the very next slot. Otherwise a fill sent right after the posted
  write can choose the just-written way as an invalid victim and overwrite it.
* A lookup that matches the posted fill returns it and cancels the posted
  write, so that way stays invalid.
* A fill that meets a pending posted fill writes it in its own slot, the tag in
  the slot and the line in the next cycle, and then takes an invalid way other
  than the one written. The valid set and LRU update of that write are visible
  to the next slot, as for any posted write.

Recall table and ports
----------------------

* Every lookup and every fill takes a recall entry when it is sent, including a
  lookup whose presence bits select no bank. A fill without a spill frees its
  entry when its bank response shows no victim. Every other entry is freed by
  the transfer of its response.
* ``wb`` carries writebacks and snoop responses strictly in allocation order,
  and ``rdrsp`` carries read responses in allocation order.
* A snoop that matches a line waiting for ``wb`` (a spill or an earlier snoop's
  line) answers miss (``hit`` 0) behind it.
* A read that matches a line waiting for ``wb`` answers miss only after that
  line has transferred on ``wb`` (case 2). Until then it holds every later
  read response.
* A snoop is not sent while a read of its line holds an entry, in flight or
  with its response not yet sent on ``rdrsp`` (case 3). It waits at the
  router, and evictions and reads of other lines go ahead of it. It is then
  looked up like any other snoop.
* Reads hold at most ``ENTRIES - 2`` entries, so two are always left to
  evictions and snoops.
* With the two rules above, ``evict`` and ``wb`` never wait for
  ``rdrsp_ready``, so a local side may hold ``rdrsp_ready`` low until it has
  evicted (case 10). ``rdrsp`` can still wait for ``wb_ready``, so the drain
  check needs ``wb_ready`` to be 1 eventually without a transfer on
  ``rdrsp``.
* Under legal input no lookup finds its line both in a bank and in the recall
  table. "The bank hit wins" applies only after an illegal duplicate eviction.

The models assume these input rules: the local side evicts only lines it holds,
reads only lines it does not hold, with at most one read of a line
outstanding, and the home has at most one snoop of a line outstanding.

Counterexamples and testbench cases
===================================

No counterexample was found against the architecture's rules. We then removed
the rules that the models rely on, one at a time, and every such change
failed. Cases 1 to 9 were found with the earlier models, and cases 10 and 11
with the present ones.
Each trace below is one testbench case in ``lewis_rvc_tb +test=ordering``,
``+test=backpressure``, ``+test=streams`` or ``+test=spills``. Cycles are port
transfer cycles with no other traffic, and D1 is data that differs from the
home's copy.

1. Router ignores queued evictions (read answers miss while the line is inside).
   Evict A with D1 in cycle 0 and read A in cycle 1, and again with both in the
   same cycle. The read must hit with D1. The same with ``snp`` A instead of the
   read: the snoop response on ``wb`` must have ``hit`` 1 and D1.
2. Read does not wait for a pending writeback (read answers miss while the line
   is not at the home). Hold ``wb_ready`` at 0. With A parked, send ``snp`` A
   in cycle 0 and ``rdreq`` A in cycle 1. No ``rdrsp`` for A may appear until
   the snoop response for A (``hit`` 1) has transferred on ``wb``, and then it
   is a miss. Repeat with A as a pending spill: fill A's set, evict one more
   line of that set so that A spills, and read A.
3. Snoop does not wait for a read line (snoop answers miss for a line inside).
   Hold ``rdrsp_ready`` at 0. With A parked, send ``rdreq`` A in cycle 0 and
   ``snp`` A in cycle 2. No ``wb`` response for A may appear until A's read
   line has transferred on ``rdrsp``, and then it has ``hit`` 0. The snoop now
   waits at the router, so a spill sent after it must still leave on ``wb``.
4. No presence bypass (lookup skips the bank that holds its line). In an empty
   set, evict A and read A in the same cycle, and read A one cycle after the
   eviction. The read must hit. The model's trace is a fill of A followed in
   the next cycle by a lookup of A.
5. Drop window starts one cycle late (presence 0 while the bank holds a line).
   Bring a set to seven lines so that one bank X holds a single line A and the
   other banks are full. Read A in cycle 0 and evict C into the same set in
   cycle 1, so C goes to X. Read C ten cycles later: it must hit.
6. Drop window ends one cycle early (same failure). As case 5 with the eviction
   of C in cycle 5 after the read of A. The testbench sweeps the distance from
   1 to 6 cycles to cover the whole window.
7. Posted write waiting for a free slot. This case checked the withheld cycle,
   which is gone. A posted write may now wait for any number of lookups, and
   the model finds no fault with that. The test stays: in a full cache, evict
   A and then send five or more reads back to back into sets held in A's bank.
   A must be readable afterwards, and the read stream must lose no cycle.
8. Snoop priority on any waiting snoop (deadlock). With A held by the local
   side, evict A and send ``snp`` A in the next cycle, then evict B. The snoop
   must not block the eviction. It must answer with A (``hit`` 1) and the
   block must keep taking requests. In the model's trace the snoop arrives
   first and the evictions of A and B then fill the queue, and nothing can
   move.
9. Write-through into a full set (a fill writes the posted fill and then
   spills, or overwrites a line). In a full cache, read one line each of sets X
   and Y, wait ten cycles for the full bits, then evict into X, read any held
   line and evict into Y. Repeat over many pairs of sets, so that in about one
   pair in four both free ways are in one bank and the second eviction writes
   the first through. Neither eviction may spill, and every line must be
   readable afterwards. The model's trace, with two banks and two sets and a
   router that lets a write-through fill ignore a full bit of 1, is a fill, a
   lookup and a second fill of the same set to the same bank, which then finds
   no free way. A router that does not set the full bit when it sends a fill
   fails the full-bit check at once.
10. Reads take every entry, or a snoop waits in the table behind a read line
    (deadlock with a local cache that holds ``rdrsp_ready`` low until it has
    evicted). With the snoop waiting in the table, the short-queue run fails in
    3 s after 180,520 states with every rule disabled. A is parked and B is
    held by the local side. The eviction of C takes the queue, a read of A
    hits, a snoop of A waits behind the read line, and a snoop of B answers
    miss behind that snoop on ``wb``. The table is full, C cannot be sent, and
    the local side waits to evict B before it takes A on ``rdrsp``. Reads
    taking every entry need five lines at this size (three reads, a queued
    eviction and the line held for eviction). That run fails in 24 s after
    756,735 states with three read misses in the table and the same wait. With
    two queued evictions and three lines neither old rule can close the loop,
    and the main run with both old rules finds no error (675,448 states). The
    old rules are ``READ_LIMIT`` 3 and ``SNOOP_HOLD`` 0 in the message model.
    The test: hold ``rdrsp_ready``
    at 0, send more read hits than the table holds, and keep offering
    evictions, some into full sets. Each must be accepted within 100 cycles
    and its spill must leave on ``wb``. A snoop of a held read line gets no
    response until that line has left on ``rdrsp`` and then answers miss, and
    a snoop of another line is answered while ``rdrsp_ready`` is still 0.
11. No valid bypass in the bank (a line is read and spilled at once). With
    ``CLEAR_BYPASS`` at 0 the pipeline run fails in 2 s after 143,641 states.
    A goes to bank 0 and B to bank 1, a read of A hits bank 0, and a fill of C
    to bank 0 is sent in the next cycle while every full bit is still 1. The
    fill's slot still sees A valid and spills it, and A also returns on the
    read. The test: in a full cache, read A and in the next cycle evict into
    A's set, over several sets so that the fill meets A's bank. A must appear
    once, on ``rdrsp``, and never on ``wb``.

The first runs of the pipeline model also failed, because its local side could
evict a line again while the first fill of it had not reached its slot. That is
the illegal duplicate eviction, so the model's input now excludes it.

What the models leave out
=========================

* Sets: one set in the first pipeline run, two sets with one bank in the
  second. Report and bypass matching across banks and sets together, and
  requests to different sets in the message model, are not covered. A drop
  compare that ignores the set only drops more reports and leaves stale 1s,
  which is safe. A compare that misses a matching fill is an RTL fault left to
  the testbench.
* Ways: one way per bank in ``make model``, so LRU choice is not exercised
  there. The two-way run above covers it once.
* Duplicate evictions, ECC errors, resets and the register port are not
  modelled. Their outcomes are in "Lewis-RVC interface" and are covered by the
  testbench.
* A second read of a line while the first is outstanding, and a second snoop of
  a line, are excluded by the input rules, so the interface rows for a read
  that meets a read line are not model-checked.
* The message model holds one snoop at its input, so it cannot reach a read
  that would pass a queued snoop of its own line. The router's hold of such a
  read is left to the testbench.
* The message model sends each lookup to every bank and lets bank responses
  take any delay. The pipeline model takes the recall check from the message
  model and frees a line-less entry when its response arrives.
* The drain check shows that draining is always possible. It does not prove
  fairness between reads and evictions, which is left to the round-robin
  arbiter and the throughput runs.
* Table sizes are far below the design's 13 entries. Stalls on a full table
  only remove behaviour from the models, so they do not hide an ordering fault.
  They can hide a deadlock that needs more lines than the model has. The rule
  that reads take every entry shows this, because it fails only with five
  lines, which is past the five-minute limit with the new rules.
* The pipeline model's four entries limit it to four commands in flight, and
  its reads to two.
* The early spill is allowed in any cycle of the model, not only in cycles
  without a lookup. The round-robin preference for free banks without a posted
  fill is not modelled either, so the model allows more placements than the
  router makes.
