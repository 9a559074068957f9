Top: wire estimate on M6 and M7
===============================

Run ``top-wire-rc``, top level, placement and global route.

Cause
-----

The placed top had 22,094 buffers among 52,249 cells. Traced back to the
net each buffer tree starts from, they fell into a few groups:

=====================================  =======
Root of the buffer tree                Buffers
=====================================  =======
``u_bank3/rsp_line``                   3,361
``u_bank0/rsp_line``                   2,894
``evict_line`` port                    980
``scan_en`` port                       608
``u_bank2/rsp_line``, ``u_bank1``      907
port buffers (inputs and outputs)      2,066
=====================================  =======

The far banks' line buses carried five to six buffers a bit over some
150 um. Placement estimated every signal wire with the platform's average
resistance (32 ohm/um), close to M2 and M3, while these nets cross a near
bank, where the top owns only M6 and M7 (12 ohm/um).

Fix
---

The top now estimates signal wires on M6 and M7
(``flow/lewis_rvc/wire_rc.tcl``, passed as ``LAYER_PARASITICS_FILE``).
Short nets in the spine are estimated too lightly by this, but their wire
delay is small beside their pins, and global routing, which times every net
on its own layers, confirms the setting.

Results
-------

====================  ==========  ==========
Figure                Before      After
====================  ==========  ==========
Buffers               22,094      19,639
Cells                 52,249      49,793
Cell area             7948.4 um2  7435.5 um2
Utilization           64.8%       61.5%
Setup WNS, placement  -174.3 ps   +90.5 ps
Setup WNS, global     -26.1 ps    +49.4 ps
Overflow, global      3801        1505
====================  ==========  ==========

The far-bank buses still have three to five buffers a bit. Most of them
come from the repairs that timing-driven placement keeps, which are made
while cells are still moving; see the outline record.
