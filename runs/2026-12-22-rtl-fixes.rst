Three RTL fixes in the top: laid out again and signed off
=========================================================

Three faults were found in the top's RTL by reading it against the
interface document. The bank is unchanged, so only the top was laid out
again, and both revisions were signed off once more.

Faults and fixes
----------------

* A read of line X could overtake a snoop of X that had transferred with it
  or before it. A snoop that waits in the snoop buffer (behind an unsent
  eviction of its line, or behind a read of its line that holds a recall
  entry) let every read go ahead of it, including reads of its own line.
  The read then hit with X while the snoop answered miss, so the home was
  told that no copy is here while the only dirty copy went to the local
  cache. The router now holds the read head while a valid entry of the snoop
  buffer holds its line (commit ``cbf4959``), with the same two-entry
  compare that it makes against unsent evictions, and asserts that no read
  is sent past such a snoop.
* A duplicate whose copy had a double error was counted in ``LINE_UE`` and
  captured in ``ERR_INFO``, which the interface rules out. The response unit
  now drops the line UE of a response that found more than one copy, in one
  bank or in two, before the counters and the capture.
* The register port's ``start`` and the registers took ``core_rst_n``,
  which is asserted asynchronously, while the port's core side keeps running
  through a core reset. A read performed as ``rst_n`` fell could sample
  registers that cleared at different edges. They now take
  ``register_rst_n``, ``core_rst_n`` retimed by two plain flops. Each of the
  two units checks in simulation that its reset changes only at a ``clk``
  edge (commit ``a09f5d3``).

Tests
-----

Three tests were added to the top's bench, each run as the second part of
an existing run, since sign-off allows at most 12 runs in the design's list:

.. code-block:: text

   test           in run       rounds  before the fix
   snoop_order    ordering     8       8 of 8 rounds fail (snoop misses, read hits)
   duplicate_ue   duplicate    8       6 of 8 fail (LINE_UE 1, ERR_INFO 0x8000_0115)
   reset_copy     reset_core   84      the reset check fires on every trial

On the RTL before the fixes the simulator printed, for example::

   ERROR snoop_order edge 352 (353000): rdrsp: read of line ce6c7134bc hit although a snoop of it transferred first
   ERROR duplicate_ue edge 433 (433300): register LINE_UE after the read of a duplicate in two banks, uncorrectable copy second at 0x2c reads 00000001, expected 00000000 (mask ffffffff)

Two of the eight ``duplicate_ue`` rounds (one bank, the bad copy second)
pass on the old RTL, since the bank returns the way with the clean copy and
reports no line error. ``reset_copy`` never saw a torn word in simulation,
where the reset reaches every flop at once, so only the reset check catches
that fault. ``make bench-fails``, part of ``make check``, plants each fault
again with a sed script from ``tests/cases`` and requires its run of the top
bench to fail with its message.

The first version of ``reset_copy`` watched the two resets from the bench
by hierarchical names. Sign-off's design check refuses a bench that reaches
into the design, so the checks moved into the two units. Its first sweep
dropped the reset 0 to 13 cycles after the request's rise. In sign-off's
mutant bench, which runs in Verilator from a random start on the RTL as its
front end reads it, the core performed the read about ten cycles later, so
every read there returned the reset value and the bench's own check that
both outcomes occur failed the run (seen in a CI rehearsal at ``da8374d``).
The sweep now covers 0 to 26 cycles in steps of two, with the same 84
trials.

Layout (run ``top-rtl-fixes``)
------------------------------

Synthesis of the new RTL gives 7,634 flops and 21,028 other cells. With the
earlier allowance of 63.5% the outline came to two more row pairs, 96,491
um2, over the locked ceiling of 96,400 um2, and the floorplan stopped. The
allowance is now 62.5% (commit ``0dcb1dc``), which gives the outline of
record again, 124.956 x 771.12 um. The bank's stages found their inputs
unchanged.

.. code-block:: text

                               top-allowance   top-rtl-fixes
   placed cells (top)          55,781          55,760
   cell area, um2              7,688.7         7,711.6
   utilization (own)           49.4%           49.5%
   HB cells (hold buffers)     4,192           4,661
   global route, end           0 edges over    13 edges over, 8 after repair
   router DRC markers          0               0
   clock pins over 60 ps, SS   5 (86.0 ps)     4 (75.6 ps)
   signal pins over 120 ps     0               0

The global route after the clock tree ends with 13 overflowing gcell edges
(M5 and M6), and the incremental route after repair with 8, all with free
tracks on the layer, so the detailed route was let run; it ends with no
marker. The DEF's SHA-256 starts ``7be89e558fbf``.

ECO revision (run ``top-eco-rtl-fixes``)
----------------------------------------

