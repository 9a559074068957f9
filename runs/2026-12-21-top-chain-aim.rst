Top: bank clock chains aimed by the routed lateness, and one more row pair
==========================================================================

Runs ``top-chain-aim`` (commit ``b2a9a68``) and ``top-allowance`` (commit
``bfb6632``, the layout of record), top level at 8 threads with the bank of
``bank-repeaters``. Figures are the flow's report on the extraction that
sign-off uses, unless named otherwise.

Cause
-----

Each bank's clock pin gets a chain of BUFx4 cells after the tree, for as long
as a cell brings the mean of the bank's flops nearer to the mean of the top's
flops. The chain is chosen on placement estimates. On the routed top of
``top-port-buffers`` every bank's flops came later against the top's flops
than the estimates said, and ``u_bank3`` ended 0.8 ps over its bound at FF:

===========  =============  =============  ==================  ==================
Bank         Estimate, SS   Estimate, FF   Routed, SS          Routed, FF
===========  =============  =============  ==================  ==================
``u_bank0``  -44.5 ps       +2.6 ps        -40.2 ps (+4.3)     +8.9 ps (+6.3)
``u_bank1``  +0.9 ps        +2.7 ps        +17.0 ps (+16.1)    +17.2 ps (+14.5)
``u_bank2``  +3.4 ps        +3.7 ps        +20.2 ps (+16.8)    +19.0 ps (+15.3)
``u_bank3``  +27.0 ps       +0.7 ps        +61.8 ps (+34.8)    +26.8 ps (+26.1)
===========  =============  =============  ==================  ==================

A chain cell is coarse at the far bank's pin (about 33 ps at SS and 15 ps at
FF each), so the error put the pin one part of a cell late.

Fix
---

The lateness of each bank (in brackets above) is now a setting of the top
(``BANK_ROUTED_LATE``), and the chain's choice adds it to the estimate of the
bank's pin. The chains went from 0, 1, 1 and 8 cells to 0, 0, 0 and 6.
Placement is unchanged. Rebuilt twice at 8 threads, the top's DEF came out
identical. Every bank is now within the skew bounds, but the repair's moves
after the tree came out 8.8 um2 larger than before, and the top filled
50.003% of the core that the banks leave: 0.55 um2 of cells over the plan's
50%.

One more row pair
-----------------

The outline's allowance for repair and the tree was 63%, measured on an
earlier top. It is now 63.5%, which adds one row pair (0.54 um) to the core
and leaves the die at 96,356.1 um2 under the 96,400 um2 ceiling; 64% adds
two row pairs and stops the flow at the ceiling. The top was placed again
(``top-allowance``), the chains came out the same (0, 0, 0 and 6 cells), and
every own check passes (``make own-checks``), with the utilization at 49.4%.
Recovering power at global route with 10% of the paths was tried first: the
flow's own step stops with several corners loaded (STA-0103), and the
router's recovery, called without the reports, saved no area and rebuilt 178
cones of logic, so it was taken back.

=========================================  ================  ================  ================
Figure                                     top-port-buffers  top-chain-aim     top-allowance
=========================================  ================  ================  ================
Die (um2)                                  96,288.6          96,288.6          96,356.1
Bank minus top flops, SS (own, worst)      +61.8 u_bank3     -42.0 u_bank0     -32.6 u_bank0
Bank minus top flops, FF (own, worst)      +26.8 u_bank3     +8.2 u_bank0      -13.9 u_bank3
Flat setup at SS, func (own)               +10.2 ps          +22.6 ps          +40.3 ps
Flat hold at FF, func (own)                +11.1 ps          +12.4 ps          +13.2 ps
Setup, flow's final report                 +18.2 ps          +16.6 ps          +30.6 ps
Utilization of the free core (own)         49.96%            50.003%           49.4%
Cell area (um2)                            7,770.3           7,779.1           7,688.7
Hold-buffer share, HB cells                4.4%, 4,838       4.4%, 4,838       3.9%, 4,192
Signal pins over 120 ps, SS / FF           0 / 0             0 / 0             0 / 0
Clock pins over 60 ps, SS / FF             5 / 2 (74.0 ps)   4 / 3 (73.1 ps)   5 / 4 (86.0 ps)
=========================================  ================  ================  ================

The clock pins over 60 ps are the same places as before, the receivers of
the clock's pieces across the banks: the trunk's piece across ``u_bank2``
(``clkbuf_2_0_0_clk/A``, 86.0 ps at SS, on 189 um of wire for a span of
159 um) and across ``u_bank3`` (``clkbuf_1_0_0_clk/A``, 63.9 ps), the branch
to ``u_bank0`` across ``u_bank1`` (67.7 ps at its driver's input, 72.0 ps at
its receiver) and the cell behind ``u_bank0``'s tap (``clkbuf_3_0__f_clk/A``,
73.8 ps). Each piece reads above the 55 ps at which the architecture gives
the bank a clock repeater bit, which is not built.

A trial on the bank that was not kept
-------------------------------------

