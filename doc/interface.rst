===================
Lewis-RVC interface
===================

Lewis-RVC is a victim cache of 1,024 lines (64 KB of data) for dirty lines that
the local caches evict and that are homed on another socket. It parks each line
it receives on the eviction link, returns it to a read request of the same line,
gives it up to a snoop from the home socket, and writes it back when it needs
the room. The mesh stop is on the west edge and the link controller on the east
edge. A register port on its own clock gives counters and error capture.

The block is exclusive of the local caches. A read hit or a snoop hit removes
the line. A line leaves the block once: on ``rdrsp`` as a read hit, on ``wb``
as a snoop hit, or on ``wb`` as a writeback when its set is full. Only a core
reset or an uncorrectable tag error loses a line.

This document gives everything that is seen at the ports of ``lewis_rvc``. The
organization behind it is in the block plan.


Ports
=====

Every port except the clocks, resets and scan ports belongs to one clock. Inputs
are sampled at the rising edge of their clock, and outputs change only after
it. Every input and output is registered inside the block, so no combinational
path runs from an input to an output, and each ``*_ready`` output comes straight
from a flop.

West edge (mesh stop)
---------------------

============== ========= ===== ===== =========================================
Name           Direction Width Clock Meaning
============== ========= ===== ===== =========================================
evict_valid    in        1     clk   an eviction is offered
evict_ready    out       1     clk   the block can take an eviction
evict_hdr      in        64    clk   eviction header (line, home, state, dirty)
evict_line     in        576   clk   evicted line with its check bytes
rdreq_valid    in        1     clk   a read request is offered
rdreq_ready    out       1     clk   the block can take a read request
rdreq_hdr      in        64    clk   read header (line, id)
rdrsp_valid    out       1     clk   a read response is offered
rdrsp_ready    in        1     clk   the mesh stop can take a read response
rdrsp_hdr      out       64    clk   read response header
rdrsp_line     out       576   clk   line of a read hit
============== ========= ===== ===== =========================================

East edge (link controller)
---------------------------

============== ========= ===== ===== =========================================
Name           Direction Width Clock Meaning
============== ========= ===== ===== =========================================
snp_valid      in        1     clk   a snoop is offered
snp_ready      out       1     clk   the block can take a snoop
snp_hdr        in        64    clk   snoop header (line, id)
wb_valid       out       1     clk   a writeback or snoop response is offered
wb_ready       in        1     clk   the link controller can take it
wb_hdr         out       64    clk   writeback or snoop response header
wb_line        out       576   clk   line of a writeback or a snoop hit
============== ========= ===== ===== =========================================

South edge (clock, reset, registers, scan)
------------------------------------------

============== ========= ===== ======= =======================================
Name           Direction Width Clock   Meaning
============== ========= ===== ======= =======================================
clk            in        1             core clock, 1.0 GHz
rst_n          in        1     async   core reset, active low
reg_clk        in        1             register port clock, 100 MHz,
                                       asynchronous to ``clk``
reg_rst_n      in        1     async   register port reset, active low
reg_req        in        1     reg_clk access request (four-phase)
reg_ack        out       1     reg_clk access acknowledge
reg_we         in        1     reg_clk 1 write, 0 read
reg_addr       in        8     reg_clk byte address
reg_wdata      in        32    reg_clk write data
reg_rdata      out       32    reg_clk read data, valid while ``reg_ack``
                                       is 1 after a read
scan_en        in        1             scan shift enable, 0 in functional mode
scan_in        in        9             scan chain inputs
scan_out       out       9             scan chain outputs
============== ========= ===== ======= =======================================

Both resets are asserted asynchronously and released through a reset
synchronizer in their own domain. Each must stay low for at least four cycles
of its own clock, with that clock running.

In functional mode ``scan_en`` is 0, ``scan_in`` is ignored and ``scan_out`` has
no defined value. In shift mode ``scan_en`` is 1 and both clocks run at 10 ns.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``reg_clk``. Chain ``k``
runs from ``scan_in[k]`` to ``scan_out[k]``. Top chains ``2b`` and ``2b+1``
pass through the two chains of ``u_bank<b>``. Chain lengths are those of the
netlist after scan insertion.


