name,figure,value
lewis_rvc,bench_line_rate_pct,100
lewis_rvc,bench_read_hit_cycles,8
lewis_rvc,cell_area_um2,7781.74
lewis_rvc,core_area_um2,76990.4
lewis_rvc,die_area_um2,96356.1
lewis_rvc,excepted_endpoints,340
lewis_rvc,exceptions,8
lewis_rvc,hold_slack_ns,0.008431
lewis_rvc,max_delays_ns,1
lewis_rvc,period_ns,1
lewis_rvc,power_mw,278.728
lewis_rvc,setup_slack_ns,0.06279
lewis_rvc,synth_cells,28496
lewis_rvc,timed_endpoints,37240
lewis_rvc,wire_length_um,1.22623e+06
lewis_rvc_eco,bench_line_rate_pct,100
lewis_rvc_eco,bench_read_hit_cycles,8
lewis_rvc_eco,cell_area_um2,7804.95
lewis_rvc_eco,core_area_um2,76990.4
lewis_rvc_eco,die_area_um2,96356.1
lewis_rvc_eco,excepted_endpoints,340
lewis_rvc_eco,exceptions,8
lewis_rvc_eco,hold_slack_ns,0.007842
lewis_rvc_eco,max_delays_ns,1
lewis_rvc_eco,period_ns,1
lewis_rvc_eco,power_mw,278.776
lewis_rvc_eco,setup_slack_ns,0.032088
lewis_rvc_eco,synth_cells,28496
lewis_rvc_eco,timed_endpoints,37240
lewis_rvc_eco,wire_length_um,1.23001e+06
rvc_bank,bench_line_rate_pct,100
rvc_bank,bench_read_hit_cycles,8
rvc_bank,cell_area_um2,2575.43
rvc_bank,core_area_um2,18730.1
rvc_bank,die_area_um2,19095.8
rvc_bank,excepted_endpoints,0
rvc_bank,exceptions,2
rvc_bank,hold_slack_ns,0.011205
rvc_bank,period_ns,1
rvc_bank,power_mw,52.214
rvc_bank,setup_slack_ns,0.056141
rvc_bank,synth_cells,12436
rvc_bank,timed_endpoints,14520
rvc_bank,wire_length_um,194730
rvc_bank_eco,bench_line_rate_pct,100
rvc_bank_eco,bench_read_hit_cycles,8
rvc_bank_eco,cell_area_um2,2575.79
rvc_bank_eco,core_area_um2,18730.1
rvc_bank_eco,die_area_um2,19095.8
rvc_bank_eco,excepted_endpoints,0
rvc_bank_eco,exceptions,2
rvc_bank_eco,hold_slack_ns,0.006205
rvc_bank_eco,period_ns,1
rvc_bank_eco,power_mw,52.2146
rvc_bank_eco,setup_slack_ns,0.056141
rvc_bank_eco,synth_cells,12436
rvc_bank_eco,timed_endpoints,14520
rvc_bank_eco,wire_length_um,194737
