.. GENERATED FILE: written by scripts/integration_tables.py from the hand-off folders
   (make handoff, then make integration-tables). Do not edit; change the layout or the script.

Builds read
-----------

Each folder's ``MANIFEST.txt`` names the commit it was collected at and the make stage of
each file with the hash of that stage's inputs. A DEF's SHA-256 ties the folder to the
sign-off runs that read the same DEF (their ``report.json`` lists their inputs' SHA-256).

========  =============  ========  =======================================================================  ============
Revision  Level          Commit    Layout stage                                                             DEF SHA-256
========  =============  ========  =======================================================================  ============
base      ``lewis_rvc``  ed5b2f3+  make final-top (stamp build/lewis_rvc/final.stamp, inputs b3435280e7fd)  a73aa8f5f890
base      ``rvc_bank``   ed5b2f3+  make final-bank (stamp build/rvc_bank/final.stamp, inputs ca3e89d8bb36)  d9d766ba32ad
eco       ``lewis_rvc``  6e4de16+  make eco-top (stamp build/lewis_rvc_eco/eco.stamp, inputs c43bb27d5302)  d7ce64214e24
eco       ``rvc_bank``   6e4de16+  make eco-bank (stamp build/rvc_bank_eco/eco.stamp, inputs 87de523a0b5e)  c3268ec584c2
========  =============  ========  =======================================================================  ============

Outline and supply pins of ``lewis_rvc``
----------------------------------------

Outline 124.956 x 771.12 um (96,356.1 um2), from ``lewis_rvc.lef`` of the base revision. The ECO revision's abstract has the same outline, pins and supply pins.

=======  =====  ================================================================================================================================================================================================================
Net      Layer  Pin shapes
=======  =====  ================================================================================================================================================================================================================
``VDD``  M1     560 ends of rails or straps at the outline (abutment only)
``VDD``  M2     560 ends of rails or straps at the outline (abutment only)
``VDD``  M6     162 ends of rails or straps at the outline (abutment only)
``VDD``  M7     15 upright straps, 0.544 um wide, y 0.53 to 770.59, centres at x = 18.19, 22.25, 26.30, 30.36, 62.87, 66.43, 71.75, 77.07, 77.23, 82.39, 86.49, 100.85, 110.11, 118.70, 123.68 (each cut into pieces, 26 in all)
``VSS``  M1     566 ends of rails or straps at the outline (abutment only)
``VSS``  M2     566 ends of rails or straps at the outline (abutment only)
``VSS``  M6     161 ends of rails or straps at the outline (abutment only)
``VSS``  M7     15 upright straps, 0.544 um wide, y 0.53 to 770.59, centres at x = 17.52, 21.58, 25.63, 29.69, 62.20, 65.76, 71.08, 76.40, 76.56, 81.72, 85.82, 100.18, 109.44, 118.03, 123.01 (each cut into pieces, 26 in all)
=======  =====  ================================================================================================================================================================================================================

Signal pins of ``lewis_rvc``
----------------------------

Positions in um along the edge: y on the west and east edges (north end first), x on the south
edge. Groups are listed in the order in which they meet the edge, north to south or west to east.

=====  ====================  ======  ======  ================  ====================
Edge   Pins                  Dir.    Layers  Span (um)         Bit order
=====  ====================  ======  ======  ================  ====================
west   ``evict_valid``       input   M4      425.53 to 425.53
west   ``evict_ready``       output  M6      425.49 to 425.49
west   ``evict_hdr`` [64]    input   M4, M6  425.44 to 421.98  ascending southwards
west   ``evict_line`` [576]  input   M4, M6  421.90 to 390.40  ascending southwards
west   ``rdreq_valid``       input   M4      390.30 to 390.30
west   ``rdreq_ready``       output  M6      390.29 to 390.29
west   ``rdreq_hdr`` [64]    input   M4, M6  390.20 to 386.75  ascending southwards
west   ``rdrsp_valid``       output  M6      386.70 to 386.70
west   ``rdrsp_ready``       input   M4      386.65 to 386.65
west   ``rdrsp_hdr`` [64]    output  M4, M6  386.58 to 383.12  ascending southwards
west   ``rdrsp_line`` [576]  output  M4, M6  383.10 to 351.52  ascending southwards
east   ``snp_valid``         input   M6      407.95 to 407.95
east   ``snp_ready``         output  M4      407.87 to 407.87
east   ``snp_hdr`` [64]      input   M4, M6  407.82 to 404.37  ascending southwards
east   ``wb_valid``          output  M4      404.32 to 404.32
east   ``wb_ready``          input   M6      404.24 to 404.24
east   ``wb_hdr`` [64]       output  M4, M6  404.22 to 400.76  ascending southwards
east   ``wb_line`` [576]     output  M4, M6  400.67 to 369.17  ascending southwards
south  ``reg_ack``           output  M5      57.85 to 57.85
south  ``reg_addr`` [8]      input   M5      57.95 to 58.62    ascending eastwards
south  ``reg_clk``           input   M5      58.72 to 58.72
south  ``reg_rdata`` [32]    output  M5      58.81 to 61.79    ascending eastwards
south  ``reg_req``           input   M5      61.88 to 61.88
south  ``reg_rst_n``         input   M5      61.98 to 61.98
south  ``reg_wdata`` [32]    input   M5      62.08 to 65.15    ascending eastwards
south  ``clk``               input   M5      62.46 to 62.46
south  ``reg_we``            input   M5      65.24 to 65.24
south  ``rst_n``             input   M5      65.34 to 65.34
south  ``scan_en``           input   M5      65.44 to 65.44
south  ``scan_in`` [9]       input   M5      65.53 to 66.30    ascending eastwards
south  ``scan_out`` [9]      output  M5      66.40 to 67.16    ascending eastwards
=====  ====================  ======  ======  ================  ====================

Blockages
---------

Blockages of each abstract (base revision): the share of the outline that its OBS shapes cover
on each routing layer. Pins and supply straps stand in gaps of these shapes.

=============  =====  ==========  ===============
Level          Layer  OBS shapes  Outline covered
=============  =====  ==========  ===============
``lewis_rvc``  M1     1           100%
``lewis_rvc``  M2     1           100%
``lewis_rvc``  M3     1           100%
``lewis_rvc``  M4     1           100%
``lewis_rvc``  M5     1           100%
``lewis_rvc``  M6     1           100%
``lewis_rvc``  M7     1           100%
``rvc_bank``   M1     1           100%
``rvc_bank``   M2     1           100%
``rvc_bank``   M3     1           100%
``rvc_bank``   M4     1           100%
``rvc_bank``   M5     1           100%
=============  =====  ==========  ===============

Pins of ``rvc_bank``
--------------------

Outline 124.956 x 152.82 um, from ``rvc_bank.lef`` of the base revision; the ECO
revision's abstract has the same outline, pins and supply pins. The repeater pins (``thru_*``) are area pins inside the outline; the others stand on the
south edge.

=====  =========================  ======  ======  ==============  ===================
Edge   Pins                       Dir.    Layers  Span (um)       Bit order
=====  =========================  ======  ======  ==============  ===================
south  ``rsp_line`` [576]         output  M3, M5  1.09 to 123.85  ascending eastwards
south  ``cmd_data`` [288]         input   M3, M5  1.21 to 123.76  ascending eastwards
south  ``clk``                    input   M3      47.10 to 47.10
south  ``cmd_fill``               input   M3      47.35 to 47.35
south  ``cmd_line`` [40]          input   M3, M5  47.48 to 56.46  ascending eastwards
south  ``cmd_meta`` [5]           input   M3, M5  56.71 to 57.68  ascending eastwards
south  ``cmd_valid``              input   M5      57.80 to 57.80
south  ``pres_count`` [2]         output  M5      58.04 to 58.28  ascending eastwards
south  ``pres_set`` [7]           output  M3, M5  58.52 to 59.91  ascending eastwards
south  ``pres_valid``             output  M3      60.13 to 60.13
south  ``rsp_hdr`` [64]           output  M3, M5  60.38 to 74.80  ascending eastwards
south  ``rsp_hit``                output  M5      75.04 to 75.04
south  ``rsp_status`` [5]         output  M3, M5  75.28 to 76.15  ascending eastwards
south  ``rsp_valid``              output  M3      76.36 to 76.36
south  ``rst_n``                  input   M3      76.62 to 76.62
south  ``scan_en``                input   M3      76.87 to 76.87
south  ``scan_in`` [2]            input   M3      77.12 to 77.37  ascending eastwards
south  ``scan_out`` [2]           output  M3, M5  77.62 to 77.72  ascending eastwards
area   ``thru_toward_in`` [709]   input   M5      1.21 to 116.70  interleaved
area   ``thru_toward_out`` [709]  output  M5      1.26 to 116.75  interleaved
area   ``thru_away_in`` [379]     input   M5      1.36 to 116.56  interleaved
area   ``thru_away_out`` [379]    output  M5      1.40 to 116.60  interleaved
area   ``thru_clock_in``          input   M5      43.55 to 43.55
area   ``thru_clock_out``         output  M5      43.60 to 43.60
=====  =========================  ======  ======  ==============  ===================

=======  =====  =========================================================================================================================================================================================
Net      Layer  Pin shapes
=======  =====  =========================================================================================================================================================================================
``VDD``  M5     12 upright straps, 0.12 um wide, y 1.07 to 152.29, centres at x = 3.43, 14.23, 25.03, 35.83, 46.63, 57.43, 68.23, 79.03, 89.83, 100.63, 111.43, 122.23 (each cut into pieces, 672 in all)
``VSS``  M5     12 upright straps, 0.12 um wide, y 1.06 to 152.30, centres at x = 3.24, 14.04, 24.84, 35.64, 46.44, 57.24, 68.04, 78.84, 89.64, 100.44, 111.24, 122.04 (each cut into pieces, 672 in all)
=======  =====  =========================================================================================================================================================================================

Clock insertion delay and skew at the ports
-------------------------------------------

Insertion delay: the clock tree path of each Liberty view (``min_clock_tree_path`` and
``max_clock_tree_path`` of the clock pin, rising edge, at 20 ps input transition).
Port registers: the clock arrival at the registers that a port reaches through combinational
cells alone, midway between early and late, as the hand-off timing session of the func mode
found it (``LEVEL_func.clocks.txt``). Spread is the latest less the earliest; off mean is the
largest distance of one of them from the mean, which is how sign-off's port skew counts.
All times in ps.

====  =============  ===========  ===============  ========  ========  =========  ========================  ======  ========
Rev.  Level          Clock        Corner           Tree min  Tree max  Port regs  Earliest / mean / latest  Spread  Off mean
====  =============  ===========  ===============  ========  ========  =========  ========================  ======  ========
base  ``lewis_rvc``  ``clk``      SS 0.63 V 100 C  523.7     609.7     2848       576.0 / 602.4 / 613.7     37.7    26.4
base  ``lewis_rvc``  ``reg_clk``  SS 0.63 V 100 C  116.1     124.4     76         127.9 / 129.6 / 131.2     3.3     1.7
base  ``lewis_rvc``  ``clk``      TT 0.70 V 25 C   391.5     450.5     2848       419.9 / 439.3 / 447.2     27.3    19.4
base  ``lewis_rvc``  ``reg_clk``  TT 0.70 V 25 C   86.1      90.8      76         91.2 / 91.8 / 92.5        1.3     0.7
base  ``lewis_rvc``  ``clk``      FF 0.77 V 0 C    308.5     362.0     2848       329.3 / 344.9 / 352.3     23.0    15.6
base  ``lewis_rvc``  ``reg_clk``  FF 0.77 V 0 C    66.9      71.5      76         69.4 / 70.5 / 71.0        1.7     1.2
base  ``rvc_bank``   ``clk``      SS 0.63 V 100 C  189.7     246.2     974        223.3 / 228.2 / 232.0     8.6     4.8
base  ``rvc_bank``   ``clk``      TT 0.70 V 25 C   142.6     177.3     974        159.1 / 162.5 / 166.4     7.3     3.9
base  ``rvc_bank``   ``clk``      FF 0.77 V 0 C    114.4     138.2     974        121.8 / 125.6 / 129.7     8.0     4.1
eco   ``lewis_rvc``  ``clk``      SS 0.63 V 100 C  525.2     611.1     2848       577.6 / 604.0 / 615.6     38.0    26.4
eco   ``lewis_rvc``  ``reg_clk``  SS 0.63 V 100 C  116.1     124.4     76         127.9 / 129.6 / 131.2     3.3     1.7
eco   ``lewis_rvc``  ``clk``      TT 0.70 V 25 C   392.6     451.6     2848       421.2 / 440.7 / 448.6     27.3    19.4
eco   ``lewis_rvc``  ``reg_clk``  TT 0.70 V 25 C   86.1      90.8      76         91.2 / 91.8 / 92.5        1.3     0.7
eco   ``lewis_rvc``  ``clk``      FF 0.77 V 0 C    308.6     362.3     2848       330.4 / 346.0 / 353.4     23.0    15.6
eco   ``lewis_rvc``  ``reg_clk``  FF 0.77 V 0 C    66.9      71.5      76         69.4 / 70.5 / 71.0        1.7     1.2
eco   ``rvc_bank``   ``clk``      SS 0.63 V 100 C  189.7     246.2     974        223.3 / 228.2 / 232.0     8.6     4.8
eco   ``rvc_bank``   ``clk``      TT 0.70 V 25 C   142.6     177.3     974        159.1 / 162.5 / 166.4     7.3     3.9
eco   ``rvc_bank``   ``clk``      FF 0.77 V 0 C    114.4     138.2     974        121.8 / 125.6 / 129.7     8.0     4.1
====  =============  ===========  ===============  ========  ========  =========  ========================  ======  ========

Repeater set in the top
-----------------------

Use of each bank's repeater bits in the top's final netlist (base revision): inputs that a
net of the top drives, inputs tied low (a tie cell, directly or through buffers), and
outputs that reach a load of the top.

The 2,176 tied inputs hang from 2,176 tie cells (each serving one input), through 2,176 ``BUFx8_ASAP7_75t_L`` between tie cell and input.

===========  ===============  ====  ======  ========  ============
Bank         Field            Bits  Driven  Tied low  Outputs used
===========  ===============  ====  ======  ========  ============
``u_bank0``  ``thru_away``    379   0       379       0
``u_bank0``  ``thru_toward``  709   0       709       0
``u_bank1``  ``thru_away``    379   338     41        338
``u_bank1``  ``thru_toward``  709   659     50        641
``u_bank2``  ``thru_away``    379   379     0         379
``u_bank2``  ``thru_toward``  709   709     0         689
``u_bank3``  ``thru_away``    379   41      338       41
``u_bank3``  ``thru_toward``  709   50      659       50
===========  ===============  ====  ======  ========  ============

The ECO revision's netlist has the same use of every bank's repeater bits.

Size of each folder
-------------------

Each folder's ``MANIFEST.txt`` lists every file with what it is, its size and its SHA-256.
The three SPEF files of a folder are one file under three names, counted once here.

====  =============  =====  =========  ======  =======  ===========
Rev.  Level          Files  MB in all  GDS MB  SPEF MB  Database MB
====  =============  =====  =========  ======  =======  ===========
base  ``lewis_rvc``  15     464        110     115      143
base  ``rvc_bank``   15     146        25      27       44
eco   ``lewis_rvc``  15     471        112     117      144
eco   ``rvc_bank``   15     146        25      27       44
====  =============  =====  =========  ======  =======  ===========
