# CHANNEL REPEATERS
# A net from one bank to another crosses a channel between them: a far
# bank's pin and its near bank's repeater pins, or the two southern banks'
# repeater pins. Each gets one strong buffer in that channel, driving the
# long piece over the next bank, so that no piece over a bank is left to
# the repair's choice of cell and place.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster $::env(CHANNEL_REPEATER_CELL)]
if {$master eq "NULL"} {
  error "no cell $::env(CHANNEL_REPEATER_CELL) for the channel repeaters"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PLACEMENT SLOTS
# The repeaters stand fixed in the channel's rows before global placement,
# each as near to the middle of its two pins as a free site allows, so that
# neither the placer nor the repair can move them over a bank.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [$master getWidth]

proc channel_rows {bottom top} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
      lappend rows $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
}

# Sites that fixed cells (taps) take in a row, as a sorted list of
# {x_min x_max}. Movable cells are placed again after this step.
proc taken_in_row {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# The free site nearest to x in a row, or -1.
proc first_free {taken x width row_box site_width} {
  set candidates [list $x]
  foreach span $taken {
    lassign $span from to
    lappend candidates $to [expr {$from - $width}]
  }
  set best -1
  foreach candidate $candidates {
    set candidate [expr {[$row_box xMin] + int(ceil(double($candidate - [$row_box xMin]) / $site_width)) * $site_width}]
    if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} continue
    set clear 1
    foreach span $taken {
      lassign $span from to
      if {$candidate < $to && $candidate + $width > $from} {
        set clear 0
        break
      }
    }
    if {$clear && ($best < 0 || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

# TIES OF UNUSED REPEATER INPUTS
# The floorplan gave every tied repeater input its own tie cell, and each of
# these nets then ran from the channel to the repeater band, about 1,000 of
# them over the logic of a far bank, more than its M7 tracks hold. Inputs
# that lie side by side in the band share one tie cell instead, so one wire
# reaches the band and runs along it. A tie cell has no timing arc, so the
# shared net sets no slew or load limit.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] getName] ne "rvc_bank" || ![string match thru_* [[$load getMTerm] getName]]} continue
  lassign [pin_centre $load] x y
  dict lappend groups [list [[$load getInst] getName] [[$inst getMaster] getName]] [list $x $y $inst $load]
}
set ties_before 0
set ties_after 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  incr ties_before [llength $members]
  for {set first 0} {$first < [llength $members]} {incr first $::env(TIE_GROUP_SIZE)} {
    set group [lrange $members $first [expr {$first + $::env(TIE_GROUP_SIZE) - 1}]]
    set kept [lindex $group 0 2]
    set kept_net [[lindex $group 0 3] getNet]
    foreach member [lrange $group 1 end] {
      lassign $member x y inst load
      set net [$load getNet]
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    incr ties_after
  }
}
puts "Tied repeater inputs share $ties_after tie cells, from $ties_before"

# NETS BETWEEN BANKS
# The clock's nets through the banks' clock repeater bits are the tree's.
set requests [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set driver NULL
  set load NULL
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "rvc_bank"} {
      set driver NULL
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if {$driver eq "NULL" || $load eq "NULL" || [$driver getInst] eq [$load getInst]} continue
  if {[[$driver getMTerm] getName] eq "thru_clock_out"} continue

  # The channel lies between the two banks' outlines.
  set from [[$driver getInst] getBBox]
  set to [[$load getInst] getBBox]
  if {[$from yMax] <= [$to yMin]} {
    set channel [list [$from yMax] [$to yMin]]
  } elseif {[$to yMax] <= [$from yMin]} {
    set channel [list [$to yMax] [$from yMin]]
  } else {
    error "[$net getName] joins two banks that do not face each other across a channel"
  }
  lassign [pin_centre $driver] driver_x
  lassign [pin_centre $load] load_x
  dict lappend requests $channel [list [expr {($driver_x + $load_x) / 2}] $net $load]
}

# NETS FROM THE SOUTH STRIP
# The register port's crossing nets and the scan inputs run from the south
# strip over u_bank3's macros to its repeater pins. Repair found no row on
# the way and buffered them in the channel beyond u_bank3, so they crossed
# it twice. Each gets its strong driver in the strip under its pin.
set lowest [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rvc_bank" ? [[$inst getBBox] yMin] : 1e18}
}]]
set strip [list [[$block getCoreArea] yMin] $lowest]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_master [[[$driver getInst] getMaster] getName]
    if {$driver_master eq "rvc_bank" || [string match TIE* $driver_master]} continue
  } elseif {[llength [$net getBTerms]] != 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "rvc_bank"
        && [[[$iterm getInst] getBBox] yMin] == $lowest && [string match thru_* [[$iterm getMTerm] getName]]
        && [[$iterm getMTerm] getName] ne "thru_clock_in"} {
      dict lappend requests $strip [list [lindex [pin_centre $iterm] 0] $net $iterm]
    }
  }
}

# INSERTION
set added 0
set repeaters {}
dict for {channel wanted} $requests {
  set rows [channel_rows {*}$channel]
  if {[llength $rows] == 0} {
    error "no rows in the channel from [expr {[lindex $channel 0] / double($dbu)}] um"
  }
  set taken [dict create]
  foreach row $rows {
    dict set taken $row [taken_in_row $row]
  }

  # Repeaters are dealt to the rows in turn from west to east, so that each
  # row holds an even share and a repeater lands near its wanted x.
  set turn 0
  foreach request [lsort -integer -index 0 $wanted] {
    lassign $request x net load
    set x [expr {$x - $width / 2}]
    set placed 0
    for {set tries 0} {$tries < [llength $rows]} {incr tries} {
      set row [lindex $rows [expr {($turn + $tries) % [llength $rows]}]]
      set row_box [$row getBBox]
      set snapped [expr {[$row_box xMin] + max(0, round(double($x - [$row_box xMin]) / $site_width)) * $site_width}]
      set free [first_free [dict get $taken $row] $snapped $width $row_box $site_width]
      if {$free < 0} continue
      set turn [expr {($turn + $tries + 1) % [llength $rows]}]
      set placed 1
      break
    }
    if {!$placed} {
      error "no free site for a repeater of [$net getName] in its channel"
    }
    dict set taken $row [lsort -integer -index 0 [concat [dict get $taken $row] [list [list $free [expr {$free + $width}]]]]]

    set repeater [odb::dbInst_create $block $master "channel_repeater_$added"]
    set output [odb::dbNet_create $block "channel_repeater_${added}_out"]
    $load disconnect
    $load connect $output
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setOrient [$row getOrient]
    $repeater setLocation $free [[$row getBBox] yMin]
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
    incr added
  }
}
global_connect
puts "Placed $added channel repeaters ($::env(CHANNEL_REPEATER_CELL))"
