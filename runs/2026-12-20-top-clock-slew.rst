Top: clock slew and the register port's region
===============================================

Runs ``top-clock-sizing`` and ``top-clock-slew``, top level, on the 13-entry
top, both built from placement with the bank of ``top-hold-closure``. The
base is the routed layout of ``top-hold-closure``. ``top-clock-sizing`` was
judged after the tree and stopped there. ``top-clock-slew`` was to go to GDS
and views, and stopped in global routing (below), so no routed figure of it
exists.

Where the clock pins miss
-------------------------

On the base, read on the extraction that sign-off uses at SS, 1,378 load
pins of clock nets read over 60 ps (the final report's 1,436 also counts
the drivers' outputs). We sorted them by the level that drives them:

=========================================  =====  ===========
Driver                                     Pins   Worst (SS)
=========================================  =====  ===========
Leaf BUFx5, 24 to 31 registers             1,212  67.1 ps
Leaf BUFx6f, about 30 registers            135    61.3 ps
Upper buffers too small for their load     24     86.6 ps
Nets across a bank                         5      87.2 ps
=========================================  =====  ===========

The leaf nets span 5 to 19 um, and each leaf's own output slew lies within
1 ps of its registers' slew, so the leaf cell lacks drive, and the wire adds
almost nothing. The tree builder aims its leaves at 40 ps (LPN-0154) and then
eases every limit 1.6 times (CTS-0914), which gives the 62 to 67 ps seen.
The upper misses are the same fault one level up, such as
``clkbuf_6_1__f_clk`` (BUFx4, ten loads, 86.1 ps at its own output).

The nets across a bank are limited by the wire alone:

=========================  =======  ==========  ========  =============
Net                        Total C  Coupling    R         Slew (SS)
=========================  =======  ==========  ========  =============
``clknet_0_clk``           15.9 fF  0.5 fF      2,398     65.5 ps
``clknet_1_0_0_clk``       18.5 fF  4.3 fF      2,627     87.2 ps
``clknet_1_0_0_reg_clk``   18.2 fF  7.8 fF      2,413     85.0 ps
``clknet_4_0__f_clk``      18.4 fF  6.4 fF      2,580     68.9 ps
``clknet_4_1__f_clk``      26.4 fF  5.8 fF      3,497     69.1 ps
=========================  =======  ==========  ========  =============

The root's net has almost no coupling and still reads 65.5 ps behind a
BUFx16f, so neither more spacing nor a larger driver brings these under
60 ps on minimum-width M7. The other corners see only these nets: 7 pins over
60 ps at TT and 3 at FF on the base.

What changed
------------

* After the tree, every tree buffer whose loads read over 50 ps on estimated
  wires at either corner is raised one size a round until none changes
  (``flow/lewis_rvc/post_cts.tcl``, limit ``CLOCK_SIZING_SLEW`` in
  ``flow/lewis_rvc/config.mk``). It runs ahead of the banks' clock delay, so
  the delay is fitted to the final tree. It raised 175 buffers in four
  rounds (174, 26, 2 and 1).
* The 81 flops of ``reg_clk`` are kept in the south strip by an inclusive
  region (``flow/lewis_rvc/register_port_region.tcl``, run before global
  placement). The floorplan lays a soft blockage over the whole strip, which
  gave the region no room (GPL-0303), so the hook takes it off.
* In ``top-clock-sizing`` the tree builder kept all of its cells out of the
  region, so the root of ``clk`` and the whole tree of ``reg_clk`` stood in
  the channel north of ``u_bank3``. Every leaf of ``reg_clk`` then crossed
  the bank (166.5 ps at ``clkbuf_0_reg_clk/A``, 10 clock nets across a bank).
  The root of ``clk`` now moves beside its pin and the buffers of ``reg_clk``
  to the middle of their loads, leaves first, and all join the region's
  group before legalization.

Results
-------

Slew after the tree is on estimated wires, each corner read in a session of
its own; the base is read on the sign-off style extraction after routing.

==============================  ==================  ================  ================
Figure                          top-hold-closure    top-clock-sizing  top-clock-slew
==============================  ==================  ================  ================
Stage judged                    routed              tree              tree
Clock load pins over 60, SS     1,387               not counted       7
Clock load pins over 60, TT     7                   not counted       5
Clock load pins over 60, FF     3                   not counted       4
Clock load pins over 55, SS     2,985               not counted       11
Clock pins over 60, report      1,436               89                18
Worst clock slew                87.2 ps             166.5 ps          114.3 ps
Top flops skew, SS / FF         45.1 / 17.8 ps      37.7 / 17.6 ps    37.6 / 17.3 ps
reg_clk flops, y                312.1 to 323.2 um   1.1 to 5.1 um     1.1 to 5.1 um
reg_clk nets across a bank      2                   all 5 leaves      0
reg_clk latency, SS             253.8 ps            252.0 ps          117.7 ps
Clock nets across a bank        not counted         10                4
Setup WNS after the tree                            +4.1 ps           +21.0 ps
Hold WNS after the tree                             +15.0 ps          +15.0 ps
==============================  ==================  ================  ================

The report's count also takes in the drivers' outputs. The four clock nets
across a bank in ``top-clock-slew`` belong to ``clk``, which must cross
three banks (south strip to the channel, channel to the spine, spine to the
north channel). The worst pin is ``clkbuf_1_0_0_clk/A`` at 114.3 ps, the far end of the root's net, now driven from the strip by a
BUFx24 over 38 um across and 155 um up. The base read 65.5 ps after routing
on the same crossing, so the estimate is taken as pessimistic here, but it
was not routed.

After the tree of ``top-clock-slew``, on estimated wires at SS, the register
port meets its budgets with room: the worst output, ``reg_rdata[11]``, has
+3,659 ps against its 4 ns budget, the crossing bound into
``u_register_port.rdata_hold`` +47.4 ps and the reset bound of
``u_port_core_reset`` +33.9 ps. Hold on ``reg_clk`` is +23.5 ps. Besides the
crossings, six loads of the first net of the gated clock ``_10804_`` and one
of ``_10846_`` read 56 to 69 ps. We did not look at why the sizing left their
drivers as they are.

Global routing failed
---------------------

``top-clock-slew`` stopped in global routing with GRT-0232. The first pass
left an overflow of 35,420 tracks, and after the repair at global route it
rose to 76,186, with M7 at 59.3% of its capacity.
The router names 6,049 nets across the south half of the die, up to
y = 318 um, where it counts 4,849 tracks. The strip held 367 cells against
193 in the base, and the band from y = 300 to 320 um held 4,110 against
2,737.
We did not find whether the region, the strip's blockage being taken off,
or the scripts that changed since the base's placement moved the logic
south, because the top was not placed again without the region.

Open
----

* No routed layout of these changes, so the clock pins over 60 ps after
  routing, setup and hold, router markers, shares, utilization, flat timing
  and the inter-level skew check are all unmeasured. The next step is to
  place the top without the region on the present scripts, to tell the
  causes of the congestion apart.
* The three crossings of ``clk`` cannot meet 60 ps on minimum-width M7 at
  sign-off (65 to 87 ps in the base). A layer of lower resistance for the
  trunk, or a floorplan that crosses fewer banks, is needed.
* The top's flops spread 37.6 ps at SS after the tree, against about 30.
* The register port was timed after the tree only, not after routing.
* Three loads of ``clknet_0__10804_``, behind a clock gate, read 62 to
  69 ps after the tree.
* The tree builder still warns CTS-0914. The sizing after the tree stands in
  for the slew aim that it gives up.
