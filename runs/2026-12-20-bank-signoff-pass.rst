Bank: whole sign-off passes
===========================

Run ``bank-final``, bank level, from synthesis to GDS at 8 threads on the
RTL of commit ``0d948e8`` (the bank's RTL is unchanged since the first
session) with the chains stitched, the widened SRAM gaps and an outline
allowance of 38%. Then ``signoff run signoff/rvc_bank.toml --record`` in
full into ``build/signoff/rvc_bank``, which wrote ``runs/signoff.csv``.
The routed bank is drawn in ``doc/images/rvc_bank_routed.png``. The layout
was built again twice since with the same DEF and views (after an assertion
fix in the bank's RTL and the supply connection of the scan port buffers),
and the whole run was repeated on each, with the same verdict and figures.

What changed since the first whole run
--------------------------------------

* Scan chains stitched by location after global placement: two chains of
  1,198 and 1,197 flops, so the structure check passes.
* The shared SRAM gaps widened and kept free of logic (run record "Bank:
  room in the SRAM gaps"), which took the slew misses and the router markers
  away.
* The outline allowance grew from 30% to 38%. At 34% the routed bank filled
  52.3% of its free core; at 38% it fills 51.9% against 52%.

Verdict
-------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 37 s
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        36 of 36 items passed, 68 s
   PASS  routing      6 of 6 items passed, 133 s
   PASS  clocks       10 of 10 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 374 s
         note: survivor 24 (all): rtl/bank/rvc_bank.sv:169: '!posted_valid' stuck at 1 ...
   PASS  drc          3 of 3 items passed, 374 s
   PASS  ir           2 of 2 items passed, 398 s
   SIGNOFF PASS rvc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ================  ================
Figure                          First whole run   bank-final
==============================  ================  ================
Setup WNS, SS                   +40.5 ps          +51.9 ps
Hold WNS, FF                    +13.7 ps          +12.8 ps
Slew pins over 120 ps           44                0
Router markers                  2                 0
Clock skew                      40 ps             26 ps
Placed cells                    19,011            18,957
Utilization (own script)        52.7%             51.9%
Static IR drop                  0.81%             0.33%
Power on the workload           52.4 mW           52.3 mW
Lines, branches covered         100%, 100%        100%, 100%
Mutants caught, all / control   86.7% / 95.0%     96.7% / 100%
==============================  ================  ================

Not judged or left open
-----------------------

* Survivor 24 is not observable while the bank's input rules hold: the
  mutated condition only adds a tag read whose result no output uses. The
  bench's own assertion catches it, but sign-off's mutant runs leave
  assertions out.
* The SRAMs have typical timing views only, so paths that touch them are
  estimates (sign-off's note). The kit has no LVS deck: the GDS's metal was
  traced to the cells' pins and no device was extracted.
* The equivalence and RTL checks compare with ``scan_en`` at 0. The chains
  themselves are checked by our own chain walk and shift simulation
  (``make check-scan-bank``, ``make scan-sim-bank``).