Transfers
=========

Every link is a valid/ready link. A transfer happens at a rising edge of
``clk`` at which both ``valid`` and ``ready`` are 1. The sender raises
``valid`` without waiting for ``ready``. Once ``valid`` is 1 it stays 1, with
the header and line unchanged, until the transfer. The block keeps this rule on
``rdrsp`` and ``wb``, and the environment must keep it on ``evict``, ``rdreq``
and ``snp``. A ready may rise or fall in any cycle, whether or not ``valid`` is
1. The header and line have no defined value while ``valid`` is 0.

Each link carries at most one transfer per cycle. The three request links may
all transfer in the same cycle. The block takes requests into its pipeline at
one per cycle in total, so requests that arrive faster wait in the input
registers and the readies fall.

When requests wait on more than one request link, snoops go first and reads and
evictions take turns. A stream of one snoop every cycle therefore holds reads
and evictions back for as long as it lasts.


Link header
===========

Every link has the same 64-bit header layout.

======= ======= ===============================================================
Bits    Field   Meaning
======= ======= ===============================================================
[39:0]  line    line address, physical address bits [45:6]. Set index is
                ``line[6:0]``, tag is ``line[39:7]``
[41:40] home    home socket of the line
[43:42] state   coherence state code, stored and returned unchanged
[44]    dirty   dirty bit, stored and returned unchanged
[47:45] spare   zero
[55:48] id      identifier of a read or snoop, echoed in its response.
                Zero in a writeback
[56]    hit     the response carries a line
[57]    ue      the carried line has an uncorrectable error, or the lookup
                found more than one copy
[58]    kind    ``wb`` only: 0 writeback, 1 snoop response. Zero on ``rdrsp``
[63:59] spare   zero
======= ======= ===============================================================

On the request links the block reads only these fields and ignores every other
bit:

* ``evict_hdr``: line, home, state, dirty.
* ``rdreq_hdr`` and ``snp_hdr``: line, id.

The responses are built as follows. Spare bits are always 0.

=================== ============== ====== =========== === ========= ====
Response            line           id     home, state hit ue        kind
                                          dirty
=================== ============== ====== =========== === ========= ====
``rdrsp`` hit       request's      echoed stored      1   see below 0
``rdrsp`` miss      request's      echoed 0           0   0         0
``wb`` writeback    spilled line   0      stored      1   see below 0
``wb`` snoop hit    snoop's        echoed stored      1   see below 1
``wb`` snoop miss   snoop's        echoed 0           0   0         1
=================== ============== ====== =========== === ========= ====

"Stored" means the values that came with the eviction of that line. The line
field of a writeback is the address of the line written back, which the
environment has not asked for. The ``*_line`` output of a response with hit 0
has no defined value, and stays unchanged until the transfer.

As an example, a read of line ``0x12_3456_789A`` with id ``0x5C`` has the header
``0x005C_0012_3456_789A``. If that line was evicted with home 1, state 2 and
dirty 1 (header ``0x0000_1912_3456_789A``), the read hit returns
``0x015C_1912_3456_789A``. A snoop with the same line and id that misses is
answered with ``0x045C_0012_3456_789A``.


Line format and code
====================

A line is 576 bits in eight words of 72 bits. Word ``k`` (0 to 7) is
``line[72k+71:72k]``, with its data in ``[72k+63:72k]`` and its check byte in
``[72k+71:72k+64]``. The block stores and returns the data bits as they come
and gives no meaning to byte order inside a word. The line encoder
``rvc_ecc_line_encode``, which the block itself does not use, takes data word
``k`` from ``data[64k+63:64k]`` of its 512 data bits.

Each word is an extended Hamming SEC-DED (72,64) code word. Data bit ``j``
(0 to 63) has the code ``code(j)``, which is the ``j``-th entry, counting from
0, of the ascending list of integers from 3 upward that are not powers of two::

    code(0..7)   = 3, 5, 6, 7, 9, 10, 11, 12
    code(8..63)  = 13, 14, 15, 17, ..., 31, 33, ..., 63, 65, ..., 71

