Top ECO: the repeater set's far pins over u_bank2
=================================================

Analysis of the top's ECO (run ``top-eco-allowance``, commit ``10dd776``)
on the layout of ``top-allowance``, and the ECO run that followed from it
(``top-eco-spaced-90``, commit ``7d25d6c``).
We timed the base layout on the ECO's start extraction and the ECO's final
layout on its own extraction, in the functional mode at SS with the ECO's
constraints, and listed every ``u_bank2/thru_toward_in`` pin over 80 ps.

These pins end the second piece of each far-bank response bit: a BUFx12f
channel repeater between ``u_bank3`` and ``u_bank2`` drives about 93 um
north over ``u_bank2``'s SRAM band to the repeater set's pins. At the start
32 of them read over 90 ps (worst 99.1 ps). The ECO gives every net whose
far pin reads 85 ps or more a free track either side on M6 and M7 and routes
it again.

========================================  =========  =========
Pins of u_bank2/thru_toward_in            Start      After ECO
========================================  =========  =========
Over 90 ps                                32         18
Worst                                     99.1 ps    117.1 ps
Better after the ECO / worse              89 / 109
========================================  =========  =========

.. code-block:: text

   pin                            start     after ECO
   u_bank2/thru_toward_in[342]    97.5 ps   117.1 ps
   u_bank2/thru_toward_in[325]    93.6 ps   113.5 ps
   u_bank2/thru_toward_in[314]    87.2 ps   107.1 ps
   u_bank2/thru_toward_in[11]     95.4 ps    92.8 ps
   u_bank2/thru_toward_in[616]   < 80 ps     94.6 ps

The spaced rule takes many of these nets under the limit, but on the crowded
M7 over the SRAMs some routes detour: ``channel_repeater_474_out``, the net
of ``[342]``, held 96.5 um of wire in the base layout and 177.5 um after the
ECO. Of the 709 nets to these pins, 47 grew by more than 30%. Among those,
15 went under 90 ps and 6 went over it from below. Routing the grown nets
again without the rule would lose the first group to win the second, so
wire length alone cannot pick them, and the ECO has no extraction of its
own to judge by. Three nets that grew by 4 to 10% went from under 80 ps to
92 to 95 ps, which points at the coupling of rerouted neighbours. The limit lies
in the base floorplan, where one repeater drives the whole width of the
SRAM band; the ECO can change the route and the driver, not the distance.

Spacing only the nets over the limit
------------------------------------

The rule now takes a net only if a far pin is over 90 ps at the start
(``ECO_SPACED_SLEW = 90``, was 85), so the nets between 85 and 90 ps keep
their routes. Run ``top-eco-spaced-90`` gave 62 nets the rule instead of
147. The repair made the same number of changes.

========================================  ====================  ====================
Figure                                    top-eco-allowance     top-eco-spaced-90
========================================  ====================  ====================
Nets with the spaced rule                 147                   62
Instances changed (own)                   736 (1.32%)           736 (1.32%)
Pins over the limits at SS (flow)         38                    25
  of them far pins across a bank          19                    10
Pins over 90 ps, SS / TT / FF (sign-off)  32 / 12 / 9           22 / 5 / 3
Worst pin at SS (sign-off)                117.0 ps              137.2 ps
Setup SS / hold FF (sign-off)             +30.1 / +2.6 ps       +33.6 / +2.6 ps
Flat setup SS / hold FF (own)             +40.3 / +3.0 ps       +41.1 / +3.0 ps
========================================  ====================  ====================

Sign-off figures are from runs with ``--only`` (``top-eco-allowance-subset``
and ``top-eco90-subset``). The worst pin is worse: ``[325]``, over the limit at
the start (93.6 ps) and given the rule in both runs, read 113.5 ps after the
first and 137.2 ps after this one. ``make own-checks-eco`` passes, and the equivalence
checker proves the ECO netlist equivalent to the base netlist. The new ECO
is the one of record. Sign-off's drc, lvs, grid, structure and macros
checks pass on it (``top-eco90-layout``); the function checks and the
per-port checks were not run on it.
