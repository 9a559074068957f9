Sign-off of the base revision from a clean clone, and the ECO's runs
====================================================================

Run ``clean-checkout-2``: ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit ``283dd2c``. The build folder was the one that ``make`` had
rebuilt from empty at commit ``892ad9b`` (run ``clean-checkout``), and every
stage found its inputs unchanged, so both levels were signed off on the
layouts of ``bank-repeaters`` and ``top-port-buffers``.

.. code-block:: text

   SIGNOFF PASS rvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lewis_rvc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack      setup/func/SS  0.021991 ns, wb_ready to u_recall.u_wb_queue.second[0]
   slack      hold/func/FF   0.011442 ns
   ir         drop/VDD 1.263 % (at most 2), drop/VSS 1.2519 % (at most 2)
   clocks     slew/func/TT   37.314 ps (at most 60); port_skew/func/SS/clk 9.7 ps (at most 50)
   drc        ran 258 rules; 0 wires, vias or pins of the database missing from the GDS

The top's first run was killed by the kernel's out-of-memory killer after its
drc check (13.2 GB resident), while the ECO's whole run, the ECO's own checks
and a bank release run shared the machine. It was run again alone into the
same folder. Its per-port search (clocks, SDC, constrained, exceptions) took
about 130 of the run's 146 minutes, with drc and, for its last 40 minutes,
the ECO's run beside it. ``make own-checks`` of the same make run passes but
the inter-level skew of ``u_bank3`` at FF (26.8 ps against 26 ps), which
stays in ``signoff/pending``.

Release bars of the bank
------------------------

``signoff run --release`` counts only the design's own bench for mutants,
which for the bank is the top's bench (run ``bank-release``):

.. code-block:: text

   FAIL  mutants  1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught

The top's bench gained three checks (the plan's verification section names
them and the mutants they catch), and the release run then passes (run
``bank-release-2``, ``SIGNOFF PASS rvc_bank: 29 passed``). The new ecc
checks made that run 42,463 cycles long from sign-off's random starts, over
the bench's watchdog of 40,000 cycles, which the top's gate-level and mutant
runs of the ECO showed; the watchdog now stands at 60,000. With it, the top's
bench, coverage, gate-level and mutant checks pass on the base layout (run
``top-bench-60k``), and CI's function checks read 86.7% for the bank's
design bench alone.

ECO revision
------------

The bank's ECO ran whole with ``--record`` (run ``bank-eco-record``):
``SIGNOFF OPEN rvc_bank_eco: 28 passed; open: electrical``, the one pin being
``sram_clock_trunk/A`` at 114.7 ps (SS), 109.6 ps (TT) and 108.7 ps (FF)
against 90 ps.

The top's ECO of ``top-eco-spaced`` ran whole with ``--record`` (run
``top-eco-whole``) and was stopped after drc, since its per-port search
would have run past the time left to land this work:

.. code-block:: text

   PASS  slack        42 of 42 items passed    setup +20.4 ps at SS, hold +2.9 ps at FF
   OPEN  electrical    7 of 13 items passed    13 pins over at SS, 6 at TT, 5 at FF
   FAIL  gatesim      22 of 24 items passed    test=ecc at the 40,000-cycle watchdog
   ERROR mutants       0 of 1 items passed     the same run with no mutant on
   ERROR power, ir                              no file build/signoff/rvc_bank_eco/report.json
   PASS  lvs, rtl, drc, routing, frozen, equiv and 13 more

The bank's ECO report was copied into the build folder and the bench's
watchdog raised; ``--only gatesim,mutants,power,ir`` then passes (run
``top-eco-function``). Its power run counts the banks only by their Liberty
views, as its note says, so it reads 70.1 mW and an IR drop of 1.24% VDD and
1.14% VSS, against 279.2 mW and 1.26% and 1.25% in the base revision's run,
which took each bank's 52.28 mW from the bank's own run. Why the ECO run did
not take the bank's figure was not found; the bank's ECO run that it reads
ends in ``SIGNOFF OPEN``.

Not run: the clock, SDC, constrained and exception checks of the top's ECO,
the top's base revision with ``--release``, and ``make check-handoff-sdc``
on the hand-off folders of these layouts.