The check byte ``c[7:0]`` is computed as:

* ``c[i]`` for ``i`` = 0 to 6 is the XOR of every data bit ``j`` whose
  ``code(j)`` has bit ``i`` set.
* ``c[7]`` is the XOR of all 64 data bits and ``c[6:0]``, so every 72-bit code
  word has even parity.

Check bytes for some data words:

======================= ==========
Data [63:0]             Check byte
======================= ==========
``0x0000000000000000``  ``0x00``
``0x0000000000000001``  ``0x83``
``0x8000000000000000``  ``0xC7``
``0xFFFFFFFFFFFFFFFF``  ``0xFF``
``0x0123456789ABCDEF``  ``0x9C``
``0xDEADBEEFCAFEF00D``  ``0xB8``
======================= ==========

A word is decoded with the syndrome ``s[6:0]``, the recomputed ``c[6:0]`` XOR
the stored ``c[6:0]``, and ``p``, the XOR of all 72 stored bits.

=========== =================== =========================================
``p``       ``s``               Result
=========== =================== =========================================
0           0                   no error
1           0                   single error in ``c[7]``, corrected
1           ``2^i``             single error in ``c[i]``, corrected
1           ``code(j)``         single error in data bit ``j``, corrected
1           any other value     uncorrectable
0           not 0               double error, uncorrectable
=========== =================== =========================================

Lines are not checked on the way in. Each line is decoded when a bank reads it
out, so the block returns every word either as a correct code word (corrected
where needed, data and check byte) or, when the word is uncorrectable, exactly
as it was stored.

Tag code
--------

The tag code is internal to the banks. It is given here because the bank
testbench injects tag errors, and because tag errors show in the counters. A tag
word in a tag macro holds:

======== ================================================================
Bits     Content
======== ================================================================
[32:0]   tag, ``line[39:7]``
[37:33]  ``{dirty, state[1:0], home[1:0]}``, header bits [44:40]
[44:38]  check bits ``c[6:0]``
[63:45]  zero, not covered by the code
======== ================================================================

The code has the same construction over the 38 data bits ``[37:0]``, with the
codes 3, 5, 6, 7, 9, ..., 44 (the first 38 entries of the same list). ``c[5:0]``
are the Hamming bits and ``c[6]`` is the XOR of the 38 data bits and ``c[5:0]``.
Decoding follows the table above with ``s[5:0]``, over the 45 bits ``[44:0]``.

For line ``0x12_3456_789A`` with home 1, state 2 and dirty 1 the tag is
``0x2468_ACF1``, the set is ``0x1A``, the 38 data bits are ``0x32_2468_ACF1``,
the check bits are ``0x6B`` and the tag word is ``0x0000_1AF2_2468_ACF1``.


Normal operation
================

Evictions
---------

An eviction parks the line in the set given by ``line[6:0]``. The block does not
look the line up first, because a line it holds is never also in a local cache.
Each set holds eight lines. If the set is full, one line of that set is written
back on ``wb`` (a capacity spill, kind 0). Which line of a full set is written
back is not fixed.

A set is treated as full only when the block's record says all eight ways are
used. That record can lag a fill or a hit by a few cycles, so two evictions to
one set transferred within 16 cycles of each other or while an output link is
held back, or an eviction within 16 cycles after a read or snoop hit in its
set, can cause a spill while a way of the set is still free.

An eviction can also spill while its set has a free way when every free way of
the set is in the bank that took the eviction sent one cycle earlier, and no
read or snoop can be taken in that cycle. The block then places it in another
bank at once rather than wait a cycle. When a read or snoop can be taken, it is
taken, and the eviction follows one cycle later into the free way. Evictions
offered back to back into sets that each have a free way are therefore taken at
one per cycle, wherever the free ways are.

Apart from these two cases, evictions into a cache that has seen no reads or
snoops give the same spill count as an eight-way set-associative cache with 128
sets.

