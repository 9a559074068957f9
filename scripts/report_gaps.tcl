foreach name {FLOW_HOME CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $lef_dir/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Names keep the netlist's escapes, so macros are found without them.
proc macro_box {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return [$inst getBBox]
    }
  }
  error "no macro $name"
}

# PIN GAPS
# The gaps between facing pin edges, and the east gap to the core's edge.
# The mouth is the line along the data macros' south edge.
set gaps [list \
  [list west [[macro_box {g_data[0].u_data_ram.u_macro}] xMax] [[macro_box {g_data[1].u_data_ram.u_macro}] xMin]] \
  [list middle [[macro_box {u_check_ram.u_macro}] xMax] [[macro_box {g_data[2].u_data_ram.u_macro}] xMin]] \
  [list east [[macro_box {g_data[3].u_data_ram.u_macro}] xMax] [[$block getCoreArea] xMax]]]
set mouth [[macro_box {g_data[0].u_data_ram.u_macro}] yMin]
set reach [expr {round(0.2 * $dbu)}]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

set tech [ord::get_db_tech]
foreach gap $gaps {
  lassign $gap name x0 x1

  # CELLS IN THE GAP
  set cells 0
  set hold_cells 0
  set hold_heights {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $mouth} continue
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      lappend hold_heights [expr {($y - $mouth) / $dbu}]
    }
  }

  # NETS THROUGH THE MOUTH
  # A net crosses the mouth when it has a pin in the gap and another below
  # it or at a port.
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set inside 0
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y > $mouth} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside && $outside} {
      incr crossing
    }
  }

  # TRACKS ACROSS THE MOUTH
  set tracks 0
  foreach layer_name {M3 M5} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    foreach x [$grid getGridX] {
      if {$x > $x0 && $x < $x1} {
        incr tracks
      }
    }
  }

  puts [format "%-6s gap %5.2f um: %4d nets through the mouth on %4d M3 and M5 tracks (%.0f%%), %4d cells of which %4d hold cells" \
    $name [expr {($x1 - $x0) / $dbu}] $crossing $tracks [expr {100.0 * $crossing / $tracks}] $cells $hold_cells]
  if {[llength $hold_heights]} {
    set heights [lsort -real $hold_heights]
    puts [format "       hold cells from %.1f to %.1f um above the mouth, median %.1f um" \
      [lindex $heights 0] [lindex $heights end] [lindex $heights [expr {[llength $heights] / 2}]]]
  }
}
