Top: outline from the measured allowance
========================================

Runs ``top-trial-repairs``, ``top-outline``, ``top-spread-repairs``,
``top-measured-outline``, ``top-new-bank`` and ``top-final``, top level,
placement and global route.

Cause
-----

After the wire estimate the top still filled 61.5% of its free core
against a target of 50%. Its placed cells came to 50% over the estimate
that the outline is drawn from (7810 flops at the scan flop's area and
21,690 other cells at their average), against the 15% that the outline
allows. The spine was then too small for its logic, and legalization moved
cells across a bank into the channels.

Tried
-----

* Repairs during timing-driven placement kept as trials only
  (``GPL_KEEP_OVERFLOW = 0``). Buffers fell to 11,407, but the single repair
  after placement put a repeater on every far-bank bus where it leaves the
  near bank. That packed the spine's edges, and legalization moved 2,385
  cells into the channels, for example the driver of ``u_bank1/rst_n``
  from (75.9, 414.6) to (76.5, 558.1). These nets were left with slews up to
  1 ns.
* The same with a 35% allowance. The spill stayed (-207.4 ps at placement,
  -409.0 ps at global route).
* An incremental placement after that repair. It spread the cells (overflow
  187) but lengthened the spine's paths (-281.2 ps, TNS -278 ns at global
  route).

Fix
---

Placement keeps its repairs, as before, and the outline takes the measured
allowance: 50% at placement and about 6% for the clock tree and hold
buffers, 56% in all (``FLOORPLAN_GROWTH``). The die grows from
124.956 x 691.2 um to 124.956 x 723.6 um, 5.8 times as tall as wide.

Results
-------

====================  ==========  =================
Figure                Before      After
====================  ==========  =================
Utilization           61.5%       48.8%
Cells                 49,793      49,703
Buffers               19,639      19,548
Setup WNS, placement  +90.5 ps    +91.8 ps
Setup WNS, global     +49.4 ps    +68.8 ps
Hold WNS, fast        -9.9 ps     -9.0 ps
Overflow, global      1505        76
Die over capacity     1.0%        0.5%
====================  ==========  =================

The bank's outline later grew from 141.48 to 145.26 um, when the bank took
its own measured allowance. Run ``top-new-bank`` placed the top on the new
bank at 48.8% (+76.6 ps), and its global route gave +57.3 ps with an
overflow of 253 (0.6% of the die over capacity). A last rerun
(``top-final``) on the committed RTL and the routed bank's views gave 49.0%,
+70.9 ps at placement and +51.6 ps at global route, with an overflow of 216.
The die is now 124.956 x 735.48 um, 5.9 times as tall as wide.

The hotspot at the east end of the spine beside the east-most register file
is gone. The tightest gcell (108%) is now at the west end of the spine.

Open
----

The buffer count is unchanged by this. About 4,800 of the buffers sit on the
far banks' line buses, three or four a bit where one at the far bank's pin
and one at the near bank's edge would do. Moving those repeaters into the
channels, or buffering the far buses once after placement without packing
the spine's edges, should win back most of the allowance. The clock tree and
hold repair of the top were not run, so the 6% is an estimate.
