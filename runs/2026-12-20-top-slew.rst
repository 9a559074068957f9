Top: slew over the banks and the clock leaves
=============================================

Runs ``top-slew-extraction``, ``top-cts-leaf-32`` and ``top-cts-skew-bound``,
top level, on the placed top of the 16-entry RTL. The first reads the routed
layout of ``top-cts-sink-slew`` again. The other two build the clock tree
and route from the placed database. ``top-cts-skew-bound`` was routed to
GDS and stands in ``build/lewis_rvc/final``. The routed picture was not
redrawn.

Why sign-off reads more slew than the flow
------------------------------------------

Sign-off's parasitics, read into the router's timer, give exactly sign-off's
list: 1,039 signal pins over 120 ps at SS, with ``load_slew16816/A`` at
221.6 ps. The flow's own extraction of the same layout gives 142 pins and
135.6 ps at that pin. Corner, limits, port drivers and the timer are
therefore not the cause. The two extractions are.

Both give a net the same total resistance and capacitance. Sign-off's
extractor builds one resistor for each straight piece of wire and puts the
piece's coupling at its far node, while the flow's spreads it along the
wire. For the net into ``load_slew16816``:

=========================  ===============  ===============
Figure                     Flow             Sign-off
=========================  ===============  ===============
Total capacitance          37.8 fF          40.5 fF
Total resistance           2,214 ohm        2,220 ohm
Largest single resistor    50 ohm           1,871 ohm
Coupling at its far end    spread           36.6 fF
Slew at the load (SS)      135.6 ps         221.6 ps
=========================  ===============  ===============

Of the 1,039 pins, 1,036 are fed by a net whose longest piece is M7 over a
bank, half of them longer than 111 um. These are the far banks' buses,
about 1,050 nets across each near bank, and in the median 86% of their
capacitance is coupling to the neighbouring tracks. Two-pin nets with a
piece of 136 um or more read:

======================  =====  ===================  ==================
Coupling                Nets   Sign-off slew (SS)   Flow slew
======================  =====  ===================  ==================
under 15 fF             157    median 70, max 113   median 55, max 85
15 to 20 fF             129    median 100, max 136  median 68, max 108
20 to 30 fF             209    median 131 to 145    median 82 to 90
30 fF and more          112    median 178 to 193    median 106 to 113
======================  =====  ===================  ==================

No cell can stand on a bank, and the drivers are already BUFx16f and
BUFx24. The wire's own resistance times the coupling at its end is about
68 ps, so no buffering or sizing reaches 120 ps on these nets. A piece
across a bank needs both neighbouring tracks free (under about 18 fF), that
is two M7 tracks a net. The die has about 1,716 M7 tracks clear of the
supply straps, and 1,050 nets would need about 2,100. The router also keeps
no M7 wider than the least width (DRT-9973), so a wider rule is no way out.

The flow's final report now extracts the routed top as sign-off does
(``flow/lewis_rvc/extract_routed.tcl``) and reads slew from that
(``report_electrical.tcl``). On the layout of ``top-cts-sink-slew`` its list
of violators is sign-off's, pin for pin, and on ``top-cts-skew-bound`` it
lists 1,042 signal pins where sign-off lists 1,041, with the same worst pin
(``load_slew20723/A`` at 205.1 ps). Sign-off's electrical check does not
count clock pins against 60 ps, so the report counts them on its own.

Clock tree
----------

Clock pins over 60 ps, on estimated wires after the tree, were mostly
registers of the dense arrays under leaves of 32 to 64 registers:

=====================  ======  ==============  ==========
Leaf drives            Leaves  Leaves over 60  Worst
=====================  ======  ==============  ==========
up to 15 registers     38      0               57.8 ps
16 to 31               53      4               75.9 ps
32 to 47               85      25              63.7 ps
48 to 79               51      29              63.9 ps
=====================  ======  ==============  ==========

The tree builder reports that it cannot keep the slew limits in a tree of
fair size and builds for 1.6 times them, so its leaves aim near 64 ps and
not at 40. It also spends skew on timing unless a skew bound is given,
which leaves uneven leaves. On the placed top, with the tree alone and
estimated wires:

===========================  ==================  ============  ============
Tree                         Clock pins over 60  Worst leaf    Top skew
===========================  ==================  ============  ============
stock leaves, no bound       2,688               75.9 ps       38 ps
leaves of 32, no bound       484                 70.7 ps       18 ps
stock leaves, bound 20 ps    881                 84.4 ps       23 ps
leaves of 32, bound 20 ps    36                  57.4 ps       9 ps
===========================  ==================  ============  ============

Both now stand in ``tools/top_cts.mk``. The file is kept apart from
``tools/flow.mk``, whose content every bank stage hashes, so that changing
the top's tree does not rebuild the bank.

The register files' single trunk buffer drove 18 pin buffers over both rows
and read 100 ps at its own output. Each row of files now has its own trunk
(BUFx16f) and each pin a BUFx8, with both cells fixed
(``flow/lewis_rvc/post_cts.tcl``). The pin buffers used to take the nearest
leaf's cell, which with leaves of 32 is as small as BUFx2 and left 198 ps at
the files' pins on a first try.

