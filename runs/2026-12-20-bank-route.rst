Bank: clock tree and routing
============================

Runs ``bank-route-leaf-clocks``, ``bank-route-sram-buffers``,
``bank-route-sram-branch``, ``bank-route-slew-margin``,
``bank-route-strong-trunk`` and ``bank-route-gr-slew-margin``, bank level,
from synthesis to GDS. Each stage leaves its database (``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb``) and a DEF, and the final
DEF, GDS and netlist are copied to ``build/rvc_bank/final``.

Global route
------------

The first global route stopped on congestion:

.. code-block:: text

   589 nets must cross the edge of the area from (16.5, 61.0) to (30.2, 145.3) um,
   but at these settings the router counts 488 tracks across it
   4.1% of the die is above 100%

The two western data SRAMs face each other across a 12.5 um gap, and every
write and read bit of both leaves it southwards. The bank now holds back 10%
of each layer in global routing instead of the platform's 25%
(``flow/rvc_bank/fastroute.tcl``). Global routing then passes with 4.9% of
the die above capacity, and detailed routing ends with two M4 spacing
markers at the tag SRAMs' pins.

SRAM clocks
-----------

The SRAM clock pins are taken off the clock net before the tree is built
(``detach_sram_clocks.tcl``) and joined to the register tree afterwards
(``post_cts.tcl``). Three ways of joining them were tried:

* On the leaf net of the nearest register. The data SRAMs' clock pins lie
  40 to 90 um from any register, and the routed report showed them clocked
  late: ``381.65 source latency g_data[0].u_data_ram.u_macro/clk`` against
  197.03 ps at the registers. Hold repair took 2,798 buffers, and setup
  missed by 22.9 ps.
* A buffer beside each pin, fed from the net above the nearest leaf. The
  SRAMs came 63 ps after the registers, and the feed net broke the 60 ps
  clock slew limit (127 ps).
* A trunk buffer at the middle of the SRAM pins, fed one level higher, and a
  buffer beside each pin. Setup met with 40.6 ps and hold repair took 1,291
  buffers. The branch still reads 65 to 71 ps of slew.

A further run kept a fifth of the slew limit in hand during repair
(``SLEW_MARGIN = 20``) and buffered the long clock nets after the branch was
built. It changed the placement, and one write-data net into
``g_data[0].u_data_ram.u_macro`` detoured in the SRAM gap (74 fF, 1.1 ns of
slew), which cost 197.9 ps of setup. Both settings were taken back. Another
run made the trunk the tree's strongest buffer (BUFx24) and put it beside the
branch buffer, to shorten its feed. The long trunk net then slowed the
SRAM buffers' inputs to 105 to 113 ps, so that was taken back as well, and
the branch run stands as the bank's layout. A last run kept the fifth of
the slew limit only in the repair on global routes; it ended with 54 slew
violations (worst 290 ps) against 62 (279 ps), so the detours are not
foreseen there either, and it was taken back.

Clock wires are estimated on M5 (``flow/rvc_bank/wire_rc.tcl``). Hold is
repaired with a 15 ps margin at the fast corner, with HB1xp67 to HB4xp67
free for that repair alone.

Results
-------

=====================  ===========  ============  ============
Figure (routed)        Leaf net     Pin buffers   Branch
=====================  ===========  ============  ============
Setup WNS              -22.9 ps     -8.7 ps       +40.6 ps
Setup TNS              -2441.1 ps   -21.7 ps      0
Hold WNS               +10.0 ps     +8.3 ps       +16.5 ps
Hold buffers (tree)    2,798        1,486         1,291
Slew violations        139          47            62
Router markers         2            2             2
Cells (without taps)   19,996       19,276        19,011
Utilization            53.7%        53.3%         53.2%
=====================  ===========  ============  ============

Sign-off's slack, electrical and clocks checks were run on the routed DEF
of the branch run. Slack passes in both modes at every corner (setup
+22.7 ps, hold +13.7 ps), and so do the clock checks. Electrical fails on
slew:

.. code-block:: text

   fail slew/func/SS: 44 pins over; worst hold11599/A 0.276 ns (at most 0.12)

In the routed bank the hold-repair instances take 6.8% of the cell area
(2,042 instances, 160 um2), under the 10% limit, and SLVT cells are 8.1% of
the cells.

Open
----

* Signal nets through the SRAM gaps break the 120 ps slew limit after
  routing, most of them into hold buffers at the SRAM inputs. The SRAM
  clock branch reads 65 to 71 ps at the slow corner, over the flow's 60 ps,
  though sign-off's clock check passes.
* Two M4 spacing markers remain at the tag SRAMs' pins.
* The table's figures come from the flow's own final report, which reads
  the parasitics once for all corners. Of sign-off, only slack, electrical
  and clocks were run.
* The SRAM timing views are typical only, so all SRAM figures are
  estimates.
