set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The level's slow-corner list holds the standard cells first, because the
# first library sets the units, and the macros' views last.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

# Registers keep their names and polarity so that sign-off's RTL check and the
# equivalence checker pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay even where their enable is constant.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The repeater set's buffers stay as instantiated, one BUFx16f a bit, and
# their nets get no buffers.
set repeaters [get_cells -quiet -hierarchical *u_repeater]
if {[llength $repeaters]} {
  set_dont_touch $repeaters
  set_dont_touch [get_nets -quiet {thru_*}]
}

# SYNTHESIS
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
synthesize -stages $::env(RESULTS_DIR)/1_2_stages

# REPORTS
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage -flat > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate -path_count 4 > $::env(REPORTS_DIR)/synth_estimate.txt
report_self_check > $::env(REPORTS_DIR)/synth_self_check.txt

write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
