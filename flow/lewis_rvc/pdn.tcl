# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# CELL GRID
# M7 straps over the whole die are the block's supply pins, M6 straps cross
# them, and M5 straps feed the top's own rows between the banks. Vias from M6
# to M7 keep the cut pitch that the rule deck wants.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
set strap_offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $strap_offset

# The M7 pairs keep clear of the banks' repeater pins, which the top's nets
# reach straight down from M7: with pairs at every 10.8 um over them, the
# pins under each pair were reached by jogs on M6 under it, and the router
# found more nets than M6 tracks there (251 markers, run top-repeaters).
# The pairs stand between the pin stretches read from the bank's abstract,
# at most 5.4 um apart and 1 um clear of the pins.
set bank_master [[ord::get_db] findMaster rvc_bank]
set pin_xs {}
foreach mterm [$bank_master getMTerms] {
  if {![string match thru_* [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
    }
  }
}
set pin_xs [lsort -real $pin_xs]
set free {}
set previous [expr {[[$block getCoreArea] xMin] / $dbu}]
foreach x $pin_xs {
  if {$x - $previous > 1.0} {
    lappend free [list $previous $x]
  }
  set previous [expr {max($previous, $x)}]
}
lappend free [list $previous [expr {[[$block getCoreArea] xMax] / $dbu}]]
set pair_left 0.272
set pair_right 0.944
set m7_offsets {}
foreach span $free {
  lassign $span low high
  set first [expr {$low + 1.0 + $pair_left}]
  set last [expr {$high - 1.0 - $pair_right}]
  if {$last < $first} continue
  set count [expr {int(ceil(($last - $first) / 5.4)) + 1}]
  for {set index 0} {$index < $count} {incr index} {
    lappend m7_offsets [expr {$count == 1 ? $first : $first + ($last - $first) * $index / ($count - 1)}]
  }
}
foreach offset $m7_offsets {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset [format %.3f $offset] \
    -number_of_straps 1
}
puts "M7 supply pairs at [lmap offset $m7_offsets {format %.2f $offset}] um"
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# BANKS
# A bank's supply pins are its M5 straps, each given as a row of pin pieces.
# A via is only made inside one piece, so every M6 strap over a bank is put
# where the pieces of its net lie under it on all straps, and the places are
# read from the bank's abstract rather than assumed.
set bank_master [[ord::get_db] findMaster rvc_bank]
set bank_height [expr {[$bank_master getHeight] / $dbu}]
set bank_strap_width 0.16
set bank_strap_gap 0.096
set bank_strap_pitch 10.8

proc overlaps {spans others} {
  set common {}
  foreach span $spans {
    foreach other $others {
      set low [expr {max([lindex $span 0], [lindex $other 0])}]
      set high [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$high > $low} { lappend common [list $low $high] }
    }
  }
  return $common
}

# Spans in y that one piece covers on every M5 strap of the net
proc piece_spans {master net dbu} {
  set straps [dict create]
  foreach pin [[$master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        dict lappend straps [$box xMin] [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  set columns [dict values $straps]
  set spans [lindex $columns 0]
  foreach pieces [lrange $columns 1 end] {
    set spans [overlaps $spans $pieces]
  }
  return $spans
}

proc fits {spans low high} {
  foreach span $spans {
    if {$low >= [lindex $span 0] - 1e-6 && $high <= [lindex $span 1] + 1e-6} {
      return 1
    }
  }
  return 0
}

# Offset of the VDD strap nearest to target, with the VSS strap above it
proc pair_offset {power ground target width gap} {
  for {set step 0} {$step <= 270} {incr step} {
    foreach offset [list [expr {$target + $step * 0.004}] [expr {$target - $step * 0.004}]] {
      set upper [expr {$offset + $width + $gap}]
      if {[fits $power [expr {$offset - $width / 2}] [expr {$offset + $width / 2}]] &&
          [fits $ground [expr {$upper - $width / 2}] [expr {$upper + $width / 2}]]} {
        return [format %.3f $offset]
      }
    }
  }
  error "no room for a supply strap pair on the pin pieces of rvc_bank near [format %.3f $target] um"
}

set power_spans [piece_spans $bank_master VDD $dbu]
set ground_spans [piece_spans $bank_master VSS $dbu]

# Pieces as seen from the lower edge of a bank that is flipped about x
set flipped_power [lreverse [lmap span $power_spans {
  list [expr {$bank_height - [lindex $span 1]}] [expr {$bank_height - [lindex $span 0]}]
}]]
set flipped_ground [lreverse [lmap span $ground_spans {
  list [expr {$bank_height - [lindex $span 1]}] [expr {$bank_height - [lindex $span 0]}]
}]]

# Pairs spread evenly over the bank's height, one more where a pair moved
# onto its pieces leaves a gap over the pitch
foreach {grid orientations power ground} [list \
    banks_north {R0 MY} $power_spans $ground_spans \
    banks_south {MX R180} $flipped_power $flipped_ground] {
  set count [expr {int(ceil($bank_height / $bank_strap_pitch))}]
  while 1 {
    set step [expr {$bank_height / $count}]
    set offsets {}
    for {set index 0} {$index < $count} {incr index} {
      lappend offsets [pair_offset $power $ground [expr {($index + 0.5) * $step}] $bank_strap_width $bank_strap_gap]
    }
    set widest 0
    foreach lower [lrange $offsets 0 end-1] upper [lrange $offsets 1 end] {
      set widest [expr {max($widest, $upper - $lower)}]
    }
    if {$widest <= $bank_strap_pitch} { break }
    incr count
  }

  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells rvc_bank -orient $orientations
  foreach offset $offsets {
    add_pdn_stripe -grid $grid -layer M6 -width $bank_strap_width -spacing $bank_strap_gap \
      -pitch $bank_height -offset $offset -number_of_straps 1 -starts_with POWER
  }

  # A strap of 0.16 um takes one row of cuts. The core grid leaves these
  # straps without vias to M7 once the register files have straps of their
  # own, so the bank grid makes them, with the core grid's cut pitch.
  add_pdn_connect -grid $grid -layers {M5 M6} -max_rows 1
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# REGISTER FILES
# A file's supply pins are M4 stripes across its width, and the drop analysis
# feeds each stripe at its middle. M5 straps cross every stripe near the
# middle, and M6 straps at a third of the core pitch run over each row of
# files and join them to the M7 straps, which do not pass over every file.
set file_master [[ord::get_db] findMaster fakeregfile_64x64]
set file_width [expr {[$file_master getWidth] / $dbu}]
set file_halo 1.0
set file_strap_pairs 4
set file_strap_pitch 0.768
set file_band [expr {($file_strap_pairs - 1) * $file_strap_pitch + 0.312}]

# Band of pairs centred on the file (offsets are strap centres)
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [lrepeat 4 $file_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $file_strap_pitch \
  -offset [expr {$file_halo + ($file_width - $file_band) / 2 + 0.06}] -number_of_straps $file_strap_pairs \
  -starts_with POWER

# The files between the M7 pairs read 3.6% of drop with the nearest pair up
# to 18 um away (run top-repeaters), so each file gets an M7 pair of its own
# over its middle, made supply pins like the die's pairs (post_pdn.tcl).
# These stand in the spine only, where no bank pin lies under them.
set file_pair_width [expr {2 * 0.544 + 0.128}]
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.128 -pitch $file_width \
  -offset [expr {$file_halo + ($file_width - $file_pair_width) / 2 + 0.272}] -number_of_straps 1
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}

# Rows of files as placed, each with its halo
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set file_rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $file_master} {
    set box [$inst getBBox]
    dict set file_rows [expr {[$box yMin] / $dbu - $file_halo}] [expr {[$box yMax] / $dbu + $file_halo}]
  }
}
# The row straps keep the phase of the core's M6 straps, so every third one
# falls on a core strap.
set row_strap_pitch 3.6
dict for {low high} $file_rows {
  set first [expr {int(ceil(($low - $core_bottom - $strap_offset) / $row_strap_pitch))}]
  set last [expr {int(floor(($high - $core_bottom - $strap_offset) / $row_strap_pitch))}]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $row_strap_pitch \
    -offset [expr {$strap_offset + $first * $row_strap_pitch}] -number_of_straps [expr {$last - $first + 1}]
}
