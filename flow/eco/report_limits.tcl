source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPORT_DB)

# CONSTRAINTS
# A mode given in ECO_REPORT_MODE is timed as sign-off times it, otherwise the
# flow's mode with the scan enable free.
if {[info exists ::env(ECO_REPORT_MODE)] && $::env(ECO_REPORT_MODE) ne ""} {
  set ::env(SIGNOFF_MODE) $::env(ECO_REPORT_MODE)
  set mode $::env(ECO_REPORT_MODE)
} else {
  set mode flow
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# One extraction serves both corners, since the kit has one set of rules.
read_spef -corner slow $::env(ECO_REPORT_SPEF)
read_spef -corner fast $::env(ECO_REPORT_SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set report [open $::env(ECO_REPORT_STEM).$mode.txt w]

# SLACK
set hold_ends [llength [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0]]
set setup_ends [llength [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0]]
puts $report [format "setup slow WNS %.1f ps, TNS %.1f ps, %d ends under 0" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] $setup_ends]
puts $report [format "hold fast WNS %.1f ps, TNS %.1f ps, %d ends under 0" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] $hold_ends]
puts $report [format "hold slow WNS %.1f ps" [worst_slack -min -corner slow]]

# SLEW BY CAUSE
# Each pin over its limit is put down to its net's driver: a port, a macro or
# block output, a cell whose own output is over the limit, or the wire from a
# driver within the limit. A wire whose ends lie on both sides of a bank's
# outline in y crosses that bank.
set bank_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rvc_bank"} {
    set box [$inst getBBox]
    lappend bank_spans [list [$box yMin] [$box yMax]]
  }
}

proc crosses_bank {y0 y1} {
  global bank_spans dbu
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach span $bank_spans {
    lassign $span bottom top
    if {min($high, $top) - max($low, $bottom) > 20 * $dbu} {
      return 1
    }
  }
  return 0
}

set limits [dict create signal $::env(ECO_DATA_SLEW) clock $::env(ECO_CLOCK_SLEW)]
set causes [dict create]
set worst {}
set nets_over 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  set limit [dict get $limits $kind]

  set driver_kind cell
  set driver_slew 0.0
  set driver_y ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins -quiet [$driver getName]]
    if {$pin ne ""} {
      set driver_slew [get_property $pin slew_max]
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      set driver_kind macro
    }
    set driver_y [lindex [$driver getAvgXY] 2]
  } elseif {[llength [$net getBTerms]]} {
    set driver_kind port
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x driver_y
    set pin [get_ports -quiet [[lindex [$net getBTerms] 0] getName]]
    if {$pin ne ""} {
      set driver_slew [get_property $pin slew_max]
    }
  }

  set over 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    incr over
    if {$driver_kind ne "cell"} {
      set cause "$driver_kind output"
    } elseif {$driver_slew > $limit} {
      set cause "driver over the limit"
    } elseif {$driver_y ne "" && [crosses_bank $driver_y [lindex [$iterm getAvgXY] 2]]} {
      set cause "wire across a bank"
    } else {
      set cause "wire"
    }
    dict incr causes "$kind, $cause"
    lappend worst [list $slew [$iterm getName] "$kind, $cause"]
  }
  if {$over} {
    incr nets_over
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $causes]]
puts $report [format "slew: %d pins over their limit (signal %s ps, clock %s ps) on %d nets" \
  $total $::env(ECO_DATA_SLEW) $::env(ECO_CLOCK_SLEW) $nets_over]
foreach cause [lsort [dict keys $causes]] {
  puts $report [format "  %-40s %6d" $cause [dict get $causes $cause]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $entry slew name cause
  puts $report [format "  %7.1f ps  %s (%s)" $slew $name $cause]
}

# CELLS
set cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts $report "cells $cells, of which $hold_cells from hold repair"
close $report
