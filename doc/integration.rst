===========================
Lewis-RVC integration notes
===========================

Lewis-RVC (``lewis_rvc``) is a hard block in ASAP7 with four instances of the
hardened bank ``rvc_bank``. It sits in the strip between the mesh stop on the
west and the link controller on the east. Its ports are specified in the
interface notes. This note says what the chip must know to place,
supply, clock and time it, and what each hand-off view is.

Figures that move with the layout (outline, pin positions, supply straps,
insertion delay, repeater use) are not written here by hand. They are in the
generated tables at the end (`Generated tables`_), written by
``scripts/integration_tables.py`` from the hand-off folders. Regenerate them
after a new layout with ``make handoff integration-tables``.


Hand-off views
==============

``make`` (or ``make handoff``) builds both revisions at both levels and
collects each into a folder of its own:

=======================================  ==============================================
Folder                                   Content
=======================================  ==============================================
``build/handoff/base/lewis_rvc``         the block, revision 2 with the repeater set
``build/handoff/base/rvc_bank``          the bank partition of that revision
``build/handoff/eco/lewis_rvc``          the block after the ECO (hold uncertainty
                                         10 ps, data transition 90 ps)
``build/handoff/eco/rvc_bank``           the bank after the ECO
=======================================  ==============================================

``make handoff-base`` and ``make handoff-eco`` build one revision. The chip
takes the folders of ``lewis_rvc``. The bank's folders serve flat timing of
the block and checks of the top; the chip never sees a bank.

Each folder (``LEVEL`` is ``lewis_rvc`` or ``rvc_bank``) holds:

==========================  ===========================================================
File                        What it is
==========================  ===========================================================
``LEVEL.odb``               the place-and-route database after the final stage; only
                            the tool that wrote it reads it (``MANIFEST.txt`` names it)
``LEVEL.def``               the same layout as DEF, for every other tool
``LEVEL.gds``               GDS; the top's has the bank's GDS of the same revision
                            merged into its four instances
