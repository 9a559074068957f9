source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_STAGE).odb $::env(CLOCK_REPORT_STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set report_dir $::env(WORK_HOME)/reports
file mkdir $report_dir
set report [open $report_dir/$::env(DESIGN_NAME)_$::env(CLOCK_REPORT_STAGE).clocks.txt w]

# REGISTERS
# The slow corner gives the late arrivals and the fast corner the early ones.
# Banks and memories are left to the next section.
set block [ord::get_db_block]
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend arrivals [get_name $clocks] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
dict for {clock pins} $arrivals {
  foreach index {0 1} corner {slow fast} {
    set times [lmap pin $pins {lindex $pin $index}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-8s %-5s registers %6d  latency min %6.1f mean %6.1f max %6.1f  skew %6.1f ps" \
      $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}

# MACRO CLOCK PINS
# Banks and memories are reached at their clock pins, each with its own
# insertion delay behind the pin.
foreach inst [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
  }]] {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    puts $report [format "macro    %-40s slow %6.1f  fast %6.1f  slew %5.1f ps" [$iterm getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
  }
}

# CLOCK NETS
# The worst slew on any pin of the clock network, against the 60 ps limit.
set worst 0.0
set worst_pin ""
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
  }
}
puts $report [format "clock nets: worst slew %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]
close $report
