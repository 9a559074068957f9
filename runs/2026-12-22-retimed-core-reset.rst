The core's reset retimed onto clock edges: the top laid out again and signed off
=================================================================================

The registers cleared at one ``clk`` edge, but they kept sampling core flops
that took the asynchronously asserted ``core_rst_n``. Its fall reaches the
core's synchronous-reset flops through a path bounded only at 1,000 ps
against a 1 ns clock, so some flops could clear one edge before the rest.
A ``STATUS`` read in that cycle could return a count that the core never
held. The bank is unchanged, so only the top was laid out again, and both
revisions were signed off once more.

Cause and fix
-------------

Every flop that keeps running while another part of the design takes an
asynchronously asserted reset, and that samples flops cleared by that
reset, was looked for:

* The registers, the register crossing's core side and the banks' reset
  pipeline sample core flops during a core reset. The core's synchronized
  reset now passes two plain flops (``u_core_retime``) before any logic
  uses it, and every core unit, the registers and the core side's decision
  to perform an access take that copy. Every core flop then clears at one
  edge. The registers' own retimed copy (``u_register_retime``) goes, so
  the flop count is unchanged. The core's reset windows at the ports move
  two ``clk`` edges later (commit ``a3ec898``, interface "Core reset").
* The core side of the register crossing samples the held write, address
  and data during a register port reset, and ``port_rst_n`` asserts between
  ``reg_clk`` edges. A write performed just as the core left its own reset
  could take a half-cleared address, for example clear ``READ_HITS`` for a
  write to ``READ_MISSES``. The held fields and ``reg_rdata`` lost their
  reset, so they are never seen half cleared, and no port window moves.
* The other retimed copies (``reg_rst_n`` in ``clk``, ``rst_n`` in
  ``reg_clk``) were already retimed.

Two simulation checks were added in the RTL, outside synthesis: the top
reports a change of ``core_rst_n`` away from a ``clk`` edge, and the
register port reports a change of a held field or of ``reg_rdata`` at an
edge that does not load it. The synthesized netlist of the commit that
later changed the second check is byte for byte the same.

Tests
-----

.. code-block:: text

   test            in run           before the fix
   status_reset    reset_core       with the skew modeled: STATUS 0x0000000A
   counter_reset   registers        (added for mutant 21, below)
   bench-fails     core_reset_not_retimed, register_port_held_reset

``status_reset`` sets up the case of the failing report (16 reads of absent
lines with ``rdrsp`` held back, 11 recall entries in use, ``STATUS``
checked at 11) and then reads ``STATUS`` with ``rst_n`` falling at 0.1, 0.5
or 0.9 of a period, 0 to 27 cycles after the request: 84 reads, each of
which must return 11 or 0. In simulation the reset reaches every flop at
once, so the skew was modeled by giving bits 1 and 3 of the recall engine's
entry count a reset whose fall takes effect one edge later (a copy of the
RTL, not committed). On the RTL before the fix the run then failed::

   ERROR status_reset edge 1583 (1583300): read of STATUS across a core reset falling at 0.1 of a period returned 0000000a

and on the new RTL with the same skew it passed (69 reads returned 11 and
15 returned 0). ``make bench-fails`` plants the unretimed core reset, which
the top's check catches in ``reset_core``, and the held fields' reset,
which the register port's check catches in ``reset_reg``.

The bench now takes the core's flops as clearing and releasing two edges
after ``rst_n`` is sampled at an edge, and waits for that release before
it judges a register access across the reset.

Two sign-off runs were stopped
------------------------------

