Top: first sign-off of the 13-entry top
=======================================

Run ``top-final``, top level, built by ``make views-top`` at 8 threads from
commit ``5896557`` with the bank of run ``bank-final``. Sign-off ran into
``build/signoff/lewis_rvc`` with every check but ``clocks``, whose search
does not finish on this top (below), and with the configuration of commit
``6e305de``, which holds the banks' rewired scan inputs low in the
comparisons. The bank's whole run in ``build/signoff/rvc_bank`` on the same
GDS and RTL ends in ``SIGNOFF PASS``. The routed top is drawn in
``doc/images/lewis_rvc_routed.png`` and its global route's congestion in
``doc/images/lewis_rvc_congestion.png``, both from this run.

Verdicts
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  bench        16 of 16 items passed, 198 s
   PASS  crossings    7 of 7 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 239 s
   OPEN  electrical   7 of 13 items passed, 674 s
         fail slew/func/SS: 1229 pins over; worst clkbuf_leaf_1_clk/A 0.2263 ns (at most 0.12), rebuffer10077/A 0.2149 ns
   PASS  slack        42 of 42 items passed, 679 s
   PASS  gatesim      24 of 24 items passed, 699 s
   PASS  routing      6 of 6 items passed, 816 s
   PASS  power        4 of 4 items passed, 849 s
   PASS  mutants      2 of 2 items passed, 949 s
   OPEN  ir           0 of 2 items passed, 1032 s
         fail drop/VDD: 6.5649 % (at most 1), 46 mV at u_wb_buffer.g_slice[1].u_ram.u_macro (75.896, 429.024)
         fail drop/VSS: 6.836 % (at most 1), 47.9 mV at u_wb_buffer.g_slice[2].u_ram.u_macro (85.156, 429.024)
   PASS  lvs          7 of 7 items passed, 1510 s
   PASS  rtl          6 of 6 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 2698 s
         note: the deck ran on 195 of the die's 975 windows; --seed draws others
         note: 71395 markers lie in 15 rules that stock blocks break too, and are not judged

The levels, goals, frozen, rebuilt, antenna, faults and record checks wait
for the end of a run, so they ran apart into ``build/so_top_rest`` with the
bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 92 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   N/A   frozen, rebuilt, antenna, faults

Lock, placement, size, design, grid, macros, parasitics and corners pass as
well.

================================  ==============================
Figure                            top-final
================================  ==============================
Setup WNS, SS (banks by views)    +101.6 ps
Hold WNS, FF                      +9.2 ps
Setup WNS, SS, flat (own)         +29.3 ps
Hold WNS, FF, flat (own)          +11.6 ps
Slew pins over 120 ps, SS         1,229
Clock pins over 60 ps, SS (flow)  24
Static IR drop, VDD / VSS         6.56% / 6.84%
Router markers                    0
Utilization (own)                 48.7%
Hold-buffer share (own)           3.9%
Lines, branches covered           99.7%, 99.3%
Mutants caught, all / control     96.7%, 85.0%
================================  ==============================

The slack check times the banks by their Liberty views, so it leaves out
paths inside the banks. Our flat timing of both levels reads +29.3 ps of
setup at SS and +11.6 ps of hold at FF in both modes.

Checks that did not finish
--------------------------

Sign-off's clock, SDC, constrained and exception checks share a search that
walks every port of the design, one at a time, at each corner and mode. On
this top, with 2,158 ports, it had covered 403 of them after 55 minutes
on the layout before this one. In this run it had covered 331 ports at SS
in func and 351 in shift after about 40 minutes, when we stopped the run once
every other check had ended. At that pace a run would take about four hours.
The bank, with 1,001 ports, passes the same checks in under four minutes.
These checks stand in ``signoff/pending`` under a ``tool:`` reason. For clock
slew the flow's report on sign-off's extraction stands in (24 clock pins over
60 ps), and the constraints are read by the flow and by ``signoff run
--early`` in CI without an unmatched query or an unconstrained endpoint.

Open
----

* Signal slew: the far banks' buses cross a near bank on M7 for about 145 um
  with no room for a repeater (record "Top: slew over the banks and the clock
  leaves").
* Clock slew on five clock nets that cross a bank, up to 226 ps behind a
  BUFx24, and on the leaves behind one clock gate, 60 to 76 ps.
* Static IR drop at the register files and the banks' pin straps (record
  "Top: supply drop at the banks").
* Inter-level skew at FF for ``u_bank0``, 52.1 ps against the own bound of
  26 ps; flat hold across the boundary is met.
