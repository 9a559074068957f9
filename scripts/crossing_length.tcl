proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
foreach name {FLOW_HOME CROSSING_DEF CROSSING_BANK_LEF CROSSING_LIMIT CROSSING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set, so the crossings cannot be measured"
  }
}
set limit $::env(CROSSING_LIMIT)
if {![string is double -strict $limit]} {
  give_up "CROSSING_LIMIT $limit is no number"
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL SRAM} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}[lsort [glob -nocomplain $lef_dir/fakeram*.lef $lef_dir/fakeregfile*.lef]]
lappend lefs $::env(CROSSING_BANK_LEF)

foreach file [concat $lefs [list $::env(CROSSING_DEF)]] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "cannot read $file"
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "read_lef $lef: $message"
  }
}
if {[catch {read_def $::env(CROSSING_DEF)} message]} {
  give_up "read_def $::env(CROSSING_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "lewis_rvc"} {
  give_up "$::env(CROSSING_DEF) does not hold lewis_rvc"
}
set dbu [expr {double([$block getDefUnits])}]

# BANK OUTLINES
set banks {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rvc_bank"} {
    give_up "$::env(CROSSING_DEF) has no bank instance $name"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    give_up "$name is not placed"
  }
  set box [$inst getBBox]
  lappend banks [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Length of a straight piece from (x0 y0) to (x1 y1) that lies inside a bank,
# and the bank's name.
proc over_bank {x0 y0 x1 y1} {
  global banks
  set best 0
  set where ""
  foreach bank $banks {
    lassign $bank name bx0 by0 bx1 by1
    if {$x0 == $x1} {
      if {$x0 < $bx0 || $x0 > $bx1} continue
      set length [expr {min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0)}]
    } else {
      if {$y0 < $by0 || $y0 > $by1} continue
      set length [expr {min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0)}]
    }
    if {$length > $best} {
      set best $length
      set where $name
    }
  }
  return [list $best $where]
}

# STRAIGHT PIECES
# A piece runs on one layer without a via or a turn. Collinear segments that
# follow each other in a path count as one piece.
set results {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed

  set worst [list 0 "" ""]
  set pieces {}
  $decoder begin $wire
  set previous ""
  set piece ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        if {$piece ne ""} { lappend pieces $piece }
        set piece ""
        set previous ""
        if {$opcode != $odb::dbWireDecoder_PATH} {
          set previous [lrange [$decoder getPoint] 0 1]
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set layer [[$decoder getLayer] getName]
          if {$piece ne ""} {
            lassign $piece piece_layer px0 py0 px1 py1
            set along_x [expr {$py0 == $py1 && $y0 == $y1 && $y0 == $py1 && $x0 == $px1}]
            set along_y [expr {$px0 == $px1 && $x0 == $x1 && $x0 == $px1 && $y0 == $py1}]
            set same_way [expr {($px1 - $px0) * ($x1 - $x0) + ($py1 - $py0) * ($y1 - $y0) > 0}]
            if {$piece_layer eq $layer && ($along_x || $along_y) && $same_way} {
              set piece [list $layer $px0 $py0 $x1 $y1]
            } else {
              lappend pieces $piece
              set piece [list $layer $x0 $y0 $x1 $y1]
            }
          } else {
            set piece [list $layer $x0 $y0 $x1 $y1]
          }
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$piece ne ""} { lappend pieces $piece }
        set piece ""
        set previous [lrange [$decoder getPoint] 0 1]
      }
  }
  if {$piece ne ""} { lappend pieces $piece }

  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    lassign [over_bank $x0 $y0 $x1 $y1] length bank
    if {$length > [lindex $worst 0]} {
      set worst [list $length $layer $bank]
    }
  }
  if {[lindex $worst 0] > 0} {
    lappend results [list [$net getName] [expr {[lindex $worst 0] / $dbu}] {*}[lrange $worst 1 2]]
  }
}
if {$routed == 0} {
  give_up "$::env(CROSSING_DEF) has no routed signal net"
}

# REPORT
# Every signal net with wire over a bank, longest piece first.
set results [lsort -real -decreasing -index 1 $results]
set report [open $::env(CROSSING_REPORT) w]
puts $report "net,longest_um,layer,bank"
# The scan enable and the reset inputs cross a whole bank as single spaced
# pieces by design. They carry the bank_crossing rule and are listed apart.
set over {}
set single {}
foreach result $results {
  lassign $result name length layer bank
  puts $report [format "%s,%.2f,%s,%s" $name $length $layer $bank]
  if {$length <= $limit} continue
  set rule [[$block findNet $name] getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "bank_crossing"} {
    lappend single $result
  } else {
    lappend over $result
  }
}
close $report
foreach result $single {
  lassign $result name length layer bank
  puts [format "single-piece crossing with the bank_crossing rule: %.1f um  %s  %s over %s" $length $name $layer $bank]
}

puts [format "%d routed signal nets, %d with wire over a bank, report %s" \
  $routed [llength $results] $::env(CROSSING_REPORT)]
if {[llength $results]} {
  lassign [lindex $results 0] name length layer bank
  puts [format "longest piece over a bank: %.1f um of %s on %s over %s" $length $layer $name $bank]
}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set count 0
  foreach result $over {
    if {[lindex $result 3] eq $bank} { incr count }
  }
  puts "nets over $limit um on $bank: $count"
}
foreach result [lrange $over 0 9] {
  lassign $result name length layer bank
  puts [format "  %.1f um  %s  %s over %s" $length $name $layer $bank]
}
if {[llength $over]} {
  puts "FAIL signal nets with a straight piece over a bank longer than $limit um: [llength $over]"
  exit 1
}
puts "PASS signal nets with a straight piece over a bank longer than $limit um: 0"
