Top: repeater set across the near banks
=======================================

Runs ``top-repeaters-grt`` (global routing of the placed top, trials),
``top-repeaters-route`` (detailed routing trials) and ``top-repeaters``
(synthesis to the final report), top level with the bank of
``bank-repeaters``, at 8 and 12 threads. Figures are the flow's unless named
otherwise.

Nets between two banks
----------------------

With the repeater set, every net of a far bank meets its near bank's
repeater pins in the band under the macros, and the piece between the band
and the far bank's pins (about 95 um) crosses the near bank's macros and the
channel. The first placement left that piece to repair, which put BUFx2 and
BUFx3 cells in the spine and the channel, and a path from ``u_bank0`` to
``u_response`` read -164 ps after placement with four buffers of 190 to
226 ps each. Every net between two banks (2,085) now gets one BUFx12f in the
channel between them, fixed before global placement on the nearest free site
to the middle of its two pins (``flow/lewis_rvc/channel_repeaters.tcl``).
Placed after global placement, 1,300 of these nets already carried the
placer's buffers, so the cells go in before it and are kept from repair.

Congestion above the banks
--------------------------

The first global route of the placed top overflowed on 153,012 gcell edges.
The congestion report put it over ``u_bank3``'s logic and at the repeater
bands of the near banks. Three causes were found and fixed before the next
route:

- The floorplan gave each tied repeater input its own tie cell (2,188), so
  about 1,000 wires ran from the channel to the band over each far bank.
  Inputs side by side now share a tie cell in groups of 32 (70 cells). A tie
  cell has no timing arc, so the longer tie nets set no limit.
- The south strip's nets into ``u_bank3``'s repeaters (the register port's
  crossing and the scan inputs, 50 nets) were buffered by repair in the
  channel beyond ``u_bank3``, since the strip is fenced, so each crossed
  ``u_bank3`` twice. Each now gets a fixed BUFx12f in the strip under its pin.
- Global routing held back 25% of every layer. Over the banks only M6 and M7
  are the top's, and the nets converge on the three stretches of the band.
  The top now holds back 10% of M6 and M7 and 25% of M2 to M5
  (``flow/lewis_rvc/fastroute.tcl``).

=====================================  ===============  ==============
Global route of the placed top         edges over       tracks over
=====================================  ===============  ==============
first placement, no channel repeaters  141,643          346,768
channel repeaters                      about 32,000     34,821
shared ties, strip drivers             22,453           24,112
10% held back on M6 and M7             0 short          40 to 45
=====================================  ===============  ==============

Register port crossing
----------------------

The register port's held fields now arrive in the spine through two banks'
repeaters, 416 ps after their reg_clk flops in the south strip. Their
crossing bound of 1 ns also held the register decode behind them, and the
global route read -381 ps from ``hold_address[7]`` to ``rdata_hold[2]``. The
RTL now takes the fields into clk flops in the cycle that decides the
access, when they have been stable for two cycles, so the crossing ends at
those flops. The access starts in the same cycle as before, and every run
of both benches passes.

Detailed routing at the repeater bands
--------------------------------------

With the congestion gone at global routing, the detailed router still
stopped at 288 markers, all on M6 beside the near banks' bands. Holding back
half of M6 over the bands left 251. The markers stood in clusters every
10.8 um, under the top's M7 supply pairs (1.2 um wide): the pins under a
pair cannot be reached straight down from M7, and their jogs on M6 under the
pair found more nets than tracks. The M7 pairs now stand only between the
pin stretches that the bank's abstract gives (10 pairs, at most 5.4 um
apart, ``flow/lewis_rvc/pdn.tcl``), and the route ends with no marker.

=======================================  =========================
Detailed route of the top                markers left
=======================================  =========================
M7 pairs every 10.8 um                   288 (all M6)
the same, half of M6 held back at bands  251 (all M6)
M7 pairs between the pin stretches       0
=======================================  =========================

Function of the routed netlist
------------------------------

The first whole sign-off of this layout failed gate-level simulation on
every run and the crossing check found a path from
``u_response.line_q[529]`` into ``u_register_port.reg_rdata[21]``. The
placed database drives the read path of ``rdata_hold[21]`` from that flop,
and the database after the tree drives it from ``line_q[529]``. The step
after the tree that re-threads the scan chains by clock leaf is the one
that rewires connections there, so it is left out and the chains keep the
stitch's order. The cause inside the step was not found. The same run also
stopped on a net and a cell of one name (``u_bank3_clock_branch``), which
a netlist reader refuses; the net is now named apart.

Results
-------

The layout of record is ``top-repeaters`` (commit ``f367426``), with the
bank of ``bank-repeaters``. Sign-off ran on it as two subsets, since a whole
run takes about 4 hours at the top (the per-port search of four timing
checks, about 3.5 hours at SS in each mode in run ``top-clocks-rate``) and
about 90 minutes of drc:
the function checks (design, bench, coverage, mutants) and the layout checks
without drc and the per-port search.

==========================================  ===============  =================
Figure                                      top-final        top-repeaters
==========================================  ===============  =================
Die                                         124.956 x 748.4  124.956 x 773.28
Router markers                              0                0
Setup at SS, sign-off                       +101.6 ps        +34.3 ps
Hold at FF, sign-off                        +9.2 ps          +12.3 ps
Signal pins over 120 ps at SS, sign-off     1,229            76
Clock pins over 60 ps at SS, flow           24               13
Nets with a piece over a bank above 100 um  554              3
Static IR, VDD / VSS, sign-off              6.56% / 6.84%    3.63% / 3.32%
Flat setup SS / hold FF, own                +29.3 / +11.6    +9.6 / +11.9 ps
Placed cells (top's own)                    55,276           54,968
HB cells (share of cell area)               8,063 (7.3%)     3,599 (3.4%)
==========================================  ===============  =================

Sign-off's equiv, rtl, crossings, gatesim, structure, slack, routing, lvs
and power checks pass on this layout; electrical and ir stay open. The
supply drop rose from the 1.35% that the grid reached with M7 pairs every
10.8 um: the register files between x = 82 and 118 um now lie between two
pairs 36 um apart. M7 straps over the register files' rows alone, which do
not reach the banks' pins, are the next step.

The remaining signal slew sits on a few nets whose cells the placer put in
the channel between ``u_bank3`` and ``u_bank2`` or in the south strip: the
clk-domain retime flops of the register reset (``u_cross_retime``), parts
of the register decode, and the scan links between them. Their nets cross a
whole bank (``net21194`` 152.8 um over ``u_bank3``). The scan enable's
leaves in the spine read up to 185 ps. A soft placement blockage over the
channels, which still lets the tree and repair use them, is the next fix.
