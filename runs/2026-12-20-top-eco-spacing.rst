Top ECO: spaced wires over the banks and a second round
=======================================================

The top's ECO of ``top-eco-spine`` left 81 pins over the tightened limits at
SS (flow, on the extraction that sign-off uses), 61 of them on wires across a
bank. The worst such wire runs from a channel repeater to the far side of
the near bank's repeater band:

.. code-block:: text

   channel_repeater_1291/Y (BUFx12f)   output slew  33.4 ps   27.5 fF
   u_bank1/thru_toward_in[201]         input slew  101.0 ps   88 um of M7 (1,095 ohm)

The driver meets the limit by a wide margin, so a larger repeater cannot help.
Sign-off's extraction puts the coupling of a straight piece at its far end,
and the neighbours on M7 over a bank sit at the minimum pitch. We tried the
wire's width and spacing in scratch copies of the ECO's routing step on the
routed ECO of ``top-eco-spine``. The nets were those with a far pin at 85 ps
or more and a driver within 60 ps, spread over more than 40 um in y.

====================  ==========================================  ===========  ==================
Run                   Rule                                        Nets         Pins over (flow)
====================  ==========================================  ===========  ==================
top-eco-spine         none                                        0            81
top-eco-ndr-wide      M7 0.16 um wide (the width table's next)    123          not routed, 713 markers left
top-eco-ndr-space     M6 and M7 spacing 0.096 um                  123          30
top-eco-ndr-space7    M7 spacing 0.096 um only                    123          34
top-eco-ndr-space85   M6 and M7 spacing, bank outputs included    152          27
top-eco-ndr-space80   the same from 80 ps                         295          100
top-eco-ndr-held      space85 with a length bound at the span     152          29
====================  ==========================================  ===========  ==================

The spaced nets routed with no marker, but the detailed router found free
tracks either side only in steps, so some of them grew (``channel_repeater_923_out``
from 88.5 to 171.8 um, 96.4 ps at its far pin). From 80 ps the rule took
295 nets and most of them wandered. A length bound at each net's span, as
the base layout's crossing pieces have, was missed on 134 of 152 nets and
changed nothing. We kept the M6 and M7 spacing from 85 ps with bank outputs
included.

The other misses of ``top-eco-spine`` were drivers that the round itself
had loaded or weakened: ``_37720_`` was an INVx4 at 78.9 ps at the start and
an INVx1 at 103.5 ps after the round, and ``load_slew34493`` read 36.7 ps at
the start and 99.3 ps once hold buffers hung on its net. The repair times the
nets that it changes on estimates, so the ECO stage now runs a second round
that starts from the first round's routed layout and its extraction, spaces
the nets that still exceed 90 ps, and repairs again with the same 10% in
hand. With 20% in hand the second round changed 2,626 more instances for
four more pins (run ``top-eco-margin20``), which the 3% budget cannot carry.

Run ``top-eco-spaced`` (commit ``0e8cf5d``, ``make views-top-eco``):

=====================================  ========  ========  ========
Figure (flow, SS unless named)         Start     Round 1   Round 2
=====================================  ========  ========  ========
Pins over 90 ps (clock 60 ps)          175       24        16
Signal, wire across a bank             71        8         5
Signal, driver over the limit          53        6         2
Signal, bank or macro output           23        5         4
Signal, other wire                     23        0         0
Clock (frozen tree)                    5         5         5
Nets with the spaced rule                        162       5 more
Setup WNS                              +19.5 ps  +19.4 ps  +19.4 ps
Hold WNS at FF, 10 ps uncertainty      +6.5 ps   +2.9 ps   +2.9 ps
=====================================  ========  ========  ========

The rounds changed 886 of 56,486 instances against the base layout (1.57%,
``make eco-changes-top``). Both ECO netlists were proved equivalent to
their base netlists (``make equiv-bank-eco``, ``make equiv-top-eco``). Flat
timing across both levels reads +10.0 ps setup at SS and +3.0 ps hold at FF.
The SLVT share is 3.9% and the hold-buffer share 4.4%. Utilization is 50.1% of
the core that the banks leave (7,805.0 um2 of cells), 0.1 point over the
plan's 50%. The bank's ECO was run again by the same stage and gave the same
DEF and netlist.

What is left: five clock pins of the frozen tree, five far pins of spaced
wires that still wander, four of them into ``u_bank2`` (worst
``u_bank2/thru_toward_in[661]``, 120.3 ps on 200.8 um of wire for a span of
92 um), four bank outputs on their way to channel repeaters (worst
``channel_repeater_885/A``, 107.0 ps), and the output and load of one BUFx2
of the first round on 72 um of wire (``load_slew37494``, 95.1 ps at
``load_slew37755/A``).
