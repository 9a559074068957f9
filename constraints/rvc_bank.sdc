# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow builds for the functional
# mode and leaves the scan enable free, so that shift paths get hold repair.
set mode func
set signoff_mode [info exists ::env(SIGNOFF_MODE)]
if {$signoff_mode} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1000 shift 10000} $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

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
}

# DESIGN RULES
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [get_clocks clk]

# The clock repeater bit carries the top's clock, which the bank sees as data.
set_max_transition 60 [get_ports {thru_clock_in thru_clock_out}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT ENVIRONMENT
set_load 5 [all_outputs]

# The block's timing views are written without the driver, or every arc would
# include the clock port's driving cell.
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n cmd_* scan_en scan_in*}]
}

# REPEATER SET ENVIRONMENT
# A thru output drives about 95 um of the top's M7 (22 fF) and the next
# repeater's input (2.6 fF at FF). A thru input is reached over at least
# 60 um of M7 from the top's BUFx16f, which delivers 31 ps of slew at SS.
set_load 24.6 [get_ports {thru_away_out* thru_toward_out* thru_clock_out}]
set thru_inputs [get_ports {thru_away_in* thru_toward_in* thru_clock_in}]
set_input_transition 31 $thru_inputs

# Sign-off wants a mid-size driving cell on every input, and the timer lets
# it override the transition. A BUFx8 driving the wire's 13.9 fF gives
# 39 ps at SS and 19 ps at FF against the 31 ps and 22 ps that the top
# delivers, so each corner errs on its own safe side.
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $thru_inputs
  set_load 13.9 $thru_inputs
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# The spine hands commands and fill data over 550 ps after the clock and
# takes responses 550 ps before the next edge. Scan ports get 40% of the
# period, and so does every port while shifting.
set scan_budget [expr {0.4 * $period}]
set spine_budget $scan_budget
if {$mode eq "func"} {
  set spine_budget 550
}

# COMMAND AND FILL DATA FROM THE SPINE
set command_inputs [get_ports {rst_n cmd_*}]
set_input_delay {*}$outside -max $spine_budget $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# RESPONSE AND PRESENCE TO THE SPINE
set response_outputs [get_ports {rsp_* pres_*}]
set_output_delay {*}$outside -max $spine_budget $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# THROUGH THE BANK
# Each thru path is one repeater between two pieces of the top's wire, and
# its budgets are the far bank's own at the far side of the bank. The early
# input bound is the top's shortest piece, 60 um of M7 behind a BUFx16f
# (20 ps at FF), so that hold repair leaves these paths alone. While
# shifting they take the scan budget, as every port does. The clock
# repeater bit is timed as an away bit.
set away_input_budget $scan_budget
set away_output_budget $scan_budget
set toward_input_budget $scan_budget
set toward_output_budget $scan_budget
set thru_early 0
if {$mode eq "func"} {
  set away_input_budget 250
  set away_output_budget 550
  set toward_input_budget 550
  set toward_output_budget 250
  set thru_early 20
}

set away_inputs [get_ports {thru_away_in* thru_clock_in}]
set_input_delay {*}$outside -max $away_input_budget $away_inputs
set_input_delay {*}$outside -min $thru_early $away_inputs
set away_outputs [get_ports {thru_away_out* thru_clock_out}]
set_output_delay {*}$outside -max $away_output_budget $away_outputs
set_output_delay {*}$outside -min 0 $away_outputs

set toward_inputs [get_ports thru_toward_in*]
set_input_delay {*}$outside -max $toward_input_budget $toward_inputs
set_input_delay {*}$outside -min $thru_early $toward_inputs
set toward_outputs [get_ports thru_toward_out*]
set_output_delay {*}$outside -max $toward_output_budget $toward_outputs
set_output_delay {*}$outside -min 0 $toward_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
