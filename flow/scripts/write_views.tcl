# LIBRARIES
# One corner a session, or the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The driving cells of the constraints stay out of the model's arcs.
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# The views are taken from the routed bank with its tree propagated, so that
# they carry its insertion delay (min_clock_tree_path, max_clock_tree_path)
# and the top's tree can reach each bank's pin that much early.
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
