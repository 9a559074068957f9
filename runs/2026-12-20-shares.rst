Cell shares and utilization
===========================

Runs ``bank-trunk-name`` (``rvc_bank``) and ``top-cts-sink-slew``
(``lewis_rvc``), the routed layouts in ``build/rvc_bank/final`` and
``build/lewis_rvc/final``. Sign-off does not measure the SLVT share, the
hold-buffer share or utilization as the requirements define them, so we
measure them with our own script, ``scripts/check_shares.tcl``, run in plain
OpenROAD by the make targets of ``scripts/shares.mk``:

* ``make check-shares-bank`` and ``make check-shares-top`` check the final
  DEF of each level.
* ``make check-shares-fails`` checks that the script fails on a bad bank
  (``tests/cases/shares_bad_bank.def``) and on a missing layout.

Method
------

The script reads the ASAP7 technology LEF, the R, L, SL and SRAM cell LEFs,
every fakeram and fakeregfile LEF of the platform and, for the top, the
bank's abstract (``build/rvc_bank/views/rvc_bank.lef``), then the DEF named
in ``CHECK_DEF``. Any input that is missing or cannot be read fails the
check. The limits come from the make targets.

* Cells are all instances of core masters except taps (``TAPCELL``), fill
  (``FILLER``) and decap (``DECAP``). Tie cells are counted.
* The SLVT share is the number of cells whose master ends in ``_SL`` over
  all cells.
* The hold-buffer share is the area of the cells that hold repair inserted
  (instances named ``hold*``) over the area of all cells. Areas are the LEF
  sizes. Setup and slew repair may also use the ``HB`` delay cells as plain
  buffers; those are counted apart and printed as a note.
* Utilization is the area of cells and macros over the core. The core is the
  extent of the rows merged with the macros, because no row is left over the
  northern bank of the top. In the top the four hardened banks are judged at
  their own level, so their area is taken off the core and they are not
  counted as macros: the top's figure is over the area the banks leave.

Results
-------

================= ======== ============================= =============================
Figure            Limit    Bank                          Top
================= ======== ============================= =============================
SLVT share        25%      8.1% (1,543 of 19,011)        2.3% (1,277 of 55,252)
Hold-buffer share 10%      6.8% (2,042 cells, 160.0 um2) 7.7% (7,084 cells, 591.4 um2)
Cell area                  2,338.2 um2                   7,673.2 um2
Macro area                 7,042.5 um2 (7 SRAMs)         2,106.7 um2 (9 register files)
Core                       17,793.5 um2                  19,095.8 um2 outside the banks
Utilization       52%, 50% 52.7%                         51.2%
================= ======== ============================= =============================

.. code-block:: text

   PASS SLVT share 8.1% (1543 of 19011 cells), limit 25%
   PASS hold-buffer share 6.8% (2042 cells, 160.0 of 2338.2 um2), limit 10%
   note: 122 HB delay cells inserted by setup or slew repair are not counted as hold buffers
   FAIL utilization 52.7% (cells 2338.2 um2, 7 macros 7042.5 um2, core 17793.5 um2), limit 52%

   PASS SLVT share 2.3% (1277 of 55252 cells), limit 25%
   PASS hold-buffer share 7.7% (7084 cells, 591.4 of 7673.2 um2), limit 10%
   note: 4461 HB delay cells inserted by setup or slew repair are not counted as hold buffers
   FAIL utilization 51.2% (cells 7673.2 um2, 9 macros 2106.7 um2, core 19095.8 um2), limit 50%

Both levels miss utilization after routing, by 0.7 and 1.2 points; both
placed under their targets (51.8% and 49.0%). The SLVT and hold shares pass.

The top's 4,461 ``HB`` cells under other names (``rebuffer*`` 3,519,
``load_slew*`` 834 and a few port buffers, 260.3 um2) come from the repair
after the clock tree, during which the ``HB`` cells are released for hold
(``flow/scripts/post_cts.tcl``). Setup and slew repair in the same step take
them as ordinary buffers. Counted as hold buffers they would bring the top
to 11.1%, over the limit. We count them apart because they do not pad hold
paths, and note that the cleaner fix is to run hold repair on its own with
the ``HB`` cells released and setup repair with them barred. That has not
been tried.

The flow's utilization counts taps as cells, so it reads 53.2% in the bank
and 51.7% in the top against 52.7% and 51.2% here.

Failing case
------------

``tests/cases/shares_bad_bank.def`` is a bank of two rows of 12 sites with
five cells (three SLVT, ``hold1`` as ``HB1xp67_ASAP7_75t_R``, one RVT
inverter), a tap and a decap. The script reports all three figures over and
exits with an error, and the counts show the tap and decap left out:

.. code-block:: text

   FAIL SLVT share 60.0% (3 of 5 cells), limit 25%
   FAIL hold-buffer share 22.2% (1 cells, 0.1 of 0.3 um2), limit 10%
   FAIL utilization 75.0% (cells 0.3 um2, 0 macros 0.0 um2, core 0.3 um2), limit 52%

A missing DEF ends with ``FAIL cannot read``, and an unknown master or a cut
DEF with the parser's error. ``check-shares-fails`` passes. With the limits
raised to 100% it fails, as it must.

Not checked
-----------

* The top's SLVT and hold figures cover the top's own cells only. The
  banks are read as abstracts and are measured on their own layout.
* Only the base revision is measured. The ECO revision needs the same
  targets run on its DEF.
* The figures come from the final DEFs, not from the databases.
* The targets need routed layouts, so they are not part of ``make check``;
  ``check-shares-fails`` is.
