Release 1.0: rebuilt from an empty build folder, and signed off again
=====================================================================

The machine that held the build of record was replaced, and its build
folder went with it. This record covers the rebuild of every result from
the committed files alone, on the new machine, and the whole sign-off of the
base revision on what it built, which is the release run.

Rebuild (run ``rebuild-new-machine``)
-------------------------------------

``make`` in a new checkout of commit ``7495d41``, with ``build/`` a link to
an empty folder. The first call built the bank to GDS and its views, then
the top's synthesis and placement, in 8 minutes, and stopped at the top's
global-route stage: the global router wrote no congestion report, since no
edge overflows at its end, and the stage's congestion picture could not
open one. Earlier rebuilds had run on a copy of the build of record, whose
reports folder still held an earlier run's report, so they never met this.
Commit ``8676f33`` mends the stage (it removes an earlier report first and
leaves an empty one where the router writes none). The second ``make``
found the first eight stages' inputs unchanged and built the rest, the ECO
revision and the hand-off views included, in 53 minutes.

Every layout came out byte for byte as before. ``make integration-tables``
on the new hand-off folders gives the same DEF SHA-256 in all four as the
folders of the build of record:

.. code-block:: text

   base  lewis_rvc  6e0108ba0da0   (top-allowance)
   base  rvc_bank   a597587a08ef   (bank-repeaters)
   eco   lewis_rvc  09abccad780a   (top-eco-spaced-90)
   eco   rvc_bank   a165e73a1775   (bank-eco-record-3)

The flow's reports of the rebuilt layouts read the README's figures again:
0 signal pins over 120 ps and 5 clock pins over 60 ps at SS at the top
(worst ``clkbuf_2_0_0_clk/A``, 86.0 ps); for the ECO top setup +34.7 ps at
SS, hold +2.6 ps at FF and 25 pins over the tightened limits at SS (worst
``u_bank2/thru_toward_in[325]``, 137.8 ps), 56,133 cells; for the ECO bank
setup +58.9 ps, hold +5.9 ps and the 9 clock pins of the SRAM trunk (worst
114.7 ps).

Pictures. The stages draw the layout pictures into ``doc/images/``. The
routed top came out pixel for pixel as committed. The routed bank's picture
had last been committed before the repeater set, since the bank's rebuilds
since then ran in other clones; it now shows the layout of record. The
congestion picture loses one marker that the earlier report had left: the
global route of record ends with no overflowing edge (commit ``ba44b07``).
The GDS files were written again from these DEFs; the earlier files went
with the old machine, so they were not compared byte for byte (the merge
writes its dates into each).

Sign-off (run ``release-1.0-signoff``)
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on that build, started once the
rebuild ended, with nothing else running, at commit ``8676f33`` with the
pictures that the build had redrawn (the content of commit ``ba44b07``).
Every stage found its inputs unchanged. Each run's ``report.json`` lists the SHA-256 of the DEF
that it read: the bank's is ``a597587a08ef`` and the top's
``6e0108ba0da0``, the DEFs of ``bank-repeaters`` and ``top-allowance``. The
top's run read the bank's new GDS file (``0518b6de6cc4``).

.. code-block:: text

   SIGNOFF PASS rvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lewis_rvc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Bank, 14 minutes, every figure as in ``clean-checkout-3``:

.. code-block:: text

   slack      setup/func/SS  0.059834 ns, g_tag[1].u_tag_ram.u_macro/rd_out[25] to read_count[0]$_DFF_P_/D
   slack      hold/func/FF   0.01072 ns
   electrical slew/func/SS   0 pins over; worst sram_clock_trunk/A 0.1147 ns (at most 0.12)
   ir         drop/VDD 0.70471 % (at most 1), drop/VSS 0.68471 % (at most 1)
   clocks     port_skew/func/SS/clk 0.0067971 ns (at most 0.05)
   power      52.28 mW on the run test=workload, mode func, corner TT
   mutants    all 96.667 % (at least 85), 29 of 30 caught; control 100 %
   coverage   lines 100 %, branches 100 %

Top, about 181 minutes, every figure as in ``clean-checkout-3``:

.. code-block:: text

   slack      setup/func/SS  0.03331 ns, wb_ready to u_recall.u_wb_queue.second[2]$_SDFFE_PP0P_/D
   slack      hold/func/FF   0.012912 ns
   electrical slew/func/SS   0 pins over; worst remap21964/B 0.1084 ns (at most 0.12)
   ir         drop/VDD 1.263 % (at most 2), drop/VSS 1.2519 % (at most 2)
   clocks     slew/func/TT 34.04 ps (at most 60); port_skew/func/SS/clk 0.019768 ns (at most 0.05)
   power      279 mW on the run test=workload, mode func, corner TT
   drc        ran 258 rules; 0 wires, vias or pins of the database missing from the GDS
   levels     rvc_bank: build/signoff/rvc_bank/report.json says PASS
   mutants    all 96.667 %, 29 of 30 caught; control 90 %, 18 of 20 caught
   coverage   lines 99.689 %, branches 99.293 %

The top's per-port search (clock, SDC, constrained and exception checks)
made up most of its time again: its second pass over the 2,085 ports of
the functional mode ran at about 8 ports a minute through the eviction
port's 600 data bits and far faster after them, and the shift mode's at
about 16 a minute. ``make check-handoff-sdc`` ran beside it for 74 minutes
(run ``handoff-sdc-new-machine``, 8 of 8 pass) and a CI rehearsal for
27 minutes, and ``make own-checks-eco`` for 3 minutes, each with its
processes first in line for the out-of-memory killer; none was killed.

``make own-checks`` of the same make run passes in full: flat setup
+40.3 ps at SS and hold +13.2 ps at FF, inter-level skew -32.6 ps at SS
(``u_bank0``) and -13.9 ps at FF (``u_bank3``) against bounds of 62 and
26 ps, the four-state reset simulation, the chain walk and shift
simulation of both levels, utilization 51.5% and 49.4%, SLVT 1.0% and
3.5%, hold buffers 2.7% and 3.9%, and no signal net over a bank for more
than 100 um. The whole make run took 3 hours 20 minutes and ended with
status 0.

Comparison with the README
--------------------------

Every sign-off figure that the README gives for the base revision comes
out the same in this run: setup +33.3 ps at SS and hold +12.9 ps at FF at
the top, +59.8 ps and +10.7 ps in the bank, IR drop 1.26% and 1.25% at the
top and 0.70% and 0.68% in the bank, power 279 mW and 52.28 mW, clock slew
at the registers 34.0 ps at TT, coverage and mutant scores, and the own
checks' figures. ``--record`` wrote ``runs/signoff.csv`` again, and its
content did not change. There is no difference to explain.

Not run here
------------

The ECO revision's whole sign-off (``make signoff-eco``, about 95 minutes)
was not run on this build, since it could not end before this release was
cut. The ECO layouts are the same bytes (DEF SHA-256 above) as those that
``clean-checkout-eco`` judged (``SIGNOFF OPEN`` at both levels on the
listed slew misses), and ``make own-checks-eco`` passes in full on them
(run ``own-checks-eco-new-machine``: 49 of 18,323 and 736 of 55,794
instances changed, both ECO netlists equivalent to their base netlists,
shares within their limits, flat setup +41.1 ps at SS and hold +3.0 ps at
FF, no signal net over a bank for more than 100 um).
``signoff run --release`` of the top was not run either; the bank's
release run ``bank-release-2`` passed on the same bank.