Banks that can take a fill are chosen in turn, starting after the bank that
took the previous fill. After a core reset the first fill goes to bank 0, so
fills into an empty cache, each to a set with room in every bank, go to banks
0, 1, 2, 3, 0 and so on. The bank appears only in ``ERR_INFO``.

Reads and snoops
----------------

A read request that finds its line returns it on ``rdrsp`` with hit 1 and
removes it from the block. A read that does not find it returns hit 0. A snoop
behaves the same way on ``wb`` with kind 1.

Latency
-------

Latency is counted in rising edges of ``clk`` between the request's transfer
and its response's transfer, with the response link ready. A request is
uncontended when no other request has transferred in the same cycle or the
previous 16 cycles and every output link is ready.

======================== =========================== =======================
Request                  Uncontended latency         Limit
======================== =========================== =======================
read hit                 8                           11 (the specification's)
read miss                not fixed                   11
snoop, hit or miss       not fixed                   16
writeback of a spill     not fixed                   16 from its eviction
======================== =========================== =======================

The read hit figure is exact. If ``rdreq`` transfers at edge ``n`` and the read
hits, ``rdrsp_valid`` is 1 for it from just after edge ``n+7``, and the response
transfers at edge ``n+8``. The other rows are bounds for a testbench to check.

Throughput
----------

With ``rdrsp_ready`` and ``wb_ready`` held at 1, the block takes one request per
cycle in total over ``evict``, ``rdreq`` and ``snp``. This holds for a full
cache with each of the following:

* evictions and reads of parked lines in a 1:1 mix, every read a hit (figure
  ``line_rate_pct`` of at least 100 over at least 2,000 cycles,
  ``lewis_rvc_tb +test=workload``),
* evictions and read hits in alternating groups of any length, such as 8
  evictions followed by 8 reads,
* a stream of read hits, and a stream of snoops (``lewis_rvc_tb +test=streams``),
* a stream of evictions into sets that each have a free way, wherever those
  free ways lie, and such evictions alternating with read hits.

A parked line is written into its bank's arrays in a later free cycle, and
until then a read or snoop finds it all the same. This never makes the block
refuse or delay a request.

Each output link carries at most one response per cycle, and the banks return
at most one line per cycle.

Outputs held back
-----------------

``rdrsp_ready`` and ``wb_ready`` may stay low for any time. No request, line or
response is lost or repeated. A read line waits inside the block while
``rdrsp`` is held back, and a writeback or snoop line while ``wb`` is. The block
has 13 recall entries (register ``STATUS`` shows how many are in use). Reads
use at most 11 of them, so with ``rdrsp_ready`` held low the block takes 13
reads, 11 into recall entries and two into its input buffer, and then
``rdreq_ready`` falls while evictions and snoops go on.

The block guarantees that progress on ``evict`` and ``wb`` never depends on
``rdrsp_ready``. With ``rdrsp_ready`` held low, evictions are still taken, their
writebacks still leave on ``wb``, and snoops of other lines are still answered.
The one exception is a snoop of a line whose read has been taken and whose read
response has not yet transferred on ``rdrsp``. That snoop waits until the read
response has transferred (see "Requests that meet on one line" below), and
later snoops wait behind it because snoop responses keep their order.

A read can wait for a line to leave on ``wb`` (see below), so the environment
must not hold ``wb_ready`` low until an ``rdrsp`` transfer happens.


Order
=====

Order on the output links
-------------------------

* ``rdrsp``: responses leave in the order in which their read requests
  transferred.
* ``wb``: writebacks and snoop responses leave in the order in which the block
  took their requests into its pipeline. Snoop responses keep the order of their
  snoops, and writebacks keep the order of the evictions that caused them.
* The interleaving of writebacks with snoop responses is free, apart from the
  same-line rules below.
* There is no order between ``rdrsp`` and ``wb``, apart from the same-line
  rules below.

Requests that meet on one line
------------------------------

The block compares every read and snoop with the evictions it has taken but not
yet passed to a bank, with the lines in its banks, and with the lines that have
left a bank but not yet the block. The outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Eviction of line X, then a read or snoop of X in a later cycle
     - The read or snoop sees the line. It hits and returns the line. If X was
       written back as a spill before the lookup, the outcome is the one for a
       pending writeback below.
   * - Eviction of X and a read or snoop of X transferred in the same cycle
     - As if the eviction came first. The read or snoop sees the line.
   * - Read or snoop of X, then an eviction of X in a later cycle
     - Free. Either the read or snoop hits and the line is not parked, or it
       misses and the line stays parked. A testbench accepts both, and checks
       that the line leaves once.
   * - Snoop and read of X transferred in the same cycle, X held
     - The snoop goes first and hits. The read then meets the snoop's line
       waiting to leave, as below, and answers miss after the snoop response
       has transferred.
   * - Read of X transferred before a snoop of X, X held
     - Free. Whichever the block takes first hits, and the other answers miss
       by the rules below.
   * - Snoop of X transferred before a read of X, X held
     - The snoop hits, and the read answers miss after the snoop response.
   * - Snoop of X while X waits to leave on ``wb`` (a writeback, or the line of
       an earlier snoop hit)
     - The snoop answers miss (hit 0), after that line on ``wb``.
   * - Read of X while X waits to leave on ``wb``
     - The read waits until the line has transferred on ``wb``, then answers
       miss.
   * - Snoop of X while a read of X has been taken and its response has not
       transferred on ``rdrsp`` (a read in flight, or a read line held back)
     - The snoop waits until that read response has transferred on ``rdrsp``,
       then is looked up, and answers miss unless X has been parked again
       since. A read of X taken after the snoop waits behind it. Reads of
       other lines and evictions are not held by it.
   * - Read of X while X waits to leave on ``rdrsp``
     - The read answers miss. Its response follows the earlier read's line on
       ``rdrsp``.
   * - A lookup finds X in a bank and also waiting to leave the block
     - The bank copy wins. The request hits with the bank's line and does not
       wait. This happens only after an illegal eviction (next section).
   * - An eviction spills X while a read or snoop of X is in flight
     - X leaves exactly once. Either the lookup hits it, or X is written back
       and the lookup answers by the pending writeback rules above.

Duplicate eviction
------------------

An eviction of a line that the block already holds, in a bank or waiting to
leave, is illegal input. The block does not check for it and keeps both copies.
The outcome is:

* A copy that is waiting to leave the block leaves as it would have.
* Each copy in a bank leaves on its own as a writeback, or in the response of a
  lookup that finds only that copy.
* A lookup that finds more than one copy in the banks returns one response with
  hit 1 and ue 1, removes every copy it found, and adds one to ``DUPLICATES``.
  The returned line data and the home, state and dirty fields have no defined
  value. The header's line field is the request's line address, as always.
* A duplicate is not counted in ``LINE_UE`` and is not captured in
  ``ERR_INFO``.


Errors
======

Line errors
-----------

Every line that leaves on ``rdrsp`` or ``wb`` has been decoded by the bank that
held it.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Error in a stored line
     - Response
     - Registers
   * - single error in one or more words
     - words corrected, ue 0
     - ``LINE_CE`` + 1
   * - double error, or an uncorrectable syndrome, in one or more words
     - uncorrectable words as stored, other words corrected, ue 1
     - ``LINE_UE`` + 1, error captured
   * - both kinds in one line
     - as above, ue 1
     - both counters + 1, error captured

A line with ue 1 still has hit 1 and still leaves the block. Counters count
responses, not words.

Tag errors
----------

Each lookup decodes the tags of the valid ways it reads, and each fill decodes
the tag of a valid victim. Tags of invalid ways are not checked.

* A single error is corrected and the corrected tag is used. The bank reports
  it, and ``TAG_CE`` adds one for each bank response that reports it. The tag
  macro is not rewritten, so every later lookup that reads that tag counts it
  again.
* A double error (or an uncorrectable syndrome) makes the tag unusable. The way
  is dropped without a writeback, so its line is lost. It is never a hit, the
  response header shows no error, and ``TAG_UE`` adds one for each bank response
  that reports it. A lookup that drops both ways of a set counts once. The error
  is captured, with the request's line address (only its set bits are those of
  the lost line).

