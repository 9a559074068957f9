Top: hold cells, utilization and skew between the levels
=========================================================

Runs ``top-bank-clock-delay``, ``top-hold-missed-only``, ``top-hold-closure``
and ``top-crossing-spacing``, top level, on the 13-entry top with the 63%
outline allowance. The starting point is the routed layout of commit
``d8f91ae`` (63% allowance), which we call the base below. The first two
runs were judged at the clock tree and at global route. ``top-hold-closure``
was built from synthesis to GDS and views by ``make views-top`` and stands in
``build/lewis_rvc/final``. ``top-crossing-spacing`` was stopped in global
routing.

Where the hold cells went
-------------------------

The base held 10,298 hold cells: 3,914 from the repair after the clock tree
and 6,384 from the repair after global route. We followed every cell forward
to the register or macro pin that it pads and took the start of that pin's
worst hold path at global route:

==============================================  ======
Ends (start of the worst hold path)             Cells
==============================================  ======
Scan inputs (top flops)                         3,504
Scan inputs (bank scan outputs)                 19
D pins (bank outputs)                           3,341
D pins (input ports)                            1,981
D pins and register-file inputs (top flops)     638
In front of logic gates, end not traced         815
==============================================  ======

Three causes stand behind these.

* The tree builder balances each bank's clock pin by
  ``max_clock_tree_path`` of the bank's view, and in the bank that path
  belongs to the SRAMs. On the routed bank the flops are reached on average
  at 241.9 ps (SS) and 108.8 ps (FF) behind the pin, the SRAMs at 303.7 and
  148.1 ps. The banks' flops therefore ran ahead of the top's flops, by 55
  to 85 ps at SS and 15 to 44 ps at FF in flat timing of the base, which
  failed the inter-level skew check for ``u_bank1`` to ``u_bank3``.
* The repair pads ends that already meet the 15 ps hold margin. After
  global route of the base it found 972 ends under the margin and inserted
  6,384 cells. With the bank delay below it found 600 (worst -17.1 ps) and
  still inserted 4,633. The paths from ``u_bank1`` and ``u_bank2`` into
  ``u_response.line_q``, behind its clock gate and about 60 ps later than
  the mean of the top's flops at FF, took four or five cells each and then
  read +73.8 ps.
* On the scan inputs the margin itself is the cause. After the tree, 1,860
  of the 2,113 scan inputs under 15 ps lay between +5 and +15 ps, so they
  would need no cell without the margin. The input ports' ends are real
  misses of -10 to -50 ps at FF. We read them as the zero ``-min`` delay
  counted from the reference register's clock arrival, where the early and
  late derates of the two clock paths do not cancel. Both were left as they
  are.

What changed
------------

Each bank's clock pin now sits behind a short chain of BUFx4 cells, added
after the tree (``flow/lewis_rvc/post_cts.tcl``). A buffer is kept while it
brings the bank's mean flop arrival, estimated as the pin's arrival plus
the bank's own mean flop latency (242 ps at SS, 109 ps at FF), nearer the
mean of the top's flops, with each corner weighed by its skew bound (62 and
26 ps). The tree gave ``u_bank0`` and ``u_bank3`` one buffer and ``u_bank1``
and ``u_bank2`` two:

.. code-block:: text

   u_bank0 clock pin at 402.5 ps (SS) and 220.1 ps (FF) behind 1 buffers, aim 426.9 and 219.0 ps
   u_bank1 clock pin at 415.7 ps (SS) and 217.7 ps (FF) behind 2 buffers, aim 426.9 and 219.0 ps

With the delay alone (``top-bank-clock-delay``), the ends fed by the banks
left the list after the tree, but the repair after global route still added
4,633 cells. Run again on the same tree and told to keep nothing in hand
at ends that meet the margin (``top-hold-missed-only``), the repair put 597
cells on the same 600 ends and reached the same worst hold slack
(+15.0 ps). That option now stands with the tree builder's arguments in
``tools/top_cts.mk``, and the top's hooks add it to every hold repair
(``flow/lewis_rvc/hold_repair.tcl``). The 15 ps margin
was kept, since flat timing at FF reads hold 6 to 9 ps below the flow's
own report.

Results
-------

The flow's figures, with slew read on the sign-off style extraction of the
final report. Shares come from ``make check-shares-top`` on the final DEF,
skew and flat hold from ``make flat-timing`` and ``make inter-level-skew``.

