# DRIVER SIZING ON THE EXTRACTION
# Sourced by eco.tcl in a round that starts from a routed ECO and its own
# extraction (ECO_REPAIR=resize). The first round times the nets that it
# changes on estimates, and the router then lays some of them longer than
# estimated, or beside new neighbours; repair_design cannot mend a wire over
# a bank either, since no buffer can stand on the bank. Here each signal pin
# whose slew at the slow corner is within ECO_RESIZE_MARGIN percent of its
# own limit (a bank's input keeps its view's limit) has its net's driver
# sized up within its family and threshold voltage, and each size is timed
# on the extraction, which stays annotated on the net. A size is kept only
# if the net's pins come under the limit less the margin, or closer to it,
# without taking the driver's own inputs over it, and without taking the
# driver's hold slack under ECO_HOLD_MARGIN where it was above. No buffer is
# added and no logic changes. A net of the spaced rule whose wire is more
# than ECO_RESIZE_DETOUR times its span loses the rule, as its detour cost
# more than the spacing saved.

set resize_margin [expr {[env_var_exists_and_non_empty ECO_RESIZE_MARGIN] ? $::env(ECO_RESIZE_MARGIN) : 2.0}]
set resize_detour [expr {[env_var_exists_and_non_empty ECO_RESIZE_DETOUR] ? $::env(ECO_RESIZE_DETOUR) : 1.3}]
set resize_factor [expr {1.0 - $resize_margin / 100.0}]
set hold_floor $::env(ECO_HOLD_MARGIN)

# Every pin's limit and slew at the slow corner, as the timer checks them.
proc slew_records {} {
  set count [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
  with_output_to_variable report \
    [list report_check_types -max_slew -scenes slow -max_count $count -digits 4 -no_line_splits]
  set records [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $line -> pin limit slew]} {
      dict set records $pin [list $limit $slew]
    }
  }
  if {![dict size $records]} {
    error "the slew report at the slow corner could not be read"
  }
  return $records
}

set limits [slew_records]

# The worst ratio of slew to limit over a net's pins, its driver's output
# included.
proc net_ratio {net driver} {
  global limits
  set worst 0.0
  foreach iterm [$net getITerms] {
    set name [$iterm getName]
    if {![dict exists $limits $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max] / [lindex [dict get $limits $name] 0])}]
  }
  return $worst
}

# The worst ratio over the nets into an instance's inputs.
proc input_ratio {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set worst [expr {max($worst, [net_ratio $net [$net getFirstOutput]])}]
  }
  return $worst
}

proc hold_slack {driver} {
  return [get_property [get_pins [$driver getName]] slack_min]
}

# The masters of an instance's family (the name before its drive strength)
# and threshold voltage, wider than its own, narrowest first, leaving out
# the cells that the flow may not use.
proc larger_masters {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> family flavor]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x\[0-9p\]+f?_${flavor}\$" $name]} continue
      if {[$candidate getWidth] <= [$master getWidth]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred || [get_lib_cells -quiet */$name] eq ""} continue
      lappend found [list [$candidate getWidth] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# DRIVERS TO SIZE
set drivers [dict create]
set pins_near 0
dict for {name record} $limits {
  lassign $record limit slew
  if {$slew <= $limit * $resize_factor} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} continue
  incr pins_near
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [lsearch -exact $held $inst] >= 0} continue
  # The channel repeaters are kept from the flow's repairs, but their size
  # is free here; the crossings' fixed pieces, whose nets are kept too, are
  # not.
  if {[$inst isDoNotTouch] && (![string match BUF* [[$inst getMaster] getName]] || [$db_net isDoNotTouch])} continue
  dict set drivers [$inst getName] $driver
}
puts "resize: $pins_near signal pins within $resize_margin% of their limit at the slow corner, [dict size $drivers] drivers to size"

set resized 0
set touched_extra [dict create]
set refirm {}
set unmended {}
set rules_dropped 0
dict for {name driver} $drivers {
  set inst [$driver getInst]
  set net [$driver getNet]
  set start_master [[$inst getMaster] getName]
  set start_ratio [net_ratio $net $driver]
  set start_inputs [input_ratio $inst]
  set start_hold [hold_slack $driver]
  set input_bound [expr {max($resize_factor, $start_inputs)}]
  set hold_bound [expr {min($hold_floor, $start_hold)}]
  set best $start_master
  set best_ratio $start_ratio
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach candidate [larger_masters [$inst getMaster]] {
    replace_cell $name $candidate
    set ratio [net_ratio $net $driver]
    if {[input_ratio $inst] > $input_bound || [hold_slack $driver] < $hold_bound} continue
    if {$ratio < $best_ratio} {
      set best $candidate
      set best_ratio $ratio
    }
    if {$ratio <= $resize_factor} break
  }
  replace_cell $name $best
  $inst setDoNotTouch $kept
  if {$best ne $start_master} {
    incr resized
    # A firm repeater may move to its legal place once it is wider.
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend refirm $inst
    }
  }
  if {$best_ratio > 1.0} {
    lappend unmended $name
  }
  puts [format "resize: %s %s -> %s, worst pin at %.3f of its limit, then %.3f" $name $start_master $best $start_ratio $best_ratio]

  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule ne "NULL" && [$rule getName] eq "eco_spaced" && $wire ne "NULL"} {
    set box [$net getTermBBox]
    if {[$wire getLength] > $resize_detour * max([$box dx], [$box dy])} {
      $net setNonDefaultRule NULL
      incr rules_dropped
      dict set touched_extra [$net getName] $net
    }
  }
}
puts "resize: $resized drivers sized up, [llength $unmended] nets still over their limit ([join $unmended { }]), $rules_dropped nets leave the spaced rule"
report_worst_slack -max
report_worst_slack -min
