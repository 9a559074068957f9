Top: supply drop at the banks
=============================

Run ``top-grid-band``, top level, from synthesis to GDS with a changed
power grid, and sign-off's grid and ir checks on it into ``build/so_ir``.
The layout before is the one that sign-off read into
``build/so_top_nodrc``. The routed and congestion pictures were not
redrawn.

Cause
-----

Sign-off read 11.4% of static drop on VDD and 11.1% on VSS, against the
top's share of 1.0%. The worst points were the banks themselves:

.. code-block:: text

   Worstcase IR drop: 7.97e-02 V
   Percentage drop  : 11.39 %
   u_bank2,VDD,M1,62.8320,235.4000,0.620252

The grid was complete. Every bank had its M5 to M6 vias (156 to 168 per
net) and its M6 to M7 vias (143 to 154), and the eleven M7 straps of each
net ran unbroken over the die at 10.8 um, 0.544 um wide. The drop came from
where the analysis puts a bank's current. It takes each pin rectangle of a
macro as one terminal at the rectangle's centre, so the whole 74.7 mA of a
bank enters its twelve M5 pin straps at their middle, 73.98 um above the
lower edge of a bank facing north and 73.44 um for a flipped one. An M5
strap of 0.12 um has 3.9 ohm/um, and the M6 straps at 10.8 um crossed that
line 0.76 to 4.98 um away. The drop followed that distance bank by bank:

=========  ===================  ===========
Bank       Nearest M6 (VDD)     VDD drop
=========  ===================  ===========
u_bank3    0.76 um              40.5 mV
u_bank0    1.23 um              48.3 mV
u_bank1    2.98 um              69.4 mV
u_bank2    4.98 um              79.7 mV
=========  ===================  ===========

In the segment from the via at 230.4 um to the middle of ``u_bank2``'s
first strap, the current file holds 3.26 mA over 4.98 um, which is 62 mV on
its own.

Fix
---

The bank's own grid feeds its straps along their whole length, so the
bank's pins were left as they are. The top's grid now packs its M6 straps
over each bank at 0.768 um, twelve of each net, in a band across the pins'
middle (``flow/lewis_rvc/pdn.tcl``, the ``banks`` grid). The band's middle
VDD strap lies 73.90 um and its middle VSS strap 73.52 um above a bank's
lower edge, in the same place for both orientations. The M6 straps at
10.8 um no longer run over the banks, and M6 keeps about the same number of
tracks (1,603,928 against 1,587,796 at global route).

A first version also joined the band to M7 in the ``banks`` grid. That laid
a second, narrower via array over the core grid's own, and the router left
4,416 V6 cut spacing markers. The core grid already joins the band to its
M7 straps, so that line was taken out before the run recorded here.

Trials on the placed top, with the same solver, resistances and source
shapes as sign-off, and with sign-off's power per instance:

=========================================  ==========  ==========
Grid over the banks                        VDD, bank   VSS, bank
=========================================  ==========  ==========
M6 at 10.8 um, as before                   77.3 mV     76.8 mV
M6 at 10.8 um, one VDD strap on the middle 23.2 mV     29.5 mV
M6 at 0.768 um over the whole bank         9.9 mV      11.3 mV
M6 at 0.768 um, band of 12 per net         12.2 mV     11.8 mV
=========================================  ==========  ==========

Even a strap exactly on the middle leaves 23 mV, because one via of two
cuts (5.9 ohm) then takes a twelfth of the bank. The band comes close to
M6 over the whole bank, which is the limit for the kit's power vias on a
0.12 um strap. With the bank's pin straps cut into pieces of 1.08 um in a
copy of its LEF, the trial on the old grid read 2.5 mV at the banks, so the
rest of the 1% is in the bank's pin shapes and not in the top.

Results
-------

=============================  ==================  ==================
Figure                         so_top_nodrc        top-grid-band
=============================  ==================  ==================
VDD drop, worst bank           79.7 mV (u_bank2)   12.2 mV (u_bank2)
VSS drop, worst bank           77.5 mV (u_bank2)   11.8 mV (u_bank0)
VDD drop, worst register file  46.0 mV             45.9 mV
VSS drop, worst register file                      47.8 mV
Sign-off VDD                   11.39%              6.57%
Sign-off VSS                   11.07%              6.84%
Router markers                 0                   0
Setup WNS, final (slow)        +43.0 ps            +24.0 ps
Hold WNS, final (fast)         +14.3 ps            +13.4 ps
=============================  ==================  ==================

