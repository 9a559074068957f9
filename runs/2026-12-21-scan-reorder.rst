Top: scan order by clock leaf, repaired
=======================================

Runs ``scan7-control`` and ``scan7-reorder`` (commit ``dc1d50b``), top level
at 4 threads with the bank of ``bank-repeaters``, from the clock tree stage
to the final stage. Figures are the flow's report on the extraction that
sign-off uses, unless named otherwise.

Cause
-----

Threading the chains again by clock leaf after the tree
(``SCAN_REORDER=1``) had failed gate-level simulation on every run of the
revision-2 top, with the read path of ``u_register_port.rdata_hold[21]``
driven from ``u_response.line_q[529]``. We listed the driver of every
instance pin just before and just after the step on the clock tree stage's
database. Besides the 6,700 SI and SE pins, three pins that carry logic had
moved:

.. code-block:: text

   load_slew20672/A: u_register_port.access_wdata_q[10]/QN -> u_response.line_q[529]/QN
   load_slew20670/A: u_registers.counter[2][1]/QN -> u_east.u_wb.out_line[556]/QN
   load_slew20708/A: u_response.address_q[4]/QN -> u_presence.present[1][91]/QN

At the end of each stretch the step cut the link at the first input on the
last flop's output net. Placement's repair buffers such nets, and where the
first input was a slew buffer that also fed logic, the buffer and its logic
went over to the stretch's new last flop.

Fix
---

The link is now cut at the earliest input beyond which every repeater feeds
only the way on, and the repeaters before the cut stay with their logic. The
step stops with an error if that would leave an inverter behind, since the
shift simulation takes a chain's polarity from its length. The same
comparison after the fix moves no pin that carries logic.

Results
-------

``scan7-control`` rebuilt the top without the step at 4 threads and gave a
final DEF identical to that of ``top-allowance`` (8 threads), so every
difference below comes from the step.

========================================  ====================  ====================
Figure                                    scan7-control         scan7-reorder
========================================  ====================  ====================
HB cells (all on scan inputs)             4,192 (2,372)         2,089 (299)
Hold-buffer share (own)                   3.9%                  2.3%
Shift paths between two leaves            4,215                 648
Setup WNS SS / hold WNS FF                +35.0 / +12.9 ps      +36.2 / +13.4 ps
Flat setup SS / hold FF (own)             +40.3 / +13.2 ps      +12.8 / +13.2 ps
Clock skew of the top's flops SS / FF     32.7 / 14.7 ps        35.6 / 16.2 ps
Inter-level skew, worst SS / FF (own)     -32.6 / -13.9 ps      -42.9 / -16.3 ps
Clock pins over 60 ps at SS (worst)       5 (86.0 ps)           5 (80.7 ps)
Signal pins over 120 ps, SS / FF          0 / 0                 0 / 0
Router markers                            0                     0
Cells / utilization / SLVT share          55,781 / 49.4% / 3.5% 53,663 / 48.9% / 3.8%
========================================  ====================  ====================

On ``scan7-reorder`` sign-off's gatesim (24 items) and equiv (6 items) pass
(``signoff run --only gatesim,equiv``), the chain walk on the final database
and the shift simulation pass (0 of 128 bits wrong on every chain), and
``make own-checks`` passes.

Flat setup at SS fell from +40.3 to +12.8 ps, on paths from
``u_east.u_wb.out_line[315]`` and ``out_line[54]`` to ``scan_out[0]`` and
``scan_out[3]``. The step orders each stretch by nearest neighbour from its
start and does not look at where the stretch leaves, so the new last flop
can lie far from the exit. Ending each stretch at the leaf nearest its exit
should win this back; it was not tried.

Stretches that end at their exit
--------------------------------

Run ``scan7-reorder-exit`` (commit ``875b789``): each stretch now ends
at the flop nearest the input where it leaves, with that flop's leaf last
and ordered back from it; the other leaves keep their order from the start.
The links from the stretches' last flops to their exits fell from 204.3 to
183.1 um in all, and chains 0, 1, 3, 4 and 7 end on the stitch's own last
flop again.

The plain flow did not reach a clean route: detailed routing left one M6
short between two functional nets beside the register files of
``u_wb_buffer`` (``_14750_`` and ``net9076``), and the final stage stopped
at extraction. One more detailed-route pass on that database, outside the
flow (run ``scan7-reorder-exit-reroute``), cleared the short and left one
M3 end-of-line marker at the same place. The figures of that run:

========================================  ====================  ============================
Figure                                    scan7-reorder         scan7-reorder-exit-reroute
========================================  ====================  ============================
Flat setup SS / hold FF (own)             +12.8 / +13.2 ps      +43.9 / +13.2 ps
Flat setup SS on paths to scan_out        12.8 to 52.6 ps       60.5 to 78.4 ps
HB cells (on scan inputs)                 2,089 (299)           2,095 (302)
Hold-buffer share (own)                   2.3%                  2.3%
Setup WNS SS / hold WNS FF                +36.2 / +13.4 ps      +36.4 / +12.8 ps
Inter-level skew, worst SS / FF (own)     -42.9 / -16.3 ps      -48.8 / -16.2 ps
Clock pins over 60 ps at SS (worst)       5 (80.7 ps)           5 (87.8 ps)
Router markers                            0                     1 (M3, after the extra pass)
Cells / utilization / SLVT share          53,663 / 48.9% / 3.8% 53,425 / 48.8% / 4.2%
========================================  ====================  ============================

Sign-off's gatesim and equiv pass on it (``--only``), and so do the chain
walk and the shift simulation. The rest of ``make own-checks`` and a whole
sign-off run were not run on it. The marker sits on functional nets, and we
read it as the router's response to a changed netlist rather than to the
order itself, but the layout is not clean, so it cannot stand as a layout of
record as it is.

The step stays off in the layout of record, because that layout's whole
sign-off runs were made on the stitch order. The hold-buffer share there is
3.9% against the 10% limit. Not run on ``scan7-reorder``: a whole sign-off
run, the ECO revision and ``make check``.
