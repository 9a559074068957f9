source [file dirname [info script]]/../scripts/scan_common.tcl

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so 4,206 of
# about 7,570 shift paths ran between two leaves. Such a path carries the
# derates of both clock paths below their last common buffer, and hold repair
# put 2,248 cells on such scan inputs. Each stretch of a
# chain between its ports and its bank keeps its flops, so the lengths and
# the balance stay as stitched, and is threaded again leaf by leaf: the
# leaves from the stretch's start by nearest neighbour, and the flops of each
# leaf likewise. A synchronizer's second stage stays right behind its first.
# The stretch ends at the flop nearest the pin where it leaves, with that
# flop's leaf last. Ordered from the start alone, the last flop could lie
# far from that pin and reach the exit through long wire and new slew
# buffers, which cost the paths to the scan outputs most of their setup
# margin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc scan::point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# A synchronizer's second stage is the flop whose D its first stage reaches,
# straight or through one gate, and through any buffers placed between.
proc scan::second_stage {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $inst]} {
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
  error "no second stage behind synchronizer [$flop getName]"
}

# The repeater pins that stand in for scan ports or a far bank's scan pins.
proc scan::is_stand_in {iterm} {
  variable stand_ins
  if {![info exists stand_ins]} {
    set stand_ins [dict create]
    foreach entry [split [string trim [expr {[info exists ::env(SCAN_STAND_INS)] ? $::env(SCAN_STAND_INS) : ""}]] ","] {
      set name [lindex [string trim $entry] 0]
      if {$name ne ""} {
        dict set stand_ins [stand_in $name] 1
      }
    }
  }
  return [dict exists $stand_ins $iterm]
}

proc scan::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The scan input behind a net, through buffers and inverters: a flop's SI,
# a block's scan input or the input of a scan port's buffer. Returns that
# input and the pin where the link is cut. Repair's slew buffers on a flop's
# output often drive logic as well as the way on, so the cut is the input
# nearest the net beyond which the way carries no other load. Cutting at the
# buffer on the net itself moved that logic to another flop.
proc scan::next_input {net} {
  set pending [list [list $net {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net way
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [is_scan_flop $inst]) || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])
          || [string match scan_out_buffer_* [$inst getName]] || [is_stand_in $iterm]} {
        return [list $iterm [cut_pin [concat $way [list $iterm]]]]
      }
      set pins [repeater_pins $inst]
      if {[llength $pins] == 2 && [[lindex $pins 1] getNet] ne "NULL"} {
        lappend pending [list [[lindex $pins 1] getNet] [concat $way [list $iterm]]]
      }
    }
  }
  return {NULL NULL}
}

# The earliest input on a way whose repeaters feed nothing but the way on.
# The repeaters before it stay with their logic and leave the chain, so an
# inverter among them would turn the chain's polarity.
proc scan::cut_pin {way} {
  set index [expr {[llength $way] - 1}]
  while {$index > 0} {
    set output_net [[lindex [repeater_pins [[lindex $way $index-1] getInst]] 1] getNet]
    if {[llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]]} break
    incr index -1
  }
  set inversions 0
  foreach iterm [lrange $way 0 $index-1] {
    incr inversions [is_inverter [$iterm getInst]]
  }
  if {$inversions % 2} {
    error "the scan link to [[[lindex $way end] getInst] getName] shares an inverter with logic"
  }
  return [lindex $way $index]
}

# Take out the buffers that a cut scan path left without loads. The scan
# ports' own buffers and the cells of the pieces across the banks stay.
proc scan::drop_loose {inst} {
  while {$inst ne "NULL"} {
    set pins [repeater_pins $inst]
    if {[llength $pins] != 2 || [string match scan_*_buffer_* [$inst getName]] || [$inst isDoNotTouch]} return
    set output_net [[lindex $pins 1] getNet]
    if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]])} return
    set input_net [[lindex $pins 0] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    set inst NULL
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
      set inst [[lindex [$input_net getITerms] 0] getInst]
    }
  }
}

