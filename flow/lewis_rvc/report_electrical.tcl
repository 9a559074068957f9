source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# One file serves both corners, since the kit has one set of rules.
read_spef -corner slow $::env(EXTRACT_SPEF)
read_spef -corner fast $::env(EXTRACT_SPEF)

set report_dir $::env(WORK_HOME)/reports
file mkdir $report_dir
set stem $report_dir/$::env(DESIGN_NAME)_6_final_extracted
report_check_types -max_slew -max_capacitance -violators > $stem.electrical.txt

# SLEW BY KIND OF PIN
# Signal pins against 120 ps and clock pins against 60 ps, each at its worst
# corner.
set counts [dict create signal 0 clock 0]
set worst [dict create signal {0 ""} clock {0 ""}]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set limit [dict get {signal 120.0 clock 60.0} $kind]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict incr counts $kind
    }
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [$iterm getName]]
    }
  }
}
set summary [open $stem.slew.txt w]
foreach kind {signal clock} {
  lassign [dict get $worst $kind] slew pin
  puts $summary [format "%-6s pins over %3.0f ps: %5d, worst %.1f ps at %s" $kind \
    [dict get {signal 120.0 clock 60.0} $kind] [dict get $counts $kind] $slew $pin]
}
close $summary
