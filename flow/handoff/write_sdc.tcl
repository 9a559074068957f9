# HAND-OFF CONSTRAINTS
# Writes one mode's effective constraints of a routed level: the project's
# constraints are read as sign-off reads them (SIGNOFF_MODE set, the clock
# tree built, clocks propagated, on the routed layout and the extraction
# that sign-off uses), and the timer writes back what it holds. Beside the
# SDC it writes the clock arrival at the registers on the level's port
# paths at each corner, for the integration notes.
#
# HANDOFF_DEF          routed layout (DEF)
# HANDOFF_SPEF         its extraction
# HANDOFF_CONSTRAINTS  the project's SDC of the level
# HANDOFF_MODE         func or shift
# HANDOFF_SDC          the SDC to write
# HANDOFF_CLOCKS       the clock arrival report to write (func mode only)
# HANDOFF_SOURCE       the name of this script as the SDC's header gives it

# LIBRARIES
# The three corners in one session, so that the reference pin of each port
# budget is the register nearest the mean clock arrival at every corner.
set corners {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES}
define_corners {*}[dict keys $corners]
dict for {corner variable} $corners {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}

# LAYOUT AND PARASITICS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC).body
write_sdc -no_timestamp -digits 4 $written
# The timer keeps a derate on a library cell once for each corner's copy
# of the library, and writes it as often: each command is kept once. A
# command runs on over the lines that end in a backslash.
set input [open $written]
set body {}
set kept [dict create]
set command {}
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\"} continue
  if {[string index $command 0] eq "#" || ![dict exists $kept $command]} {
    dict set kept $command 1
    append body $command
  }
  set command {}
}
append body $command
close $input
file delete $written
set output [open $::env(HANDOFF_SDC) w]
puts $output "# GENERATED FILE: do not edit. The effective constraints of $::env(DESIGN_NAME) in mode $mode,"
puts $output "# written by $::env(HANDOFF_SOURCE) in a timing session that read"
puts $output "# [file tail $::env(HANDOFF_CONSTRAINTS)] with SIGNOFF_MODE=$mode on the routed layout"
puts $output "# [file tail $::env(HANDOFF_DEF)] and its extraction [file tail $::env(HANDOFF_SPEF)],"
puts $output "# at the corners [join [dict keys $corners] {, }] with clocks propagated. Times in ps, capacitances in fF."
puts $output "# The source of these constraints is the project's constraints/ folder; change that and rebuild."
puts -nonewline $output $body
close $output
puts "Wrote $::env(HANDOFF_SDC)"

# CLOCK ARRIVAL AT THE PORTS
# The registers on port paths are those that an input reaches, or an output
# is reached from, through combinational cells alone. Clock, reset and scan
# enable ports reach every register and are left out. Banks and memories
# count by their own views and are left out too. The report is written in
# the func mode only: with scan_en held at 1 the timer passes no clock edge
# through a clock gate, so the registers behind one would show no arrival.
if {$mode eq "func"} {
  set macros [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
      dict set macros [$instance getName] 1
    }
  }
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $macros $name]} {
      dict lappend registers $name $pin
    }
  }

  set left_out {clk reg_clk rst_n reg_rst_n scan_en}
  # The search stops at registers and macros; the bound only keeps a loop
  # through logic from running on.
  set search_depth 64

  # Forward, the search goes from drivers to loads; backward, from loads to
  # drivers, one cell at a time.
  proc reached_registers {port forward} {
    global registers macros search_depth
    set found [dict create]
    set seen [dict create]
    set front [list $port]
    for {set depth 0} {$depth < $search_depth && [llength $front]} {incr depth} {
      set next_front {}
      foreach pin $front {
        if {$pin eq $port} {
          set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
          set net [expr {$net eq "NULL" ? "" : [get_nets -quiet [$net getName]]}]
        } else {
          set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} continue
        set direction [expr {$forward ? "input" : "output"}]
        foreach other [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
          set cell [$other instance]
          set instance [get_full_name $cell]
          if {[dict exists $seen $instance]} continue
          dict set seen $instance 1
          if {[dict exists $registers $instance]} {
            foreach clock_pin [dict get $registers $instance] {
              dict set found [get_full_name $clock_pin] $clock_pin
            }
            continue
          }
          if {[dict exists $macros $instance]} continue
          set other_direction [expr {$forward ? "output" : "input"}]
          lappend next_front {*}[get_pins -quiet -of_objects $cell -filter "direction == $other_direction"]
        }
      }
      set front $next_front
    }
    return $found
  }

  set port_registers [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $left_out} continue
    set port_registers [dict merge $port_registers [reached_registers $port 1]]
  }
  foreach port [all_outputs] {
    set port_registers [dict merge $port_registers [reached_registers $port 0]]
  }

  # Arrival of the rising clock edge at each register's clock pin, midway
  # between early and late, at each corner, as sign-off's port budgets count.
  proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      return [list $clock $early $late]
    }
    return {}
  }

  set report [open $::env(HANDOFF_CLOCKS) w]
  puts $report "# Clock arrival at the registers on port paths of $::env(DESIGN_NAME), mode $mode, written by $::env(HANDOFF_SOURCE)"
  puts $report "# Each register's arrival is midway between its early and late arrival, as sign-off's port budgets count."
  puts $report "# clock corner registers earliest mean latest spread offset early_min late_max (ps)"
  puts $report "# spread = latest - earliest; offset = the largest distance of a register from the mean, as sign-off's port skew"
  set table [dict create]
  dict for {name pin} $port_registers {
    foreach corner [dict keys $corners] {
      set arrival [clock_arrival $pin $corner]
      if {![llength $arrival]} continue
      lassign $arrival clock early late
      dict lappend table [list $clock $corner] [list $early $late]
    }
  }
  foreach key [lsort [dict keys $table]] {
    lassign $key clock corner
    set times [dict get $table $key]
    set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
    set earliest [tcl::mathfunc::min {*}$middles]
    set latest [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    puts $report [format "%s %s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $clock $corner [llength $times] \
      $earliest $mean $latest [expr {$latest - $earliest}] [expr {max($latest - $mean, $mean - $earliest)}] \
      [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]] [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]]
  }
  close $report
  puts "Wrote $::env(HANDOFF_CLOCKS)"
}
