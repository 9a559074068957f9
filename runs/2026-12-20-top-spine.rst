Top: the core's logic in the spine, the die under its ceiling
==============================================================

Runs ``top-outline`` to ``top-port-buffers``, top level with the bank of
``bank-repeaters`` (rebuilt at its 4 threads, with a DEF, LEF and Liberty
identical to that run's), top at 8 threads. Figures are the flow's report on
the extraction that sign-off uses, unless named otherwise. The layout of
record is ``top-port-buffers`` (commit ``a6ffeb0``).

Outline
-------

The outline rule gave 96,288.6 um2 for the built set, but the core then grew
by five row pairs (2.7 um) until the top's M6 strap pairs at their fixed
offset of 2.7 um cleared the pin edges of the two northern banks, which put
the die at 96,626.0 um2, over the locked ceiling of 96,400 um2. The pairs'
offset is now chosen in row pairs from 2.7 um so that they clear all four
banks' pin edges (3.24 um here), and the core keeps the rule's height. The
die is 124.956 x 770.58 um (96,288.6 um2), and the outline stops if it
would exceed the ceiling.

Cells outside the spine
-----------------------

Sign-off's 76 slew violations of ``top-repeaters`` were all on nets that
ran the whole height of ``u_bank2`` or ``u_bank3``: the register port's read
data flops, parts of the register decode and the reset and scan links
stood in the channel between the two banks or in the south strip, and repair
drove each net across a bank with a BUFx12f or BUFx16f. Global placement put
those cells over the banks, and legalization moved them to the nearest rows,
in the channel. The fixes, each judged on a full run:

- A soft blockage over each channel during global placement. Detailed
  placement in this flow keeps out of a soft blockage too (a crossing
  receiver placed in the northern channel was legalized 175 um away into the
  spine), so the blockages are removed after global placement.
- After global placement every cell outside the spine is moved into it,
  except the fence, the flops of the south clock domains, the buffers of the
  south ports and the tie cells. A first version kept cells whose pins lay
  nearer the strip in the strip; that left 91 nets across a bank, and when
  every such net was made a piece, the pieces' receivers read up to 181 ps
  without the spacing rule and up to 415 ps with it, because the global
  router detoured the crowded spaced pieces (450 um for a crossing of
  160 um). With every core cell in the spine no signal net crosses a bank
  outside the repeater set and the control pieces.
- The fence takes the inverters whose loads are ``u_bank3``'s repeater
  inputs. Left out, they found no room beside the fence.
- A control net's piece needs the crossing driver (BUFx24). The receiver
  of the piece below (a BUFx8) had taken the scan enable on across
  ``u_bank2`` to 28 loads at 184 ps. A pin on a bank's far edge now counts as
  beyond the bank, which makes the scan enable of ``u_bank3`` a piece too.
- ``reg_clk`` gets a root buffer at its pin (the five first tree buffers hung
  on the port read 64 ps), and BUFx12 joins the clock buffer sizing steps.
- The setup repair sizes every cell together at its end and left INVx1
  drivers on CKINVDCx20 inputs (171 ps). Slew is repaired again after it.
- Every signal port meets a buffer before logic. Placement's port buffering
  had left ``rdrsp_ready`` on two gates, and sign-off's port check failed it
  in ``top-slew-repair`` once hold repair no longer put a buffer there; 18
  ports get one after the tree.

Clock skew between the levels
-----------------------------

``u_bank0``'s branch across ``u_bank1`` starts at the trunk's first net in
the spine, the earliest point there, and takes about 160 ps at SS. Its flops
came 31 ps after the top's at FF (bound 26 ps, ``make inter-level-skew`` on
``top-spine``). The rest of the spine's tree now waits one BUFx4 behind that
tap, and the other banks' pins are balanced to it by the existing delay
chains: ``u_bank0`` comes 41 ps before the top at SS and 7.5 ps after it at
FF.

Supply drop
-----------

Each register file gets an M7 pair over its middle from its own grid, made
supply pins after the grid is built, since the macro grid makes none. The
die's pairs that pass over a file are cut there by the grid generator.

Results
-------

=============================================  ===============  ===============  ================
Figure                                         top-repeaters    top-spine        top-port-buffers
=============================================  ===============  ===============  ================
Die (um2)                                      96,626.0         96,288.6         96,288.6
Signal pins over 120 ps, SS / FF               76 (sign-off)    0 / 0            0 / 0
Clock pins over 60 ps, SS / FF                 13 / 4           4 / 2            5 / 2
Worst clock pin, SS                            82.6 ps          78.8 ps          74.0 ps
Clock skew of clk, SS / FF                     63 / 48 ps       23 / 17 ps       23 / 17 ps
Nets with a piece over a bank above 100 um     3                1                0
Inter-level skew, worst SS / FF (own)          +102.5 / +77.8   +54.5 / +31.0    +61.8 / +26.8
Flat setup SS / hold FF (own)                  +9.6 / +11.9     +24.5 / +11.3    +10.2 / +11.1
Top cells, utilization (own)                   54,968, 48.6%    56,214, 49.8%    56,473, 50.0%
Router markers                                 0                0                0
=============================================  ===============  ===============  ================

