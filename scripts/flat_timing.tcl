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

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

proc figure {name value} {
  global summary
  puts $summary "$name $value"
}

# INPUTS
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set, so the flat session cannot start"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {SS FF}} {
  give_up "unknown corner $corner"
}
if {$mode ni {func shift}} {
  give_up "unknown mode $mode"
}
set extra [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set inputs [concat $::env(FLAT_LIBS) [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF) $::env(FLAT_SDC)] $extra]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "cannot read $file"
  }
}

file mkdir $::env(FLAT_OUT)
set stem $::env(FLAT_OUT)/${corner}_$mode
set summary [open $stem.summary w]
figure corner $corner
figure mode $mode
figure top_netlist $::env(FLAT_TOP_NETLIST)
figure top_spef $::env(FLAT_TOP_SPEF)
figure bank_netlist $::env(FLAT_BANK_NETLIST)
figure bank_spef $::env(FLAT_BANK_SPEF)

# LIBRARIES AND NETLISTS
# The bank's netlist is read first, so that the top's four instances link
# to its module instead of a black box.
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    give_up "read_liberty $lib: $message"
  }
}
foreach netlist [list $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "read_verilog $netlist: $message"
  }
}
if {[catch {link_design lewis_rvc} message]} {
  give_up "link_design lewis_rvc: $message"
}

set banks {}
foreach cell [get_cells -quiet u_bank*] {
  if {[get_property $cell ref_name] eq "rvc_bank"} {
    lappend banks [get_full_name $cell]
  }
}
set banks [lsort $banks]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  give_up "the top links [llength $banks] bank instances ($banks), not u_bank0 to u_bank3"
}

# PARASITICS
# One extraction of the bank serves all four copies.
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  give_up "read_spef $::env(FLAT_TOP_SPEF): $message"
}
foreach bank $banks {
  if {[catch {read_spef -path $bank $::env(FLAT_BANK_SPEF)} message]} {
    give_up "read_spef -path $bank $::env(FLAT_BANK_SPEF): $message"
  }
}

# CONSTRAINTS
# The top's constraints are read as sign-off reads them, with the mode named
# and the tree built, so that the port budgets count from the mean arrival.
# The bank's SRAMs have a typical view only and carry the bank's 10% derate.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  give_up "read_sdc $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
if {$extra ne ""} {
  if {[catch {source $extra} message]} {
    give_up "source $extra: $message"
  }
  figure extra_constraints $extra
}

# ANNOTATION
# Outputs left open (adder carries, unread SRAM bits) have no wire in either
# extraction and are not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  give_up "report_parasitic_annotation printed no count of unannotated drivers"
}
set unannotated {}
set open_outputs 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    give_up "report_parasitic_annotation names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr open_outputs
  } else {
    lappend unannotated $name
  }
}
if {$open_outputs + [llength $unannotated] != $listed} {
  give_up "report_parasitic_annotation listed $listed drivers, of which [expr {$open_outputs + [llength $unannotated]}] were read"
}
figure unannotated_drivers [llength $unannotated]
figure open_outputs $open_outputs
report [expr {[llength $unannotated] == 0}] \
  "[llength $unannotated] loaded drivers without parasitics[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"

# PIN GROUPS
# Leaf pins are sorted by level from their names, and the banks' own pins
# (bar the clock) mark the paths that cross the boundary.
set boundary {}
foreach pin [get_pins -quiet [lmap bank $banks {string cat $bank /*}]] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend boundary $pin
  }
}
set top_starts [all_inputs]
set bank_starts {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_bank* [get_full_name $pin]]} {
    lappend bank_starts $pin
  } else {
    lappend top_starts $pin
  }
}
set top_ends [all_outputs]
set bank_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_bank* [get_full_name $pin]]} {
    lappend bank_ends $pin
  } else {
    lappend top_ends $pin
  }
}

set report_file [open $stem.rpt w]
puts $report_file "Flat timing of lewis_rvc with u_bank0 to u_bank3 linked to rvc_bank, $corner corner, $mode mode"
puts $report_file ""

# SLACK
# TNS sums the worst slack of every failing endpoint.
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  figure ${check}_wns_ps [format %.1f $worst]
  figure ${check}_tns_ps [format %.1f $tns]
  figure ${check}_failing_endpoints [llength $paths]
  report [expr {$worst >= 0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $corner $mode $check $worst $tns [llength $paths]]

  foreach {class from through to} [list \
      boundary {} $boundary {} \
      bank $bank_starts {} $bank_ends \
      top $top_starts {} $top_ends] {
    set options [list -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {$from ne ""} { lappend options -from $from }
    if {$through ne ""} { lappend options -through $through }
    if {$to ne ""} { lappend options -to $to }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
      give_up "no $check path found in class $class"
    }
    set slack [get_property [lindex $paths 0] slack]
    figure ${check}_${class}_wns_ps [format %.1f $slack]
    puts $report_file [format "%s, worst %s paths (%s):" $check $class \
      [expr {$class eq "boundary" ? "through a bank's pins" : "inside one level"}]]
    foreach path $paths {
      puts $report_file [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report_file ""
  }

  with_output_to_variable text {report_checks -path_delay $delay -through $boundary \
    -format full_clock_expanded -fields {slew cap} -digits 1}
  puts $report_file $text
}

# CLOCK ARRIVALS
# The core clock's arrival at every flop and macro clock pin, midway between
# early and late as the port budgets take it, for the skew check.
if {$mode eq "func"} {
  set arrivals [open $::env(FLAT_OUT)/${corner}_arrivals.csv w]
  puts $arrivals "level,instance,kind,pin,early_ps,late_ps"
  set sinks 0
  foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref] || $ref eq "rvc_bank"} continue
    set kind ""
    if {[regexp {^fake(ram|regfile)} $ref]} {
      set kind macro
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $ref]} {
      set kind flop
    }
    if {$kind eq ""} continue
    set name [get_full_name $cell]
    set level [expr {[regexp {^(u_bank\d)/} $name -> bank] ? "bank" : "top"}]
    set instance [expr {$level eq "bank" ? $bank : "top"}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        give_up "no clock arrival at [get_full_name $pin]"
      }
      puts $arrivals [format "%s,%s,%s,%s,%.2f,%.2f" $level $instance $kind [get_full_name $pin] $early $late]
      incr sinks
    }
  }
  close $arrivals
  figure clock_sinks $sinks
  if {$sinks == 0} {
    give_up "no clock sink of clk found"
  }
}

close $report_file
figure failures $failures
close $summary
if {$failures > 0} {
  exit 1
}
