# NETS ACROSS A BANK
# No cell can stand on a bank, so a net that crosses one runs about
# 150 um of M7 without a buffer, and sign-off's extraction puts the piece's
# coupling at its far end. Each such net is made one straight piece: a strong
# driver just short of the bank's edge, under the middle of the loads beyond
# it, and a small receiver just past the far edge, which takes over those
# loads. The piece of a clock or control net gets five times the least M7
# spacing, so that the wire and its spacing take six of M7's tracks (0.352 of
# 0.384 um). The cells and every piece are kept from repair. The router keeps
# no wider M7 than the least.
# With six times the spacing a piece took seven tracks, one more than a
# gcell holds on M7, so the global router counted every gcell of it as over
# capacity, led it in steps across the bank and gave up the rule on some.
namespace eval crossing {
  variable index
  if {![info exists index]} {
    set index 0
  }
}

if {[[ord::get_db_block] findNonDefaultRule bank_crossing] eq "NULL"} {
  create_ndr -name bank_crossing -spacing {M7 *5}
}

# Bottom and top of each bank, in database units.
proc crossing::banks {} {
  variable banks
  if {![info exists banks]} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "rvc_bank"} {
        set box [$inst getBBox]
        lappend banks [list [$inst getName] [$box yMin] [$box yMax]]
      }
    }
  }
  return $banks
}

proc crossing::point {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  return [list $x $y]
}

# The driver of a net: its output pin, or the input port that drives it.
proc crossing::driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  return $driver
}

# The bank nearest to the driver among those that the net crosses, or
# nothing. A pin on the bank's own far edge counts as beyond it: the scan
# enable of u_bank3 ran 152.8 um from the strip to u_bank3's pin edge from a
# repair buffer (run top-spine).
proc crossing::crossed {net} {
  set heights {}
  foreach iterm [$net getITerms] {
    lappend heights [lindex [point $iterm] 1]
  }
  foreach port [$net getBTerms] {
    lappend heights [lindex [point $port] 1]
  }
  set driver [driver $net]
  if {[llength $heights] < 2 || $driver eq ""} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$heights]
  set high [tcl::mathfunc::max {*}$heights]
  set driver_y [lindex [point $driver] 1]
  set edge [[ord::get_db_block] getDefUnits]
  set nearest {}
  set distance 1e18
  foreach bank [banks] {
    lassign $bank name bottom top
    if {$low < $bottom + $edge && $high > $top - $edge} {
      set gap [expr {min(abs($bottom - $driver_y), abs($top - $driver_y))}]
      if {$gap < $distance} {
        set distance $gap
        set nearest $bank
      }
    }
  }
  return $nearest
}

# A piece of a control net gets the spacing rule. Every piece is kept from
# repair, and its end cells stay where they stand once legal (crossing::fix).
proc crossing::keep {net spaced} {
  variable kept
  if {[info exists kept] && [dict exists $kept [$net getName]]} {
    return 0
  }
  dict set kept [$net getName] 1
  if {$spaced} {
    assign_ndr -ndr bank_crossing -net [$net getName]
  }
  set_dont_touch [get_nets [$net getName]]
  variable ends
  foreach iterm [$net getITerms] {
    dict set ends [[$iterm getInst] getName] 1
  }
  return 1
}