Error capture
-------------

``ERR_LINE`` and ``ERR_INFO`` hold the first uncorrectable error, line or tag,
since ``ERR_INFO`` was last written. A write to ``ERR_INFO`` clears both, and
the next uncorrectable error is then captured. While ``ERR_INFO[31]`` is 0,
``ERR_LINE`` and the other bits of ``ERR_INFO`` read 0. When errors are found
in the same cycle in more than one bank, one of them is captured. For a line
error the address is that of the line carried (the request's line, or the
spilled line).


Registers
=========

The registers are in the core domain and take their reset values on
``rst_n``. ``reg_addr`` is a byte address, and the requester uses multiples of
four. Every address not listed reads 0 and ignores writes. Reads have no side
effects.

======== ============ ===================== ====================================
Address  Name         Access                Content
======== ============ ===================== ====================================
0x00     ID           read only             ``0x5256_4301``
0x04     SCRATCH      read and write        32 bits, reset 0
0x08     STATUS       read only             [4:0] recall entries in use (0 to
                                            13), [31:5] zero
0x10     READ_HITS    read, a write clears  reads answered with hit 1
0x14     READ_MISSES  read, a write clears  reads answered with hit 0
0x18     SNOOP_HITS   read, a write clears  snoops answered with hit 1
0x1C     SNOOP_MISSES read, a write clears  snoops answered with hit 0
0x20     EVICTIONS    read, a write clears  evictions transferred
0x24     WRITEBACKS   read, a write clears  capacity spills sent on ``wb``
0x28     LINE_CE      read, a write clears  responses with a corrected line word
0x2C     LINE_UE      read, a write clears  responses with an uncorrectable line
                                            word
