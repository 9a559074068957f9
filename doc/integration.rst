===========================
Lewis-RVC integration notes
===========================

Lewis-RVC (``lewis_rvc``) is a hard block of 124.956 x 773.28 um in ASAP7,
placed in the strip between the mesh stop on the west and the link controller
on the east. It contains four instances of the
hardened bank ``rvc_bank``. The behaviour at its ports is specified in the
interface document.

Clocks
======

========= ============ ================================================
Clock     Period       Notes
========= ============ ================================================
clk       1.0 ns       core clock, every link port and the scan chains 0
                       to 7
reg_clk   10 ns        register port and scan chain 8, asynchronous to
                       ``clk``
========= ============ ================================================

In scan shift mode both clocks run at 10 ns and ``scan_en`` is 1. The clock tree
inside the block is built from the ``clk`` pin on the south edge, so the chip
clock tree must balance to that pin. The block's insertion delay is in its
Liberty view.

Resets
======

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through a synchronizer inside the block. They need no order between
them and may each be asserted alone. Each must stay low for at least four
cycles of its own clock, with the clock running. After ``rst_n`` rises, the
request links take their first transfer within 16 ``clk`` cycles of the
internal release.

I/O timing
==========

The block's constraints assume the following of its neighbours:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``evict_*``, ``rdreq_*``, ``rdrsp_*`` (west)
     - 350 ps
     - 350 ps
     - ``clk``
   * - ``snp_*``, ``wb_*`` (east)
     - 500 ps
     - 500 ps
     - ``clk``
   * - ``reg_*`` (south)
     - 4 ns
     - 4 ns
     - ``reg_clk``
   * - ``scan_*``
     - 40% of the period
     - 40% of the period
     - the chain's clock

Every port is driven as if by a ``BUFx4`` and loaded with 5 fF. Every input goes
straight to a register, and every output leaves one, so no path runs through
the block from an input to an output.

Pins
====

=========== ==================================================== ==============
Edge        Pins, north to south                                 Layers
=========== ==================================================== ==============
west        ``evict_*``, ``rdreq_*``, ``rdrsp_*``                M4 and M6
east        ``snp_*``, ``wb_*``                                  M4 and M6
south       ``clk``, ``rst_n``, ``reg_*``, ``scan_*``            M5
top         supply (VDD, VSS)                                    M7 straps
=========== ==================================================== ==============

The bus pins sit in the middle half of each long edge, centred on the block's
spine (estimate y = 317 to 404 um on the west edge and a 39 um span on the east
edge). Each link's pins run north to south in the order valid, ready, header,
line, in ascending bit order. Pins beside the spine alternate on M4 and M6, one
every other track, and pins beyond it are on M6 only.

The block routes signals up to M7 and leaves nothing above M7 for its own use.
Its supply pins are ten pairs of M7 straps (VSS then VDD, 0.544 um each, 0.128
um apart) that run the whole height of the die. They stand only between the
x ranges where the banks' repeater pins lie (1.2 to 16.2, 31.6 to 64.5 and
83.7 to 116.8 um), since the top's nets reach those pins straight down from
M7, so the pairs are not evenly spaced: they lie at x = 17.5, 21.6, 25.6,
29.7, 65.8, 71.1, 76.4, 81.7, 118.0 and 123.0 um (VSS strap centre). The chip
grid feeds them from above. The block's share of the static IR drop is 3% per
rail, split 1.0% in the banks and 2.0% in the top, so the chip grid is
measured to the M7 straps.

Repeater set
============

Every bank carries 1,088 fixed BUFx16f repeaters (ports ``thru_away_*``,
379 bits, and ``thru_toward_*``, 709 bits) for the nets of the top that cross
it. The top routes a far bank's whole interface and the south strip's
register and scan nets through its near bank's set, puts a BUFx12f in the
channel on every net between two banks, and ties every unused repeater input
low. The set is internal to the block; the chip sees none of it, but its
pins sit inside the banks on M5, so nothing of the chip may route over the
banks on M6 or M7.

Views
=====

The build makes these views for each level, ``rvc_bank`` and ``lewis_rvc``:

========== ==================================================================
View       Content
========== ==================================================================
GDS        layout, the top's GDS with the four banks merged in
LEF        abstract with pins, blockages up to the top routing layer, and
           supply pins
Liberty    timing model at the slow corner (SS, 0.63 V, 100 C), the typical
           corner (TT) and the fast corner (FF), each written in a session of
           its own
netlist    final Verilog netlist with scan stitched
SPEF       extracted parasitics of the routed design (the kit's one set of
           RC rules serves every corner)
SDC        constraints for the ``func`` and ``shift`` modes
========== ==================================================================

``make`` collects them under ``build/handoff/rvc_bank`` and
``build/handoff/lewis_rvc``. The chip needs the top's views. The bank's views
are for flat timing and for checking the top. For the ECO revision the same set is built again from the ECO
database.
