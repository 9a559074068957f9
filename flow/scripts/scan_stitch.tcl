source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set row_pitch [expr {round($::env(SCAN_ROW_PITCH) * $dbu)}]

proc scan::pin_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::inst_point {inst} {
  return [pin_point $inst]
}

# One pass of a serpentine over rows of row_pitch, from the row nearest
# from_y towards the far one, turning at each row's end.
proc scan::serpentine {flops row_pitch from_y to_y} {
  set rows [dict create]
  foreach flop $flops {
    lassign [inst_point $flop] x y
    dict lappend rows [expr {$y / $row_pitch}] [list $x $flop]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$to_y < $from_y} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Order a segment from start to end. Where both ends lie on one side of the
# segment's flops, the segment runs out on the half nearer the start and
# back on the other half, so that it ends near its end point.
proc scan::order_segment {flops start end row_pitch} {
  if {[llength $flops] == 0} {
    return {}
  }
  set ys {}
  set xs {}
  foreach flop $flops {
    lassign [inst_point $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set ys [lsort -integer $ys]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  lassign $start start_x start_y
  lassign $end end_x end_y
  if {($start_y < $middle_y) != ($end_y < $middle_y)} {
    return [serpentine $flops $row_pitch $start_y $end_y]
  }
  set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex [inst_point $flop] 0] < $middle_x} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  if {$start_x <= $end_x} {
    set out $west
    set back $east
  } else {
    set out $east
    set back $west
  }
  set far_y [expr {$start_y < $middle_y ? 1 << 40 : -(1 << 40)}]
  return [concat [serpentine $out $row_pitch $start_y $far_y] [serpentine $back $row_pitch $far_y $end_y]]
}

# A synchronizer's first stage is followed by the flop that its output
# reaches through at most one gate, which is its second stage. Buffers and
# inverters that placement put between them do not count.
proc scan::next_stage {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[is_flop $inst] || [[$inst getMaster] getType] ne "CORE"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return NULL
}

proc scan::output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove a tie cell whose net is left with no load.
proc scan::drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Every scan port gets a buffer of its own at its pin, as the other ports
# have. The legalizer moves it into a row.
proc scan::port_buffer {port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  lassign [pin_point $port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pins [repeater_pins $buffer]
  return $pins
}

# FLOPS AND DOMAINS
set flops_by_domain [dict create]
set excluded {}
foreach inst [$block getInsts] {
  if {![scan::is_flop $inst]} continue
  if {![scan::is_scan_flop $inst]} {
    if {![scan::excluded [$inst getName]]} {
      error "flop [$inst getName] has no scan input and is not listed in SCAN_EXCLUDED"
    }
    lappend excluded [$inst getName]
    continue
  }
  dict lappend flops_by_domain [scan::domain $inst] $inst
}

# CHAIN LENGTHS
# The flops of a domain are shared so that every chain, a block's chain
# included, has nearly the same length.
set chains [scan::chains]
set block_lengths [scan::block_lengths]
set chains_by_domain [dict create]
foreach chain $chains {
  dict lappend chains_by_domain [dict get $chain clock] $chain
}
dict for {domain flops} $flops_by_domain {
  if {![dict exists $chains_by_domain $domain]} {
    error "[llength $flops] scan flops on $domain, which has no chain"
  }
}

set plan {}
dict for {domain domain_chains} $chains_by_domain {
  set flops [expr {[dict exists $flops_by_domain $domain] ? [dict get $flops_by_domain $domain] : {}}]
  set total [llength $flops]
  foreach chain $domain_chains {
    if {[dict get $chain block] ne ""} {
      incr total [dict get $block_lengths [dict get $chain block_chain]]
    }
  }

  # Each chain's share and its anchor, the point where it enters the domain's
  # flops: a block's scan input, or else the chain's own scan input.
  set count [llength $domain_chains]
  set shares {}
  set given 0
  set position 0
  foreach chain $domain_chains {
    incr position
    set target [expr {round(double($total) * $position / $count) - round(double($total) * ($position - 1) / $count)}]
    set share $target
    set block_name [dict get $chain block]
    if {$block_name ne ""} {
      incr share -[dict get $block_lengths [dict get $chain block_chain]]
      set anchor [scan::pin_point [scan::end_pin "$block_name/scan_in\[[dict get $chain block_chain]\]"]]
    } else {
      set anchor [scan::pin_point [scan::end_pin "scan_in\[[dict get $chain index]\]"]]
    }
    if {$share < 0} {
      set share 0
    }
    dict set chain share $share
    dict set chain anchor $anchor
    lappend shares $chain
    incr given $share
  }
  if {$given != [llength $flops]} {
    set last [lindex $shares end]
    dict incr last share [expr {[llength $flops] - $given}]
    lset shares end $last
  }

  # Domain flops are cut into bands along SCAN_GROUP_AXIS, handed out in
  # the order of the chains' anchors.
  set axis [expr {$::env(SCAN_GROUP_AXIS) eq "x" ? 0 : 1}]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [scan::inst_point $flop] $axis] $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set ordered_chains [lsort -command [list apply {{axis a b} {
    set difference [expr {[lindex [dict get $a anchor] $axis] - [lindex [dict get $b anchor] $axis]}]
    if {$difference == 0} {
      set difference [expr {[dict get $a index] - [dict get $b index]}]
    }
    return [expr {$difference < 0 ? -1 : ($difference > 0)}]
  }} $axis] $shares]
  set next 0
  foreach chain $ordered_chains {
    set group {}
    foreach item [lrange $keyed $next [expr {$next + [dict get $chain share] - 1}]] {
      lappend group [lindex $item 1]
    }
    incr next [dict get $chain share]
    dict set chain flops $group
    dict set chain domain $domain
    lappend plan $chain
  }
}
set plan [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $plan]

# ORDER
# A chain through a block takes its western flops before the block and its
# eastern flops after it.
set slot 0
foreach chain $plan {
  set index [dict get $chain index]
  set group [dict get $chain flops]
  set scan_in [scan::pin_point [scan::end_pin "scan_in\[$index\]"]]
  set scan_out [scan::pin_point [scan::end_pin "scan_out\[$index\]"]]
  set block_name [dict get $chain block]
  if {$block_name eq ""} {
    set order [scan::order_segment $group $scan_in $scan_out $row_pitch]
  } else {
    set block_inst [$block findInst $block_name]
    set block_chain [dict get $chain block_chain]
    set block_in [scan::pin_point [scan::end_pin "$block_name/scan_in\[$block_chain\]"]]
    set block_out [scan::pin_point [scan::end_pin "$block_name/scan_out\[$block_chain\]"]]
    set keyed {}
    foreach flop $group {
      lappend keyed [list [lindex [scan::inst_point $flop] 0] $flop]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {([llength $keyed] + 1) / 2}]
    set before {}
    set after {}
    foreach item [lrange $keyed 0 [expr {$half - 1}]] {
      lappend before [lindex $item 1]
    }
    foreach item [lrange $keyed $half end] {
      lappend after [lindex $item 1]
    }
    set order [concat [scan::order_segment $before $scan_in $block_in $row_pitch] \
                 [list $block_inst] \
                 [scan::order_segment $after $block_out $scan_out $row_pitch]]
  }

  # Move each synchronizer's second stage behind its first, so that the
  # first stage never ends a chain and feeds no other flop.
  foreach flop $order {
    if {[[$flop getMaster] isBlock] || ![scan::is_sync_first [$flop getName]]} continue
    set second [scan::next_stage $flop]
    if {$second eq "NULL"} {
      error "no second stage found behind synchronizer [$flop getName]"
    }
    set found [lsearch -exact $order $second]
    if {$found < 0} {
      error "synchronizer [$flop getName] and its second stage [$second getName] are on different chains"
    }
    set order [lreplace $order $found $found]
    set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $second]
  }
  dict set chain order $order
  lset plan $slot $chain
  incr slot
}