``make`` ran the ECO stages again on the new top, with the same settings,
and the bank's ECO stages found their inputs unchanged. On the flow's report
the pins over the tightened limits at SS went from 111 at the start to 12:
4 clock pins of the frozen tree, 3 channel repeater inputs behind macro
outputs and 5 repeater-set wires across a bank (worst
``u_bank2/thru_toward_in[459]``, 96.8 ps). Setup is +32.1 ps at SS and hold
+2.7 ps at FF on the flow's report. ``make own-checks-eco`` passes: 519 of
55,773 instances changed (0.93%), both ECO netlists equivalent to their base
netlists, flat setup +37.7 ps at SS and hold +5.1 ps at FF, and no signal
net with a straight piece over 100 um above a bank. The ECO DEF's SHA-256
starts ``6ce03cd5e3f6``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit ``00825f2`` on this build
(run ``rtl-fixes-signoff``) ends in ``SIGNOFF PASS`` for the bank (28
checks, 6 minutes) and the top (29 checks, 42 minutes), and ``make
own-checks`` passes in full; the make run took 48 minutes. ``make
signoff-eco SIGNOFF_ARGS=--record`` on the same build (run
``rtl-fixes-signoff-eco``, 47 minutes) ends in ``SIGNOFF OPEN`` at both
levels with 28 checks passed each, and ``make own-checks-eco`` passes.

.. code-block:: text

                          clean-checkout-3 /      rtl-fixes-signoff /
                          clean-checkout-eco      rtl-fixes-signoff-eco
   top setup, SS          +33.3 ps                +50.3 ps
   top hold, FF           +12.9 ps                +11.4 ps
   top IR, VDD / VSS      1.26% / 1.25%           1.54% / 1.49%
   top power, TT          279.0 mW                279.0 mW
   top coverage           99.7% / 99.3%           99.7% / 99.3%
   top mutants            96.7% / 90.0%           96.7% / 90.0%
   flat, setup / hold     +40.3 / +13.2 ps        +38.2 / +11.3 ps
   ECO top setup, SS      +33.6 ps                +48.6 ps
   ECO top hold, FF       +2.6 ps                 +3.4 ps
   ECO top pins over      22 SS, 5 TT, 3 FF       12 SS, 2 TT, 0 FF

The ECO top's electrical check reads::

   fail slew/func/SS: 12 pins over; worst u_bank2/thru_toward_in[459] 0.09679 ns (at most 0.0894), u_bank2/thru_toward_in[329] 0.09663 ns (at most 0.08934)
   fail slew/func/TT: 2 pins over; worst u_bank2/thru_toward_in[459] 0.09055 ns (at most 0.08936), u_bank2/thru_toward_in[329] 0.0904 ns (at most 0.0893)

Nine of the twelve are repeater-set pins of ``u_bank1`` and ``u_bank2``,
whose limit in the bank's view is 89.1 to 89.5 ps, four of them within
0.5 ps of it; the other three are channel repeater inputs behind a bank's
thru output (91.5 to 93.3 ps). The ECO bank stays open on
``sram_clock_trunk/A`` (114.7 ps at SS against 90 ps), now with the bank
bench's ``thru`` run in its configuration, which passes (an earlier whole
run of the ECO bank with it, ``bank-eco-thru-early``, read the same). The
top's IR drop rose by about 0.3 points with the new placement and stays
within its 2%.

``make check-handoff-sdc`` passes on all four hand-off folders in both
modes (run ``handoff-sdc-rtl-fixes``, 25 minutes).

Two earlier ``make signoff`` runs on this layout were stopped: the first
when the bank's run failed its design check on the bench's hierarchical
names, the second during the top's run, after a CI rehearsal of the same
commit showed the mutant bench failing ``reset_copy``'s setup check (the
bank's run there had ended in ``SIGNOFF PASS``).

Release bars
------------

``signoff run --release`` of both base levels on these layouts, one after
the other: the bank in run ``bank-release-3`` (``SIGNOFF PASS``, 29 checks,
6 minutes) and the top in run ``top-release`` (``SIGNOFF PASS``, 30
checks, 42 minutes). At a release only the design's own bench counts for
the mutants and coverage, and the record check compares every figure with
``runs/signoff.csv``:

.. code-block:: text

   mutants all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
   mutants control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   levels           rvc_bank .../release/rvc_bank/report.json says PASS
   SIGNOFF PASS lewis_rvc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's design bench catches 86.7% of its mutants and all 20 control
mutants, with the same four survivors as run ``release-bench``. This is the
top's first release run.

CI rehearsal
------------

``.ci/run`` in a fresh clone with an empty ``HOME``: at ``da8374d`` 18
passed and 1 failed (``function-top``, the mutant bench's failure above);
at ``b45d5ac`` 19 passed, 0 failed, in 16 minutes, and at ``5144f3f``
(the README of these runs) 19 passed, 0 failed, in 12 minutes.

What was not run
----------------

The ECO revision was not run with ``--release``, which its open items
would fail. The sign-off runs were made in the working checkout, not in a
fresh clone; the fresh clone below rebuilt the same bytes.

Rebuild (run ``rebuild-rtl-fixes``)
-----------------------------------

``make`` in a fresh clone of commit ``e9a1540`` with ``build/`` a link to
an empty folder built every result of both levels and both revisions,
hand-off views included, in 20 minutes with status 0. All four DEFs came
out byte for byte those of record, and the three pictures that ``make``
draws came out pixel for pixel as committed::

   7be89e558fbf  lewis_rvc/final/lewis_rvc.def
   6ce03cd5e3f6  lewis_rvc_eco/final/lewis_rvc.def
   a597587a08ef  rvc_bank/final/rvc_bank.def
   a165e73a1775  rvc_bank_eco/final/rvc_bank.def
