source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# GLOBAL ROUTE
# The placed top is routed before its clock tree, to see whether the far
# banks' buses fit over the near banks.
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
}

set report_dir $::env(WORK_HOME)/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/$::env(DESIGN_NAME)_congestion.rpt -allow_congestion -verbose

# TIMING ON GLOBAL ROUTES
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -global_routing
set timing [open $report_dir/$::env(DESIGN_NAME)_global_route.timing.txt w]
foreach {corner check} {slow max fast min} {
  puts $timing [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
    [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance} \
  -digits 1 > $report_dir/$::env(DESIGN_NAME)_global_route.setup_paths.txt
close $timing

orfs_write_db $::env(RESULTS_DIR)/5_1_global_route.odb
write_def $::env(RESULTS_DIR)/5_1_global_route.def