0x30     TAG_CE       read, a write clears  bank responses with a corrected tag
0x34     TAG_UE       read, a write clears  bank responses that dropped a way
0x38     DUPLICATES   read, a write clears  lookups that found more than one
                                            copy
0x40     ERR_LINE     read only             line address [31:0] of the captured
                                            error
0x44     ERR_INFO     read, a write clears  [7:0] line address [39:32], [9:8]
                                            bank, [10] 1 tag, 0 line, [31]
                                            valid, other bits zero
======== ============ ===================== ====================================

The counters are 32 bits wide and saturate at ``0xFFFF_FFFF``. A write to a
counter sets it to 0 whatever the write data. An event in the same core cycle
as the clearing write may or may not be counted. A counter is exact when the
block is quiet, that is when no request has transferred for 32 cycles and every
response has transferred.

Register port handshake
-----------------------

The register port uses a four-phase handshake on ``reg_clk``.

===== ================================================= ==========================================
Phase Requester                                         Block
===== ================================================= ==========================================
1     raises ``reg_req`` with ``reg_we``, ``reg_addr``  performs the access in the core domain
      and ``reg_wdata`` set, and holds all four steady
2                                                       raises ``reg_ack``, with ``reg_rdata``
                                                        valid after a read
3     drops ``reg_req`` after it sees ``reg_ack`` at 1
4                                                       drops ``reg_ack`` after it sees
                                                        ``reg_req`` at 0
===== ================================================= ==========================================

``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay steady while ``reg_req`` is
1. The requester raises ``reg_req`` again only once ``reg_ack`` is 0.
``reg_rdata`` holds the read data for as long as ``reg_ack`` is 1, and has no
defined value after a write or while ``reg_ack`` is 0.

Both edges of ``reg_ack`` cross two synchronizers, so their timing is given as
bounds. With both domains out of reset, ``reg_ack`` rises no later than 8
``reg_clk`` cycles plus 16 ``clk`` cycles after the first ``reg_clk`` edge at
which ``reg_req`` is sampled at 1, and falls within the same bound after the
first edge at which ``reg_req`` is sampled at 0. After a reset the bound counts
from the later of that edge and the rise of ``rst_n`` or ``reg_rst_n``.


