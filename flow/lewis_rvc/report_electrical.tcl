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
# Load pins of signal nets against 120 ps and of clock nets against 60 ps, at
# each corner on its own. The constraints give the clock paths their 60 ps,
# so a violator's limit tells its kind.
set summary [open $stem.slew.txt w]
set clock_list [open $stem.clock_slew.txt w]
foreach corner {slow fast} {
  set counts [dict create signal 0 clock 0]
  set worst [dict create signal {0 ""} clock {0 ""}]
  report_check_types -max_slew -corner $corner -violators > $stem.$corner.violators.txt
  set violators [open $stem.$corner.violators.txt]
  set lines [split [read $violators] "\n"]
  close $violators
  file delete $stem.$corner.violators.txt
  foreach line $lines {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} continue
    if {[llength [get_pins -quiet $pin]] == 0 || [get_property [get_pins $pin] direction] ne "input"} continue
    set kind [expr {$limit <= 60.0 ? "clock" : "signal"}]
    dict incr counts $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $pin]
    }
    if {$kind eq "clock"} {
      puts $clock_list [format "%-5s %-48s %6.1f ps  net %s" $corner $pin $slew [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    }
  }
  foreach kind {signal clock} {
    lassign [dict get $worst $kind] slew pin
    puts $summary [format "%-4s %-6s pins over %3.0f ps: %5d, worst %.1f ps at %s" $corner $kind \
      [dict get {signal 120.0 clock 60.0} $kind] [dict get $counts $kind] $slew $pin]
  }
}
close $clock_list
close $summary
