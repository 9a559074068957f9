source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

# The start's own extraction, made as sign-off extracts, stands for both
# corners, since the kit has one set of rules.
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# START
# Every cell's master and place, and every net's pins, so that the cells
# and nets that the repair touches can be found afterwards.
proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]}]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# FROZEN CELLS
# The clock tree, the registers and the macros keep their cells, and clock
# nets get no buffer.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [$master isSequential]) && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    lappend held $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend held [$iterm getInst]
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "[llength $held] cells and clock nets of the tree, registers and macros are held"

# SPACED NETS
# Over the banks the top's long wires run side by side on M6 and M7, and
# sign-off's extraction puts a straight piece's coupling at its far end, so
# a repeater that meets the limit at its output can still exceed it at the
# far bank's pin (101 ps at SS on 88 um of M7 from a BUFx12f, whose own
# output reads 33 ps). Such nets are routed again with a free track either
# side on those layers. They are chosen by the start's extraction: a pin at
# ECO_SPACED_SLEW ps or more, a driver within 60 ps, and pins spread over
# more than 40 um in y.
set spaced {}
if {[env_var_exists_and_non_empty ECO_SPACED_SLEW]} {
  set dbu [$block getDefUnits]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin [get_pins -quiet [$driver getName]]
    if {$driver_pin eq "" || [get_property $driver_pin slew_max] > 60} continue
    if {[[$net getTermBBox] dy] <= 40 * $dbu} continue
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst >= $::env(ECO_SPACED_SLEW)} {
      lappend spaced $net
    }
  }
  set rule_spacing {}
  foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend rule_spacing $name [expr {([$layer getPitch] + [$layer getSpacing]) / double($dbu)}]
  }
  if {[$block findNonDefaultRule eco_spaced] eq "NULL"} {
    create_ndr -name eco_spaced -spacing $rule_spacing
  }
  foreach net $spaced {
    assign_ndr -ndr eco_spaced -net [$net getName]
  }
  puts "[llength $spaced] nets take the spaced rule ($rule_spacing)"
}

remove_fillers
global_route -start_incremental

if {[env_var_exists_and_non_empty ECO_REPAIR] && $::env(ECO_REPAIR) eq "resize"} {
  source [file join [file dirname [info script]] resize_drivers.tcl]
} else {
  # SLEW
  # Buffers and sizes for slew and load first, with the margin that the level
  # asks for, so that hold repair sees the final drivers.
  set slew_args {}
  append_env_var slew_args ECO_SLEW_MARGIN -slew_margin 1
  repair_design {*}$slew_args

  # HOLD
  # Only the hold buffers may be inserted here; no other buffer serves.
  set buffers [get_lib_cells -quiet {*/BUF* */INV* */CKINV*}]
  set_dont_use $buffers
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  set hold_args [list -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning]
  if {[env_var_exists_and_non_empty HOLD_REPAIR_ARGS]} {
    lappend hold_args {*}$::env(HOLD_REPAIR_ARGS)
  }
  repair_timing {*}$hold_args
  unset_dont_use $buffers
  set_dont_use $::env(DONT_USE_CELLS)

  # SETUP
  # Sizes and buffers only, so that the logic stays as it is.
  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  report_worst_slack -max
  report_worst_slack -min
}

# PLACEMENT
# The cells that the repair left alone are locked, so that only new and
# resized cells find their rows.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[info exists refirm]} {
  foreach inst $refirm {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose

# TOUCHED NETS
# Every net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wires and is routed again.
set counts [dict create added 0 resized 0 moved 0 removed 0]
set changed_cells {}
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $now 0]} {
    dict incr counts resized
  } elseif {[dict get $start_cells $name] ne $now} {
    dict incr counts moved
  } else {
    continue
  }
  lappend changed_cells $inst
}
dict for {name cell} $start_cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}

set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set touched $name $net
  }
}
foreach net $spaced {
  dict set touched [$net getName] $net
}
if {[info exists touched_extra]} {
  set touched [dict merge $touched $touched_extra]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set summary [open $report_dir/eco_changes.txt w]
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
puts $summary "nets_rerouted [dict size $touched]"
close $summary
puts "ECO: $counts, [dict size $touched] nets to route again"

# ROUTING
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set route_args [list -output_drc $report_dir/eco_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args [concat [list -output_drc $report_dir/eco_route_drc.rpt] $::env(DETAILED_ROUTE_ARGS)]
}
detailed_route {*}$route_args

foreach object $held {
  $object setDoNotTouch 0
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_def $::env(RESULTS_DIR)/6_1_fill.def