The first ``make signoff`` on the new layout (commit ``4e0d97d``) failed
the bench, gatesim and mutant checks of both levels: sign-off runs the
bench from random flop values in a two-state simulator, and the held-field
check compared the unreset fields with their start value at the first
edge. The check now starts at the second edge. The same run showed the
``reset_core`` run at its 60,000-cycle watchdog from a random start, so
``status_reset`` reads ``STATUS`` for its setup once a fraction and the
watchdog is 90,000 cycles (commit ``1533904``). ``make function-top`` then
passed, with one new survivor, 21: the event register of ``SNOOP_HITS``
kept its value through a core reset. Since the registers now clear at the
same edge as the core, only an event in the cycle before the reset edge
shows it. The second ``make signoff`` was stopped, and ``counter_reset``
(16 resets in mid-traffic, every register checked after each) was added
(commit ``32aac0d``). It kills mutant 21, and ``make function-top`` left
only the survivors 10, 98 and 105 of the earlier runs. With the reset of
each event register planted as missing in turn, ``counter_reset`` fails for
six of the eleven and passes for ``WRITEBACKS``, ``LINE_UE``, ``TAG_CE``,
``TAG_UE`` and ``DUPLICATES``, whose events it does not bring to that
cycle. The test then gained ten aimed resets on an idle block, each
bringing one kind of counted event to the last edge before the core's reset edge (commit ``bf702bb``).
With the same plants it fails for all eleven event registers, in the
simulator and in Verilator from random flop values, and the ``registers``
run grows from 26,983 to 36,513 cycles.

Layout (run ``top-retimed-reset``)
----------------------------------

Synthesis of the new RTL gives 7,634 flops, as before, and 20,621 other
cells (21,028 before), since the held fields lost their reset logic. With
the allowance of 62.5% the outline comes to one row pair less than before,
124.956 x 770.58 um (96,288.6 um2). The bank's stages found their inputs
unchanged. The layout was built by ``make`` at 8 threads in 14 minutes.

.. code-block:: text

                               top-rtl-fixes   top-retimed-reset
   global route, placed top    13 edges over   13 edges over
   global route after tree     13, 8 at end    1, 2 at end
   router DRC markers          0               0
   clock pins over 60 ps, SS   4 (75.6 ps)     4 (82.5 ps)
   clock pins over 60 ps, FF   2               3 (78.3 ps)
   signal pins over 120 ps     0               0
   flow setup WNS, SS          (not noted)     +18.5 ps

Every overflowing edge has free tracks on its layer, so the detailed route
was let run, and it ends with no marker. The clock pins over 60 ps are the
same four as before (``clkbuf_2_0_0_clk/A`` 82.5 ps, ``crossing_8_driver/A``
68.3 ps, ``crossing_8_receiver/A`` 64.5 ps, ``clkbuf_1_0_0_clk/A``
63.9 ps), at the ends of the clock's pieces across the banks; they stay in
the pending list. The DEF's SHA-256 starts ``0775e2dda3cc``.

ECO revision (run ``top-eco-retimed-reset``)
--------------------------------------------

``make`` ran the ECO stages again on the new top with the same settings,
and the bank's ECO stages found their inputs unchanged. On the flow's
report the pins over the tightened limits at SS went from 195 at the start
(111 on the earlier layout) to 12: 4 clock pins of the frozen tree, 3
channel repeater or buffer inputs behind macro outputs, 1 wire and 4
repeater-set wires across a bank (worst ``_49007_/B1``, 97.9 ps). Setup is
+18.4 ps at SS and hold +2.9 ps at FF on the flow's report. The ECO DEF's
SHA-256 starts ``f69dcf21d052``.

Three more sign-off runs
------------------------

The third ``make signoff``, with ``counter_reset`` in the bench, failed the bank's gatesim
check (0 of 24): the bank's sign-off simulates the top's RTL around the
bank's netlist from every flop at 1, and in the two power-up edges before
the core's retimed reset arrives the recall queue's check fired. The top's
run passed 28 checks and failed levels with the bank's run. Each unit's
checks now start at its first reset cycle and stand outside synthesis
(commit ``1f60af7``); the netlist is byte for byte the same, and every
layout stage found its inputs unchanged.