Intermediate runs: ``top-channels`` (soft blockages and the first move):
28 signal pins over 120 ps, 15 clock pins over 60 ps; ``top-signal-pieces``
(pieces without spacing on 86 nets): 21 and 5; ``top-spaced-pieces``: 29
and 13, with detours; ``top-tap-delay`` (the spine's wait behind
``u_bank0``'s tap): 5 and 5, on the INVx1 drivers; ``top-slew-repair``: 0
and 5, inter-level skew +58.3 ps (SS) and +23.5 ps (FF), flat setup
+30.8 ps, which then failed sign-off's port check on ``rdrsp_ready``.

In ``top-port-buffers`` ``u_bank3``'s flops come 26.8 ps after the top's at
FF, 0.8 ps over the bound. Its clock pin's delay chain is chosen on
placement estimates, and the routed extraction is about 33 ps (SS) and
19 ps (FF) faster than those in the top's tree, while the chain of cells
keeps its delay.

The crossing clock pieces still read 63.4 to 74.0 ps, above the
architecture's 55 ps, so the condition for a clock repeater bit in the bank
is met. The bit is not built.

ECO of the layout of record
---------------------------

``make eco`` on ``top-port-buffers`` at 4 threads (run ``top-eco-spine``), with
the bank's ECO of ``bank-eco``, which the rebuilt bank reproduced exactly.
Before the round the top read 175 pins over the tightened limits (90 ps on
data, 60 ps on clocks) on the flow's report, 71 of them on wires across a
bank; the script resized 412 cells and added buffers, 831 of 56,486
instances in all (1.47%), and left 81 (61 across a bank, mostly the pieces
from the fixed channel repeaters to the near banks' repeater inputs). The
equivalence checker proved the ECO netlist equal to the base netlist.

==========================================  ===============  ===============
Figure, top                                 before the ECO   after the ECO
==========================================  ===============  ===============
Setup at SS (sign-off subset)               +18.2 ps (flow)  +20.0 ps
Hold at FF, 10 ps uncertainty               +6.5 ps (flow)   +2.9 ps
Pins over 90 ps (data) or 60 ps (clock)     175 (flow)       81 (sign-off,
                                                             SS)
Utilization (own)                           50.0%            50.1%
Flat hold at FF (own)                       +11.1 ps (5 ps)  +3.0 ps (10 ps)
==========================================  ===============  ===============

Sign-off's subset run of the ECO (placement, size, structure, grid, frozen,
equiv, parasitics, slack, corners, routing, electrical) passes all but
electrical. No whole run of the top's ECO was made.

Sign-off
--------

The whole run of ``top-port-buffers`` with ``--record`` (``build/signoff/lewis_rvc``,
patience 6) passed 22 checks (among them placement, structure, equiv,
electrical, slack, corners, routing, lvs, power, ir, coverage, mutants,
gatesim and rtl) and was then killed by the kernel's out-of-memory killer
at 18:25, while a second whole run from a clean checkout, the hand-off's
SDC sessions and a CI rehearsal ran beside it. It wrote no report and no
record.

``make signoff`` from a clean checkout of commit ``892ad9b`` (run
``clean-checkout``, build folder of its own) rebuilt both levels: the bank's
and the top's DEF, netlist and Liberty are byte for byte those of
``bank-repeaters`` and ``top-port-buffers``. The bank's whole run ends in
SIGNOFF PASS (29 checks). The top's whole run had passed
every check that had finished when this record was written (lock, placement,
size, structure, grid, design, bench, crossings, coverage, macros, equiv,
gatesim, parasitics, electrical, slack, corners, routing, power, mutants,
ir, lvs, rtl and drc), while the per-port search of the clock, SDC,
constrained and exception checks was still running after 70 minutes. Its
record check cannot pass, since no row of the top is recorded.

A subset run on the same layout (``--only slack,ir,power``, run
``top-port-buffers``) gives setup +22.0 ps at SS and hold +11.4 ps at FF in
both modes, a static drop of 1.26% on VDD and 1.25% on VSS (worst at the
banks' pin pieces), and 279.2 mW.

Earlier whole runs: ``top-whole-repeaters`` on ``top-repeaters`` ended the
per-port search of the clock, SDC, constrained and exception checks after
about 64 minutes a mode and was stopped after those checks; ``top-spine``
was stopped after gatesim and ``top-slew-repair`` after routing, each when
a newer layout came.