==============================  =====================  =====================
Figure                          Base                   top-hold-closure
==============================  =====================  =====================
Hold cells, after tree          3,914                  3,829
Hold cells, global route        6,384                  389
Hold-buffer share               9.8% (788.6 um2)       3.9% (295.6 um2)
Utilization (limit 50%)         51.4%                  48.7%
SLVT share                      1.8%                   4.4%
Setup WNS, global route                                +2.0 ps
Setup WNS, routed               +43.0 ps               +67.6 ps
Hold WNS, routed (FF)           +14.3 ps               +14.7 ps
Router markers                  0                      0
Flat setup, SS func             +23.2 ps               +24.3 ps
Flat hold, FF                   +5.0 ps                +8.8 ps
Banks minus top flops, SS       -54.7 to -85.1 ps      -7.0 to -40.2 ps
Banks minus top flops, FF       -14.8 to -43.5 ps      -4.8 to -13.0 ps
Signal pins over 120 ps         1,217                  1,356
Worst signal slew               214.7 ps               218.8 ps
Clock pins over 60 ps           1,447                  1,387
Worst clock slew                135.9 ps               87.2 ps
==============================  =====================  =====================

The inter-level skew check now passes at both corners (worst -40.2 ps
against 62 at SS and -13.0 ps against 26 at FF). The worst setup at global
route is the input port ``rdrsp_ready`` into the clock gate of
``u_west.u_rdrsp``. With both changes from synthesis on, the repair after
global route found 394 ends under the margin and inserted 389 cells, and
the final DEF holds the 4,218 cells of both repairs. The share check also notes 4,235 ``HB`` delay cells that setup and
slew repair inserted under other names.

Slew across the banks
---------------------

On the layout of ``top-hold-closure``, 1,106 signal nets have pins on both
sides of ``u_bank1``, 1,092 across ``u_bank2`` and 184 across ``u_bank3``.
The flow's own extraction of the same layout gives 473 signal pins over
120 ps (worst 172.7 ps) and 2,236 clock pins over 60 ps, against the 1,356
and 1,387 of the sign-off style extraction.

``top-crossing-spacing`` gave the longest crossing nets a spacing-only rule
of twice the least M7 spacing, as many as the clear tracks hold: 1,716 M7
tracks clear of the straps, less 10% kept for the clock rules and the
router, less one track for every crossing net. That gave the rule to 438 of
the nets across ``u_bank1``, 452 across ``u_bank2`` and all 184 across
``u_bank3``. Global routing did not converge. After five of its extra
iterations the overflow still stood at 216,301 tracks on 205,124 gcell
edges, where the run without the rule was down to 5,115 tracks, so it was
stopped. Its slew was not measured. M7 already carries 53.6% of its
capacity in the plain global route, with 761 of the 906 congested edges.

Spacing rules cannot close the slew across the banks in this floorplan. Even
where the tracks allowed a free neighbour on both sides of every crossing
net, the record "Top: slew over the banks and the clock leaves" shows nets
with under 15 fF of coupling reaching 113 ps, so the margin would stay
thin. Closing it needs repeaters part way across, which a hardened bank
does not allow, or fewer crossing nets: a channel beside the near banks for the far banks' buses (a wider
die), or a narrower response interface on the far banks. Both are changes
of floorplan or interface and are not decided here.

Sign-off subset
---------------

Electrical on ``top-hold-closure`` into ``build/so_elec``. Its count at SS
is within two pins of the final report's, with the same worst pin:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 410 s
         fail slew/func/SS: 1358 pins over; worst load_slew20458/A 0.2188 ns (at most 0.12)
         fail slew/func/TT: 1132 pins over; worst load_slew20458/A 0.207 ns (at most 0.12)
         fail slew/func/FF: 1020 pins over; worst load_slew21076/A 0.2022 ns (at most 0.12)

Open
----

* Signal slew across the banks, as above (1,356 pins over 120 ps).
* Clock pins over 60 ps: 1,342 of the 1,387 lie under 65 ps, most of them
  registers of ``u_presence`` (762), ``u_registers`` (297), ``u_west``
  (110) and, behind its clock gate, ``u_response`` (64). The tree
  builder still warns that it cannot keep the slew limits in a tree of fair
  size and builds for 1.6 times them. In trials of the tree alone on the
  placed top, the warning stayed with a skew bound of 100 ps, without the
  tree's own slew limits and without the leaf size of 32, so its cause is
  not found yet. The worst pins are the crossing nets' loads (up to 87.2 ps at
  ``clkbuf_2_0_0_clk/A``), the register files' trunks (79.9 and 81.8 ps) and
  ``clkbuf_2_0__f_reg_clk/A`` (85.0 ps). The root of ``reg_clk`` stands in
  the south strip, but the placement put the register port's flops in the
  spine (y 312 to 321 um), so its tree crosses ``u_bank3`` and ``u_bank2``.
  Keeping them in the south strip takes a region for the register port.
* The scan inputs' hold cells (3,504 in the base) rest on the 15 ps margin.
  A stitch order that keeps neighbours under one leaf was not tried.
* Sign-off's clocks check and a whole sign-off were not run, so clock
  pins were judged against 60 ps only by the final report.