The fourth ``make signoff SIGNOFF_ARGS=--record`` (commit ``2ac4d67``)
ended in ``SIGNOFF PASS`` at both levels (bank 28 checks, top 29) and
``make own-checks`` passed, in 45 minutes. Its machine was then replaced,
and only the ``runs/signoff.csv`` that it wrote was kept; its reports were
lost, so it is listed as ``retimed-reset-signoff-1`` and its figures are
not quoted.

Rebuild on a new machine (run ``rebuild-retimed-reset``)
---------------------------------------------------------

``make all`` at commit ``f53a801`` with ``build/`` a link to an empty
folder rebuilt both levels and both revisions in 27 minutes. All four DEFs
are byte for byte those above (top ``0775e2dda3cc``, ECO top
``f69dcf21d052``, bank ``a597587a08ef``, ECO bank ``a165e73a1775``), and
the three pictures that ``make`` draws differ from the committed ones only
in their header bytes, with no pixel changed (``magick compare -metric
AE``: 0).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on that rebuild (run
``retimed-reset-signoff``, commit ``f53a801`` with this record and the
pending list's text uncommitted) ended in ``SIGNOFF PASS`` at both levels,
and ``make own-checks`` passed. The top's run took 79 minutes, since a CI
rehearsal and the hand-off SDC check ran beside it; the whole make run
took 90.

.. code-block:: text

                               rtl-fixes-signoff   retimed-reset-signoff
   bank                        PASS, 28 checks     PASS, 28 checks
   top                         PASS, 29 checks     PASS, 29 checks
   top setup at SS             +50.3 ps            +21.5 ps
   top hold at FF              +11.4 ps            +9.7 ps
   flat setup SS / hold FF     +38.2 / +11.3 ps    +14.7 / +10.5 ps
   inter-level skew, worst     -30.5 SS, +13.5 FF  -10.8 SS, +19.7 FF (means)
   IR drop VDD / VSS           1.54% / 1.49%       1.26% / 1.25%
   power at TT                 279.0 mW            278.6 mW
   coverage lines / branches   99.7% / 99.3%       99.7% / 99.7%
   mutants all / control       96.7% / 90.0%       96.7% / 90.0%
   SLVT / HB share             6.7% / 4.3%         1.6% / 4.1%
   utilization                 49.5%               49.3%

Setup at SS lost 29 ps. The flow's final report of the rebuilt top
(+18.5 ps) puts the worst path at SS on the input ``rdrsp_ready``, whose
budget is 350 ps after the clock at the port, through seven cells of the
recall engine's read queue to ``u_recall.u_read_queue.second[1]``
(18.49 ps). The port's budget is counted from the clock at a leaf flop
(``u_presence.present[0][38]``, 619.6 ps at SS), and the capture flop's
clock arrives 82 ps before that. Hold repair left one buffer on the path
(``hold27721``, 37 ps). The earlier layout's worst paths were not read
against these, and sign-off's own path list of this run was lost with the
machine. The survivors of the mutant
run are 10, 98 and 105, as before. The one line and branch that the bench
does not reach is a counter's saturation (``rvc_registers``, a count of
2^32 events).

``make check-handoff-sdc`` passed on all four hand-off folders in both
modes (run ``handoff-sdc-retimed-reset``), and a CI rehearsal of commit
``f53a801`` in a fresh clone with an empty ``HOME`` and an empty build
folder passed 19 of 19 checks.

The ECO revision's whole sign-off (``make signoff-eco``) was started on
the same build after the base run. The bank's run ended ``SIGNOFF OPEN``
as before, and the top's run was stopped, unfinished, when the work was
handed in.

ECO revision's sign-off
-----------------------

The machine was replaced once more. ``make all`` at commit ``f73fc6f``
rebuilt every result from an empty build folder in 17 minutes, with all
four DEFs byte for byte those of record and no pixel changed in the
pictures (run ``rebuild-retimed-reset-2``). ``make signoff-eco
SIGNOFF_ARGS=--record`` at commit ``f41cc14`` then ran both ECO levels
(run ``retimed-reset-signoff-eco-2``), the top's bench still without the
aimed resets of ``counter_reset``::

   SIGNOFF OPEN rvc_bank_eco (not signed off): 28 passed; open: electrical
   SIGNOFF OPEN lewis_rvc_eco (not signed off): 28 passed; open: electrical, levels
   fail slew/func/SS: 12 pins over; worst _49007_/B1 0.09771 ns (at most 0.09), rebuffer7378/A 0.09418 ns (at most 0.09)

