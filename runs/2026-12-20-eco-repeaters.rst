ECO revision of the repeater-set layouts
========================================

Runs ``bank-eco`` and ``top-eco``: one ECO round on the routed bank of
``bank-repeaters`` and one on the routed top of ``top-repeaters`` with the
bank's ECO views (``make eco``), at the tightened limits of 10 ps hold
uncertainty and 90 ps data transition (60 ps on clock nets). Figures before
and after are the flow's report on the extraction that sign-off uses
(``build/*_eco/reports/start.func.txt`` and ``final.func.txt``), the change
count is ``make eco-changes-bank`` and ``make eco-changes-top``, and the
sign-off runs are named below.

===============================  ================  ================
Figure                           Bank              Top
===============================  ================  ================
Setup at SS, before / after      +58.9 / +58.9 ps  +12.4 / +7.6 ps
Hold at FF (10 ps), bef. / aft.  +8.1 / +5.9 ps    +7.2 / +3.5 ps
Pins over the limit, before      22 on 7 nets      281 on 245 nets
Pins over the limit, after       9 (clock)         183 on 172 nets
Instances added                  30                403
Instances resized                19                402
Instances moved                  0                 8
Share of instances changed       0.27%             1.48%
===============================  ================  ================

By cause before the top's round: 138 pins on wires across a bank, 58
behind a driver over the limit, 36 at macro or bank outputs, 36 on other
wires and 13 clock pins. The round mended the drivers and the short wires
(58 to 7 and 36 to 3). It cannot shorten a wire across a bank in a frozen
layout, so 130 such pins stay. In the bank, the 13 signal pins over 90 ps
were all mended; the 9 clock pins over 60 ps at SS sit on the SRAM clock
trunk, which the ECO keeps.

Sign-off of the bank's ECO (``build/signoff/rvc_bank_eco``): SIGNOFF FAIL with 28 checks passed and electrical and record failed.
Its electrical check fails on ``sram_clock_trunk/A`` at 114.7 ps at SS
against 90 ps, a clock-tree pin that the base revision held to 120 ps only.

Sign-off of the top's ECO, subset without drc and the per-port search
(``build/signoff/lewis_rvc_eco_subset``): placement, size, structure, grid,
equiv, frozen, parasitics, slack (setup +33.7 ps at SS, hold +3.5 ps at FF
with 10 ps of uncertainty), corners and routing pass; electrical fails with
202 pins over 90 ps at SS (worst ``_36654_/A`` 190.7 ps), the same nets as the
base revision's slew misses.

Sign-off's equiv check (the RTL against the ECO netlist) and its frozen
check (logic, pins, outline and clock tree against the base layout) pass
at both levels. The equivalence checker proved the bank's ECO netlist equal to its base
netlist, register by register (``make equiv-bank-eco``: "EQUIVALENT (exit
0)"). It proved the top's ECO netlist equal to its base netlist as well (``make
equiv-top-eco``, the same verdict).