The bank's SRAM clock trunk is fed by the root net, whose driver stands at
the pin edge, so 136 um of M5 reach the trunk's input (114.7 ps at SS, the
pin that keeps the bank's ECO open). In run ``bank-sram-feed`` a repeater of
the trunk's size stood half way along that wire, and the trunk's nets took
the tree's spacing rule. The trunk's input left sign-off's list of pins over
120 ps, and the SRAMs' clock path became 17 ps (SS) and 12 ps (FF) shorter.
But hold repair then placed 225 more cells (926 hold-inserted cells against
701), two of them on SRAM data inputs with 67 and 77 um of wire, which read
155 and 127 ps at SS, so sign-off's electrical check failed at 120 ps (``signoff
run --only electrical,clocks,slack``: electrical FAIL, clocks and slack
pass, hold +8.0 ps). The change was taken back, since any change to the bank
reopens both levels' sign-off. A wider wire for the trunk is no way out
either: the kit's deck wants each via as wide as the M5 or M7 wire that it
lands on (V4.M5.AUX.2, V6.M7.AUX.2), and the kit has one via size on each
layer.

Not run here
------------

The bank was not rebuilt, so its sign-off of ``clean-checkout-2`` stands.

ECO revision on the new layout
------------------------------

``make eco`` on ``top-chain-aim`` with the two rounds of the earlier ECO
(run ``top-eco-chain-aim``) ended with 98 pins over the tightened limits at
SS, against 16 on ``top-port-buffers``. The first round had left 50 (36 on
wires across a bank, against 8 on the earlier layout), and every second
round tried from it made things worse, because its detailed routing moved
wires that it had not changed:

===============================================  ===========  ===========
Second round on ``top-chain-aim``                Pins after   Router's
                                                              violations
                                                              at start
===============================================  ===========  ===========
none (first round only)                          50
spaced rule from 90 ps (22 nets)                 98           5,133
spaced rule from 85 ps (71 nets)                 163
no spaced rule                                   64
===============================================  ===========  ===========

A first round with the spaced rule from 80 ps (348 nets) left 292 pins and
was stopped. On ``top-allowance`` the first round left 38 pins and a second
(spaced from 90 ps, 8 nets) 46, and it moved the clock trunk's piece across
``u_bank2`` from 86.0 ps to 134.6 ps at ``clkbuf_2_0_0_clk/A``. The top's
ECO now keeps one round (run ``top-eco-allowance``):

=========================================  ==================  ==================
Figure (flow, SS)                          top-eco-spaced      top-eco-allowance
=========================================  ==================  ==================
Base layout                                top-port-buffers    top-allowance
Pins over 90 ps (data) or 60 ps (clock)    175 -> 16           155 -> 38
  on wires across a bank                   71 -> 5             56 -> 19
  drivers over the limit                   53 -> 2             48 -> 8
  bank outputs                             23 -> 4             22 -> 4
  clock pins of the frozen tree            5 -> 5              6 -> 6
Instances changed                          886 of 56,486       736 of 55,781
Setup at SS, flow                          +19.4 ps            +34.6 ps
Hold at FF, flow (10 ps uncertainty)       +2.9 ps             +2.6 ps
=========================================  ==================  ==================

The worst pins are far pins of the repeater set's wires over ``u_bank2``'s
SRAMs (``u_bank2/thru_toward_in[342]``, 117.1 ps) and drivers that the hold
buffers of the round load (``load_slew30681/A``, 104.4 ps). A second slew repair after the round's hold repair, with the HB cells
barred (run ``top-eco-slew-after-hold``), resized only four cells, since the
rest are wires that a cell cannot mend, and left 41 pins; it was not kept.

Sign-off
--------

The top's whole run with ``--record`` on ``top-allowance`` (run
``top-allowance-whole``, ``signoff run signoff/lewis_rvc.toml --record``)
started alone; the ECO's builds, its own checks, its sign-off subset and a
CI rehearsal ran beside it for its first two hours. Its log when this record
was written:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 792 s
   PASS  slack        42 of 42 items passed, 799 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  lvs          7 of 7 items passed, 2002 s
   PASS  drc          3 of 3 items passed, 3179 s
   (25 checks passed, among them bench, coverage, gatesim, mutants, equiv,
   routing and power; clocks, sdc, constrained and exceptions still running)

Its timing reports give setup +33.3 ps at SS (func, into
``u_recall.u_wb_queue.second[2]``) and hold +12.9 ps at FF. The per-port
search makes two passes over the top's 2,085 ports in each mode. The first
took about 85 minutes; the second ran at about 9 ports a minute in the
functional mode and 13 in the shift mode, which projects the run's end
about three hours after this record. The whole search of ``clean-checkout-2``
on the earlier layout took about 130 minutes. Why the second pass runs so
much slower on this layout was not found.

The ECO's run with ``--only`` (run ``top-eco-allowance-subset``, beside the
base run) ends ``SIGNOFF PARTIAL`` with 14 checks passed and electrical open:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 32 pins over; worst u_bank2/thru_toward_in[342] 0.117 ns (at most 0.08946)
         fail slew/func/TT: 12 pins over
         fail slew/func/FF: 9 pins over
   PASS  slack        42 of 42 items passed    setup +30.1 ps at SS, hold +2.6 ps at FF
   PASS  lvs, routing, frozen, equiv, power, ir and 7 more

Not run on the new layouts: drc and the per-port checks of the ECO, its
function checks, and ``signoff run --release`` of the top. ``make
check-handoff-sdc`` ran later on all four folders and passed in both modes
(run ``handoff-sdc-allowance``, ``doc/integration.rst``).
