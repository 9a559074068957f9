ECO revision of the clock-bit layouts: driver sizing on the extraction
======================================================================

The clock repeater bits changed both base layouts (bank DEF
``d9d766ba32ad``, top ``a73aa8f5f890``, ``make all`` from an empty build
folder at commit ``ed5b2f3``), and the ECO stages ran again on them with
the settings of the layouts before. The bank's ECO passed every item of
``make check-slew-eco``. The top's left 20 pins over their limits at SS and
one at TT, against 12 at SS (worst 97.7 ps) and none at TT on the layout
before (run ``retimed-reset-signoff-eco-2``).

What the pins were
------------------

Each of the 20 pins was read on the ECO's hand-off database and its
extraction at SS (driver, its output slew, routed length, span), and the
same nets on the base layout:

.. code-block:: text

   net                        driver                 wire       span       base  ECO
   net9063 (3 pins)           rebuffer9063 BUFx4 ->  82.4 um -> 16 x 12 um  94.9  118.5 ps
                              BUFx2 (LVT) + a BUFx5  83.8 um
   net8978                    rebuffer8978 BUFx2     32 -> 45 um 17 um      88.1  96.4
   channel_repeater_730_out   BUFx12f, 34 -> 47 ps   103.7 um   95 um      66.9  91.0
   channel_repeater_839_out   BUFx12f, spaced rule   96 -> 157 um 94 um    90.3  94.9
   channel_repeater_1123_out  BUFx12f                93.5 um    93 um      89.3  93.7
   ... 11 more channel repeater outputs into u_bank1 and u_bank2 at 89.5 to 91.2 ps
   _10372_, _12049_           bank outputs           98 to 129 um 93-96 um  86.7, 88.2  94.3, 91.8

Three causes:

* The first round sizes and buffers on estimates. It split ``net9063``
  behind a new BUFx5 and took its driver down to a BUFx2; the router then
  laid 84 um of wire for a span of 16 by 12 um beside the register files,
  and the BUFx2's own output read 114 ps.
* The repeater set's inputs in the bank view have limits of 89.1 to
  89.5 ps, not 90. Most of these wires, about 95 um of M7 across the bank
  from a BUFx12f in the channel, already read 89.3 to 90.3 ps on the base
  layout. The round's spaced rule takes only nets at 90 ps or more, and
  ``repair_design`` cannot buffer a wire over a bank, so the round left
  them, and its rerouting of other nets beside them added a few ps
  (``channel_repeater_730_out``: the same route length, 47 ps at the
  driver's output against 34 ps). The one net that took the spaced rule
  (``channel_repeater_839_out``) wandered to 157 um.
* Two pins are at the far end of a bank output's wire across the next
  bank, ``channel_repeater_709/A`` (from ``u_bank2/thru_away_out[337]``)
  and ``channel_repeater_1879/A`` (from ``u_bank1/thru_away_out[266]``),
  whose driver is inside the frozen bank.

Fix
---

Two more rounds of the top's ECO (commit ``6e4de16``,
``flow/eco/resize_drivers.tcl``). Each starts from the round before,
routed, and its own extraction, finds every signal pin within 2% of its
own limit at SS (a bank pin keeps its view's limit), and sizes the pin's
driver up within its family and threshold voltage. Each size is timed on
the extraction, which stays annotated on the net; the smallest size that
brings the net's pins within the margin is kept, provided it takes none of
the driver's inputs over its limit and leaves its hold slack at 2 ps or
more where it was. The channel repeaters' size is free here (the crossing
pieces, whose nets are kept, are not). A net of the spaced rule whose wire
is more than 1.3 times its span loses the rule. No buffer is added, no
logic changes, and only the nets of the sized cells are routed again, so
that the router moves as few other wires as possible.

Trials on the routed ECO of record (runs ``top-eco-resize-2`` and
``top-eco-resize-3``), then ``make eco handoff-eco`` at ``6e4de16`` (runs
``bank-eco-clock-bits`` and ``top-eco-resize``), with the same figures:

========================================  ========  ========  ========  ========
Figure (SS unless named)                  Start     Round 1   Round 2   Round 3
========================================  ========  ========  ========  ========
Pins over their limits, own check         \-        20        7         2
Pins over at TT, own check                \-        1         0         0
Pins over 90 ps (clock 60 ps), flow       138       13        7         2
Drivers sized                                                 44        3
Nets routed again                                   1,045     88        6
Setup WNS, flow                           +46.2 ps  +36.0 ps  +35.9 ps  +35.9 ps
Hold WNS at FF, flow (10 ps uncertainty)  -2.3 ps   +5.2 ps   +5.1 ps   +5.1 ps
========================================  ========  ========  ========  ========

