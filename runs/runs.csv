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
bank-route-gr-slew-margin,f5a7a5c+,rvc_bank,route,35.3,0.0,17.1,,2,19125,2445.5,53.3,"54 slew violations, worst 290 ps at hold12378/Y; no gain on the detours in the SRAM gaps; taken back"
top-final,c30e33d+,lewis_rvc,place,70.9,0.0,-9.9,,,47520,7273.8,49.0,rerun on the committed RTL and the routed bank's views; 18923 buffers
top-final,c30e33d+,lewis_rvc,global_route,51.6,0.0,-9.8,216,,47520,7273.8,49.0,0.6% of the die over capacity; tightest gcell 109%
bank-trunk-name,7b6a014+,rvc_bank,route,40.6,0.0,16.5,,2,19011,2419.5,53.2,SRAM trunk net renamed sram_clock_branch (a cell and a net of one name stopped the netlist reader in sign-off); layout otherwise unchanged; 61 slew violations on extracted wires
bank-trunk-name,7b6a014+,rvc_bank,views,,,,,,,,,views written from the routed bank with the tree propagated; clock pin 2.4 fF; max_clock_tree_path 285 ps slow and 153 ps fast; abstract unchanged
bank-routed-repair-20,7b6a014+,rvc_bank,route,,,,,19,,,,repair on extracted wires with 20% slew margin: 92 buffers and 95 resized; 255 nets routed again; the second route left 19 markers (shorts) after 15 minutes and extraction refused it; taken back
bank-routed-repair-5,7b6a014+,rvc_bank,route,-65.1,,-182.3,,2,,,,repair with 5% margin: 43 buffers and 43 resized; 121 nets routed again in 10 minutes; moved nets detoured in turn: 56 slew violations (worst 313 ps at rebuffer4088/A); taken back
top-clock-tree-exact-files,7b6a014+,lewis_rvc,cts,-71.2,-71.2,15.1,,,,,,first tree on the routed bank views; register files placed exactly; global route stopped: no access point for 1092 register-file pins
top-clock-tree,7b6a014+,lewis_rvc,place,-30.2,-30.2,,,,47407,7627.5,51.0,routed bank views; bank clock pins at -285 ps until the tree; register files set on tracks; 19087 buffers
top-clock-tree,7b6a014+,lewis_rvc,global_route,-119.0,-577.5,,100,,47407,7627.5,51.0,before the tree; 0.5% of the die over capacity
top-clock-tree,7b6a014+,lewis_rvc,cts,20.4,0.0,15.1,,,,,,top flops 649 to 680 ps (skew 31 ps) slow; bank pins 346 to 370 ps; 2776 hold cells; tree built for 1.6 times the slew limit
top-cts-clusters,7b6a014+,lewis_rvc,cts,,,,,,,,,leaves of 20 sinks and a buffer every 50 um: skew 108 ps and 5563 clock pins over 60 ps against 31 ps and 4293; taken back
top-clock-tree,7b6a014+,lewis_rvc,global_route,64.4,0.0,15.0,79,,,,,after repair 109 gcell edges over the adjusted capacity and none over the real one; 6774 hold cells
top-clock-tree,7b6a014+,lewis_rvc,route,66.6,0.0,19.1,,0,54162,7640.2,51.0,extracted; 5041 clock pins over 60 ps (worst 114 ps) and 181 signal pins over 120 ps; top flops 607 to 643 ps slow; bank pins 310 to 326 ps; hold cells 7.6% of cell area; SLVT 2.5%
bank-trunk-name,7b6a014+,rvc_bank,signoff slack electrical clocks routing,40.5,,13.7,,2,19011,2419.5,53.2,slack and clocks pass; electrical fails with 44 pins over 120 ps at SS (worst hold11599/A 276 ps); routing fails with 2 M4 spacing markers at the tag SRAM pins
top-cts-sink-slew,7b6a014+,lewis_rvc,cts,8.0,0.0,15.1,,,,,,tree slew limit 50 ps at register pins and on its nets; top flops 646 to 662 ps (skew 16 ps) slow; 1567 clock pins over 60 ps on estimates; 2980 hold cells
top-cts-sink-slew,7b6a014+,lewis_rvc,global_route,56.2,0.0,15.0,28,,,,,after repair 50 gcell edges over the adjusted capacity and none over the real one; 7084 hold cells
top-cts-sink-slew,7b6a014+,lewis_rvc,route,59.6,0.0,19.8,,0,55252,7767.0,51.7,extracted; 2976 clock pins over 60 ps (worst 114 ps at the register-file branch) and 142 signal pins over 120 ps; top flops 604 to 621 ps slow; bank pins 306 to 323 ps; hold cells 7.7% of cell area; SLVT 2.3%
top-cts-sink-slew,7b6a014+,lewis_rvc,signoff slack electrical clocks routing,,,,,0,55252,7767.0,51.7,slack passes (banks timed by their views); routing passes; electrical fails with 1039 pins over 120 ps at SS (worst load_slew16816/A 222 ps) and 777 at FF; clocks not finished when recorded
bank-signoff,a10f1c5,rvc_bank,signoff,40.5,0.0,13.7,,2,19011,2338.2,53.2,"whole sign-off run: open on electrical (44 slew pins), routing (2 markers), structure (scan ports) and record; IR 0.81%; 52.4 mW"
own-checks-first,f4a95eb+,lewis_rvc,flat timing SS,40.6,0.0,17.5,,,,,,flat across both levels on top-cts-sink-slew with bank-trunk-name; func and shift; boundary setup +104.0 and hold +160.4; bank flops 42.3 to 59.7 ps ahead of the top flops (bound 62)
own-checks-first,f4a95eb+,lewis_rvc,flat timing FF,262.5,0.0,6.6,,,,,,as above at FF; boundary hold +74.8; bank flops 15.2 to 33.8 ps ahead of the top flops against a bound of 26: skew check fails; four-state reset check passes on the RTL
bank-gaps-low-trunk,f4a95eb+,rvc_bank,route,32.95,0.0,,,0,18913,2334.8,52.7,pin gaps 13.82 and 17.65 and 7.00 um under soft blockages; tag column macros 0.096 um apart; SRAM clock trunk below the band; 13 slew violations all on the SRAM clock branch (81 to 123 ps); detailed route 46 s
bank-gaps-low-trunk,f4a95eb+,rvc_bank,signoff electrical routing slack clocks,36.7,,11.4,,0,18913,2334.8,52.7,slack and routing and clocks pass; electrical: 5 pins over 120 ps at SS (SRAM clock buffer inputs up to 140 ps); taken back
bank-gaps-clock-mouth,f4a95eb+,rvc_bank,route,35.44,0.0,,,0,18798,2334.2,52.7,SRAM clock buffers at the gap mouths: SRAM clock pins at 123 to 130 ps; sign-off stopped; taken back
bank-gaps,f4a95eb+,rvc_bank,cts,9.02,0.0,14.79,,,,,,pin gaps 13.82 and 17.65 and 7.00 um under soft blockages; SRAM clock branch as before; 1337 hold buffers
bank-gaps,f4a95eb+,rvc_bank,global_route,12.8,0.0,,4,,,,,4 gcell edges over the adjusted capacity (318 before) and all with free tracks; 880 hold buffers (BUFx2 and BUFx4) for 227 endpoints inside the 15 ps margin
bank-gaps,f4a95eb+,rvc_bank,route,26.76,0.0,,,0,18995,2348.0,52.8,detailed route 29 s; 13 clock slew violations on the SRAM branch and its feed (trunk input 92 ps; SRAM buffer inputs 62 to 67 ps); no signal pin over 120 ps; 2217 hold buffers
bank-gaps,f4a95eb+,rvc_bank,signoff electrical routing slack clocks,42.0,,14.2,,0,18995,2348.0,52.8,electrical and routing clean (their pending rows removed); slack and clocks pass; utilization still over 52%
top-slew-extraction,f4a95eb+,lewis_rvc,route,,,,,,55252,,51.2,layout of top-cts-sink-slew; sign-off's parasitics in the router's timer give sign-off's 1039 signal pins over 120 ps exactly (flow extraction 142); sign-off's extraction puts each straight piece's coupling at its far end; 1036 of the nets cross a bank on M7; 1975 clock pins over 60 ps
top-cts-leaf-32,f4a95eb+,lewis_rvc,cts,9.9,0.0,15.1,,,,,,leaves of 32 registers; a trunk for each register-file row; 1004 clock pins over 60 ps on estimates; top flops skew 48 ps slow; 1622 hold cells
top-cts-leaf-32,f4a95eb+,lewis_rvc,global_route,66.4,0.0,20.2,53,,,,51.5,after repair 53 gcell edges over the adjusted capacity and none over the real one; 6102 hold cells; not routed
top-cts-skew-bound,f4a95eb+,lewis_rvc,cts,19.8,0.0,15.0,,,,,,leaves of 32 and skew bound 20 ps; 107 clock pins over 60 ps on estimates (worst 92 ps on a net across a bank); top flops 652 to 673 ps (skew 21 ps) slow; 2093 hold cells
top-cts-skew-bound,f4a95eb+,lewis_rvc,global_route,44.8,0.0,15.9,116,,,,52.1,after repair 116 gcell edges over the adjusted capacity and none over the real one; 7262 hold cells
top-cts-skew-bound,f4a95eb+,lewis_rvc,route,42.0,0.0,18.6,,0,55447,7742.8,51.6,extracted as sign-off extracts; 76 clock pins over 60 ps (worst 117 ps at clkbuf_leaf_0_clk/A across u_bank2; the router wrote the crossing nets' double-width rule at least width) and 1042 signal pins over 120 ps; register-file pins 44 to 45 ps; top flops skew 26 ps slow; SLVT 1.7%
top-cts-skew-bound,f4a95eb+,lewis_rvc,signoff electrical,,,,,0,55447,7742.8,51.6,electrical fails with 1041 pins over 120 ps at SS (worst load_slew20723/A 205 ps) and 792 at FF; clocks not run on this layout
top-bank-clock-delay,d8f91ae+,lewis_rvc,cts,9.5,0.0,15.0,,,,,,each bank clock pin behind BUFx4 cells until its flops' mean meets the top flops' mean (one for u_bank0 and u_bank3 and two for u_bank1 and u_bank2); on estimates the banks' flops within 23 ps (SS) and 1 ps (FF) of the top's; no D pin fed by a bank left under the 15 ps margin; 3908 hold cells
top-bank-clock-delay,d8f91ae+,lewis_rvc,global_route,,,15.0,,,,,,600 ends under the margin (worst -17.1 ps) took 4633 hold cells; 1859 of them padded paths from u_bank1 and u_bank2 into u_response to +74 ps: the repair pads ends that already meet the margin
top-hold-missed-only,d8f91ae+,lewis_rvc,global_route,,,15.0,,,,,,same tree with the repair keeping nothing in hand at ends that meet the margin: 597 hold cells for the same 600 ends and the same hold WNS; placed utilization 52.1% against 53.9%
top-hold-closure,d8f91ae+,lewis_rvc,cts,11.5,0.0,15.0,,,,,,bank clock delay and hold repair of missed ends only from synthesis on; 3829 hold cells; 1727 clock pins over 60 ps on estimates (tree built for 1.6 times its limits)
top-hold-closure,d8f91ae+,lewis_rvc,global_route,2.0,0.0,15.0,,,,,,394 ends under the margin and 389 hold cells; worst setup from rdrsp_ready to the clock gate of u_west.u_rdrsp; M7 53.6% used with 761 of 906 congested edges
top-hold-closure,d8f91ae+,lewis_rvc,route,67.6,0.0,14.7,,0,55105,7487.4,48.7,hold-buffer share 3.9% (4218 cells); SLVT 4.4%; sign-off style extraction 1356 signal pins over 120 ps (worst load_slew20458/A 218.8 ps) and 1387 clock pins over 60 ps (1342 under 65); flow extraction 473 and 2236; banks minus top flops -7.0 to -40.2 ps SS and -4.8 to -13.0 ps FF; flat hold +8.8 ps FF
top-crossing-spacing,d8f91ae+,lewis_rvc,global_route,,,,,,,,,M7 spacing twice the least on 1074 signal nets across a bank (438 of 1106 over u_bank1; 452 of 1092 over u_bank2; 184 of 184 over u_bank3); overflow 216301 tracks after five extra iterations against 5115 without the rule; stopped; slew not measured
top-hold-closure,d8f91ae+,lewis_rvc,signoff electrical,,,,,0,55105,7487.4,48.7,electrical fails with 1358 pins over 120 ps at SS (worst load_slew20458/A 219 ps) and 1132 at TT and 1020 at FF; the final report's extraction counted 1356 signal pins; clocks not run
top-grid-band,9198bda+,lewis_rvc,route,24.0,0.0,13.4,,0,62285,7910.2,,M6 band of 12 straps a net at 0.768 um across the banks' pin middle; banks 12.2 mV VDD and 11.8 mV VSS in the trial analysis (before 79.7 and 77.5); global route ended at overflow 416
top-grid-band,9198bda+,lewis_rvc,signoff grid ir,,,,,,62285,7910.2,,grid passes; ir fails 6.57% VDD and 6.84% VSS at the register files (46.0 and 47.9 mV); banks counted at 0 W because this build's bank sign-off folder has no report.json
top-grid-files,781afb4+,lewis_rvc,route,,,,1682,0,,,,M5 band of 8 straps a net at 0.384 um over each register file's pin middle with M5-M6 vias in the register_files grid; 36 missing M4-M5 vias gone but the banks' M6 band lost its vias (PSM-0069); final report stopped; change reverted
top-grid-files,781afb4+,lewis_rvc,signoff grid ir,,,,,,,,,not run because the layout failed the flow's connectivity check
top-clock-sizing,ce1f6de+,lewis_rvc,cts,4.1,,15.0,,,,,,tree buffers raised by slew after the tree (174 cells); reg_clk flops in a south-strip region; tree builder kept root of clk and all of reg_clk's tree in the channel north of u_bank3; 89 clock pins over 60 ps estimated (worst clkbuf_0_reg_clk/A 166.5 ps); 10 clock nets across a bank; top flops skew 37.7 ps SS; stopped
top-clock-slew,ce1f6de+,lewis_rvc,cts,21.0,,15.0,,,,,,175 tree buffers raised; root of clk and reg_clk's tree moved into the strip; estimated clock load pins over 60 ps 7 SS / 5 TT / 4 FF (worst clkbuf_1_0_0_clk/A 114.3 ps); reg_clk flops y 1.1 to 5.1 um and no reg_clk net across a bank; 4 clock nets across a bank; top flops skew 37.6 ps SS and 17.3 ps FF
top-clock-slew,ce1f6de+,lewis_rvc,global_route,,,,76186,,,,,GRT-0232; overflow 35420 tracks after the first pass and 76186 after repair; 6049 nets across the south half up to y 318 um; not routed; cause not separated between the region and the scripts changed since the base
bank-final,b069f2c,rvc_bank,route,49.1,0.0,11.8,,0,18957,2323.0,51.9,chains stitched; gaps widened; 38% allowance; die 124.956 x 147.42 um; hold-buffer share 7.4%; SLVT 6.1%
bank-final,b069f2c,rvc_bank,signoff,51.9,0.0,12.8,,0,18957,2323.0,51.9,whole sign-off run: SIGNOFF PASS; IR 0.33%; 52.3 mW; clock skew 26 ps; recorded in runs/signoff.csv
top-final,5896557,lewis_rvc,route,29.7,0.0,11.6,,0,55276,7492.2,48.7,clock buffers raised by slew after the tree (115); 24 clock pins and 1250 signal pins over their limits on sign-off's extraction; hold-buffer share 3.9%; SLVT 6.0%; die 124.956 x 748.44 um
top-final,5896557,lewis_rvc,flat timing,29.3,0.0,11.6,,,,,,flat across both levels with bank-final; setup at SS and hold at FF in both modes; banks minus top flops -22.5 to +39.5 ps SS and -10.8 to +52.1 ps FF (u_bank0 over the 26 ps FF bound)
top-final,6e305de,lewis_rvc,signoff,101.6,,9.2,,0,55276,7492.2,48.7,every check but clocks: open on electrical (1229 pins over 120 ps at SS) and ir (6.56% and 6.84%); sdc constrained and exceptions did not finish (per-port search at 331 of 2158 ports after 40 minutes); drc lvs equiv rtl crossings gatesim pass; levels and goals pass in build/so_top_rest
top-clock-crossings,79f4860+,lewis_rvc,global_route,6.5,0.0,12.9,53,,53152,7575.4,49.1,far banks' clock pins off the tree while it is built (no eased limits); register port fenced in the south strip; nets across the banks as single pieces; HB cells for hold only; hold-buffer share 2.0%
top-clock-crossings,79f4860+,lewis_rvc,route,26.3,0.0,14.8,,0,53152,7575.4,49.1,3 clock pins over 60 ps at SS and 3 at FF on sign-off's extraction (the pieces over u_bank2 and u_bank1 and the trunk in the spine); 1414 signal pins over 120 ps; hold-buffer share 2.0% with every HB counted; scan chains threaded by clock leaf
top-clock-crossings,79f4860+,lewis_rvc,flat timing,31.1,0.0,13.7,,,,,,flat across both levels with bank-final; setup at SS and hold at FF in both modes; banks minus top flops -20.4 to +22.1 ps SS and -7.6 to +13.9 ps FF (means)
bank-repeaters,a1222e9+,rvc_bank,global_route,29.8,0.0,,0,,,,,repeater set: 1088 fixed BUFx16f in 16 rows under the macro columns; 0.6% of the die over 100%; 701 hold buffers after the tree and global route
bank-repeaters,a1222e9+,rvc_bank,route,54.6,0.0,,,0,18316,2598.7,51.5,die 124.956 x 152.82 um; 9 clock slew violations in the flow's report all on the SRAM clock branch (trunk input 109 ps)
bank-repeaters,a1222e9+,rvc_bank,signoff,59.8,0.0,10.7,,0,18316,2598.7,51.5,whole run: all checks pass but mutants (4 survivors on thru bits that the bank bench does not drive yet); IR 0.70%; recorded in runs/signoff.csv
bank-repeaters-full-band,a1222e9+,rvc_bank,global_route,9.8,0.0,,1,,,,,trial: band of 11 rows across the whole width; 1.2% of the die over 100%; 2639 hold buffers; taken back
crossing-first,79f4860+,lewis_rvc,crossing length,,,,,,,,,main's base build of the top (before the repeater set): 6117 signal nets with wire over a bank; 554 with a straight piece over 100 um (200 over u_bank1; 257 over u_bank2; 97 over u_bank3); 358 of them 140 to 147.4 um; longest 147.4 um on M7
eco-first,79f4860+,rvc_bank,eco,49.7,0.0,7.0,,0,18973,2323.8,51.9,ECO from main's base build with 10 ps hold uncertainty and 90 ps slew; start hold +7.8 ps and 26 signal pins over 90 ps on 9 nets (sign-off style extraction); 16 cells added and 16 resized (0.17% of 18964); no signal pin left over 90 ps; 5 SRAM branch clock pins at 60 to 72 ps at SS as in the base; equivalent to the base netlist
eco-first,79f4860+,rvc_bank,signoff sdc slack electrical clocks frozen equiv,51.9,,7.0,,,18973,2323.8,51.9,all six checks pass
eco-first,79f4860+,lewis_rvc,eco,36.8,0.0,4.2,,0,55474,7508.1,48.8,ECO with the bank's ECO views; start hold +1.1 ps and 1953 signal pins over 90 ps (1904 on wires across a bank) and 24 clock pins over 60 ps; 198 cells added and 299 resized and 1 moved (0.90% of 55289); 1894 signal pins left over 90 ps (1892 across a bank); equivalent to the base netlist; flat timing +31.5 ps setup SS and +5.0 ps hold FF
eco-first,79f4860+,lewis_rvc,signoff slack electrical frozen equiv,35.3,,4.2,,,55474,7508.1,48.8,electrical fails with 1900 pins over 90 ps at SS (worst clkbuf_leaf_1_clk/A 226 ps and load_slew18618/A 214 ps); slack frozen and equiv pass
bank-repeaters,00271f7,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,whole run with the top's thru wiring and the bank bench's thru run: SIGNOFF PASS with 29 checks; IR 0.70% VDD and 0.68% VSS; 52.3 mW; recorded
top-repeaters-grt,9281f19,lewis_rvc,global_route,-381.2,-1469.7,,43,,,,,"placed top with channel repeaters, shared ties, strip drivers and 10% held back on M6 and M7; 153012 edges short at first; worst path the register port's held address into rdata_hold (fixed in RTL)"
top-repeaters-route,78b4a2d,lewis_rvc,route,,,,,288,,,,M7 supply pairs every 10.8 um; all markers on M6 beside the near banks' repeater bands; 251 with half of M6 held back there
top-repeaters,f367426,lewis_rvc,route,,,,,0,54968,7673.5,48.6,M7 pairs between the repeater pin stretches; die 124.956 x 773.28 um (96626.0 um2); flow on sign-off's extraction: 75 signal pins over 120 ps and 13 clock pins over 60 ps at SS
top-repeaters,f367426,lewis_rvc,flat timing,9.6,0.0,11.9,,,,,,flat across both levels with bank-repeaters; u_bank0 flops 102.5 ps (SS) and 77.8 ps (FF) after the top's flops
top-repeaters,f367426,lewis_rvc,signoff subsets,34.3,,12.3,,,54968,7673.5,48.6,layout and function checks without drc and the per-port search: pass but electrical (76 pins over 120 ps at SS) and ir (3.63% VDD and 3.32% VSS at the register files)
top-clocks-rate,79f4860,lewis_rvc,signoff clocks,,,,,,,,,revision-1 top with patience 24: the per-port search's first pass over 2158 ports took about 70 minutes and its second ran at about 15 ports a minute
bank-eco,00271f7,rvc_bank,eco,58.9,0.0,5.9,,0,18346,2600.9,51.5,ECO of bank-repeaters: 49 of 18323 instances changed (0.27%); signal pins over 90 ps 13 -> 0; 9 clock pins over 60 ps on the SRAM clock trunk stay
top-eco,f367426,lewis_rvc,eco,7.6,0.0,3.5,,0,55371,,,ECO of top-repeaters with bank-eco: 813 of 54981 instances changed (1.48%); pins over 90 or 60 ps 281 -> 183 (130 on wires across a bank)
bank-eco,00271f7,rvc_bank,signoff,,,,,0,18346,2600.9,51.5,whole run of signoff/rvc_bank_eco.toml: SIGNOFF FAIL with 28 passed; electrical fails on sram_clock_trunk/A at 114.7 ps against 90 ps; record has no row
top-eco,f367426,lewis_rvc,signoff subset,33.7,,3.5,,,55371,,,placement size structure grid equiv frozen parasitics slack corners routing pass; electrical fails with 202 pins over 90 ps at SS
top-whole-repeaters,31c2866,lewis_rvc,signoff,,,,,,,,,whole run of top-repeaters with patience 6 stopped after the per-port search: it ended after about 64 minutes a mode; exceptions constrained and sdc pass; clocks fails on the port skew of u_cross_retime.stage in the strip (65.8 ps against 50 at SS); electrical and ir open as before
bank-repeaters,a6ffeb0,rvc_bank,signoff,,,,,0,18316,2598.7,51.5,bank rebuilt at 4 threads by the flow of a6ffeb0 with a DEF LEF and Liberty identical to bank-repeaters; whole run SIGNOFF PASS (29 checks) in its build; not recorded again
top-channels,31c2866+,lewis_rvc,final,,,,0,0,,,,soft blockages over the channels and the first move off the banks: 28 signal pins over 120 ps and 15 clock pins over 60 ps at SS (flow)
top-signal-pieces,31c2866+,lewis_rvc,final,,,,0,0,,,,86 signal nets across a bank made unspaced pieces: 21 signal pins over 120 ps (worst 181.3 ps at a receiver) and 5 clock pins over 60 ps at SS (flow)
top-spaced-pieces,31c2866+,lewis_rvc,final,,,,0,0,,,,the same pieces spaced: the global router detoured them (up to 450 um); 29 signal pins over 120 ps (worst 415.4 ps) and 13 clock pins over 60 ps at SS (flow)
top-spine,f5ec9ba,lewis_rvc,final,24.5,0.0,11.3,0,0,56214,7741.1,49.8,every core cell in the spine; 0 signal pins over 120 ps and 4 clock pins over 60 ps at SS (flow); flat timing (own) setup at SS hold at FF; u_bank0 31.0 ps after the top at FF
top-spine,f5ec9ba,lewis_rvc,signoff,,,,,,,,,whole run stopped after gatesim when a newer layout came: electrical ir slack power lvs routing pass (failing only on the stale pending rows)
top-tap-delay,aa242f9,lewis_rvc,final,,,,0,0,,,,the spine's tree waits one BUFx4 behind u_bank0's tap; 5 signal pins over 120 ps at SS on INVx1 drivers of CKINVDCx20 (flow)
top-slew-repair,2a16db2,lewis_rvc,final,30.8,0.0,12.3,0,0,56491,7766.7,49.9,slew repaired after each setup repair: 0 signal pins over 120 ps and 5 clock pins over 60 ps at SS (flow); inter-level skew 58.3 ps SS and 23.5 ps FF
top-slew-repair,f6ff29d,lewis_rvc,signoff,,,,,,,,,whole run stopped after routing: electrical fails on the port check (rdrsp_ready meets two gates with no buffer); ir slack power pass
top-port-buffers,a6ffeb0,lewis_rvc,final,10.2,0.0,11.1,0,0,56473,7770.3,50.0,layout of record: 18 ports given a buffer; 0 signal pins over 120 ps and 5 clock pins over 60 ps at SS (flow); flat timing (own) setup at SS hold at FF; u_bank3 26.8 ps after the top at FF against 26
top-eco-spine,a6ffeb0,lewis_rvc,eco,20.0,0.0,2.9,,0,56912,7801.8,50.1,ECO of top-port-buffers with bank-eco: 831 of 56486 instances changed (1.47%); pins over 90 or 60 ps 175 -> 81 (flow); proved equivalent to the base netlist
top-eco-spine,a6ffeb0,lewis_rvc,signoff subset,20.0,,2.9,,,56912,7801.8,50.1,placement size structure grid frozen equiv parasitics slack corners routing pass; electrical fails with 81 pins over 90 ps at SS and 5 at TT
top-port-buffers,a6ffeb0,lewis_rvc,signoff,,,,,,,,,whole run with --record killed by the out-of-memory killer after 22 checks had passed (electrical slack ir lvs power mutants gatesim rtl among them); no report and no record
top-port-buffers,a6ffeb0,lewis_rvc,signoff subset,22.0,,11.4,,,56473,7770.3,50.0,slack ir power pass: static drop 1.26% VDD and 1.25% VSS; 279.2 mW at TT
clean-checkout,892ad9b,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,make signoff from a clean checkout: DEF netlist LEF and Liberty byte for byte those of bank-repeaters; SIGNOFF PASS (29 checks)
clean-checkout,892ad9b,lewis_rvc,signoff,,,,,0,56473,7770.3,50.0,make signoff from a clean checkout: DEF netlist LEF and Liberty byte for byte those of top-port-buffers; 23 checks passed (drc and lvs among them) and the per-port search of clocks sdc constrained and exceptions was still running when the run was recorded here; record cannot pass without a row
bank-eco-record,b87b2ca,rvc_bank,signoff,59.8,,5.7,,0,18346,2600.9,51.5,whole run of signoff/rvc_bank_eco.toml with --record: SIGNOFF OPEN with 28 checks passed; open only on electrical (sram_clock_trunk/A 114.7 ps at SS against 90); record written
bank-release,b87b2ca,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,whole run with --release: 28 checks pass and mutants fails (the design bench alone catches 24 of 30 against the release bar of 85%)
release-bench,75e1be9,rvc_bank,signoff subset,,,,,,,,,bench and mutants with the new top bench: the design bench alone catches 26 of 30 (86.7%) and 20 of 20 in control logic; with the bank bench 29 of 30
top-eco-ndr-wide,a6ffeb0+,lewis_rvc,eco,,,,,713,,,,scratch: 123 wire-dominated nets of the routed top-eco-spine given 0.16 um M7; the router left 713 markers
top-eco-ndr-space,a6ffeb0+,lewis_rvc,eco,19.3,0.0,2.9,,0,56912,,,scratch: the same 123 nets with M6 and M7 spacing 0.096 um: pins over 90 ps 81 -> 30 (flow); some spaced nets grew to twice their span
top-eco-ndr-space7,a6ffeb0+,lewis_rvc,eco,19.3,0.0,2.9,,0,56912,,,scratch: M7 spacing only: 34 pins over (flow)
top-eco-ndr-space85,a6ffeb0+,lewis_rvc,eco,19.4,0.0,2.9,,0,56912,,,scratch: M6 and M7 spacing on 152 nets with bank outputs included: 27 pins over (flow)
top-eco-ndr-space80,a6ffeb0+,lewis_rvc,eco,19.3,0.0,2.9,,0,56912,,,scratch: the same from 80 ps (295 nets): 100 pins over (flow); most spaced nets wandered
top-eco-ndr-held,a6ffeb0+,lewis_rvc,eco,19.4,0.0,2.9,,0,56912,,,scratch: space85 with each net's length bound at its span: 29 pins over (flow); 134 of 152 nets missed the bound
top-eco-margin20,0e8cf5d+,lewis_rvc,eco,19.3,0.0,2.7,,0,58240,,,two rounds with the second at 20% slew margin: 16 pins over (flow) for 2626 more instances changed; rejected for the 3% budget
top-eco-spaced,0e8cf5d,lewis_rvc,eco,19.4,0.0,2.9,,0,56944,7805.0,50.1,ECO of top-port-buffers in two rounds with 167 spaced nets: 886 of 56486 instances changed (1.57%); pins over 90 or 60 ps 175 -> 24 -> 16 (flow); proved equivalent; flat timing setup +10.0 ps SS hold +3.0 ps FF
release-bench,75e1be9,lewis_rvc,signoff subset,,,,,,,,,design bench and coverage with the new top bench: bench 16 of 16 pass; lines 99.69% and branches 99.29%
clean-checkout-2,283dd2c,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,make signoff with --record in a clean clone on the build rebuilt from empty at 892ad9b (every stage unchanged): SIGNOFF PASS (28 checks); record written
clean-checkout-2,283dd2c,lewis_rvc,signoff,22.0,,11.4,,0,56473,7770.3,50.0,first top run killed by the out-of-memory killer after drc while the ECO's whole run ran beside it; run again alone: SIGNOFF PASS (29 checks) in 146 minutes; record written; own checks pass but u_bank3 skew at FF
bank-release-2,75e1be9,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,whole run with --release on the new top bench: SIGNOFF PASS (29 checks); the design bench alone catches 26 of 30 and 20 of 20
top-bench-60k,87388d5,lewis_rvc,signoff subset,,,,,,,,,bench coverage gatesim and mutants of top-port-buffers on the bench with the 60000-cycle watchdog: all pass (mutants 96.7% and 90%)
top-eco-whole,36b1bb6,lewis_rvc,signoff,20.4,,2.9,,0,56944,7805.0,50.1,whole run of signoff/lewis_rvc_eco.toml with --record on top-eco-spaced: stopped after drc to land; 19 checks pass (drc lvs slack equiv frozen routing among them); electrical open with 13 pins over 90 ps at SS 6 at TT 5 at FF; gatesim and mutants failed on the 40000-cycle watchdog; power and ir found no bank ECO report; per-port checks not run
top-eco-function,87388d5,lewis_rvc,signoff subset,,,,,,,,,gatesim mutants power ir of top-eco-spaced after the watchdog fix and with the bank ECO's report in place: all pass; power 70.1 mW and IR 1.24% VDD 1.14% VSS count the banks by their Liberty views only
top-chain-aim,b2a9a68,lewis_rvc,final,22.6,0.0,12.4,0,0,56519,7779.1,50.0,bank clock chains aim early by the lateness of top-port-buffers (0 0 0 6 cells for 0 1 1 8); inter-level skew within bounds (worst -42.0 ps SS and +8.2 ps FF); utilization 50.003% against 50% (own); 4 clock pins over 60 ps at SS (flow); flat timing (own) setup at SS hold at FF
bank-sram-feed,97cdc3d,rvc_bank,signoff subset,66.3,,8.0,,,18687,,,trial not kept: a repeater half way to the SRAM clock trunk; electrical fails at 120 ps on two hold buffers at SRAM data inputs (155 and 127 ps); 225 more hold-inserted cells; clocks and slack pass
top-recover-power,b2a9a68,lewis_rvc,global_route,,,,,,,,,trial not kept: power recovery on 10% of the paths at global route; the flow's step stops on a report with several corners (STA-0103) and the router's own recovery saved no area and rebuilt 178 cones
top-allowance,bfb6632,lewis_rvc,final,40.3,0.0,13.2,0,0,55781,7688.7,49.4,layout of record: outline allowance 63.5% adds one row pair (die 96356.1 um2); every own check passes; inter-level skew worst -32.6 ps SS and -13.9 ps FF; 0 signal pins over 120 ps and 5 clock pins over 60 ps at SS (flow worst 86.0 ps); flat timing (own) setup at SS hold at FF
top-eco-chain-aim,b2a9a68,lewis_rvc,eco,15.1,0.0,1.5,,0,56972,,,ECO of top-chain-aim with two rounds: pins over 90 or 60 ps at SS (flow) 175 -> 50 after the first round -> 98 after the second; the second round's routing started with 5133 violations
top-eco-chain-aim-85,b2a9a68,lewis_rvc,eco,14.9,0.0,2.5,,0,56972,,,trial: second round with the spaced rule from 85 ps (71 nets): 163 pins over at SS (flow)
top-eco-chain-aim-80,b2a9a68,lewis_rvc,eco,-2.8,-2.8,2.2,,,,,,trial: first round with the spaced rule from 80 ps (348 nets): 292 pins over at SS (flow); stopped
top-eco-chain-aim-nospace,b2a9a68,lewis_rvc,eco,15.1,0.0,2.4,,0,56972,,,trial: second round without the spaced rule: 64 pins over at SS (flow)
top-eco-allowance-2,bfb6632,lewis_rvc,eco,31.6,0.0,2.6,,0,,,,ECO of top-allowance with two rounds: 155 -> 38 -> 46 pins over at SS (flow); the second round moved the clock trunk's piece across u_bank2 to 134.6 ps
top-eco-allowance,10dd776,lewis_rvc,eco,34.6,0.0,2.6,,0,56133,7714.5,49.5,ECO of record: one round; 736 of 55794 instances changed (1.32%); 155 -> 38 pins over at SS (flow); equivalent (equivalence checker); own checks pass (flat setup +40.3 ps SS hold +3.0 ps FF; utilization 49.5%)
top-eco-allowance-subset,10dd776,lewis_rvc,signoff subset,30.1,,2.6,,,56133,7714.5,49.5,signoff/lewis_rvc_eco.toml with --only beside the base revision's whole run: electrical open with 32 pins over 90 ps at SS 12 at TT 9 at FF (worst u_bank2/thru_toward_in[342] 117.0 ps); placement size grid structure macros equiv parasitics frozen slack (setup +30.1 ps SS hold +2.6 ps FF) corners routing lvs power ir pass; power 70.0 mW and IR 1.21% VDD 1.15% VSS count the banks by their Liberty views only
top-allowance-whole,bfb6632,lewis_rvc,signoff,33.3,,12.9,,0,55781,7688.7,49.4,whole run with --record: 25 checks passed (electrical slack ir power drc lvs gatesim mutants among them) in the first 53 minutes; the per-port search (clocks sdc constrained exceptions) had not ended when committed (second pass at about 9 ports a minute of 2085); setup and hold from its timing reports
top-eco-slew-after-hold,aefa5a2,lewis_rvc,eco,34.7,0.0,2.6,,0,,,,trial not kept: a second slew repair after hold repair in the one round (HB cells barred) resized 4 cells; 41 pins over at SS (flow) against 38
scan7-control,dc1d50b,lewis_rvc,final,35.0,0.0,12.9,,0,55781,7688.7,49.4,top rebuilt from the clock tree stage at 4 threads without the scan re-ordering; final DEF identical to top-allowance (8 threads)
scan7-reorder,dc1d50b,lewis_rvc,final,36.2,0.0,13.4,,0,53663,7590.6,48.9,trial not kept in the layout of record: SCAN_REORDER=1 with the repaired cut; HB cells 4192 -> 2089 (share 3.9% -> 2.3%); flat setup +12.8 ps SS; sign-off gatesim and equiv pass (--only); own checks pass
handoff-sdc-allowance,a5728c3,both,handoff,,,,,,,,,make check-handoff-sdc on the four hand-off folders of top-allowance bank-repeaters and their ECO runs: 8 of 8 pass (both modes); func worst corner setup/hold base bank +59.8/+10.7 top +32.5/+12.9 ECO bank +59.8/+5.7 ECO top +32.1/+2.6 ps; 42 minutes
clean-checkout-3,2efb868,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,make signoff with --record in a clean clone of 2efb868 on a copy of the build of record (every stage unchanged): SIGNOFF PASS (28 checks) in 11 minutes; record written
top-eco-drc,10dd776,lewis_rvc,signoff subset,,,,,0,56133,7714.5,49.5,signoff/lewis_rvc_eco.toml with --only drc on the ECO of top-eco-allowance beside the base revision's per-port search: PASS (3 of 3 items; 0 wires vias or pins of the database missing from the GDS; deck on 203 of 1014 windows)
top-eco-function,10dd776,lewis_rvc,signoff subset,,,,,,,,,signoff/lewis_rvc_eco.toml with --only on the ECO of top-eco-allowance: lock design crossings bench coverage gatesim mutants rtl pass; levels fails since the bank ECO's run of record (bank-eco-record) judged an earlier GDS file of the same DEF (the merge rewrote the GDS) and ended OPEN; goals had no die figure in a run without the size check
clean-checkout-3,2efb868,lewis_rvc,signoff,33.3,,12.9,,0,55781,7688.7,49.4,make signoff with --record in a clean clone of 2efb868 on a copy of the build of record (every stage unchanged): SIGNOFF PASS (29 checks) in 159 minutes; record written; make own-checks passes in full
bank-eco-record-2,2efb868,rvc_bank,signoff,59.8,,5.7,,0,18346,2600.9,51.5,whole run of signoff/rvc_bank_eco.toml with --record on the bank ECO of record (same DEF as bank-eco-record; the GDS file and the top bench had changed since): SIGNOFF OPEN (28 checks passed; electrical open on sram_clock_trunk/A 114.7 ps SS 109.6 TT 108.7 FF against 90 ps); record unchanged; 9 minutes
scan7-reorder-exit,875b789,lewis_rvc,final,36.4,0.0,12.8,,1,53425,,48.8,trial not kept: SCAN_REORDER=1 with each stretch ending at its exit; the plain flow left one M6 short by the u_wb_buffer register files and stopped at extraction; after one more detailed-route pass outside the flow (scan7-reorder-exit-reroute) 1 M3 marker; flat setup +43.9 ps SS; HB cells 2095; sign-off gatesim and equiv pass (--only)
rebuild-top-7,ee727f4,lewis_rvc,final,,,,,0,55781,7688.7,49.4,make views-top in a clean clone on a copy of the build of record: every top stage ran again at 8 threads (the scan re-ordering script had changed with the step off) and gave a DEF netlist LEF and Liberty identical byte for byte to top-allowance
rebuild-eco-7,ee727f4,lewis_rvc,eco,,,,,0,56133,7714.5,49.5,make eco in the same clone after rebuild-top-7: the top ECO ran again from the rebuilt base (bank ECO unchanged) and gave a DEF and netlist identical byte for byte to top-eco-allowance
top-eco-perport,10dd776,lewis_rvc,signoff subset,,,,,,,,,signoff/lewis_rvc_eco.toml with --only clocks sdc constrained exceptions on the ECO of top-eco-allowance: ERROR on all four; the per-port search (func and shift) timed out at 60 minutes with the default patience of 3 while in its second pass (about 360 and 420 of 2085 ports); patience raised to 10 afterwards
top-eco-levels,662346d,lewis_rvc,signoff subset,,,,,,,,,signoff/lewis_rvc_eco.toml with --only levels after bank-eco-record-2: OPEN (the bank ECO run of the current GDS says OPEN; listed at the block level)
top-eco-spaced-90,7d25d6c,lewis_rvc,eco,34.7,0.0,2.6,,0,56133,7714.5,49.5,ECO of record: the spaced rule only for nets over 90 ps at the start (62 nets against 147); 736 of 55794 instances changed (1.32%); 155 -> 25 pins over at SS (flow); equivalent (equivalence checker); own checks pass (flat setup +41.1 ps SS hold +3.0 ps FF)
top-eco90-subset,7d25d6c,lewis_rvc,signoff subset,33.6,,2.6,,,56133,7714.5,49.5,signoff/lewis_rvc_eco.toml with --only placement size equiv frozen parasitics slack corners routing electrical on top-eco-spaced-90: electrical open with 22 pins over 90 ps at SS 5 at TT 3 at FF (worst u_bank2/thru_toward_in[325] 137.2 ps); the other checks pass
bank-eco-record-3,7d25d6c,rvc_bank,signoff,59.8,,5.7,,0,18346,2600.9,51.5,whole run of signoff/rvc_bank_eco.toml with --record on the bank ECO rebuilt by make eco at 7d25d6c (same DEF; new GDS file): SIGNOFF OPEN (28 checks passed; electrical open on sram_clock_trunk/A 114.7 ps); record unchanged
top-eco90-layout,1d47da3,lewis_rvc,signoff subset,,,,,0,56133,7714.5,49.5,signoff/lewis_rvc_eco.toml with --only on top-eco-spaced-90: drc lvs grid structure macros pass
clean-checkout-eco,fd2b660,rvc_bank,signoff,59.8,,5.7,,0,18346,2600.9,51.5,make signoff-eco SIGNOFF_ARGS=--record in a fresh clone on a copy of the build of record (every stage unchanged): signoff/rvc_bank_eco.toml SIGNOFF OPEN (28 checks passed; electrical open on sram_clock_trunk/A 114.7 ps at SS); 7 minutes
clean-checkout-eco,fd2b660,lewis_rvc,signoff,33.6,,2.6,,0,56133,7714.5,49.5,same make run: signoff/lewis_rvc_eco.toml SIGNOFF OPEN (28 checks passed; electrical open with 22 pins over 90 ps at SS 5 at TT 3 at FF; levels open on the bank's OPEN run); power 279.1 mW; IR 1.26% VDD 1.25% VSS; 86 minutes; make own-checks-eco passes (flat setup +41.1 ps SS hold +3.0 ps FF)
rebuild-new-machine,7495d41,lewis_rvc,global_route,46.3,0.0,,0,,51547,,,"make from an empty build folder on a new machine: the bank to GDS and views and the top's synthesis and placement in 8 minutes; the top's global route ends with no overflowing edge, so the router wrote no congestion report and the stage's picture step stopped the build; mended in 8676f33"
rebuild-new-machine,8676f33,rvc_bank,final,,,,,0,18316,2598.7,51.5,"second make on the same folder (first eight stages unchanged, the rest in 53 minutes): DEF byte for byte that of bank-repeaters (SHA-256 a597587a08ef); the routed picture redrawn (the committed one predated the repeater set)"
rebuild-new-machine,8676f33,lewis_rvc,final,,,,0,0,55781,7688.7,49.4,"same make: DEF byte for byte that of top-allowance (6e0108ba0da0); flow: 0 signal pins over 120 ps and 5 clock pins over 60 ps at SS (worst clkbuf_2_0_0_clk/A 86.0 ps); routed picture pixel for pixel as committed"
rebuild-new-machine,8676f33,rvc_bank,eco,58.9,0.0,5.9,,0,18346,2600.9,51.5,"same make: ECO DEF byte for byte that of bank-eco-record-3 (a165e73a1775); flow: 9 clock pins of the SRAM trunk over the limits (worst 114.7 ps)"
rebuild-new-machine,8676f33,lewis_rvc,eco,34.7,0.0,2.6,,0,56133,7714.5,49.5,"same make: ECO DEF byte for byte that of top-eco-spaced-90 (09abccad780a); flow: 25 pins over the tightened limits at SS (worst u_bank2/thru_toward_in[325] 137.8 ps)"
handoff-sdc-new-machine,8676f33,both,handoff,,,,,,,,,"make check-handoff-sdc on the four hand-off folders of rebuild-new-machine: 8 of 8 pass (both modes); func worst corner setup/hold base bank +59.8/+10.7 top +32.5/+12.9 ECO bank +59.8/+5.7 ECO top +32.2/+2.6 ps; 74 minutes beside release-1.0-signoff"
own-checks-eco-new-machine,8676f33,both,eco,41.1,0.0,3.0,,,,,,"make own-checks-eco on rebuild-new-machine: passes in full; 49 of 18323 and 736 of 55794 instances changed; both ECO netlists equivalent to their base netlists (equivalence checker); shares bank 1.1% SLVT 2.7% hold buffers top 3.6% and 3.9%; flat setup +41.1 ps SS hold +3.0 ps FF; 0 signal nets over 100 um above a bank"
release-1.0-signoff,8676f33+,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,"make signoff SIGNOFF_ARGS=--record on the build of rebuild-new-machine (every stage unchanged; the pictures that the build redrew uncommitted, committed as ba44b07): SIGNOFF PASS (28 checks) in 14 minutes; DEF a597587a08ef; every figure as in clean-checkout-3; record unchanged"
release-1.0-signoff,8676f33+,lewis_rvc,signoff,33.3,,12.9,,0,55781,7688.7,49.4,"same make run: SIGNOFF PASS (29 checks) in about 181 minutes; DEF 6e0108ba0da0; power 279 mW; IR 1.26% VDD 1.25% VSS; every figure as in clean-checkout-3; record unchanged; make own-checks passes in full (flat setup +40.3 ps SS hold +13.2 ps FF); make run 3 h 20 min, status 0"
bank-eco-thru-early,fbd1714+,rvc_bank,signoff,59.8,,5.7,,0,18346,2600.9,51.5,"whole run of signoff/rvc_bank_eco.toml with the bank bench's thru run added, on the bank ECO of record rebuilt by make (DEF a165e73a1775) and the top bench of the three RTL fixes: SIGNOFF OPEN (29 passed with the record check), bench 15 of 15, electrical open on sram_clock_trunk/A 114.7 ps at SS; not recorded"
top-rtl-fixes,0dcb1dc,lewis_rvc,global_route,,,,13,,,,,"top laid out again on the RTL of cbf4959 (make at 8 threads; bank stages unchanged): allowance 62.5% keeps the outline 124.956 x 771.12 um (63.5% gave 96491 um2, over the ceiling); global route after the tree ends with 13 overflowing gcell edges on M5 and M6, 8 after repair, each with free tracks"
top-rtl-fixes,0dcb1dc,lewis_rvc,final,50.3,0.0,11.4,,0,55760,7711.6,49.5,"layout of record (DEF 7be89e558fbf); setup and hold by signoff --only slack,electrical; flow: 0 signal pins over 120 ps, 4 clock pins over 60 ps at SS (worst clkbuf_2_0_0_clk/A 75.6 ps), 107 signal pins over 90 ps; 4661 HB cells (4.3%); SLVT 6.7%"
top-eco-rtl-fixes,0dcb1dc,lewis_rvc,eco,32.1,0.0,2.7,,0,56003,7730.3,49.6,"ECO of top-rtl-fixes with the settings of record (DEF 6ce03cd5e3f6): 519 of 55773 instances changed (0.93%); 111 -> 12 pins over the tightened limits at SS (flow: 4 frozen clock pins, 3 channel repeater inputs behind bank outputs, 5 far repeater-set pins; worst u_bank2/thru_toward_in[459] 96.8 ps); both ECO netlists equivalent; flat setup +37.7 ps SS hold +5.1 ps FF"
rtl-fixes-signoff-stopped,8489866+,rvc_bank,signoff,,,,,,,,,"first make signoff SIGNOFF_ARGS=--record on top-rtl-fixes: the bank's run failed design (bench/inside: the first reset_copy monitor reached into the design by hierarchical names); stopped, and the check moved into the two units (a09f5d3)"
rtl-fixes-signoff-stopped-2,da8374d,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,"second make signoff SIGNOFF_ARGS=--record: the bank's run ended in SIGNOFF PASS (28 checks); the top's run was stopped after a CI rehearsal of the same commit showed the top's mutant bench failing reset_copy's own setup check (every read returned the reset value); the sweep was widened (00825f2)"
rtl-fixes-signoff,00825f2,rvc_bank,signoff,59.8,,10.7,,0,18316,2598.7,51.5,"make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS (28 checks) in 6 minutes on bank-repeaters (DEF a597587a08ef); IR 0.70% VDD 0.68% VSS; 52.3 mW; bank figures in runs/signoff.csv unchanged"
rtl-fixes-signoff,00825f2,lewis_rvc,signoff,50.3,,11.4,,0,55760,7711.6,49.5,"same make run: SIGNOFF PASS (29 checks) in 42 minutes on top-rtl-fixes (DEF 7be89e558fbf); power 279.0 mW; IR 1.54% VDD 1.49% VSS; coverage 99.7% lines 99.3% branches; mutants 96.7% and 90.0%; register clock pins at most 34.6 ps at TT; make own-checks passes in full (flat setup +38.2 ps SS hold +11.3 ps FF; inter-level skew -30.5 ps SS +13.5 ps FF); make run 48 minutes, status 0"
rtl-fixes-signoff-eco,00825f2+,rvc_bank,signoff,59.8,,5.7,,0,18346,2600.9,51.5,"make signoff-eco SIGNOFF_ARGS=--record (the pending list's text edits uncommitted): SIGNOFF OPEN (28 checks) with the bank bench's thru run; electrical open on sram_clock_trunk/A 114.7 ps SS 109.6 TT 108.7 FF against 90 ps"
rtl-fixes-signoff-eco,00825f2+,lewis_rvc,signoff,48.6,,3.4,,0,56003,7730.3,49.6,"same make run: SIGNOFF OPEN (28 checks) in 41 minutes on top-eco-rtl-fixes (DEF 6ce03cd5e3f6); electrical open with 12 pins over their limit at SS and 2 at TT (worst u_bank2/thru_toward_in[459] 96.8 ps; 9 repeater-set pins limited to 89.1 to 89.5 ps by the bank's view, 3 channel repeater inputs); levels open with the bank's run; power 279.1 mW; IR 1.53% VDD 1.50% VSS; make own-checks-eco passes (519 of 55773 changed, equivalent); make run 47 minutes"
handoff-sdc-rtl-fixes,00825f2+,both,handoff,,,,,,,,,"make check-handoff-sdc on the four hand-off folders of top-rtl-fixes, top-eco-rtl-fixes, bank-repeaters and bank-eco-record-3: 8 of 8 pass (both modes); func worst corner setup/hold base bank +59.8/+10.7 top +51.0/+11.4 ECO bank +59.8/+5.7 ECO top +50.8/+2.4 ps; 25 minutes beside rtl-fixes-signoff-eco"
bank-release-3,00825f2+,rvc_bank,signoff release,59.8,,10.7,,0,18316,2598.7,51.5,"signoff run signoff/rvc_bank.toml --release on bank-repeaters with the top bench of the three RTL fixes: SIGNOFF PASS (29 checks) in 6 minutes; design bench alone catches 86.7% of all mutants and 100% of control mutants (survivors 7 20 24 27 as in release-bench)"
top-release,00825f2+,lewis_rvc,signoff release,50.3,,11.4,,0,55760,7711.6,49.5,"signoff run signoff/lewis_rvc.toml --release on top-rtl-fixes: SIGNOFF PASS (30 checks) in 42 minutes; its record check finds every figure as runs/signoff.csv holds it; levels reads bank-release-3 (PASS); mutants 96.7% and 90.0% (survivors 10 98 105); coverage 99.7% and 99.3%"
rebuild-rtl-fixes,e9a1540,both,final,,,,,0,,,,"make in a fresh clone with build/ a link to an empty folder: every result of both levels and both revisions in 20 minutes, status 0; DEFs byte for byte those of record (top 7be89e558fbf, ECO top 6ce03cd5e3f6, bank a597587a08ef, ECO bank a165e73a1775); the three pictures that make draws pixel for pixel as committed"
