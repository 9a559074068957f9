source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# CONSTRAINTS
# A query that matches nothing is only a warning to the timer, so each one is
# wrapped to stop the read instead.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [format {
    set found [unchecked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
if {[catch {read_sdc $::env(LEVEL_SDC)} message]} {
  report 0 "constraints read: $message"
} else {
  report 1 "constraints read, every query matched"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename unchecked_$command $command
}
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
set report_dir $::env(WORK_HOME)/reports
file mkdir $report_dir
set setup_report $report_dir/$::env(DESIGN_NAME)_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $setup_report
set gaps [open $setup_report]
set gap_lines [lsearch -all -inline -regexp [split [read $gaps] "\n"] {\S}]
close $gaps
report [expr {[llength $gap_lines] == 0}] "no unconstrained endpoint, unclocked register or port without delay ([llength $gap_lines] report lines)"

# LEGAL PLACEMENT
report [expr {![catch {check_placement -verbose} message]}] "placement legal"

# MACROS
# Each macro is fixed, on the manufacturing grid, inside the core and clear of
# every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid || [$macro getPlacementStatus] ni {FIRM LOCKED COVER} ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$macro getName]
  }
  foreach other $macros {
    if {[string compare [$other getName] [$macro getName]] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$macro getName]/[$other getName]"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros legal ([llength $illegal] faults: [lrange $illegal 0 3])"

# SUPPLIES
# Every supply pin of every instance is on a net, and each supply net is one
# connected grid.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $loose] == 0}] "every supply pin connected ([llength $loose] loose: [lrange $loose 0 3])"
foreach net {VDD VSS} {
  report [expr {![catch {check_power_grid -net $net} message]}] "$net grid connected"
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}
