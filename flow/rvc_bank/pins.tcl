set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set spread_buses {cmd_data rsp_line}

# BUS WIDTHS
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }
}

# ORDER ALONG THE EDGE
# The line buses spread over the whole edge in bit order, so each word lies
# below its data macro. Command, header and status pins gather in the middle,
# below the tag macros.
set middle_pins {}
set keyed_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match $::env(REPEATER_PORTS) $name]} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in $spread_buses} {
    lappend keyed_pins [list [expr {($bit + 0.5) / [dict get $widths $bus]}] $name]
  } else {
    lappend middle_pins $name
  }
}
set middle_pins [lsort -dictionary $middle_pins]
set middle_count [llength $middle_pins]
set total_count [expr {[llength $keyed_pins] + $middle_count}]
set rank 0
foreach name $middle_pins {
  set key [expr {0.5 + ($rank - $middle_count / 2.0) / $total_count}]
  lappend keyed_pins [list $key $name]
  incr rank
}
set keyed_pins [lsort -real -index 0 $keyed_pins]

# SOUTH EDGE
# Every pin but the repeater set's lies on the south edge, which faces the
# spine in u_bank0 and u_bank1 and, mirrored, in u_bank2 and u_bank3. Slots
# alternate between the layers, so each layer carries a pin on every fourth
# track or wider.
set layers $::env(PIN_LAYERS)
set left [expr {[$core xMin] / double($dbu) + 0.5}]
set right [expr {[$core xMax] / double($dbu) - 0.5}]
set pitch [expr {($right - $left) / $total_count}]
set edge [expr {[$die yMin] / double($dbu)}]
set slot 0
foreach entry $keyed_pins {
  set name [lindex $entry 1]
  set layer [lindex $layers [expr {$slot % [llength $layers]}]]
  set x [expr {$left + ($slot + 0.5) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $edge] -force_to_die_boundary
  incr slot
}
puts "Placed $total_count pins on the south edge at a pitch of [format %.3f $pitch] um"

# REPEATER SET
# The repeaters and their nets are kept out of every repair from here on,
# the floorplan's own included. Their pins are placed with the cells once
# the macros and the supply straps stand (repeaters.tcl).
set repeaters [get_cells $::env(REPEATER_CELLS)]
set_dont_touch $repeaters
set_dont_touch [get_nets $::env(REPEATER_PORTS)]
puts "Kept [llength $repeaters] repeaters and their nets as they are"