proc scan::leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [net_driver $net]
  return [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
}

# Nearest-neighbour order of items {point payload} from a start point.
proc scan::nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set d [distance $here [lindex $item 0]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set here [lindex $item 0]
  }
  return $order
}

# Order a stretch of flops from a start point to a finish point, leaf by leaf.
proc scan::by_leaf {flops start finish} {
  set seconds [dict create]
  foreach flop $flops {
    if {[is_sync_first [$flop getName]]} {
      dict set seconds $flop [second_stage $flop]
    }
  }
  set followers [dict values $seconds]
  set groups [dict create]
  foreach flop $flops {
    if {$flop in $followers} continue
    dict lappend groups [leaf $flop] $flop
  }
  if {![dict size $groups]} {
    return {}
  }

  # The last flop is the one nearest the finish, counted from its second
  # stage where it has one.
  set last_distance 1e18
  dict for {leaf members} $groups {
    foreach flop $members {
      set end_flop [expr {[dict exists $seconds $flop] ? [dict get $seconds $flop] : $flop}]
      set d [distance [point $end_flop] $finish]
      if {$d < $last_distance} {
        set last_distance $d
        set last $flop
        set last_leaf $leaf
      }
    }
  }

  set leaves {}
  dict for {leaf members} $groups {
    if {$leaf eq $last_leaf} continue
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [point $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend leaves [list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $members]
  }
  set heads {}
  set here $start
  foreach members [nearest_order $leaves $start] {
    set items [lmap flop $members {list [point $flop] $flop}]
    foreach flop [nearest_order $items $here] {
      lappend heads $flop
      set here [point $flop]
    }
  }

  # The last leaf is ordered back from its last flop.
  set items {}
  foreach flop [dict get $groups $last_leaf] {
    if {$flop ne $last} {
      lappend items [list [point $flop] $flop]
    }
  }
  lappend heads {*}[lreverse [nearest_order $items [point $last]]] $last

  set order {}
  foreach flop $heads {
    lappend order $flop
    if {[dict exists $seconds $flop]} {
      lappend order [dict get $seconds $flop]
    }
  }
  return $order
}

# CHAINS
set report_lines [dict create]
set hops_before 0
set hops_after 0
set exit_before 0
set exit_after 0
foreach chain [scan::chains] {
  set index [dict get $chain index]
  # A chain that reaches the spine through the banks' repeaters starts and
  # ends at the repeater pins that stand in for its ports.
  set in_stand_in [scan::stand_in "scan_in\[$index\]"]
  if {$in_stand_in ne "NULL"} {
    set source_net [$in_stand_in getNet]
  } else {
    set source_net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  }
  set end_input [scan::stand_in "scan_out\[$index\]"]
  if {$end_input eq "NULL"} {
    set end_input [[$block findInst scan_out_buffer_$index] findITerm A]
  }

  # The stretches as they stand: each its flops in order and the input on
  # the last flop's output that leads on, to the bank or the scan output.
  set stretches {}
  set flops {}
  set net $source_net
  set wire 0
  while {1} {
    lassign [scan::next_input $net] input entry
    if {$input eq "NULL"} {
      error "chain $index is cut after [$net getName]"
    }
    set inst [$input getInst]
    if {[[$inst getMaster] isBlock] || $input eq $end_input} {
      lappend stretches [list $flops $entry]
      set flops {}
      if {$input eq $end_input} break
      set block_chain [dict get $chain block_chain]
      set net [[scan::end_pin "[dict get $chain block]/scan_out\[$block_chain\]"] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }

  set first ""
  set last ""
  foreach stretch $stretches {
    lassign $stretch flops entry
    if {![llength $flops]} continue
    set start [[[lindex $flops 0] findITerm SI] getNet]
    set start_point [scan::pin_point [[lindex $flops 0] findITerm SI]]
    set leaves [lmap flop $flops {scan::leaf $flop}]
    foreach a [lrange $leaves 0 end-1] b [lrange $leaves 1 end] {
      incr hops_before [expr {$a ne $b}]
    }

    # A flop on a piece across a bank keeps its place at the stretch's end,
    # since the piece is not to be touched, and a synchronizer's pair stays
    # together.
    set head {}
    if {[$start isDoNotTouch]} {
      set head [lrange $flops 0 [expr {[scan::is_sync_first [[lindex $flops 0] getName]] ? 1 : 0}]]
    }
    set tail {}
    if {[[$entry getNet] isDoNotTouch]} {
      set tail [lrange $flops [expr {[scan::is_sync_first [[lindex $flops end-1] getName]] ? "end-1" : "end"}] end]
    }
    set middle [lmap flop $flops {expr {$flop in $head || $flop in $tail ? [continue] : $flop}}]
    if {[llength $head]} {
      set start_point [scan::point [lindex $head end]]
    }

    # The stretch leaves at the input that its last flop will drive. The
    # repeaters beyond that cut stay and still lead on to the exit.
    if {[llength $tail]} {
      set finish [scan::point [lindex $tail 0]]
    } else {
      set finish [scan::pin_point $entry]
    }
    set order [concat $head [scan::by_leaf $middle $start_point $finish] $tail]
    set leaves [lmap flop $order {scan::leaf $flop}]
    foreach a [lrange $leaves 0 end-1] b [lrange $leaves 1 end] {
      incr hops_after [expr {$a ne $b}]
    }

    # Cut every link of the stretch, link it again in the new order, and
    # then take out what the old links left without loads.
    set held [lmap flop [lrange $order [llength $head] end] {
      expr {[[[$flop findITerm SI] getNet] isDoNotTouch] ? $flop : [continue]}
    }]
    if {[llength $held]} {
      puts "Chain $index keeps its order: [[lindex $held 0] getName] sits on a piece across a bank"
      continue
    }
    if {[llength $middle]} {
      incr exit_before [scan::distance [scan::point [lindex $middle end]] $finish]
      incr exit_after [scan::distance [scan::point [lindex $order end-[llength $tail]]] $finish]
    }
    set old_nets {}
    foreach flop [lrange $order [llength $head] end] {
      set si [$flop findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    if {![llength $tail]} {
      lappend old_nets [$entry getNet]
      $entry disconnect
    }

    set previous $start
    set here $start_point
    foreach flop $order {
      if {$flop in $head} {
        set previous [[$flop findITerm QN] getNet]
        set here [scan::point $flop]
        continue
      }
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      }
      set previous [$qn getNet]
      incr wire [scan::distance $here [scan::point $flop]]
      set here [scan::point $flop]
    }
    if {![llength $tail]} {
      $entry connect $previous
    }
    incr wire [scan::distance $here [scan::pin_point $entry]]

    foreach net [lsort -unique $old_nets] {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      set driver [scan::net_driver $net]
      if {$driver ne "NULL"} {
        scan::drop_loose [$driver getInst]
      }
    }
    if {$first eq ""} {
      set first [[lindex $order 0] getName]
    }
    set last [[lindex $order end] getName]
  }
  dict set report_lines $index [list [expr {double($wire) / $dbu}] $first $last]
}
puts "Scan chains threaded by clock leaf: $hops_before links between leaves before, $hops_after after"
puts [format "Links from the stretches' last flops to their exits: %.1f um before, %.1f um after" \
  [expr {double($exit_before) / $dbu}] [expr {double($exit_after) / $dbu}]]

# REPORT
# The stitch's report keeps its lengths, with the new wire, first and last
# flop of each chain.
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set report [open $report_file]
set lines [split [string trimright [read $report] "\n"] "\n"]
close $report
set report [open $report_file w]
foreach line $lines {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s} $line -> index domain length flops] && [dict exists $report_lines $index]} {
    lassign [dict get $report_lines $index] wire first last
    set line [format "chain %-3d %-8s %6d %6d %8.0f  %s  %s" $index $domain $length $flops $wire $first $last]
  }
  puts $report $line
}
close $report