The bank figures of ``top-grid-band`` come from the trial analysis on its
final DEF, which reproduces sign-off's register-file figures to 0.1 mV.
Sign-off's own run counted the banks at 0 W, as noted below.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 91 s
   OPEN  ir           0 of 2 items passed, 482 s
         fail drop/VDD: 6.5663 % (at most 1), 46 mV at u_wb_buffer.g_slice[1].u_ram.u_macro (75.896, 429.024)
         fail drop/VSS: 6.8359 % (at most 1), 47.9 mV at u_wb_buffer.g_slice[2].u_ram.u_macro (85.156, 429.024)

Open
----

* The ir check still fails. The register files are now the worst points,
  by the same mechanism: each takes 7.5 mW on the workload (not the 2 mW of
  the plan), fed into the middle of its M4 pin stripes at 4.18 um from its
  west edge, while the top's M5 straps at 10.8 um cross a file up to 4 um
  away from that line. M5 straps of the ``register_files`` grid on that
  line are the likely fix. They were not tried.
* The banks stay at 10 to 12 mV (1.5 to 1.7%) with the band. Reaching 1%
  needs pin shapes in the bank's abstract that follow its straps in short
  pieces, which means a new bank run and sign-off.
* In ``build/so_ir`` the banks were counted at 0 W, because the copy of the
  bank's sign-off folder in this build has no ``report.json``. The run with
  the banks at 52.3 mW each was not repeated in sign-off.
* Setup slack at the final report fell from 43.0 to 24.0 ps. It is still
  met, and the cause (the band or the run's own spread) was not looked at.
* Global routing ended with an overflow of 416, which detailed routing
  cleared. The previous run's figure was not kept for comparison.
* The flow's own final IR report is not comparable with sign-off's. It
  feeds the grid as bumps at the slow corner and read 61.8 mV on VDD
  before and 61.9 mV after.

Register files: M5 band (stopped)
---------------------------------

Run ``top-grid-files``, top level from the floorplan, with an M5 band over
each register file in the ``register_files`` grid: eight straps a net at
0.384 um pitch, 0.12 um wide, centred on the pins' middle at 4.18 um from the
file's west edge. The band was placed where intended (over
``g_slice[1]`` its VDD straps ran from 74.59 to 77.28 um, centred at
75.93 um against the pins' middle at 75.90 um), and the 36 missing M4 to M5
vias were gone.

The change was taken out again, because it breaks the banks' supply. With
any strap in the ``register_files`` grid, the band of M6 straps over each
bank lost its vias, and pdngen reported every bank as cut off:

.. code-block:: text

   [INFO PDN-0251] Building again: parts of the grid are cut off.
   [WARNING PSM-0039] Unconnected instance u_bank2/VDD at location (62.832um, 235.400um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

A first try with the band alone left the register files cut off as well,
because the core's M5 to M6 connection does not reach a macro grid's
straps. With ``add_pdn_connect -layers {M5 M6}`` added to the
``register_files`` grid, the files were joined but the banks stayed cut off.
The router still finished with 0 markers, and global routing ended at an
overflow of 1,682 tracks. The flow stopped in its final report on the
connectivity error, so no timing and no sign-off figures were taken.

=============================  ==============  ================
Figure                         top-grid-band   top-grid-files
=============================  ==============  ================
Missing M4 to M5 vias          36              0
Banks joined to the grid       yes             no (PSM-0069)
Router markers                 0               0
Sign-off VDD                   6.57%           not run
Sign-off VSS                   6.84%           not run
=============================  ==============  ================

Open
~~~~

* The ir check still fails at 6.57% on VDD and 6.84% on VSS, as in
  ``top-grid-band``. ``flow/lewis_rvc/pdn.tcl`` is unchanged.
* Why a strap in the ``register_files`` grid takes the vias off the banks'
  M6 band is not known. pdngen's second build after PDN-0251 is the first
  place to look, and the order of the ``banks`` and ``register_files``
  grids a second.
* The build holds the failed run's routed database up to the final report.
  The final DEF and GDS in ``build/lewis_rvc/final`` are still those of
  ``top-grid-band``, and the next ``make views-top`` reruns from the
  floorplan.
