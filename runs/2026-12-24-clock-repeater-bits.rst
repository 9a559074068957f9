Clock slew at 60 ps: clock repeater bits and the bank's SRAM branch
====================================================================

The SDC holds every clock path to 60 ps, but sign-off's electrical check
reads clock pins against the design's 120 ps, so the layouts of record
passed sign-off with clock pins over 60 ps at both levels. An independent
report on those layouts (commit ``1af05a2``) gave, in both modes:

.. code-block:: text

   lewis_rvc  SS 4 over, worst clkbuf_2_0_0_clk/A 82.5 ps   TT 4 (78.9)   FF 3 (78.3)
   rvc_bank   SS 9 over, worst sram_clock_trunk/A 114.7 ps  TT 2 (109.6)  FF 1 (108.7)

``make check-slew`` is our own check of the same items: every pin of both
levels against the SDC's limits, with the clock-path limit put on every
pin of a clock network, in each mode at SS, TT and FF, on the hand-off
layouts and their extraction. On the layouts of record it reproduces the
report above line for line (run ``check-slew-record``). The timer alone
holds a propagated clock tree to the design's limit, which is why the
script applies the clock limit itself. ``make check-slew-fails`` shows it
failing on a 10 ps clock limit and on a missing extraction.

Cause
-----

* Top. Each clock piece across a bank was one straight M7 wire of about
  150 um from a BUFx24 to a receiver past the bank. Over the near banks
  the far banks' buses add about 10 fF of coupling at the far end, and even
  over the empty ``u_bank3`` the piece read 63.9 ps. The four pins were the
  ends of the trunk's pieces across ``u_bank3`` and ``u_bank2``, the 133 um
  feed of the branch to ``u_bank0`` up the spine, and the end of that
  branch across ``u_bank1``. This is the case in which the architecture
  gives the bank a dedicated clock repeater bit (review row R19).
* Bank. The SRAM clock trunk stood at the middle of the SRAM pins, fed
  over 136 um of M5 from the root buffer at the pin edge (114.7 ps at its
  input), and drove seven BUFx12f pin buffers across the macro band (62 to
  73 ps at their inputs).

Fix
---

* Every bank has a clock repeater bit, ``thru_clock_in`` to
  ``thru_clock_out``: one fixed BUFx16f in the repeater band at the x of
  the bank's clock pin, with its pins among the repeater pins. The bank
  times it as an away bit and holds both ports to 60 ps. The bank bench's
  ``thru`` run drives and checks it (commit ``d6336ce``).
* The RTL clocks the core, ``u_bank1`` and ``u_bank2`` from ``clk_spine``
  behind the bits of ``u_bank3`` and ``u_bank2``, ``u_bank3`` from the
  south channel between them, and ``u_bank0`` behind the bit of
  ``u_bank1``. The flow builds the tree from the clock port with the bits
  left out and then runs each piece across those banks through its bit,
  so every piece becomes two of 65 to 95 um with the same spacing rule
  (commit ``73c2ca0``).
* The branch to ``u_bank0`` gets a BUFx16f half way up the spine, and the
  tap that delays the rest of the spine's tree behind it is two BUFx12f,
  the second among the first buffers that it drives.
* The tree builder left two trunk buffers back to back in the south
  channel, the first a BUFx2 feeding the second. The first goes, which
  takes about 45 ps at SS off the whole tree's insertion delay.
* The register files' trunks stand half way between their feed's driver
  and their row.
* Bank: the SRAM trunk is a BUFx24 fed through a BUFx16f repeater in the
  trunk's column, and each SRAM pin has a BUFx8 (commit ``154b8d1``). The
  bank's flops come 12.8 ps (SS) and 8.1 ps (FF) earlier behind their
  clock pin, so the top's aim for them moves to 229 and 101 ps.

Trial runs
----------

All were made beside the build of record in their own folders, on the
flow's report of sign-off's extraction (func, SS and FF).

================================  ==========================================================
Run                               Result
================================  ==========================================================
``bank-clock-bit-1``              SRAM feed repeater at the mid-point, pin buffers of the
                                  leaf's size (BUFx6f): trunk input 55.8 ps, SRAM pins
                                  52.8 ps
``bank-clock-bit-2``              repeater in the trunk's column, BUFx12f pin buffers:
                                  trunk input 47.7 ps, 3 pin buffer inputs at 60.4 to
                                  60.7 ps