Round 2 sized ``rebuffer9063`` and ``rebuffer8978`` from BUFx2 to BUFx3,
40 channel repeaters from BUFx12f to BUFx16f and two to BUFx24, and took
three nets off the spaced rule. The legalizer moved the wider repeaters up
to 22.9 um within their channels. Its rerouting took two other nets just
over (``_17144_`` behind the INVx2 ``_37981_``, 91.4 ps, and ``net9011``
behind ``rebuffer9011``, 90.1 ps), which round 3 sized. The bank's ECO ran
again in the same make run and gave the same DEF (``c3268ec584c2``). The
top's ECO DEF is ``d7ce64214e24``.

The two pins left are the bank outputs' wires. The ECO cannot size their
driver (a pin of the frozen bank), and no buffer can stand over the bank.

Sign-off
--------

``make signoff-eco SIGNOFF_ARGS=--record`` at commit ``6e4de16`` (the
pending list as committed in ``1392c0a``) on the build of ``make eco
handoff-eco`` above (run ``clock-bits-signoff-eco``), beside ``make
check-handoff-sdc`` and a CI rehearsal:

.. code-block:: text

   SIGNOFF PASS rvc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lewis_rvc_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record
   electrical slew/func/SS fail 2 pins over; worst channel_repeater_709/A 0.09412 ns (at most 0.09), channel_repeater_1879/A 0.09177 ns (at most 0.09)
   electrical slew/func/TT pass 0 pins over; worst channel_repeater_709/A 0.08685 ns (at most 0.09)
   electrical slew/func/FF pass 0 pins over; worst channel_repeater_709/A 0.08427 ns (at most 0.09)

=================================  ======================  ======================
Figure (sign-off)                  Bank ECO                Top ECO
=================================  ======================  ======================
Verdict                            PASS, 29 checks         OPEN, 29 checks passed
Setup at SS                        +56.1 ps                +32.1 ps
Hold at FF (10 ps uncertainty)     +6.2 ps                 +7.8 ps
Pins over 90 ps, SS / TT / FF      0 / 0 / 0               2 / 0 / 0
Power at TT                        52.2 mW                 278.8 mW
IR drop VDD / VSS                  0.52% / 0.50%           1.26% / 1.25%
Time                               11 minutes              125 minutes
=================================  ======================  ======================

The bank's first sign-off run on its ECO (run ``bank-eco-signoff-clock-bits``,
at commit ``0c8a89d``) failed only because nothing failed under the pending
row ``rvc_bank_eco:electrical``; the row left the list. The top's levels
check reads the bank's run and passes.

``make own-checks-eco`` (beside the sign-off on the same build, and again at the end of the make run, with the same result): both
ECO netlists are equivalent to their base netlists (equivalence checker,
exit 0); 9 of 18,586 and 653 of 56,087 instances changed (0.05% and 1.16%);
flat timing +28.1 ps setup at SS and +6.6 ps hold at FF in both modes; SLVT
1.3% and 3.3%, HB 3.0% and 4.2%, utilization 51.4% and 50.0%; no signal net
over 100 um across a bank; ``make check-slew-eco`` passes every item of
the bank and fails ``lewis_rvc_eco:electrical:slew/{func,shift}/SS`` on the
two pins above (0.0942 and 0.0918 ns), TT and FF passing.

Also on this build: the release bars of the base layouts pass
(``bank-release-5``, 29 checks, and ``top-release-3``, 30 checks, both
SIGNOFF PASS), ``make check-handoff-sdc`` passes 8 of 8
(``handoff-sdc-clock-bits``), and a CI rehearsal of ``1392c0a`` in a fresh
clone with an empty HOME passes 19 of 19.

Not run
-------

* A way to mend the two pins behind the bank outputs within the ECO's
  means: their driver is a pin of the frozen bank, the load a channel
  repeater whose input is a small part of the wire's load, and a buffer
  cannot stand over the bank. Routing those two wires again, or with the
  spaced rule, was not tried.
* A whole sign-off run of the layouts with other jobs off the machine: the
  top's ECO run took 125 minutes beside the hand-off SDC check and CI.