``LEVEL.v``                 final netlist, scan chains stitched
``LEVEL_slow.spef``,        parasitics for SS, TT and FF: one extraction under three
``LEVEL_typical.spef``,     names (below)
``LEVEL_fast.spef``
``LEVEL_func.sdc``,         effective constraints of each mode (below)
``LEVEL_shift.sdc``
``LEVEL_func.clocks.txt``   clock arrival at the registers on port paths, each corner
``LEVEL.lef``               abstract: outline, pins, supply pins, blockages
``LEVEL_slow.lib``,         timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
``LEVEL_typical.lib``,      FF (0.77 V, 0 C), each written from the routed layout in a
``LEVEL_fast.lib``          session of its own, with the tree propagated
``MANIFEST.txt``            every file with what it is, the make stage that made it
                            (and the hash of that stage's inputs), its size and SHA-256
==========================  ===========================================================

The register files and SRAMs (``fakeregfile_64x64`` in the top,
``fakeram*`` in the bank) are empty cells in the GDS: the kit has no layout
of them, only LEF and a typical Liberty view (`Estimates`_).

Parasitics and corners
----------------------

The SPEF files are written by ``flow/lewis_rvc/extract_routed.tcl``, which
extracts the routed DEF as sign-off does (the kit's ``rcx_patterns.rules``,
and the platform's cut resistances). Those rules hold a single process
corner, and the kit has no other set, so **the slow, typical and fast SPEF
are the same file** (hard links, one extraction); the corners differ only in
the cells' Liberty. Sign-off does the same: its ``corners`` check reads 239 pF
of wire capacitance at SS and at FF on the top, and its three parasitic
files of each run below (SS, TT and FF) are identical to one another and,
but for the date line, to the SPEF of the folder with the same DEF. No RC variation over corners is
therefore in any figure of this block.

Constraints
-----------

Each ``LEVEL_MODE.sdc`` is generated: ``flow/handoff/write_sdc.tcl`` reads
the project's constraints (``constraints/LEVEL.sdc``, or ``LEVEL_eco.sdc``
for the ECO revision) with ``SIGNOFF_MODE`` set to the mode, the tree built
and the clocks propagated, on the routed DEF and its extraction at the three
corners, as sign-off reads them, and writes back what the timer then holds
(``write_sdc``). The header of each file says so. The source stays in
``constraints/``; edit that and rebuild, never the written file. Port
budgets in these files count from a reference register
(``-reference_pin``): the one nearest the mean clock arrival at every
corner (``at_mean_arrival`` of sign-off's SDC procedures); sign-off picks it
in each corner's own session, so a budget can stand a few ps apart from
sign-off's.

``make check-handoff-sdc`` times each folder's layout at the three corners
once with the project's constraints and once with the written SDC, and
compares worst and total slack of setup and hold, check_setup's findings
and the five worst endpoints of each; they must be equal. On the four
folders of the layouts of record (the bank of ``bank-clock-bit`` and the
top of ``top-clock-bits``, with their ECO revision of ``bank-eco-clock-bits``
and ``top-eco-resize``) it passed in both modes on all four (run
``handoff-sdc-clock-bits``). The slacks below were read there, in func at
the worst corner, beside sign-off's own figures for the same layouts:

==============  ==============  ==============  ===============================
Folder          Setup           Hold            Sign-off's run, setup / hold
==============  ==============  ==============  ===============================
base/rvc_bank   +56.1 ps        +11.7 ps        ``clock-bits-signoff``, +56.1 / +11.2
base/lewis_rvc  +61.8 ps        +7.8 ps         ``clock-bits-signoff``, +62.8 / +8.4
eco/rvc_bank    +56.1 ps        +6.7 ps         ``clock-bits-signoff-eco``, +56.1 / +6.2
eco/lewis_rvc   +32.0 ps        +7.8 ps         ``clock-bits-signoff-eco``, +32.1 / +7.8
==============  ==============  ==============  ===============================

The hold of the ECO revision counts its 10 ps of uncertainty.

In the shift mode the timer used here passes no clock edge through a clock
gate whose test enable is held at 1, so the registers behind the gates are
untimed with either set of constraints (check_setup lists 8,341
unconstrained endpoints at the top and 3,691 in the bank, the same with the
written SDC as with the project's); sign-off times them in its own runs. A
tool that reads the shift SDC with OpenSTA meets the same limit.

Which run checked each view
---------------------------

The hand-off DEFs are byte for byte the DEFs that these sign-off runs read
(SHA-256 against the inputs that each run's ``report.json`` lists). The
generated table `Builds read`_ gives the SHA-256 of the DEF in each folder
now; where it differs from this table, the folder holds a newer layout that
none of these runs checked.

=================  ===================  ============================================================
Folder             DEF (SHA-256)        Checked by
=================  ===================  ============================================================
base/rvc_bank      ``d9d766ba32ad...``  whole sign-off run of ``clock-bits-signoff`` (``make
                                        signoff`` with ``--record``): SIGNOFF PASS, 28 checks;
                                        release bars in ``bank-release-5``: SIGNOFF PASS,
                                        29 checks
base/lewis_rvc     ``a73aa8f5f890...``  whole sign-off run of ``clock-bits-signoff``: SIGNOFF
                                        PASS, 29 checks, drc and lvs among them; release bars
                                        in ``top-release-3``: SIGNOFF PASS, 30 checks
eco/rvc_bank       ``c3268ec584c2...``  whole sign-off run of ``clock-bits-signoff-eco``
                                        (``make signoff-eco`` with ``--record``): SIGNOFF
                                        PASS, 29 checks
eco/lewis_rvc      ``d7ce64214e24...``  whole sign-off run of ``clock-bits-signoff-eco``:
                                        SIGNOFF OPEN, 29 checks pass, drc and lvs among them;
                                        electrical fails on 2 pins over 90 ps at SS (worst
                                        94.1 ps, the far ends of two bank outputs' wires)
=================  ===================  ============================================================

The GDS, netlist and SPEF of each folder are made from that layout
(``MANIFEST.txt`` names the stage of each). The GDS files are the files
that the runs of ``clock-bits-signoff`` and ``clock-bits-signoff-eco``
read.
The SPEF of each folder was not compared
with sign-off's own extraction of these runs (it was, but for its date
line, on the layouts of ``top-repeaters`` and ``top-eco``). The bank's LEF
and Liberty are the views that the top's runs read (its ``macros`` check
found no difference between the LEF and the layout). The top's own LEF and
Liberty, and every generated SDC, are read by no sign-off run, since the
top is the last level here; they are written by the same scripts as the
bank's views and constraints.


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

In scan shift mode both clocks run at 10 ns and ``scan_en`` is 1. Each clock
tree is built from its pin on the south edge, so the chip tree balances to
those pins with the insertion delay of the block's Liberty view
(``max_clock_tree_path`` and ``min_clock_tree_path`` of ``clk`` and
``reg_clk``). The figures of the built views are in the generated table
`Clock insertion delay and skew at the ports`_, with the arrival at the
registers on port paths and its spread at each corner.

Sign-off's clock check, which judges clock slew and port skew, passed on
both levels (run ``clock-bits-signoff``): in the bank a mean latency of
231.6 ps at SS with the port registers within 8.2 ps of it, and register
clock pins at most 34.6 ps at TT; in the top a mean latency of 603.5 ps at
SS with the port registers within 27.5 ps of it, and register clock pins
at most 35.3 ps at TT. Our own slew check (``make check-slew``) holds every
pin of each clock network to 60 ps at SS, TT and FF; the worst are 59.6 ps
in the bank and 59.2 ps in the top, at SS. The port figures of the
generated table are the project's own; they count different registers from
sign-off's (974 port registers in the bank against sign-off's 1,363), so
they differ by a few ps. Between the levels, every bank's flops are reached
within the project's bounds (62 ps at SS, 26 ps at FF), at worst 9.6 ps
after the top's flops at SS (``u_bank3``) and 17.0 ps after them at FF
(``u_bank0``) (``make inter-level-skew``, run ``clock-bits-signoff``); flat
hold across the boundary is met (+10.0 ps at FF).


Resets
======

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through a synchronizer inside the block. They need no order between
them and may each be asserted alone. Each must stay low for at least four
cycles of its own clock, with the clock running. After ``rst_n`` rises, the
request links take their first transfer within 16 ``clk`` cycles of the
internal release.


Port budgets, driver and load
=============================

The block's constraints (``constraints/lewis_rvc.sdc``) assume of its
neighbours:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 14 16

   * - Ports
     - Input delay (func)
     - Output delay (func)
     - Clock
     - shift mode
   * - ``evict_*``, ``rdreq_*``, ``rdrsp_*`` (west)
     - 350 ps
     - 350 ps
     - ``clk``
     - 4 ns
   * - ``snp_*``, ``wb_*`` (east)
     - 500 ps
     - 500 ps
     - ``clk``
     - 4 ns
   * - ``reg_*`` (south)
     - 4 ns
     - 4 ns
     - ``reg_clk``
     - 4 ns
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 400 ps
     - 400 ps
     - ``clk``
     - 4 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - 4 ns
     - 4 ns
     - ``reg_clk``
     - 4 ns
   * - ``rst_n``, ``reg_rst_n``
     - 0, bounded at 1 ns, no hold
     -
     - own clock
     - same

Every budget is the longest delay outside the block; the shortest (``-min``)
is 0, so hold rests on the block alone. Budgets count from the mean clock
arrival at the block's registers, not from the clock pin. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. Every
input goes straight to a register, and every output leaves one, so no path
runs through the block from an input to an output. Setup uncertainty is
30 ps and hold 5 ps (10 ps in the ECO revision), with 5% derates early and
late; the data transition limit is 120 ps (90 ps in the ECO revision) and
60 ps on clock paths.

The bank's budgets (``constraints/rvc_bank.sdc``) matter only inside the
block: ``cmd_*`` and ``rst_n`` in 550 ps, ``rsp_*`` and ``pres_*`` out
550 ps, a repeater input 250 ps (``thru_away``) or 550 ps (``thru_toward``)
with at least 20 ps, a repeater output 550 or 250 ps, scan 40% of the period;
its own ports are driven by a ``BUFx4`` and loaded with 5 fF, repeater inputs
by a ``BUFx8`` over 13.9 fF (31 ps transition in the views) and repeater
outputs loaded with 24.6 fF.


Pins
====

=========== ==================================================== ==============
Edge        Pins                                                 Layers
=========== ==================================================== ==============
west        ``evict_*``, ``rdreq_*``, ``rdrsp_*``                M4 and M6
east        ``snp_*``, ``wb_*``                                  M4 and M6
south       ``clk``, ``rst_n``, ``reg_*``, ``scan_*``            M5
top         supply (``VDD``, ``VSS``)                            M7 straps
=========== ==================================================== ==============

The bus pins sit in the middle of each long edge, beside the block's spine.
Each link's pins run north to south in the order valid, ready, header, line,
each bus in ascending bit order southwards. Pins beside the spine alternate
on M4 and M6, one every other track. The exact spans and the order on every
edge are in the generated table `Signal pins of lewis_rvc`_.


Supply and IR drop
==================

The supply pins are pairs of M7 straps (``VSS`` then ``VDD``). Ten pairs run
the whole height of the die. They stand only between the x ranges of the
banks' repeater pins, since the top's nets reach those pins straight down
from M7, so they are not evenly spaced. Each register file in the spine has
one more pair over its middle, about 30 um long, and the whole-height pairs
that pass over a file are cut there, so the pins come in pieces (26 a rail).
Their places are in the generated table `Outline and supply pins of
lewis_rvc`_. The LEF also lists the ends of the cell rails (M1, M2) and of
the M6 straps at the west and east edges as pin shapes; they are not feed
points.

The static IR drop allowed inside the block is 3% of the supply per rail:
2.0% in the top and 1.0% in each bank (the limits of each level). Sign-off
measures it with every point of the top's M7 pin shapes held at the supply,
so the chip grid must connect to every piece along its whole length (from
M8) and keep its own drop to the straps within the chip's share, on top of
the block's 3%. The block drew 278.7 mW at TT on the workload (sign-off's
power check, run ``clock-bits-signoff``), about 0.40 A a rail at 0.70 V.

=========  ======  ========================  ========================  ========
Level      Limit   VDD                       VSS                       Status
=========  ======  ========================  ========================  ========
bank       1.0%    0.52%                     0.50%                     met
                   (``clock-bits-signoff``)
top        2.0%    1.26%                     1.25%                     met
                   (``clock-bits-signoff``)
=========  ======  ========================  ========================  ========

The flat sum per rail, bank and top at their worst points, is 1.78% on VDD
and 1.75% on VSS against the block's 3%.


Routing layers and keep-outs
============================

The block routes signals on M2 to M7 (clocks on M4 to M7) and uses nothing
above M7. Its abstract blocks M1 to M7 over the whole outline (generated
table `Blockages`_), so the chip may route over it on M8 and M9 only, and
reaches the supply straps from M8. Nothing of the chip may be placed inside
the outline. Inside the block the banks use M2 to M5, with their repeater
pins on M5 inside their outline, and the top crosses them on M6 and M7.


Repeater set
============

Every bank carries 1,089 fixed ``BUFx16f`` repeaters (ports
``thru_away_*``, 379 bits, ``thru_toward_*``, 709 bits, and the clock
repeater bit ``thru_clock_*``) for the nets of the top that cross it. The
block's ``clk`` crosses ``u_bank3``, ``u_bank2`` and ``u_bank1`` on their clock
repeater bits, so the clock paths of the block pass through cells inside
those banks, and their timing rests on the bank's Liberty view there. The top routes a far bank's whole interface and the
south strip's register and scan nets through its near bank's set, and puts a
``BUFx12f`` in the channel on every net between two banks. Every repeater
input that the top does not use is tied low, and its output is left open,
so no input floats. The set is internal to the block: the chip sees none of
it.

How many bits each bank instance uses, and how the unused inputs are tied in
the final netlist, is in the generated table `Repeater set in the top`_.
In the layouts of both revisions each tied input hangs from a tie cell of
its own through a ``BUFx8``. The floorplan's step that joins side-by-side
ties into shared tie cells (``flow/lewis_rvc/channel_repeaters.tcl``, 70
cells for 2,188 inputs) runs before global placement, and the repair after
global placement gives every tied pin of a bank a tie cell and a buffer of
its own again (the shared nets are gone in ``3_place``). This costs about
4,300 cells, not function, and is left for the next layout.


Estimates
=========

The SRAMs of the bank (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_128x64``) and the register files of the top
(``fakeregfile_64x64``) have a typical Liberty view only, used at every
corner with a derate of 10% early and late (twice the 5% of the cells), and
no layout. What rests on them is an estimate:

- every path that starts or ends at one of them, above all at SS and FF: the bank's
  read and write paths, the writeback buffer in the top, and so the setup
  and hold figures of those paths in every run;
- their power and the current they draw: the bank counts each SRAM's view
  plus 3 to 5 mW of sign-off's ``macro_mw``, the top each register file's
  view (5.4 mW), and so the IR drop near them, where the top's worst drop
  lies;
- their GDS, which is empty: neither DRC nor LVS saw inside them.

The port timing in the views does not pass through them: every data port
of either level meets a register of its own level, or one repeater for the
bank's ``thru_*`` ports, and the clock tree paths, the bank's SRAM clock
branch included, are made of cells.


Generated tables
================

.. include:: integration_tables.rst
