=========================
Lewis-RVC protocol models
=========================

The ordering rules of the router, the banks and the recall table are checked in
two small Murphi models before the router and the recall engine are written.
``model/messages.m`` follows the messages between the ports and the units, with
the eviction queue and the recall table. ``model/pipeline.m`` follows the
router, the presence filter and the bank pipelines cycle by cycle, with the
posted fill, and is checked at two sizes. Both are checked with Rumur.
``make model`` builds and runs them outside CI (``model/model.mk``, build folder
``build/model/``) and fails when either finds an error or does not finish.

Both models use the smallest size at which requests collide: three line
addresses in one set and two banks of one way, so that every line can be
displaced by the other two. The rules checked are those of "Lewis-RVC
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
* the router: snoops first, then reads and evictions in turn, and no snoop or
  read is sent while an accepted eviction of its line is still queued,
* two banks of one way. A fill may go to either bank, so every placement that
  stale full bits allow is covered, and takes an invalid way before a valid one,
* the recall table (three entries) in allocation order. Every lookup and fill
  takes an entry when it is sent. Bank responses return in the order sent,
  after any delay,
* ``rdrsp`` and ``wb`` with ready chosen freely in every state.

An entry moves through these states:

======================= ====================================================
State                   Meaning
======================= ====================================================
``ISSUED``              bank response on its way
``READ_LINE``           read hit, line waits for ``rdrsp``
``READ_WAIT``           read miss behind a line of its address waiting for ``wb``
``READ_MISS``           read miss, ready to answer
``SNOOP_LINE``          snoop hit, line waits for ``wb``
``SNOOP_WAIT``          snoop miss behind a read line of its address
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
* deadlock: from every reachable state the block can drain (no entry, no queued
  eviction, no request waiting) when the outputs become ready.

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
bank without a posted fill, no fills to one bank in consecutive cycles), its
count of the slots a posted write has waited and the withheld cycle after four,
the presence and full bits of each set with the report drop rule, the bank
ways, the posted fill and its compare, the posted tag and data writes, and the
recall entries (six, taken when a request is sent and freed when its line has
left). Six entries still let the router send to one bank in six cycles running,
which the withheld cycle needs. Lines leave the recall table at any time after
they reach it.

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
* a posted write waits at most five slots, counting its fill's own slot, and a
  bank is withheld for one cycle at a time.

Results
=======

Runs of ``make model`` with four threads:

============== ============================== ============ ============ ========
Model          Size                           States       Rules fired  Time
============== ============================== ============ ============ ========
messages       3 lines, 2 banks x 1 way,      4,490,624    20,143,728   133 s
               3 entries, 2 queued evictions
pipeline       3 lines in 1 set, 2 banks x    3,446,267    16,791,020   115 s
               1 way, 6 entries
pipeline_sets  3 lines in 2 sets, 1 bank x    667,424      3,317,041    18 s
               1 way, 6 entries
============== ============================== ============ ============ ========

Neither model finds an error against the rules as stated with the decisions
below. The whole target took 4 min 46 s. The message model spends about 55 s of
its time on the drain check. The one-set pipeline run has the same state count
as before the write-through rule, as expected, since in one set a fill never
meets a posted fill with a free way.

We also ran the pipeline model once with two ways per bank in one set (full
bits then differ from presence bits): 18,368,216 states in 804 s on three
threads with the write-through rule, the same count as without it, and no
error. Runs with two banks and two sets did not finish, with three lines in 15
minutes on one thread and with four lines in 20 minutes on three threads. These
sizes are past the five-minute limit of ``make model``, so they are not part of
the target.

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
  it waits. It does not spill into a bank that the full bits show to have room
  elsewhere. A bank that took a fill in the previous cycle takes no fill.
* The router counts, for each bank with a posted fill, the cycles after the
  fill in which it sends that bank a lookup. After four such cycles it sends
  that bank no lookup in the next cycle. A lookup that needs the bank waits for
  that cycle, while a fill or a lookup whose presence bits exclude the bank may
  be sent (case 7). A fill to the bank restarts the count.
* The router considers a posted fill written after the first cycle in which it
  sends its bank no command, or a new fill. Its slot then directly follows the
  posted tag write, or is the slot of that write.
* A snoop or read is compared, in the cycle it would be sent, with every
  accepted eviction not yet sent, including one accepted in that cycle's edge.
  An eviction accepted after the snoop or read but before it is sent is
  therefore seen as well, which is one of the free outcomes of "Lewis-RVC
  interface", section Requests that meet on one line.
* Snoop priority applies only to a snoop that may be sent. A snoop held behind
  a queued eviction must not stop that eviction or any read (case 8).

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
* A snoop that matches a read line still inside answers miss only after that
  line has transferred on ``rdrsp`` (case 3). Until then it holds every later
  writeback and snoop response.
* Because of the two rules above, ``wb`` can wait for ``rdrsp_ready`` and
  ``rdrsp`` for ``wb_ready``. The drain check holds only if each ready is
  eventually 1 without depending on a transfer on the other link.
* Under legal input no lookup finds its line both in a bank and in the recall
  table. "The bank hit wins" applies only after an illegal duplicate eviction.

The models assume these input rules: the local side evicts only lines it holds,
reads only lines it does not hold, with at most one read of a line
outstanding, and the home has at most one snoop of a line outstanding.

Counterexamples and testbench cases
===================================

No counterexample was found against the architecture's rules. We then removed
ten of the rules that the models rely on, one at a time, and every such change
failed.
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
   line has transferred on ``rdrsp``, and then it has ``hit`` 0. A spill queued
   behind it on ``wb`` must wait as well.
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
7. No withheld cycle (the posted write waits without bound). In a full cache,
   evict A and then send five or more reads back to back into sets held in A's
   bank. A must be readable afterwards, and the read stream loses one cycle per
   such eviction.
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
* The message model sends each lookup to every bank and lets bank responses
  take any delay. The pipeline model takes the recall check from the message
  model and frees a line-less entry when its response arrives.
* The drain check shows that draining is always possible. It does not prove
  fairness between reads and evictions, which is left to the round-robin
  arbiter and the throughput runs.
* Table sizes are far below the design's 13 entries. Stalls on a full table
  only remove behaviour from the models, so they do not hide an ordering fault.
