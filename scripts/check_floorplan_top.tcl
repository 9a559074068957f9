set die_bottom [$die yMin]
set die_top [$die yMax]
set quarter [expr {($die_top - $die_bottom) / 4}]

# BANKS
# North to south u_bank0 to u_bank3, the southern pair mirrored about x, each
# spanning the die, with channels of 12 um at most between the pairs.
set bank_rows {}
set bank_faults {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} orientation {R0 R0 MX MX} {
  set bank [$block findInst $name]
  if {$bank eq "NULL"} {
    lappend bank_faults "$name missing"
    continue
  }
  set box [$bank getBBox]
  if {[$bank getOrient] ne $orientation} {
    lappend bank_faults "$name [$bank getOrient]"
  }
  if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
    lappend bank_faults "$name does not span the die"
  }
  lappend bank_rows [list [$box yMin] [$box yMax]]
}
if {[llength $bank_rows] == 4} {
  foreach upper [lrange $bank_rows 0 2] lower [lrange $bank_rows 1 3] {
    if {[lindex $upper 0] < [lindex $lower 1]} {
      lappend bank_faults "banks out of order"
    }
  }
  foreach {upper lower} $bank_rows {
    set channel [um [expr {[lindex $upper 0] - [lindex $lower 1]}]]
    if {$channel > 12.0} {
      lappend bank_faults [format "channel of %.2f um" $channel]
    }
  }
  set spine_bottom [lindex $bank_rows 2 1]
  set spine_top [lindex $bank_rows 1 0]
  set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
}
report [expr {[llength $bank_faults] == 0}] "banks stacked north to south with facing pins ($bank_faults)"

# REGISTER FILES
# Neighbours in each row alternate between MY and R0.
set file_rows [dict create]
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
    dict lappend file_rows [[$macro getBBox] yMin] [list [[$macro getBBox] xMin] [$macro getOrient]]
  }
}
set file_faults 0
dict for {y row} $file_rows {
  set previous ""
  foreach entry [lsort -integer -index 0 $row] {
    set orientation [lindex $entry 1]
    if {$orientation ni {R0 MY} || $orientation eq $previous} {
      incr file_faults
    }
    set previous $orientation
  }
}
report [expr {$file_faults == 0 && [dict size $file_rows] == 2}] \
  "register files in two rows of alternating orientation ([dict size $file_rows] rows, $file_faults faults)"

# BUS PINS
# West: evict, rdreq, rdrsp; east: snp, wb. Every other track of M4 and M6,
# M6 alone beside the banks, all in the middle half of the edge, centred on
# the spine, bits and links in order from north to south.
foreach {side links} {west {evict rdreq rdrsp} east {snp wb}} {
  set previous_link_bottom ""
  set order_faults {}
  set all_y {}
  foreach link $links {
    check_side ${link}_* $side {M4 M6}
    foreach bus [list ${link}_hdr ${link}_line] {
      check_order $bus south
    }
    set link_y [lmap {name box} [pins_matching ${link}_*] {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]
    lappend all_y {*}$link_y
    if {$previous_link_bottom ne "" && [tcl::mathfunc::max {*}$link_y] >= $previous_link_bottom} {
      lappend order_faults $link
    }
    set previous_link_bottom [tcl::mathfunc::min {*}$link_y]
  }
  report [expr {[llength $order_faults] == 0}] "$side links in order north to south (out of order: $order_faults)"
  set low [tcl::mathfunc::min {*}$all_y]
  set high [tcl::mathfunc::max {*}$all_y]
  report [expr {$low >= $die_bottom + $quarter && $high <= $die_top - $quarter}] \
    [format "$side pins within the middle half, %.1f to %.1f um" [um $low] [um $high]]
  if {[info exists spine_centre]} {
    set offset [um [expr {abs(($low + $high) / 2 - $spine_centre)}]]
    report [expr {$offset <= 5.0}] [format "$side pins centred on the spine, %.1f um off" $offset]
  }
}

# Pins on one layer and edge stand at least two tracks apart, and M4 pins only
# where no bank lies beside the edge.
set crowded 0
set beside_bank 0
foreach layer {M4 M6} {
  set pitch [[$tech findLayer $layer] getPitch]
  foreach side {west east} {
    set ys {}
    foreach pattern {evict_* rdreq_* rdrsp_* snp_* wb_*} {
      foreach {name box} [pins_matching $pattern] {
        if {[lindex $box 4] eq $layer && [on_side $box $side]} {
          lappend ys [lindex $box 1]
        }
      }
    }
    set ys [lsort -integer $ys]
    foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
      if {$upper - $lower < 2 * $pitch} {
        incr crowded
      }
    }
    if {$layer eq "M4"} {
      foreach y $ys {
        foreach row $bank_rows {
          if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
            incr beside_bank
          }
        }
      }
    }
  }
}
report [expr {$crowded == 0}] "bus pins every other track or wider ($crowded closer)"
report [expr {$beside_bank == 0}] "no M4 bus pin beside a bank ($beside_bank found)"

# SOUTH EDGE
foreach pattern {clk rst_n reg_* scan_*} {
  check_side $pattern south {M5}
}