# STITCH
set report_lines {}
foreach chain $plan {
  set index [dict get $chain index]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  # A chain that reaches the spine through the banks' repeaters starts at
  # the last repeater's output, and the port keeps its own connection.
  set in_stand_in [scan::stand_in "scan_in\[$index\]"]
  if {$in_stand_in ne "NULL"} {
    set previous [scan::output_net $in_stand_in scan_in_thru_$index]
  } else {
    lassign [scan::port_buffer $in_port scan_in_buffer_$index] buffer_in buffer_out
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $in_net
    }
    $buffer_in connect $in_net
    set previous [scan::output_net $buffer_out scan_in_buffered_$index]
  }

  set length 0
  set first ""
  set last ""
  set wire 0
  set point [scan::pin_point [scan::end_pin "scan_in\[$index\]"]]
  foreach element [dict get $chain order] {
    set next_point [scan::pin_point $element]
    if {[[$element getMaster] isBlock]} {
      set block_chain [dict get $chain block_chain]
      set pin_in [scan::end_pin "[$element getName]/scan_in\[$block_chain\]"]
      set pin_out [scan::end_pin "[$element getName]/scan_out\[$block_chain\]"]
      set next_point [scan::pin_point $pin_in]
    }
    incr wire [expr {abs([lindex $next_point 0] - [lindex $point 0]) + abs([lindex $next_point 1] - [lindex $point 1])}]
    set point $next_point
    if {[[$element getMaster] isBlock]} {
      set point [scan::pin_point $pin_out]
      set tie_net [$pin_in getNet]
      $pin_in disconnect
      scan::drop_tie $tie_net
      $pin_in connect $previous
      set previous [scan::output_net $pin_out "[$element getName]_scan_out_$block_chain"]
      incr length [dict get $block_lengths $block_chain]
      continue
    }
    set si [$element findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan::output_net [$element findITerm QN] "[$element getName]_scan_qn"]
    incr length
    if {$first eq ""} {
      set first [$element getName]
    }
    set last [$element getName]
  }

  # The tie that held the port low gives way to the chain's last flop,
  # through the port's buffer, or at the first repeater on the way out.
  set out_stand_in [scan::stand_in "scan_out\[$index\]"]
  if {$out_stand_in ne "NULL"} {
    set tie_net [$out_stand_in getNet]
    $out_stand_in disconnect
    scan::drop_tie $tie_net
    $out_stand_in connect $previous
  } else {
    lassign [scan::port_buffer $out_port scan_out_buffer_$index] buffer_in buffer_out
    $buffer_in connect $previous
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tie_net
    }
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_port connect $out_net
    $buffer_out connect $out_net
  }

  set out_point [scan::pin_point [scan::end_pin "scan_out\[$index\]"]]
  incr wire [expr {abs([lindex $out_point 0] - [lindex $point 0]) + abs([lindex $out_point 1] - [lindex $point 1])}]
  lappend report_lines [format "chain %-3d %-8s %6d %6d %8.0f  %s  %s" $index [dict get $chain domain] $length \
    [llength [dict get $chain flops]] [expr {double($wire) / $dbu}] [expr {$first eq "" ? "-" : $first}] [expr {$last eq "" ? "-" : $last}]]
  dict set lengths_by_domain [dict get $chain domain] $index $length
}

# The port buffers join the supply nets now, as the placed cells did at the
# floorplan.
global_connect

# REPORT
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set report [open $report_file w]
puts $report [format "%-9s %-8s %6s %6s %8s  %s  %s" "" domain length flops wire_um first last]
foreach line $report_lines {
  puts $report $line
}
dict for {domain lengths} $lengths_by_domain {
  set values [dict values $lengths]
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  puts $report [format "balance %s: %d chains, %d to %d, spread %.1f%%" $domain [llength $values] $shortest $longest \
    [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0.0}]]
}
foreach name $excluded {
  puts $report "excluded $name"
}
close $report
puts "Stitched [llength $plan] scan chains, report in $report_file"
