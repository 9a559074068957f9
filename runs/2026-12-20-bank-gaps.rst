Bank: room in the SRAM gaps
===========================

Runs ``bank-gaps-low-trunk``, ``bank-gaps-clock-mouth`` and ``bank-gaps``,
bank level, from synthesis to GDS, and the sign-off subset of electrical,
routing, slack and clocks on the result. ``bank-gaps`` is the layout that
stands.

Cause
-----

Every net of an SRAM pin leaves its gap southwards through the mouth, on the
upright layers M3 and M5, because the macros block M1 to M4 and the bank has
no layer above M5 to cross them sideways. The gap's width therefore bounds
the nets it can carry. In run ``bank-trunk-name`` the global placer had also
filled the gaps with logic (218 scan flops and about 1,150 other cells
besides the hold cells in the west gap alone), whose own nets took the same tracks. The router then led nets up
over the macros on M5, along the 0.54 um strip at the die's north edge and
down into the gap, at two to three times their length. We counted the gaps
on the routed DEF with ``scripts/report_gaps.tcl``, run in OpenROAD with
``FLOW_HOME`` and ``CHECK_DEF`` set:

.. code-block:: text

   west   gap 12.51 um:  586 nets through the mouth on  607 M3 and M5 tracks (97%), 1974 cells of which  603 hold cells
   middle gap 15.97 um:  675 nets through the mouth on  776 M3 and M5 tracks (87%), 3091 cells of which  390 hold cells
   east   gap 10.00 um:  267 nets through the mouth on  486 M3 and M5 tracks (55%),  402 cells of which  301 hold cells

The two M4 spacing markers came from the stacked tag column. The lowest pin
of an upper macro (``rd_out[0]``) lies 48 nm above its edge, so the wire that
reaches it runs 48 nm from the M4 obstruction of the abutting macro below,
which is a wide shape and needs 72 nm.

Fix
---

* The east gap faces the core's edge and carries one data macro's 267 nets,
  so it was narrowed from 10 um to 7 um (``MACRO_MIN_GAP``). The shared gaps
  took the width in proportion to their pins, 13.82 um in the west and
  17.65 um in the middle. All three gaps now use about 80% or less of their
  tracks at the mouth.
* Soft blockages over the three pin gaps keep the global placer's logic out.
  Hold cells and the SRAM clock buffers are still legalized into the gap rows
  beside the pins, so the long wire up the gap is driven by the register or
  repeater below the mouth.
* Macros of one column stand 0.096 um apart (``MACRO_STACK_GAP``), and each
  macro's y is a whole number of M4 pitches, which keeps its pins on the M4
  tracks.

The band's order and orientations are unchanged, so the floorplan check
still passes.

.. code-block:: text

   west   gap 13.82 um:  523 nets through the mouth on  672 M3 and M5 tracks (78%),  827 cells of which  500 hold cells
   middle gap 17.65 um:  573 nets through the mouth on  858 M3 and M5 tracks (67%),  798 cells of which  413 hold cells
   east   gap  7.00 um:  267 nets through the mouth on  340 M3 and M5 tracks (79%),  479 cells of which  314 hold cells

Global routing now ends with 4 gcell edges over the adjusted capacity, all
with free tracks, against 318 before, and detailed routing ends clean in
29 s instead of about 12 minutes.

The SRAM clock branch
---------------------

Two runs moved the SRAM clock branch to suit the new gaps, and both were
taken back, so ``flow/scripts/post_cts.tcl`` is unchanged.

* ``bank-gaps-low-trunk`` put the trunk buffer below the band instead of at
  the pins' middle, which lies inside the tag column. The trunk's net then
  climbed three gaps, and the SRAM buffers' inputs read 81 to 123 ps in the
  flow and up to 140 ps at SS in sign-off (5 pins over 120 ps).
* ``bank-gaps-clock-mouth`` also put each SRAM buffer at the mouth of its
  gap. Each BUFx8 then drove the climb to its pin alone, and the SRAM clock
  pins read 123 to 130 ps.

Results
-------

==========================  ===============  ==================  ===============
Figure                      bank-trunk-name  bank-gaps-low-trunk bank-gaps
==========================  ===============  ==================  ===============
Slew pins over, SS          44               5                   0
Worst signal slew, SS       276 ps           under 120 ps        under 120 ps
Router markers              2                0                   0
Setup WNS (sign-off)        +40.5 ps         +36.7 ps            +42.0 ps
Hold WNS (sign-off)         +13.7 ps         +11.4 ps            +14.2 ps
Clock check                 pass             pass                pass
Flow slew violations        61               13                  13
Utilization                 52.7%            52.7%               52.8%
Cells (without taps)        19,011           18,913              18,995
Hold buffers                2,042 (160 um2)  2,398 (192 um2)     2,217 (174 um2)
Detailed routing            11 min 45 s      46 s                29 s
==========================  ===============  ==================  ===============

Utilization and cells are from ``scripts/check_shares.tcl``. In
``bank-gaps-low-trunk`` the 5 pins over at SS are all SRAM buffer inputs,
and its 13 flow violations are the SRAM clock branch.

Sign-off subset on ``bank-gaps`` (``build/so_pd``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row rvc_bank:electrical: remove the row
   PASS  slack        36 of 36 items passed
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row rvc_bank:routing: remove the row
   PASS  clocks       10 of 10 items passed

Both failures are pending rows with nothing left under them, and both rows
are now removed.

Open
----

* Utilization is 52.8% against 52%. Hold repair after global routing adds
  880 BUFx2 and BUFx4, because the platform's ``*xp*`` pattern bars the
  delay cells there. They pad 227 endpoints that still had 3 to 15 ps of
  slack against the 15 ps margin: 543 of them stand at data SRAM inputs and
  233 at scan inputs, which are tied to their flop's data net until the
  chains are stitched. A trial on the ``bank-gaps-low-trunk`` layout freed
  the delay cells for that repair alone. It gave 1,082 HB1xp67 and the same
  area, so it was taken back. The outline's 30% growth allowance is about
  8 points short of the 38% that the routed cells reach.
* The flow's own report still lists 13 clock pins over 60 ps, on the SRAM
  clock branch and its feed: the trunk's input at 92 ps, three second-level
  tree buffers at 83 ps, and the SRAM buffers' inputs at 62 to 67 ps. The
  trunk climbs the middle gap and reaches the west and east gaps along the
  north edge. Sign-off's clock and electrical checks pass.
* Structure, crossings and the rest of sign-off were not run on this
  layout. The bank's views were not written again, so the top still reads
  the views of run ``bank-trunk-name``.
