Bank: slew in the SRAM gaps
===========================

Runs ``bank-trunk-name``, ``bank-routed-repair-20`` and
``bank-routed-repair-5``, bank level, clock tree to GDS, and the sign-off
subset of slack, electrical, clocks and routing on the result.

SRAM clock trunk
----------------

The whole sign-off of the routed bank could not read its netlist:

.. code-block:: text

   ERROR: Cannot add cell `\sram_clock_trunk' because a signal with the
   same name was already created

The trunk buffer of the SRAM clock branch and the net that it drives were
both named ``sram_clock_trunk``. The net is now ``sram_clock_branch``
(``flow/scripts/post_cts.tcl``). Nothing else in the layout changed. Setup
stays at +40.6 ps and hold at +16.5 ps, with the same two router markers. The structure and
crossings checks that failed on it were not run again here.

Clock arrival in the routed bank, from its extracted parasitics:

================  ================  ================
Sinks             slow              fast
================  ================  ================
Flops             231 to 273 ps     104 to 122 ps
Flops, mean       249 ps            112 ps
SRAM clock pins   304 to 311 ps     138 to 145 ps
================  ================  ================

Cause of the slew misses
------------------------

Most of the pins over 120 ps are the inputs of hold cells beside the data
SRAMs' pins, driven by a repeater where the gap between two facing SRAMs
opens towards the logic. On extracted wires:

=================  ==========  ============  ========  =======
Pin                Straight    Routed wire   Load      Slew
=================  ==========  ============  ========  =======
hold11599/A        50 um       129 um        29.4 fF   261 ps
hold11446/A        57 um       156 um        36.5 fF   242 ps
hold8436/A         56 um       176 um        32.7 fF   232 ps
=================  ==========  ============  ========  =======

The west gap (12.5 um) carries some 590 nets southwards, and its upright
tracks are full, so the router leads these nets round it at two to three
times their length. Even a BUFx4 does not drive 150 um of such wire within
120 ps.

Repair on the routed wires
--------------------------

We tried a repair after detailed routing: extract, run the design repair on
the extracted parasitics, legalize, take the wires off every net whose cells
were added, resized or moved, and route those nets again.

* With 20% of the slew limit in hand the repair added 92 buffers and
  resized 95 cells. The second route of 255 nets in the full gaps left 19
  markers, shorts among them, after 15 minutes, and extraction refused the
  layout.
* With 5% in hand it added 43 buffers and resized 43 cells. The second
  route of 121 nets took ten minutes and closed to the same two markers,
  but the nets that it moved detoured in turn. On its extracted wires 56
  pins stayed over their limit, the worst now 313 ps at
  ``rebuffer4088/A``, and setup and hold read -65 ps and -182 ps.

Both were taken back. The bank stands as routed before, with only the
trunk's net renamed.

Sign-off subset
---------------

Run on ``build/rvc_bank/final`` into ``build/signoff_slew/rvc_bank``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 44 pins over; worst hold11599/A 0.276 ns (at most 0.12)
   PASS  slack        36 of 36 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 2 ... g_tag[0].u_tag_ram.u_macro at 64.093 81.144 um

======================  ===========  ==================  ===============
Figure                  Before       Repair, 5% margin   Kept
======================  ===========  ==================  ===============
Setup WNS               +40.6 ps     -65.1 ps            +40.6 ps
Slew violations         61           56                  61
Worst signal slew       261 ps       313 ps              261 ps
Router markers          2            2                   2
Slew pins over, SS      44                               44
======================  ===========  ==================  ===============

The flow's count of 61 includes 13 clock pins of the SRAM branch at 64 to
71 ps against 60. Sign-off's electrical check lists 44 pins at SS.

Open
----

* The slew misses are not repaired. Their cause is the gaps' upright track
  capacity, and a fix needs room: wider gaps where the buses pass (the die
  width is fixed, so the macro columns would move), or hold cells kept at
  the mouth of the gap, so that a strong driver takes the long wire.
* The two M4 spacing markers at the tag SRAMs' pins remain.
* Structure and crossings were not run again after the renaming.
