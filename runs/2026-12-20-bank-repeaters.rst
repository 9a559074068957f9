Bank: the repeater set
======================

Runs ``bank-repeaters`` and ``bank-repeaters-full-band``, bank level, on the
RTL of commit ``a1222e9`` (thru_away and thru_toward ports, one BUFx16f a
bit). ``bank-repeaters`` went from synthesis to GDS and its views at 4
threads, and then through sign-off. ``bank-repeaters-full-band`` stopped at
global routing and was taken back.

Band
----

The 1,088 repeaters stand in a band of 16 whole rows just below the macro
band (y = 61.29 to 65.61 um in the bank's own frame), and in x only under
the macro columns (0.54 to 17.26, 31.08 to 65.42 and 83.08 to 117.42 um).
The three SRAM pin gaps stay free, because their nets leave the gaps
southwards on M3 and M5 at about 80% of the tracks. Each stretch is filled
from the west, cell against cell, around the taps. The cells are fixed and
placed before global placement (``flow/rvc_bank/repeaters.tcl``).

The 2,176 pins are M5 area pins in three rows of 1.368 um, above the cells
that they serve and at most 1.21 um from them in x. An input and its output
stand on neighbouring tracks, and a free track follows each pair. Every pin
keeps 0.084 um from the supply straps. Past a pair of the top's M6 straps
(0.672 um and its spacing) each pin still has a free M6 track. A bit
that serves a far bank stands at the x of that bank's own pin of the same
name, squeezed into the three stretches (at most 14.3 um off), and the
bits that cross to the south strip stand together in the middle.

A trial route of 32 thru nets on M6 and M7 over the written abstract, with
the bank in R0 and in MX, reached every pin from M6 with no violation.

The full-width band needed only 11 rows, but it put pins under the gap
mouths:

==============================  ===========  ===============  ================
Global route                    bank-final   bank-repeaters   full-band trial
==============================  ===========  ===============  ================
Band depth                      none         16 rows          11 rows
Setup slack                     +27.2 ps     +29.8 ps         +9.8 ps
Die over 100%                   1.1%         0.6%             1.2%
Hold buffers (tree and route)   2,298        701              2,639
Cell area                       9,447 um2    9,725 um2        9,830 um2
==============================  ===========  ===============  ================

Outline
-------

The outline rule counts the repeaters at their own area, without the growth
allowance, since nothing repairs them:

.. code-block:: text

   OUTLINE flops 2395, other cells 9011 (average 0.0909 um2), cell area 1692.0 um2, grown 2335.0 um2, macros 7042.5 um2
   OUTLINE repeaters 1088, 349.0 um2
   OUTLINE die 124.956 x 152.820 um (19095.8 um2), core 123.876 x 151.200 um

(2,335.0 + 349.0 + 7,042.5) / 0.52 = 18,705 um2 of core, 151.0 um at the
core's width, which rounds up to 151.2 um of rows. The die is 19,095.8 um2
against the ceiling of 19,100 um2. The next row pair would pass it, so the
outline step now stops when the ceiling is passed.

Constraints
-----------

From the top's BUFx16f through 60 um of M7 (752 ohm, 13.9 fF at 22 fF for
95 um) to the next repeater, the pin sees 30.7 ps of slew at SS and is
reached 20.0 ps after the driver's input at FF. The thru inputs get 31 ps
of transition, and -min 20 ps in func. Sign-off wants a driving cell of
drive 8 at most on every input, and a driving cell overrides the
transition, so outside the views a BUFx8 drives the wire's 13.9 fF (39 ps
at SS, 19 ps at FF). The thru outputs carry 24.6 fF (22 fF and the next
repeater's 2.6 fF).

Results
-------

==============================  ===================  ====================
Figure                          bank-final           bank-repeaters
==============================  ===================  ====================
Setup WNS, SS                   +51.9 ps             +59.8 ps
Hold WNS, FF                    +12.8 ps             +10.7 ps
Slew pins over 120 ps, SS       0                    0
Slew pins over 90 ps, SS        32 (flow's wires)    14 (17 on the flow's)
Worst slew, SS                                       114.7 ps at sram_clock_trunk/A
Static IR drop                  0.33%                0.70% (limit 1.0%)
Die area                        18,421 um2           19,096 um2
Placed cells                    18,957               18,316
Utilization (own script)        51.9%                51.5%
Hold buffers                                         2.0% (2.7% with every HB cell)
SLVT share                                           1.0%
==============================  ===================  ====================

On sign-off's wires the thru paths meet setup by 59.9 ps at SS and hold by
21.9 ps at FF, and no thru output is slower than 36.0 ps at SS, under the
ECO's 90 ps. The worst drop sits at an SRAM clock buffer at the top of the
west gap:

.. code-block:: text

   drop/VDD pass 0.70471 % (at most 1), 4.93 mV at sram_clock_buffer_0 (19.764, 152.01)

The chain walk, the equivalence check and the share check pass.

Not judged or left open
-----------------------

* The whole sign-off (``build/signoff_bank``) fails only mutants, at 25 of
  30. Four survivors are thru bits, which the bank's bench in this commit
  does not drive. With the bench and top RTL that connect and test every
  thru bit (branch ``wt-rtl``, with ``+test=thru`` in the bank bench's
  runs), the same layout passes the whole sign-off
  (``build/signoff_bank_merged``), mutants at 29 of 30.

Signed off
----------

With the top's thru wiring and the bank bench's thru run merged (commit
``00271f7``), the bank was built again at 4 threads and its whole sign-off
run (``build/signoff/rvc_bank``) ends in SIGNOFF PASS with 29 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rvc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second run with ``--record`` wrote ``runs/signoff.csv`` (setup +59.8 ps,
hold +10.7 ps, 52.3 mW). The floorplan check now accepts the repeater pins
inside the bank, checks them in pairs in the band, and lets the macro
columns hang from the last M4 track under the core's edge.
