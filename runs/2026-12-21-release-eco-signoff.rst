ECO revision: sign-off from a clean clone on the layouts of record
==================================================================

Run ``clean-checkout-eco``: ``make signoff-eco SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``fd2b660``, with its build folder a copy of the build
that holds the layouts of record. Every stage found its inputs unchanged
(``make eco`` before the run and ``make signoff-eco`` itself printed "inputs unchanged" for each stage), so
the runs judged the bank's ECO of ``bank-eco-record-3`` and the top's ECO
of ``top-eco-spaced-90``. Nothing else heavy ran beside it, apart from a CI
rehearsal (``make check`` in another clone) during the top's per-port
search.

.. code-block:: text

   SIGNOFF OPEN rvc_bank_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lewis_rvc_eco (not signed off): 28 passed; open: electrical, levels; not applicable: antenna, rebuilt, faults, record

Bank (``signoff/rvc_bank_eco.toml``), 7 minutes, the same figures as
``bank-eco-record-3``:

.. code-block:: text

   slack      setup/func/SS  0.059831 ns; hold/func/FF 0.00572 ns
   electrical slew/func/SS   fail 1 pins over; worst sram_clock_trunk/A 0.1147 ns (at most 0.09)
              (1 pin at TT, 0.1096 ns, and at FF, 0.1087 ns; the same in shift)
   ir         drop/VDD 0.70471 %, drop/VSS 0.68471 % (at most 1)
   clocks     slew/func/TT 30.263 ps (at most 60)
   power      total 52.28 mW on the run test=workload, mode func, corner TT
   frozen     4 of 4 items passed; equiv 6 of 6 items passed

Top (``signoff/lewis_rvc_eco.toml``), 86 minutes, the first whole run of
the top's ECO:

.. code-block:: text

   slack      setup/func/SS  0.033551 ns, wb_ready to u_recall.u_wb_queue.second[2]
   slack      hold/func/FF   0.002596 ns, g_command[3].u_command.cmd_data[33]/QN to g_command[2]...cmd_data[31]/SI
   electrical slew/func/SS   fail 22 pins over; worst u_bank2/thru_toward_in[325] 0.1372 ns (at most 0.08937)
              slew/func/TT   fail 5 pins over; slew/func/FF fail 3 pins over (the same in shift)
   ir         drop/VDD 1.2631 %, drop/VSS 1.2519 % (at most 2)
   clocks     slew/func/TT 34.97 ps (at most 60); port_skew/func/SS/clk 19.7 ps (at most 50)
   power      total 279.1 mW on the run test=workload, mode func, corner TT
              note: each rvc_bank counts with the 52.28 mW of its own run
   drc        ran 258 rules; lvs 7 of 7 items passed
   levels     fail rvc_bank: build/signoff/rvc_bank_eco/report.json says OPEN (listed at the block's level)
   clocks, sdc, constrained, exceptions pass (16, 23, 19 and 3 items)

``make own-checks-eco`` of the same make run passes in full: 49 of 18,323
instances changed in the bank (0.27%) and 736 of 55,794 in the top (1.32%),
both ECO netlists equivalent to their base netlists (equivalence checker),
SLVT 1.1% and 3.6%, hold buffers 2.7% and 3.9%, utilization 51.5% and
49.5%, flat setup +41.1 ps at SS and hold +3.0 ps at FF, and no signal net
over a bank for more than 100 um. ``make signoff-eco`` ends with exit 2,
since neither verdict is ``SIGNOFF PASS``. ``runs/signoff.csv`` gains the
top ECO's figures; the bank ECO's came out as before.

Against the README
------------------

Every figure that the README gave for the ECO revision from its earlier
runs came out the same here (setup +33.6 ps and hold +2.6 ps at the top,
+59.8 ps and +5.7 ps in the bank, 22, 5 and 3 pins over 90 ps at the top,
the one clock-tree pin of the bank, the changed instances, the shares and
flat timing), with two exceptions. Power and IR drop of the top's ECO had
been read in ``top-eco-allowance-subset``, a run with ``--only`` on the ECO
before this one, whose notes counted the banks by their Liberty views alone
(70.0 mW, 1.21% VDD and 1.15% VSS). This whole run counts each bank with
the power of its own ECO run, as its note says, and reads 279.1 mW and
1.26% / 1.25%, as the base revision does (279.0 mW, 1.26% / 1.25% in
``clean-checkout-3``). The README now gives this run's figures. Why the
earlier run took the Liberty views alone was not looked into; its figures
are superseded.

Duration
--------

The bank took 7 minutes and the top 86 minutes; with the own checks, the
make run took 1 hour 35 minutes. The top's per-port search (clock, SDC,
constrained and exception checks) ended 5,150 s into the top's run, with
patience 10. The base revision's top took 159 minutes in
``clean-checkout-3``, with other work beside it in its first hour.
