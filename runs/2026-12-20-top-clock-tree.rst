Top: clock tree and routing
===========================

Runs ``top-clock-tree-exact-files``, ``top-clock-tree``,
``top-cts-clusters`` and ``top-cts-sink-slew``, top level, from the placed
top to GDS, on the committed RTL (16 recall-table entries). The last one
stands. Each stage leaves its database (``4_cts.odb``, ``5_1_grt.odb``,
``5_route.odb``, ``6_final.odb``) and a DEF, and the final DEF, GDS and
netlist are copied to ``build/lewis_rvc/final``. The routed picture is
``doc/images/lewis_rvc_routed.png``.

Bank views
----------

The bank's views were written from the placed bank with ideal clocks. Their
clock pin carried 440 fF and no insertion delay, so a tree built on them
could not reach the banks early. The views are now written from the routed
bank (``6_final.odb`` and its extracted parasitics), one corner a session,
with the tree propagated. The clock pin now loads 2.4 fF, and the views
carry the bank's clock tree paths:

=========  ====================  ====================  =====================
Corner     min_clock_tree_path   max_clock_tree_path   Mean flop latency
=========  ====================  ====================  =====================
slow       194 ps                285 ps                249 ps
fast       105 ps                153 ps                112 ps
=========  ====================  ====================  =====================

The tree builder balances a bank's pin against max_clock_tree_path, which
in the bank belongs to the SRAMs, the latest sinks (304 to 311 ps at the
slow corner). The bank's flops therefore come out ahead of the top's flops,
as the table below shows.

With the new views the top's synthesis and placement also time the banks'
outputs from their registers. Until the tree is built, the flow gives each
bank's clock pin a latency of -285 ps in the top's constraints, which is
where the tree will put it. The latency is removed before the tree is built
(``flow/lewis_rvc/pre_cts.tcl``) and never reaches sign-off.

Clock tree
----------

The register files' clock pins (``rclk`` and ``wclk``, 18 pins) are taken
off the clock net before the tree is built and hung on a branch of their own
afterwards, as in the bank. Clock wires are estimated on M6 and M7
(``flow/lewis_rvc/wire_rc.tcl``). The root buffer (BUFx16f) stands in the
south strip beside the clock pin, and the upper levels of the tree carry a
double-spacing rule. The trunk's topology is the tree builder's own, not
the hand-placed M7 trunk of the plan.

The first run placed the register files exactly where ``macros.tcl`` put
them. Global routing then stopped:

.. code-block:: text

   No access point for u_wb_buffer.g_slice[0].u_ram.u_macro/rdata_out[0]
   (fakeregfile_64x64). 1092 pins have none

Their M4 pins lay between tracks. The register files are now left to the
macro placement command to put on the tracks, which moves them by less than
a track. The banks keep their exact places, since their pins were drawn on
the bank's own tracks.

A trial with leaves of at most 20 sinks and a buffer every 50 um
(``top-cts-clusters``) spread the top's flops over 108 ps instead of 31 ps
and left more clock pins over 60 ps (5,563 against 4,293), so it was taken
back.

With the stock arguments the tree builder reported that it could not keep
the 60 ps limit in a tree of fair size and built for 1.6 times it. After
routing, 5,041 clock pins were over 60 ps at the slow corner. The tree now
gets a slew limit of 50 ps of its own at the register pins and on its nets
(``top-cts-sink-slew``). Its leaves then aim at 40 ps, and the clock pins
over 60 ps fell to 2,976.

Results
-------

Setup and hold come from the flow's reports: the clock tree on estimated
wires, global route on its routes, and the routed figures from the
extracted parasitics of the final report.

=====================  ============  ============  ============  ============
Figure                 Stock tree    Slew limit    Slew limit    Slew limit
                       (routed)      (tree)        (global)      (routed)
=====================  ============  ============  ============  ============
Setup WNS              +66.6 ps      +8.0 ps       +56.2 ps      +59.6 ps
Setup TNS              0             0             0             0
Hold WNS (fast)        +19.1 ps      +15.1 ps      met           +19.8 ps
Hold repair cells      6,774         2,980         7,084         7,084
Overflow                                           28
Router markers         0                                         0
Clock pins over 60 ps  5,041                                     2,976
Signal pins over 120   181                                       142
Top flops skew (slow)  36 ps         16 ps                       17 ps
Cells                  54,162                                    55,252
Utilization            51.0%                                     51.7%
=====================  ============  ============  ============  ============

Before the tree, the placed top read -30.2 ps of setup and its global route
-119.0 ps, with an overflow of 100. Global routing after the tree began
with 28 overflowing edges and ended, after its repairs, with 50 gcell edges
over the adjusted capacity, all with free tracks. Cells are counted without
taps and fill, and utilization counts cells, taps and register files over
the core outside the banks.

In the routed top, hold repair added 7,084 cells (591 um2, 7.7% of the cell
area), and SLVT cells are 2.3% of the cells. The worst clock slew is 114 ps
at the inputs of the register files' branch buffers
(``sram_clock_buffer_16/A``), and the worst signal slew 148 ps at
``load_slew19732/A``.

Clock arrival in the routed top, from the extracted parasitics. A bank's
flops are reached at its pin's arrival plus the bank's mean register
latency.

======================  ================  ================
Sinks                   slow              fast
======================  ================  ================
Top flops (clk)         604 to 621 ps     292 to 308 ps
Top flops, mean         614 ps            300 ps
Bank clock pins         306 to 323 ps     155 to 176 ps
Bank flops, mean        555 to 572 ps     267 to 288 ps
Register files          682 to 688 ps     334 to 339 ps
Top flops (reg_clk)     225 to 227 ps     122 to 123 ps
======================  ================  ================

Sign-off subset
---------------

Slack, electrical, clocks and routing were run on ``build/lewis_rvc/final``
into ``build/signoff_top/lewis_rvc``. The banks are timed by their views:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1039 pins over; worst load_slew16816/A 0.2216 ns (at most 0.12)
         fail slew/func/FF: 777 pins over; worst load_slew16816/A 0.1991 ns (at most 0.12)
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed

The clocks check had not finished when this was written.

Sign-off finds far more signal pins over 120 ps than the flow's final
report (1,039 against 142 at SS), 1,020 of them on pins of the repeaters
that placement and repair put on long nets.

Open
----

* Clock slew. The tree builder still builds for more than the limit, and
  2,976 clock pins are over 60 ps at the slow corner. The register files'
  branch reads 114 ps at its buffers' inputs, where one trunk buffer drives
  18 buffers across both rows.
* The banks' flops are 42 to 59 ps ahead of the top's flops at the slow
  corner and 12 to 33 ps at the fast corner, because the tree balances the
  banks' pins against their SRAMs' latency. The register files are 68 to
  74 ps behind at the slow corner.
* Signal slew. The flow's report has 142 pins over 120 ps, and sign-off
  1,039 at SS. The two extractions were not compared.
* Utilization is 51.7% against 50%. It was 49.0% before the banks' routed
  views, which time the banks' outputs later before the tree.
* The pre-tree latency of 285 ps stands in the constraints as a number and
  must follow the bank's view.
* The table's figures are the flow's own. Its final report reads the
  parasitics once for both corners, so its fast-corner hold is an
  estimate. Of sign-off, only slack, electrical, clocks and routing were
  run, and the top is timed there by the banks' views, not flat.
