source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
set stem_name placed
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
  set stem_name $stage
}
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

set report_dir $::env(WORK_HOME)/reports
file mkdir $report_dir
set stem $report_dir/$::env(DESIGN_NAME)_$stem_name

# TIMING
# Setup at the slow corner, hold at the fast one, with the derates and
# uncertainty of the constraints and ideal clocks before the tree.
set timing [open $stem.timing.txt w]
foreach {corner check} {slow max fast min} {
  puts $timing [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
    [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $stem.setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 1 > $stem.setup_ends.txt
report_check_types -max_slew -max_capacitance -violators > $stem.electrical.txt
close $timing

# AREA AND CELLS
# Cells by class and threshold. Utilization counts cells, taps and macros over
# the core, as sign-off does; at the top the banks and the core they cover
# are left out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set classes [dict create]
set thresholds [dict create]
set cell_area 0.0
set macro_area 0.0
set bank_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]

  # Hold repair names every cell that it adds, of whatever master.
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {$name eq "rvc_bank"} {
    set class bank
    set bank_area [expr {$bank_area + $area}]
  } elseif {[$master isBlock]} {
    set class macro
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    switch -regexp -- $name {
      {^(DFF|SDF)} { set class flop }
      {^ICG} { set class clock_gate }
      {^TAPCELL} { set class tap }
      {^TIE} { set class tie }
      {^HB} { set class hold_buffer }
      {^(BUF|CKBUF)} { set class buffer }
      {^(INV|CKINV)} { set class inverter }
      default { set class logic }
    }
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> threshold]} {
      dict incr thresholds $threshold
    }
  }
  dict incr classes $class
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu - $bank_area}]
set summary [open $stem.summary.txt w]
puts $summary [format "core %.1f um2 outside the banks, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "hold repair %d cells, %.1f um2, %.1f%% of the cell area" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {class count} $classes {
  puts $summary [format "class %-12s %7d" $class $count]
}
dict for {threshold count} $thresholds {
  puts $summary [format "threshold %-4s %7d" $threshold $count]
}
close $summary