``bank-clock-bit``                BUFx8 pin buffers: no clock pin over; layout of record
``top-clock-bits-1``              routed; no crossing piece over 60 ps, but 6 pins on the
                                  register files' trunk feed (worst 72.3 ps), and the
                                  tree's mean insertion delay 694.9 ps at SS (record
                                  628.9 ps); repair left the core reset synchronizer's
                                  bound 12.0 ps short
``top-clock-bits-2``              back-to-back trunk buffer out, register files' trunks
                                  half way: 2 pins on the tap's net (72.6 ps SS, 61.7 ps
                                  FF), the far ones 108 um from the tap
``top-clock-bits``                tap of two BUFx12f, the last among its loads: no clock
                                  pin over, no router marker; layout of record
================================  ==========================================================

Before and after
----------------

``make check-slew`` on the layouts of record before (``check-slew-record``,
DEFs ``a597587a08ef`` and ``0775e2dda3cc``) and after (run
``clock-bits-signoff``, DEFs ``d9d766ba32ad`` and ``a73aa8f5f890``), in func;
shift reads the same at every corner:

============  ======  ====================================  ====================================
Level         Corner  Before: pins over, worst              After: worst clock pin (limit 60 ps)
============  ======  ====================================  ====================================
rvc_bank      SS      9, ``sram_clock_trunk/A`` 114.7 ps    0, ``sram_clock_buffer_5/Y`` 59.6 ps
rvc_bank      TT      2, ``sram_clock_trunk/A`` 109.6 ps    0, 40.6 ps
rvc_bank      FF      1, ``sram_clock_trunk/A`` 108.7 ps    0, 37.2 ps
lewis_rvc     SS      4, ``clkbuf_2_0_0_clk/A`` 82.5 ps     0, ``sram_clock_buffer_16/Y`` 59.2 ps
lewis_rvc     TT      4, ``clkbuf_2_0_0_clk/A`` 78.9 ps     0, 45.4 ps
lewis_rvc     FF      3, ``clkbuf_2_0_0_clk/A`` 78.3 ps     0, ``u_bank2/thru_clock_in`` 42.3 ps
============  ======  ====================================  ====================================

No other pin is over 120 ps after the change (worst 110.5 ps at SS, a
channel repeater's input in the top). The worst clock pins at SS are the
outputs of the BUFx8 beside an SRAM or register file clock pin, 0.4 and
0.8 ps inside the limit.

The flow's own report on sign-off's extraction reads no clock pin over
60 ps at SS or FF at either level (4 and 3 at the top, 9 and 1 in the bank
before). Other figures, from ``make signoff SIGNOFF_ARGS=--record`` at
commit ``ed5b2f3`` on the build of ``make all`` from an empty build folder
(run ``clock-bits-signoff``):

=================================  ======================  ======================
Figure                             Record before           After
=================================  ======================  ======================
Bank sign-off                      PASS, 28 checks         PASS, 28 checks
Bank setup SS / hold FF            +59.8 / +10.7 ps        +56.1 / +11.2 ps
Top sign-off                       PASS, 29 checks         PASS, 29 checks
Top setup SS / hold FF             +21.5 / +9.7 ps         +62.8 / +8.4 ps
Top power, IR drop VDD             278.6 mW, 1.26%         278.7 mW, 1.26%
Register clock pins (sign-off)     32.7 ps                 35.3 ps
Flat timing SS setup / FF hold     +14.7 / +10.5 ps        +54.0 / +10.0 ps
Inter-level skew, worst mean       -10.8 SS, +19.7 FF      within bounds, worst
                                                           +9.6 ps (``u_bank3``)
Top cells, HB share                54,600, 4.1%            56,074, 4.2%
Bank cells, HB share               18,316, 2.7%            18,579, 3.0%
=================================  ======================  ======================

Also on this build: ``make check-handoff-sdc`` passes 8 of 8, the CI
rehearsal of ``ed5b2f3`` in a fresh clone with an empty HOME passes 19 of
19, and the ECO stages ran again on the new layouts. ``make
own-checks-eco`` fails on its slew check alone: the bank's ECO passes at
every corner, clock pins included, and the top's ECO has 20 signal pins
over 90 ps at SS (worst ``load_slew29726/A``, 118.5 ps) and one at TT
(``u_bank2/thru_toward_in[475]``, 89.4 ps against the bank view's 89.3 ps),
none on a clock path. Both ECO netlists are equivalent to their base
netlists, 9 and 609 instances changed (0.05% and 1.09%).

Not run
-------

* The whole sign-off of the ECO revision on the new layouts
  (``make signoff-eco``): the base top's run took 88 minutes, and the ECO's
  would not have ended in this session. The ECO figures above are the
  flow's and our own.
* The release bars (``signoff run --release``) on the new layouts.