Resets
======

The two resets are independent. A reset of one domain alone never stops the
other domain.

Core reset
----------

While ``rst_n`` is asserted:

* ``evict_ready``, ``rdreq_ready``, ``snp_ready``, ``rdrsp_valid`` and
  ``wb_valid`` are 0, from the third rising edge of ``clk`` counted from the
  first one at least 1 ns after ``rst_n`` falls (the third or the fourth edge
  after the fall) until they rise again after the release. At power-up, with
  ``rst_n`` low from the start, they are 0 from the third rising edge of
  ``clk`` and have no defined value before it.
* Every request that has transferred and whose response has not transferred is
  dropped, and every line held is lost. A request transferred at that edge is
  dropped too. A response transferred at that edge was complete and correct.
* The registers return to their reset values, all at one rising edge of
  ``clk``.

After ``rst_n`` rises the cache is empty: every read and snoop misses, and no
line parked before the reset ever appears on ``wb``. Until new traffic or
writes change them, the counters, ``STATUS`` and ``SCRATCH`` read 0 and
``ERR_INFO[31]`` is 0.

The synchronized release is the rising edge of ``clk`` at which the core's
retimed reset releases, the fourth or fifth edge at which ``rst_n`` is sampled
at 1. The banks leave reset a few cycles later, because their reset is pipelined.
No input ready rises before the banks are out of reset, and each of
``evict_ready``, ``rdreq_ready`` and ``snp_ready`` rises within 16 cycles of the
synchronized release. A testbench can therefore check that every input ready is
0 up to and including the fourth edge at which ``rst_n`` is sampled at 1, and
has been 1 by the twenty-first such edge. A request offered from the first cycle
after ``rst_n`` rises transfers when its ready rises and is served normally.

The register port stops forwarding new accesses to the core from the third
rising edge of ``reg_clk`` counted from the first one at least 1 ns after
``rst_n`` falls, and forwards them again from the fifth (at most the sixth)
edge at which ``rst_n`` is sampled at 1. An access that was forwarded before
that third edge waits in the core domain. An access whose ``reg_req`` is first
sampled at 1 after that third edge and before the release is held back, so its
``reg_ack`` rises no earlier than the sixth edge at which ``rst_n`` is sampled
at 1.

During a core reset the register port keeps running:

* An access that the core performed before the reset completes. ``reg_ack``
  rises with that access's data, even while the core is still in reset.
* An access that the core has not yet performed waits. The core performs it
  in the first cycle after the synchronized release, and ``reg_ack`` then rises
  with the data of that performed access.
* ``reg_ack`` never rises for an access that was not performed, and
  ``reg_rdata`` is never unknown while ``reg_ack`` is 1.

So a write to ``SCRATCH`` stepped across a core reset leaves ``SCRATCH`` at
either 0 (performed before the reset) or the written value (performed after),
and a read returns either the value before the reset or the value after it.

Register port reset
-------------------

While ``reg_rst_n`` is asserted:

* ``reg_ack`` is 0, from the first rising edge of ``reg_clk`` at least 1 ns
  after ``reg_rst_n`` falls (the first or the second edge).
* The core side of the register crossing is cleared from the third rising edge
  of ``clk`` counted from the first one at least 1 ns after ``reg_rst_n``
  falls, and runs again from the fifth (at most the sixth) edge of ``clk`` at
  which ``reg_rst_n`` is sampled at 1.
* ``reg_req`` is ignored.
* An access in progress is abandoned. A write in progress may or may not have
  taken effect. The requester starts again after the reset with a new access.
* The core keeps running. Traffic, counters and the other registers are not
  affected.

An access whose ``reg_req`` is 1 in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is performed as a new access, within the handshake bound.

After either reset, ``reg_ack``, every ``*_valid`` and every ``*_ready`` output
has a known value (0 or 1) in a four-state simulation. The headers, lines and
``reg_rdata`` may be unknown while their valid or acknowledge is 0.


