# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow builds for the functional
# mode and leaves the scan enable free, so that shift paths get hold repair.
set mode func
set signoff_mode [info exists ::env(SIGNOFF_MODE)]
if {$signoff_mode} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1000 shift 10000} $mode]
set register_period 10000

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk reg_clk}]

# SCAN ENABLE
# Sign-off holds the scan enable low in func and high in shift, which also
# opens every clock gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$signoff_mode} {
  set_case_analysis 0 [get_ports scan_en]
}

# In the flow the enable is free, and its tree across the die cannot settle
# in one core cycle. It changes only between shift and capture, shift runs at
# 10 ns, and sign-off times both modes by case analysis, so its paths get
# multicycles of 10 for setup and 9 for hold against clk.
if {!$signoff_mode} {
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]

  # Its paths into the register-port flops are crossings, and one shift
  # period bounds them in place of the crossing bound below.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# BANK CLOCK PINS
# The tree reaches each bank's clock pin early by the bank's insertion delay,
# which the tree builder takes from max_clock_tree_path in the bank's slow
# view (285 ps). Until the tree is built, the flow gives the pins that
# latency, so that paths into and out of the banks are timed as the tree will
# balance them. Sign-off always sees the built tree.
set bank_clock_pins [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]
if {[info exists ::clock_tree_built] || $signoff_mode} {
  unset_clock_latency $bank_clock_pins
} else {
  set_clock_latency -285 $bank_clock_pins
}

# DESIGN RULES
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [get_clocks {clk reg_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# PORT ENVIRONMENT
set_load 5 [all_outputs]
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# PORT BUDGETS
# Scan ports get 40% of their clock's period, and so does every port while
# shifting.
set core_scan_budget [expr {0.4 * $core_period}]
set register_budget [expr {0.4 * $register_period}]
set west_budget $core_scan_budget
set east_budget $core_scan_budget
if {$mode eq "func"} {
  set west_budget 350
  set east_budget 500
}

# WEST LINKS, MESH STOP
set west_inputs [get_ports -filter "direction == input" {evict_* rdreq_* rdrsp_*}]
set west_outputs [get_ports -filter "direction == output" {evict_* rdreq_* rdrsp_*}]
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# EAST LINKS, LINK CONTROLLER
set east_inputs [get_ports -filter "direction == input" {snp_* wb_*}]
set east_outputs [get_ports -filter "direction == output" {snp_* wb_*}]
set_input_delay {*}$core_outside -max $east_budget $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max $register_budget $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on reg_clk. The enable is timed
# against clk; its paths into the register-port flops are crossings and fall
# under the bound below.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max $register_budget [get_ports {scan_in[8]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_outside -max $register_budget [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[8]}]

# Before the chains are stitched, the far banks' scan inputs hang behind
# their near bank's repeaters from a tied input, and a bank's timing model
# carries no constant through a repeater, so sign-off would take them for
# unconstrained ends. They are held at the tie's 0 until the stitch has added
# the scan port buffers, and are timed as chain ends after it.
if {$signoff_mode && [llength [get_cells -quiet scan_in_buffer_8]] == 0} {
  set_case_analysis 0 [get_pins {u_bank0/scan_in[0] u_bank0/scan_in[1] u_bank3/scan_in[0] u_bank3/scan_in[1]}]
}

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously into their reset synchronizers and may be
# released at any time against the clock, which the synchronizers' two stages
# absorb. The bound keeps the assertion within one core cycle, and no hold or
# removal check applies.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# reg_clk is asynchronous to clk in both modes. Every crossing passes a
# two-flop synchronizer on a request or acknowledge whose data is held stable
# while it is outstanding, so the data only has to arrive within one core
# cycle and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
