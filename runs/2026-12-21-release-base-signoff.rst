Base revision: sign-off from a clean clone on the layouts of record
===================================================================

Run ``clean-checkout-3``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit ``2efb868``, with its build folder a copy of the build that
holds the layouts of record (``bank-repeaters`` and ``top-allowance``). Every
stage found its inputs unchanged, so the runs judged those layouts. The
machine ran nothing else heavy while the top's drc and per-port search ran,
apart from ``make check-handoff-sdc``, a CI rehearsal and the scan
re-ordering trial in the first hour.

.. code-block:: text

   SIGNOFF PASS rvc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lewis_rvc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack      setup/func/SS  0.03331 ns, wb_ready to u_recall.u_wb_queue.second[2]
   slack      hold/func/FF   0.012912 ns, g_command[1].u_command.cmd_data[76]/QN to g_command[0]...cmd_data[76]/SI
   electrical slew/func/SS   0 pins over; worst remap21964/B 0.1084 ns (at most 0.12)
   ir         drop/VDD 1.263 % (at most 2), drop/VSS 1.2519 % (at most 2)
   clocks     slew/func/TT   34.04 ps (at most 60); port_skew/func/SS/clk 19.8 ps (at most 50)
   power      total 279 mW on the run test=workload, mode func, corner TT
   drc        ran 258 rules; 0 wires, vias or pins of the database missing from the GDS

``make own-checks`` of the same make run passes in full: flat setup
+40.3 ps at SS and hold +13.2 ps at FF, inter-level skew -32.6 ps at SS and
-13.9 ps at FF against bounds of 62 and 26 ps, the four-state reset
simulation, the chain walk and shift simulation, utilization 49.4%, SLVT
3.5%, hold buffers 3.9%, and no signal net over a bank for more than 100 um.
The record in ``runs/signoff.csv`` now holds the top's figures of this
layout; the bank's figures came out as before.

Duration
--------

The bank took 11 minutes and the top 159 minutes, 2 hours 53 minutes for
the whole make run. The top's per-port search makes two passes over 2,085
ports in each mode, one process each. Its rate was far from even. The first
640 ports of the functional mode took about 55 minutes (12 ports a minute,
with the drc deck beside it for most of that time) and the other 1,445
about ten. The second pass ran at 11 to 17 ports a minute for its first
530 ports and then faster. The run of the session before
(``top-allowance-whole``), stopped with that session, had been read at
about 9 ports a minute in such a stretch, and its projection took that rate
for the whole pass.

Not run here: ``signoff run --release`` of the top (the bank's release run
``bank-release-2`` passed on the same bank), and the ECO revision, whose
runs are listed in the run table.
