run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,util_pct,note
top-first-place,f5a7a5c,lewis_rvc,place,-462.1,-303169.5,-10.3,,,52939,8201.3,66.4,scan_en free at 1 GHz; -0.5 ps without its paths; 22068 buffers
top-first-place,f5a7a5c,lewis_rvc,global_route,-347.1,-20828.2,-9.9,,,52939,8201.3,66.4,-6.2 ps without scan_en paths; 1.0% of the die over capacity
bank-scan-multicycle,f5a7a5c+,rvc_bank,place,-28.9,-78.9,12.1,,,16160,2162.8,53.1,new bank RTL (write-through fill); tag read to data macro address
top-scan-multicycle,f5a7a5c+,lewis_rvc,place,-174.3,-12353.5,-9.8,,,52249,7948.4,64.8,scan_en multicycle 10/9 against clk; scan_en to reg_clk flops still under the 1 ns crossing bound; 22094 buffers
top-scan-multicycle,f5a7a5c+,lewis_rvc,global_route,-26.1,-1168.4,-9.5,3801,,52249,7948.4,64.8,1.2% of the die over capacity
top-wire-rc,f5a7a5c+,lewis_rvc,place,90.5,0.0,-10.0,,,49793,7435.5,61.5,signal wires estimated on M6 and M7; scan_en to reg_clk bounded by one shift period; 19639 buffers
top-wire-rc,f5a7a5c+,lewis_rvc,global_route,49.4,0.0,-9.9,1505,,49793,7435.5,61.5,1.0% of the die over capacity
top-trial-repairs,f5a7a5c+,lewis_rvc,place,-162.5,-2627.4,-8.9,,,41565,6392.2,54.8,placement repairs kept only as trials; 11407 buffers; 486 slew violations on nets legalized across a bank
top-trial-repairs,f5a7a5c+,lewis_rvc,global_route,-653.8,-22921.0,-8.6,7513,,41565,6392.2,54.8,2.9% of the die over capacity
top-outline,f5a7a5c+,lewis_rvc,place,-207.4,-686.6,-8.2,,,41584,6430.1,48.8,outline with 35% growth; 11426 buffers; 2385 cells legalized into the channels
top-outline,f5a7a5c+,lewis_rvc,global_route,-409.0,-8246.0,-7.2,3763,,41584,6430.1,48.8,1.7% of the die over capacity
top-spread-repairs,f5a7a5c+,lewis_rvc,place,-207.2,-152131.7,-8.4,,,46602,7198.3,53.2,incremental placement after repair; a second repair added 5021 buffers; 16447 buffers
top-spread-repairs,f5a7a5c+,lewis_rvc,global_route,-281.2,-277981.6,-8.1,187,,46602,7198.3,53.2,0.5% of the die over capacity
top-measured-outline,f5a7a5c+,lewis_rvc,place,91.8,0.0,-9.5,,,49703,7435.3,48.8,placement repairs kept; outline with the measured 56% allowance; die 124.956 x 723.6 um; 19548 buffers
top-measured-outline,f5a7a5c+,lewis_rvc,global_route,68.8,0.0,-9.0,76,,49703,7435.3,48.8,0.5% of the die over capacity; tightest gcell 108%
bank-measured-outline,f5a7a5c+,rvc_bank,place,-27.9,-60.6,8.5,,,16166,2167.4,51.8,outline with the measured 30% allowance; die 124.956 x 145.26 um
top-new-bank,f5a7a5c+,lewis_rvc,place,76.6,0.0,-9.5,,,47352,7250.2,48.8,bank outline grown to 145.26 um; die 124.956 x 735.48 um; 18789 buffers
top-new-bank,f5a7a5c+,lewis_rvc,global_route,57.3,0.0,-9.2,253,,47352,7250.2,48.8,0.6% of the die over capacity; tightest gcell 107%
bank-route-leaf-clocks,f5a7a5c+,rvc_bank,cts,3.96,0.0,15.06,,,,,,SRAM clock pins on the nearest register's leaf net; 109 clock buffers; 2798 hold buffers
bank-route-leaf-clocks,f5a7a5c+,rvc_bank,global_route,16.6,0.0,15.0,347,,19996,,,layer reserve 10%; 5.3% of the die over capacity; 25% reserve failed (4.1% over)
bank-route-leaf-clocks,f5a7a5c+,rvc_bank,route,-22.9,-2441.1,10.0,,2,19996,2518.5,53.7,data SRAM clocks 136 ps after the registers (latency 381.7 against 197.0 ps); 139 slew violations
bank-route-sram-buffers,f5a7a5c+,rvc_bank,global_route,14.5,0.0,15.0,251,,19276,,,a buffer beside each SRAM clock pin fed from a branch net; 1486 hold buffers; 4.9% of the die over capacity
bank-route-sram-buffers,f5a7a5c+,rvc_bank,route,-8.7,-21.7,8.3,,2,19276,2443.5,53.3,data SRAM clocks 63 ps after the registers; SRAM buffer inputs at 127 ps against the 60 ps clock slew limit; 47 slew violations
bank-route-sram-branch,f5a7a5c+,rvc_bank,global_route,-7.0,-87.3,16.2,410,,19011,,,SRAM clocks on a branch of their own fed one level above the leaves; 752 hold buffers; 4.9% of the die over capacity
bank-route-sram-branch,f5a7a5c+,rvc_bank,route,40.6,0.0,16.5,,2,19011,2419.5,53.2,62 slew violations (SRAM clock branch 65 to 71 ps against 60); 2 M4 spacing markers at the tag SRAM pins
bank-route-slew-margin,f5a7a5c+,rvc_bank,global_route,-8.9,-12.7,16.7,250,,19038,,,repair keeps 20% of the slew limit; clock nets repaired after the SRAM branch; 4.9% of the die over capacity
bank-route-slew-margin,f5a7a5c+,rvc_bank,route,-197.9,-395.0,13.2,,2,19038,2398.5,53.1,one write-data net to g_data[0] detoured in the SRAM gap (74 fF and 1.1 ns of slew); SRAM branch slew 67 to 79 ps; 45 slew violations
bank-route-strong-trunk,f5a7a5c+,rvc_bank,global_route,6.6,0.0,15.0,,,18841,,,SRAM trunk as the tree's strongest buffer beside the branch buffer; 960 hold buffers
bank-route-strong-trunk,f5a7a5c+,rvc_bank,route,35.2,0.0,10.1,,2,18841,,,SRAM clock buffers' inputs at 105 to 113 ps against 60; 36 slew violations; taken back
bank-route-sram-branch,f5a7a5c+,rvc_bank,signoff slack electrical clocks,22.7,,13.7,,,19011,2419.5,53.2,sign-off subset on the routed DEF: slack and clocks pass; electrical fails with 44 pins over the 120 ps slew limit at SS (worst hold11599/A 276 ps)
bank-route-gr-slew-margin,f5a7a5c+,rvc_bank,global_route,-1.6,-1.6,17.6,410,,19125,,,repair on global routes keeps 20% of the slew limit
bank-route-gr-slew-margin,f5a7a5c+,rvc_bank,route,35.3,0.0,17.1,,2,19125,2445.5,53.3,54 slew violations, worst 290 ps at hold12378/Y; no gain on the detours in the SRAM gaps; taken back
top-final,c30e33d+,lewis_rvc,place,70.9,0.0,-9.9,,,47520,7273.8,49.0,rerun on the committed RTL and the routed bank's views; 18923 buffers
top-final,c30e33d+,lewis_rvc,global_route,51.6,0.0,-9.8,216,,47520,7273.8,49.0,0.6% of the die over capacity; tightest gcell 109%
