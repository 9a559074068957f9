# BASE CONSTRAINTS
source [file join [file dirname [info script]] lewis_rvc.sdc]

# CLOCKS
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# DESIGN RULES
# The design's limit replaces the base revision's 120 ps, and clock paths
# keep 60 ps.
set_max_transition 90 [current_design]
set_max_transition 60 -clock_path [get_clocks {clk reg_clk}]
