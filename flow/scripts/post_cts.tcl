# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Hold buffers are free for this repair only.
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