Six clock nets cross a bank: the root's net over ``u_bank3``, its branch up
over ``u_bank2``, a leaf in the channel north of ``u_bank3`` fed from the
spine, and ``reg_clk``, whose first buffer the tree builder puts in that
channel although all 79 of its registers are in the south strip. These were
given double width and spacing on M7 in ``top-cts-skew-bound``. The router
wrote all six at the least width and spacing instead:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M7 keep the least width and are
   written as taper, without the rule's spacing, ...

Spacing-only rules, such as the tree's own, were kept. The rule on the
crossing nets is now six times the spacing and the least width. From the
extraction rules' coupling table that should leave about 52 ps after a
150 um crossing at sign-off. It has not been routed.

Results
-------

Figures from the flow's reports: after the tree and at global route on
estimated wires, after routing on the extraction that sign-off uses. Hold
after routing is read with that extraction at the fast corner.

=========================  ==================  ==================  ==================
Figure                     top-cts-sink-slew   top-cts-leaf-32     top-cts-skew-bound
=========================  ==================  ==================  ==================
Setup WNS, tree            +8.0 ps             +9.9 ps             +19.8 ps
Setup WNS, global route    +56.2 ps            +66.4 ps            +44.8 ps
Setup WNS, routed          +59.6 ps                                +42.0 ps
Hold WNS, routed           +19.8 ps                                +18.6 ps
Hold cells, routed         7,084               6,102 (global)      7,262
Overflow, global route     50 edges            53 edges            116 edges
Router markers             0                                       0
Clock pins over 60, tree   1,567               1,004               107
Clock pins over 60, routed 1,975                                   76
Worst clock slew, routed   113.2 ps                                116.8 ps
Register-file pins         45 to 47 ps         45 to 46 ps         44 to 45 ps
Signal pins over 120       1,039                                   1,042
Top flops skew (slow)      17 ps               48 ps               26 ps
Top flops latency (slow)   604 to 621 ps       642 to 690 ps       642 to 668 ps
Cells                      55,252                                  55,447
Utilization                51.2%               51.5% (global)      51.6%
=========================  ==================  ==================  ==================

The routed clock and signal counts of ``top-cts-sink-slew`` are from
sign-off's parasitics in the router's timer. On its own extraction the flow
counted 2,976 clock pins and 142 signal pins there, and 1,060 and 156 on
``top-cts-skew-bound``. Routed utilization comes from the share check on
the final DEF, and that at global route from the flow's placed report,
which counts taps too.

Of the 76 clock pins over 60 ps in ``top-cts-skew-bound``, 6 are the
crossing nets' loads (61 to 117 ps, worst ``clkbuf_leaf_0_clk/A``) and 70
are behind the clock gate of ``u_response``: 4 upper buffers at 64 to 70 ps,
2 leaf outputs and 64 registers of ``line_q`` and ``address_q`` at 60.1 to
61.8 ps.

Sign-off subset
---------------

Electrical on ``top-cts-sink-slew`` into ``build/so_elec``, and on
``top-cts-skew-bound`` into ``build/so_elec_leaf32``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 646 s
         fail slew/func/SS: 1039 pins over; worst load_slew16816/A 0.2216 ns (at most 0.12)
         fail slew/func/FF: 777 pins over; worst load_slew16816/A 0.1991 ns (at most 0.12)

   OPEN  electrical   7 of 13 items passed, 340 s
         fail slew/func/SS: 1041 pins over; worst load_slew20723/A 0.2051 ns (at most 0.12)
         fail slew/func/FF: 792 pins over; worst load_slew20723/A 0.1952 ns (at most 0.12)

Clocks on ``top-cts-sink-slew`` into ``build/so_clk`` did not finish, as
noted below. Neither run judged clock pins against 60 ps.

Open
----

* Signal slew across the banks cannot close at sign-off with the present
  floorplan. Either the far banks' buses get more M7 than the die's width
  gives (a change of floorplan or of the bank's interface), or sign-off's
  extraction of long straight pieces is taken as a tool fault with the
  flow's extraction standing in. Neither is decided here.
* The tree still runs at 1.6 times its slew limit, and six of its nets
  cross a bank. The spaced rule on them is not routed yet. The channel's
  leaf and ``reg_clk`` need no crossing at all, which would take a trunk
  with taps of our own.
* The registers under the clock gate of ``u_response`` read up to 1.8 ps
  over 60 ps after routing.
* Hold cells and overflow rose with the skew bound. The banks' pins are now
  reached 22 to 50 ps later at the slow corner than in ``top-cts-sink-slew``.
* Sign-off's clock check was stopped by a 40-minute limit. Its timing at
  the three corners took 10 minutes, and its two single-threaded SS
  sessions that trace every port's paths (``timing/func/SS/audit.tsv`` and
  the same for shift) were still writing after 30.
* Utilization is 51.6% against 50%.
