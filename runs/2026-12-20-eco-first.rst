ECO: first round on the base revision
=====================================

Runs ``crossing-first`` and ``eco-first``, both levels, on a copy of the base
build of commit ``79f4860`` (before the repeater set), with ``make eco`` at 4
threads. The bank's ECO is used by all four instances, and the top's ECO
reads the repaired bank's views and GDS. Both start from the routed base
layout, which we extracted again as sign-off extracts it, and both rounds
are reported in sign-off's two modes at 10 ps of hold uncertainty and
90 ps of data slew.

Before the ECO
--------------

The bank meets hold at 10 ps (+7.8 ps at FF), as the base revision's
15 ps hold margin intended. Its 26 signal pins over 90 ps lie on 9 nets,
all but one behind a driver whose own output is over the limit.

The top also meets hold (+1.1 ps). Nearly all of its slew misses are the
far banks' buses, which cross a near bank on M7 with no room for a repeater:

===============================  ===========  ===========
Pins over the limit (SS)         rvc_bank     lewis_rvc
===============================  ===========  ===========
Signal, wire across a bank       0            1,904
Signal, wire                     1            23
Signal, driver over 90 ps        25           17
Signal, macro or bank output     0            9
Clock pins over 60 ps            5            24
===============================  ===========  ===========

The check of wires over the banks (``make crossing-length``) finds 554 signal
nets of the base top with a straight piece of more than 100 um over a bank
(200 over ``u_bank1``, 257 over ``u_bank2`` and 97 over ``u_bank3``), of
which 358 run 140 to 147.4 um, the whole bank.

The round
---------

Slew is repaired first, with 10% in hand, then hold with the hold buffers
alone, to 5 ps past the limit in the bank and 2 ps in the top. The clock
tree, the registers and the macros are held. Only new and resized cells are
legalized, and the nets that they touch are routed again.

Without ``-hold_missed_only`` the hold repair added 440 hold buffers to the
bank for ends that all met the margin. With it the bank took none.

==============================  ==================  ==================
Figure                          rvc_bank            lewis_rvc
==============================  ==================  ==================
Cells added                     16                  198
Cells resized                   16                  299
Cells moved                     0                   1
Share of instances (own)        0.17% of 18,964     0.90% of 55,289
Nets routed again               58                  838
Router markers                  0                   0
Signal pins over 90 ps (SS)     26 to 0             1,953 to 1,894
Hold WNS, FF (flow)             +7.8 to +7.0 ps     +1.1 to +4.2 ps
Setup WNS, SS func (flow)       +49.7 to +49.7 ps   +36.8 to +36.8 ps
Equivalence with the base       proved              proved
SLVT share (own)                6.1%                6.2%
Hold-buffer share (own)         7.4%                3.9%
==============================  ==================  ==================

Sign-off agrees. On the bank's ECO, ``--only sdc,slack,electrical,clocks,
frozen,equiv`` (``build/signoff_only/rvc_bank_eco``) passes every check,
with setup +51.9 ps and hold +7.0 ps, and ``--only placement,macros,grid,
routing,antenna,drc,lvs,ir`` (``build/signoff_only/rvc_bank_eco_layout``)
passes every check but antenna, for which the kit has no rules. On the top's ECO, ``--only slack,
electrical,frozen,equiv`` (``build/signoff_only/lewis_rvc_eco``) passes
slack (+35.3 ps setup, +4.2 ps hold), frozen and equiv, and fails
electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 631 s
         fail slew/func/SS: 1900 pins over; worst clkbuf_leaf_1_clk/A 0.2262 ns (at most 0.09), load_slew18618/A 0.2144 ns (at most 0.09)

Flat timing of both ECO netlists (``make flat-timing-eco``) gives setup
+31.5 ps at SS and hold +5.0 ps at FF, in both modes.

Most of the top's 498 changes went to drivers of the bus nets across the
banks, which no size reaches, so only 12 of those 1,904 pins came under the
limit. The round cannot close the top before the repeater set shortens
those wires. The clock pins over 60 ps are on the frozen tree and stay as
they were: in the bank the SRAM branch (60 to 72 ps at SS, which sign-off's
clock check, at TT, passes) and in the top the nets across the banks.

Not checked
-----------

No whole sign-off run of either ECO level was made. The top's clock, sdc,
constrained and exceptions checks were not run, as on the base revision, and
neither were its layout and deck checks.