Bank repeater ports
===================

Every bank partition (``rvc_bank``) carries a set of repeaters for nets of the
top that cross it. These ports are inside ``lewis_rvc``, and they are given
here because the bank testbench drives them and the top connects them by the
rules below.

================ ========= ===== ==============================================
Name             Direction Width Meaning
================ ========= ===== ==============================================
thru_away_in     in        379   nets heading away from the spine
thru_away_out    out       379   ``thru_away_in``, one buffer per bit
thru_toward_in   in        709   nets heading towards the spine
thru_toward_out  out       709   ``thru_toward_in``, one buffer per bit
thru_clock_in    in        1     the top's ``clk`` on its way across the bank
thru_clock_out   out       1     ``thru_clock_in``, through one buffer
================ ========= ===== ==============================================

Each output bit is its input bit of the same index, through one buffer, with
no register and no logic. The paths are combinational, so they belong to no
clock of the bank, and the bank times the clock repeater bit
(``thru_clock_*``) as an away bit.

Away fields (``thru_away_*``):

========= ================== =================================================
Bits      Field              Carries
========= ================== =================================================
[0]       far ``cmd_valid``  the far bank's command
[1]       far ``cmd_fill``
[41:2]    far ``cmd_line``
[46:42]   far ``cmd_meta``
[334:47]  far ``cmd_data``
[335]     far ``rst_n``      the far bank's copy of the core reset
[337:336] far ``scan_in``    the far bank's scan chain inputs
[338]     register ack       the register port's acknowledge, spine to south
[370:339] register rdata     the held read data, spine to south
[378:371] top ``scan_out``   top chains 0 to 7, towards ``scan_out[7:0]``
========= ================== =================================================

Toward fields (``thru_toward_*``):

========= ================== =================================================
Bits      Field              Carries
========= ================== =================================================
[0]       far ``rsp_valid``  the far bank's response
[1]       far ``rsp_hit``
[65:2]    far ``rsp_hdr``
[641:66]  far ``rsp_line``
[646:642] far ``rsp_status``
[647]     far ``pres_valid`` the far bank's presence report
[654:648] far ``pres_set``
[656:655] far ``pres_count``
[658:657] far ``scan_out``   the far bank's scan chain outputs
[659]     register request   the register port's request, south to spine
[660]     register write     the held write flag
[668:661] register address   the held address
[700:669] register wdata     the held write data
[708:701] top ``scan_in``    top chains 0 to 7, from ``scan_in[7:0]``
========= ================== =================================================

The far fields ([337:0] away, [658:0] toward) carry a far bank's ports across
its near bank, and the south fields carry the register crossing and the scan
nets between the south edge and the spine.

============ ============================ =====================================
Instance     Far fields                   South fields
============ ============================ =====================================
``u_bank0``  unused                       unused
``u_bank1``  ports of ``u_bank0``         unused
``u_bank2``  ports of ``u_bank3``         second crossing, next to the spine
``u_bank3``  unused                       first crossing, next to the south
                                          edge
============ ============================ =====================================

The top's ``clk`` reaches the core's registers, ``u_bank1`` and ``u_bank2``
through the clock repeater bits of ``u_bank3`` and ``u_bank2``, and ``u_bank0``
through that of ``u_bank1``. ``u_bank3`` takes its clock between its own bit and
that of ``u_bank2``. The bit of ``u_bank0`` is unused.

The top ties every input bit that it does not use to 0 and leaves the matching
output open, so no input floats. The RTL also ties the scan inputs of the set,
which are the far banks' ``scan_in`` at the near bank's
``thru_away_in[337:336]`` and the ends of top chains 0 to 7 at ``u_bank2``
``thru_away_in[378:371]``. The chains are stitched after placement, which
drives these inputs from the last flop of each chain and starts chain ``k``
from ``u_bank2`` ``thru_toward_out[701+k]``. The far banks' ``scan_out`` enter
``thru_toward_in[658:657]`` of the near bank, whose outputs stay open in the
RTL. Chain 8 does not cross a bank.
