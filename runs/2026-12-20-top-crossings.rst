Top: tree limits, nets across the banks, register-port fence and scan order
==========================================================================

Run ``top-clock-crossings``, top level, from placement to the final report
with the bank of ``bank-final``, and trials of the tree alone and of global
routing on its databases (``top-cts-trials``, ``top-grt-trials``). The base
is the layout of ``top-final``, built again from commit ``79f4860`` with the
same figures. Figures are the flow's, with slew read on the extraction that
sign-off uses, shares from ``make check-shares-top``, and setup, hold and
skew across the levels from ``make flat-timing`` and ``make
inter-level-skew``. Sign-off itself was not run.

Why the tree was built for 1.6 times its limits
------------------------------------------------

The tree builder reported that no cell kept its slew or load limits in a
tree of fair size, and built the whole tree for 1.6 times them. Its leaves
aimed at 40 ps and reached 63.3 ps at the registers. We built the tree
alone on the placed top, with one input changed at a time:

=========================================  ============  =====================
Tree built with                            Eased limits  Largest register slew
=========================================  ============  =====================
the flow's settings                        yes           63.3 ps
clock wires estimated on the platform's    yes           63.3 ps
layers, or on M4 and M5
no slew limit of its own (SDC's 60 ps)     yes           73.9 ps
no insertion delay of the sinks            yes           63.6 ps
the clock pin moved to the spine's edge    yes           62.2 ps
the banks' clock pins off the clock net    no            40.0 ps
the near banks' pins off                   yes           63.6 ps
the far banks' pins off                    no            40.1 ps
four clk flops in the south strip          yes           60.6 ps
the same four flops off as well            no            40.0 ps
=========================================  ============  =====================

The wire settings change nothing, since the tree prices its trunks by the
layers that it will route them on. The cause is a sink that stands alone
across a bank from the rest of its clock: the far banks' clock pins, in the
channels, or flops in the south strip. Its cluster's parent net has to cross
the bank, where no cell can stand, and no cell keeps the limit over 150 um
of wire, so every limit of the tree is eased.

The far banks' pins now leave the clock net before the tree and hang on it
afterwards (``flow/lewis_rvc/pre_cts.tcl``, ``post_cts.tcl``). The pin of
``u_bank3`` hangs on the trunk in its channel behind a buffer and a delay of
six BUFx4, since the trunk passes there about 280 ps early. The pin of
``u_bank0`` is fed from the trunk's entry into the spine, whose driver is
raised to BUFx24, by one piece across ``u_bank1``. A buffer half way up the
spine would have put the pin 38 ps after its aim at FF. The reset
synchronizers on clk stay in the spine, since in the strip they eased the
tree again.

Nets across a bank
------------------

Each net across a bank is now one piece from a BUFx24 just short of the
bank to a BUFx8 just past it (``flow/lewis_rvc/crossings.tcl``): the clock
trunk over ``u_bank3`` and ``u_bank2``, the branch to ``u_bank0`` over
``u_bank1``, the scan enable and the two reset inputs, which run from the
south edge to their synchronizers in the spine. The register port's nets
are rebuilt the same way after their buffers are taken off, since repair had
led them back and forth across the banks with small cells. The pieces of
the control and clock nets carry five times the least M7 spacing, so that
the wire and its spacing take six tracks, and a hook in ``tools/`` holds
them to the span of their pins.

At six times the spacing a piece took seven tracks, one more than a gcell
of M7 holds after the layer adjustment. Global routing then counted every
gcell of each piece as over capacity (3,354 of 3,444 overflowing edges),
led the pieces in steps between columns and gave up the rule on 28 nets.
At five times the pieces route straight: 148 to 155 um of M7 each, with at
most 11 um of M6. Global routing still gave up the rule on two of them (the
trunk over ``u_bank2`` and a reset piece), which keep it in the database.

Read on sign-off's extraction at SS, with the coupling of each straight
piece at its far end:

================================  =========  ===========  ========  ==========
Piece                             Over       Total C      Coupling  Slew (SS)
================================  =========  ===========  ========  ==========
trunk, strip to channel           u_bank3    14.3 fF      0.2 fF    55.2 ps
trunk, channel to spine           u_bank2    17.3 fF      9.8 fF    80.7 ps
trunk in the spine to the branch  (spine)    17.9 fF      4.6 fF    69.2 ps
branch to ``u_bank0``             u_bank1    17.4 fF      9.8 fF    66.5 ps
scan enable, three pieces         all three  13 to 17 fF  0 to 10   44 to 62 ps
reset inputs, four pieces         two        14 to 17 fF  6 to 10   53 to 72 ps
================================  =========  ===========  ========  ==========

Over ``u_bank3``, where M7 is nearly empty, the trunk meets 60 ps. Over the
near banks the far banks' buses fill M7, and even five-fold spacing leaves
about 10 fF of coupling, which puts the clock pieces at 66 to 81 ps. The
revision's estimate of 52 ps holds for an empty bank only. These are the
three clock pins over 60 ps that remain; the gated leaves of ``u_response``
and the register files' trunks now read under 60 ps.

Register port in the south strip
--------------------------------

Run ``top-clock-slew`` fenced the register port with an inclusive region
over the whole strip and took off the soft blockage that the floorplan lays
there. The placer then filled the strip with logic of the spine (367 cells
against 193), whose nets crossed ``u_bank3`` and ``u_bank2``, and global
routing overflowed. The fence is now exclusive and covers only the middle of
the strip (x = 32 to 93 um), and the rest of the strip keeps its soft
blockage (``flow/lewis_rvc/south_strip.tcl``). It holds every flop on
reg_clk, chain 8 with them, and the 174 cells that serve them alone. The
buffers of the south edge's ports join it after global placement and stand
at their pins before repair (``post_global_place.tcl``); left where the
placer put them, repair buffered the scan enable from its pin up to the
spine and back.

Global routing before the tree left 20 edges over capacity against 18 in the
base, and after the tree 53 against 552. reg_clk's tree now stays in the
strip, with 100 ps of latency at SS against 277 ps, and crosses no bank.

HB cells and hold repair
------------------------

Setup and slew repair took the HB delay cells as plain buffers: 3,384
``rebuffer`` cells, 741 ``load_slew`` cells and 284 port buffers of the base
were HB cells. Every repair of the top now runs setup and hold as two
calls, with the HB cells barred from the first and freed for the second
(``flow/lewis_rvc/hold_repair.tcl``), and the share check counts every HB
cell as a hold buffer (``scripts/check_shares.tcl``). Counted so, the base
held 8,599 hold cells (7.3%).

Setup repair after the tree takes out no buffers. A repair that did was
taken back whole, since it ended 263 ps short on the reset inputs' bound
when timed in full. Without that move it met setup, and at global route the
repair keeps all its moves.

Scan order by clock leaf
------------------------

After the tree each chain is threaded again within each stretch between its
ports and its bank, leaf by leaf (``flow/lewis_rvc/scan_reorder.tcl``).
Shift paths between two leaves fell from 4,206 to 647. The chains keep their
flops, so lengths and balance are as stitched (2,135 to 2,136 on clk). The
chain walk on the final database and the shift simulation of the routed
netlist pass.

=============================  ================  ====================
Hold cells on                  top-final         top-clock-crossings
=============================  ================  ====================
scan inputs                    2,248             302
D pins                         638               512
in front of logic              1,258             995
bank inputs                    46                11
=============================  ================  ====================

Results
-------

=====================================  ===================  ====================
Figure                                 top-final            top-clock-crossings
=====================================  ===================  ====================
Tree built for eased limits            yes                  no
Largest register slew after the tree   63.3 ps              39.9 ps
Hold-buffer share (every HB counted)   7.3% (8,599 cells)   2.0% (1,894 cells)
HB cells                               8,063                1,753
Clock pins over 60 ps, SS / FF         23 / 5               3 / 3
Worst clock slew, SS                   226.3 ps             80.7 ps
Top flops skew, SS / FF                42.6 / 16.4 ps       21.8 / 19.1 ps
reg_clk latency, SS                    277.3 ps             100.3 ps
Setup / hold WNS, flow                 +29.7 / +11.6 ps     +26.3 / +14.8 ps
Flat setup SS / hold FF                +29.3 / +11.6 ps     +31.1 / +13.7 ps
Inter-level skew, worst SS / FF        +39.5 / +52.1 ps     +22.1 / +13.9 ps
Global route, setup / hold             -44.0 / +2.8 ps      +6.5 / +12.9 ps
Edges over capacity, global route      552                  53
Router markers                         0                    0
Signal pins over 120 ps, SS / FF       1,226 / 886          1,414 / 1,099
Utilization / SLVT share               48.7% / 6.0%         49.1% / 4.5%
=====================================  ===================  ====================

The inter-level skew check now passes at both corners (bounds 62 and
26 ps); ``u_bank0`` was 52.1 ps late at FF in the base.

Open
----

* The clock pieces over the near banks read 66 to 81 ps at SS and 61 to
  77 ps at FF. By the revision this is the case in which the bank gains a
  dedicated clock repeater bit.
* Signal pins over 120 ps rose from 1,226 to 1,414 at SS. 64 are receivers
  of the register port's pieces; most of the rest are the far banks'
  buses, whose pieces ran longer, with a median of 13 um of M6 against
  5 um. Why they detour more was not found.
* The reset inputs' bound from the south edge to the synchronizers in the
  spine keeps 16 ps at global route.
* Sign-off was not run; its clock check has not finished on this top.
