name,figure,value
rvc_bank,bench_line_rate_pct,100
rvc_bank,bench_read_hit_cycles,8
rvc_bank,cell_area_um2,2323
rvc_bank,core_area_um2,18061.1
rvc_bank,die_area_um2,18421
rvc_bank,excepted_endpoints,0
rvc_bank,exceptions,2
rvc_bank,hold_slack_ns,0.012826
rvc_bank,period_ns,1
rvc_bank,power_mw,52.3206
rvc_bank,setup_slack_ns,0.05189
rvc_bank,synth_cells,11348
rvc_bank,timed_endpoints,12342
rvc_bank,wire_length_um,186423