# Setup repair moves cells along late paths, and took receivers out of the
# channel into the spine, so the end cells of the pieces are fixed.
proc crossing::fix {} {
  variable ends
  if {![info exists ends]} return
  dict for {name flag} $ends {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Whether the net is already one piece: a crossing driver near one edge of
# the bank, some load near the other edge and none elsewhere, each within
# reach of the bank. Loads beside the driver cost the piece next to nothing.
# On a control net a receiver of the piece before is no driver for the next
# bank: one BUFx8 in the southern channel took the scan enable on across
# u_bank2 to 28 loads and read 184 ps (run top-repeaters). A clock piece
# keeps the tree's own buffer.
proc crossing::is_piece {net bank reach} {
  lassign $bank name bottom top
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver_cell [[[$driver getInst] getMaster] getName]
  if {[$net getSigType] eq "CLOCK" ? ![string match BUF* $driver_cell] : $driver_cell ne $::env(CROSSING_DRIVER_CELL)} {
    return 0
  }
  set driver_y [lindex [point $driver] 1]
  set below [expr {$driver_y < $bottom}]
  if {($below && $driver_y < $bottom - $reach) || (!$below && $driver_y > $top + $reach)} {
    return 0
  }
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set y [lindex [point $iterm] 1]
    if {$y > $bottom - $reach && $y < $bottom} {
      incr far [expr {!$below}]
    } elseif {$y > $top && $y < $top + $reach} {
      incr far $below
    } else {
      return 0
    }
  }
  return [expr {$far > 0}]
}

# Split the net at the bank: the driver keeps its loads on its own side and
# feeds the new driver, whose piece reaches the receiver.
proc crossing::split {net bank spaced} {
  variable index
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $bank name bottom top
  set driver [driver $net]
  set below [expr {[lindex [point $driver] 1] < $bottom}]

  set far {}
  set sum_x 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set y [lindex [point $iterm] 1]
    if {($below && $y > $top - $dbu) || (!$below && $y < $bottom + $dbu)} {
      lappend far $iterm
      incr sum_x [lindex [point $iterm] 0]
    }
  }
  if {![llength $far]} {
    return
  }

  set driver_master [[ord::get_db] findMaster $::env(CROSSING_DRIVER_CELL)]
  set receiver_master [[ord::get_db] findMaster $::env(CROSSING_RECEIVER_CELL)]
  set gap [expr {2 * $dbu}]
  set x [expr {$sum_x / [llength $far]}]
  set stem crossing_$index
  incr index
  set sender [odb::dbInst_create $block $driver_master ${stem}_driver]
  set receiver [odb::dbInst_create $block $receiver_master ${stem}_receiver]
  set piece [odb::dbNet_create $block ${stem}_piece]
  set beyond [odb::dbNet_create $block ${stem}_beyond]
  foreach new [list $piece $beyond] {
    $new setSigType [$net getSigType]
  }
  [$sender findITerm A] connect $net
  [$sender findITerm Y] connect $piece
  [$receiver findITerm A] connect $piece
  [$receiver findITerm Y] connect $beyond
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $beyond
  }

  if {$below} {
    set sender_y [expr {$bottom - $gap - [$driver_master getHeight]}]
    set receiver_y [expr {$top + $gap}]
  } else {
    set sender_y [expr {$top + $gap}]
    set receiver_y [expr {$bottom - $gap - [$receiver_master getHeight]}]
  }
  $sender setLocation [expr {$x - [$driver_master getWidth] / 2}] $sender_y
  $receiver setLocation [expr {$x - [$receiver_master getWidth] / 2}] $receiver_y
  foreach inst [list $sender $receiver] {
    $inst setPlacementStatus PLACED
    join_fence $inst
    set_dont_touch [get_cells [$inst getName]]
  }
  keep $piece $spaced
}

# A new cell that lands in a fence joins the fence's group, or legalization
# would move it out.
proc crossing::join_fence {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# Every net of the buffer tree behind the source's net that crosses a bank
# is made one piece.
proc crossing::tree {net {spaced 1}} {
  set reach [expr {10 * [[ord::get_db_block] getDefUnits]}]
  set pending [list $net]
  set pieces 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    set bank [crossed $net]
    if {[llength $bank]} {
      if {[is_piece $net $bank $reach]} {
        incr pieces [keep $net $spaced]
      } else {
        split $net $bank $spaced
        incr pieces
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "thru_clock_in"} {
        lappend pending [[$inst findITerm thru_clock_out] getNet]
      }
    }
  }
  return $pieces
}

# CLOCK REPEATER BITS
# A bank's clock repeater bit stands in its repeater band, so a clock piece
# across the bank that runs through it becomes two of 65 to 95 um. The piece
# of the port's tree that crosses the bank feeds the bit, and the bit drives
# the piece's loads. Both halves keep the spacing and stay out of repair.
proc crossing::clock_piece {port bank} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    if {[lindex [crossed $net] 0] eq $bank} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "thru_clock_in"} {
        lappend pending [[$inst findITerm thru_clock_out] getNet]
      }
    }
  }
  return $found
}

proc crossing::through_bit {port bank} {
  set pieces [clock_piece $port $bank]
  if {[llength $pieces] != 1} {
    error "[llength $pieces] pieces of $port cross $bank, where its clock repeater bit needs one"
  }
  set net [lindex $pieces 0]
  set block [ord::get_db_block]
  set inst [$block findInst $bank]
  set input [$inst findITerm thru_clock_in]
  set output [$inst findITerm thru_clock_out]
  if {[$input getNet] ne "NULL" || [$output getNet] ne "NULL"} {
    error "the clock repeater bit of $bank is taken"
  }

  set beyond [odb::dbNet_create $block ${bank}_clock_bit]
  $beyond setSigType CLOCK
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set fixed [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $beyond
      $load setDoNotTouch $fixed
    }
  }
  $input connect $net
  $output connect $beyond
  $net setDoNotTouch $held

  # A piece's receiver stands where the bit's own wire ends, so the bit
  # drives the receiver's loads itself.
  set loads [lmap iterm [$beyond getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set receiver [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match crossing_*_receiver [$receiver getName]]} {
    set received [[$receiver findITerm Y] getNet]
    foreach iterm [$received getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set fixed [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $beyond
      $load setDoNotTouch $fixed
    }
    $receiver setDoNotTouch 0
    $received setDoNotTouch 0
    odb::dbInst_destroy $receiver
    odb::dbNet_destroy $received
  }

  variable kept
  foreach half [list $net $beyond] {
    dict set kept [$half getName] 1
    if {[$half getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr bank_crossing -net [$half getName]
    }
    set_dont_touch [get_nets [$half getName]]
  }
  puts "[$net getName] crosses $bank through its clock repeater bit"
}