.. code-block:: text

                               rtl-fixes-signoff-eco   retimed-reset-signoff-eco-2
   top ECO checks passed       28                      28
   setup at SS / hold at FF    +48.6 / +3.4 ps         +18.6 / +2.9 ps
   pins over 90 ps, SS/TT/FF   12 / 2 / 0              12 / 0 / 0
   worst pin at SS             96.8 ps                 97.7 ps
   instances changed           519 (0.93%)             723 (1.32%)
   flat setup SS / hold FF     +37.7 / +5.1 ps         +16.6 / +3.0 ps
   IR drop VDD / VSS           1.53% / 1.50%           1.26% / 1.25%
   power at TT                 279.1 mW                278.7 mW

The 12 pins at SS are the 12 that the flow's report lists after the ECO
(4 clock pins of the frozen tree, 3 channel repeater or buffer inputs
behind macro outputs, 5 wires across a bank); TT and FF pass (87.8 ps and
85.0 ps). ``make own-checks-eco`` passed in full, with both ECO netlists
proved equivalent to their base netlists by the equivalence checker. The
bank's run is open on its frozen SRAM clock trunk as in every earlier
run, so the top's levels check is open too. No further ECO round was
tried on this layout.

Base sign-off with the aimed counter resets
-------------------------------------------

The aimed resets of ``counter_reset`` (commit ``bf702bb``) change the top's
bench, so ``make signoff SIGNOFF_ARGS=--record`` ran the base revision
again at commit ``4f33fc0`` on the same rebuild (run
``counter-reset-signoff``): ``SIGNOFF PASS`` for the bank (28 checks, 5
minutes) and the top (29 checks, 43 minutes), and ``make own-checks``
passed. Every figure that ``runs/signoff.csv`` records came out as in
``retimed-reset-signoff``, so the file is unchanged; coverage stays at
99.7% of lines and branches, and the mutant run at 96.7% and 90.0% with
survivors 10, 98 and 105. ``make check-handoff-sdc`` passed 8 of 8 beside
it (run ``handoff-sdc-retimed-reset-2``). The ECO revision's run above
used the bench before the aimed resets, and was not repeated.

.. code-block:: text

   SIGNOFF PASS rvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  ir           2 of 2 items passed, 486 s
   PASS  sdc          23 of 23 items passed, 2564 s
   SIGNOFF PASS lewis_rvc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS SS func setup: WNS 14.7 ps, TNS 0.0 ps, 0 failing endpoints
   PASS FF func hold: WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints
   PASS inter-level skew at SS: worst -10.8 ps, bound 62.0 ps
   PASS inter-level skew at FF: worst +19.7 ps, bound 26.0 ps

Release bars
------------

``signoff run --release`` of both base levels on the same build, one after
the other, at commit ``4847dc6`` (the bench of ``counter-reset-signoff``):
the bank in run ``bank-release-4`` and the top in run ``top-release-2``.

.. code-block:: text

   SIGNOFF PASS rvc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mutants all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   levels           rvc_bank .../release/rvc_bank/report.json says PASS
   SIGNOFF PASS lewis_rvc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank took 5 minutes and the top 44. The record checks found every
figure as ``runs/signoff.csv`` holds it. The bank's survivors under the
top's bench are 7, 20, 24 and 27, as in ``bank-release-3``. The ECO
revision was not run with ``--release``, which its open items would fail.

CI rehearsal
------------

``.ci/run`` in a fresh clone of commit ``da68542`` with an empty ``HOME``
and an empty build folder: 19 of 19 checks passed in 14 minutes, beside
``top-release-2``.
