Bank: first whole sign-off
==========================

Run ``bank-signoff``: the sign-off command, every check, on the routed bank
of run ``bank-trunk-name`` (``build/rvc_bank/final``), with the pending list
of commit ``a10f1c5``. It took about ten minutes.

The run before it, on the same layout before the SRAM clock net was renamed,
could not read the netlist, so rtl, structure, crossings, equiv, gatesim,
power and ir all ended in errors. With the net renamed, those checks ran, and
every one of them passed apart from structure. Their pending rows had
nothing left under them, which the command reports as a failure of the row,
so they are removed.

.. code-block:: text

   OPEN  structure    4 of 6 items passed
         fail constant_output: 19 constant outputs not listed under [[allow]]
         fail unread_input: 2 unread inputs not listed under [[allow]]: scan_in[0], scan_in[1]
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 44 pins over; worst hold11599/A 0.276 ns (at most 0.12)
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 2 in routing/violations.txt
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  record       0 of 1 items passed

============================ ============
Figure                       Value
============================ ============
Setup slack, SS              +40.5 ps
Hold slack, FF               +13.7 ps
Clock skew                   39.7 ps
Clock latency, SS            227 ps
Port skew                    22.3 ps
Power on the workload        52.4 mW (48.9 mW in the SRAMs)
Static IR drop               0.81% (5.7 mV), limit 2.0%
Lines and branches covered   100%
Mutants caught               86.7% of all, 100% of control
Placed cells                 19,011
Utilization (sign-off)       53.2%
============================ ============

Of the 19 constant outputs, 17 are header bits that a bank response never
carries (identifier, kind and spare bits); they are now allowed with that
reason. The other two, ``scan_out[1:0]``, and the unread ``scan_in[1:0]``
stay open until the chains are stitched. The slew and the two router
markers are described in the slew record. The SRAM power is the
specification's figure, not a characterized one, so power and IR drop are
estimates. The record check needs a row in ``runs/signoff.csv``, which we
write once a whole run passes its main checks.
