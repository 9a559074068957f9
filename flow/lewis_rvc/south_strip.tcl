source [file dirname [info script]]/geometry.tcl
source [file dirname [info script]]/../scripts/scan_common.tcl

# SOUTH STRIP FENCE
# The register port's flops on reg_clk, its reset synchronizers and their
# retiming flops stay in the south strip, so that reg_clk's tree crosses no
# bank. They are fenced, since the placer pulls them towards their partners
# in the spine otherwise. Run top-clock-slew fenced them with a region over
# the whole strip and took off the soft blockage that the floorplan lays
# there: the placer then filled the strip with logic of the spine, whose nets
# crossed u_bank3 and u_bank2, and global routing overflowed. Here the fence
# is exclusive and covers only the middle of the strip, and the rest of the
# strip keeps its soft blockage, so nothing else is placed there. The clock
# tree and the crossing drivers find rows at both ends of the strip.
set members [dict create]
foreach inst [$block getInsts] {
  if {[scan::is_flop $inst] && [scan::domain $inst] in $::env(SOUTH_STRIP_DOMAINS)} {
    dict set members $inst 1
  }
}
set flops [dict size $members]

# Logic that serves the fenced flops alone goes with them: every cell whose
# loads are all fenced, or are ports on the south edge or u_bank3's repeater
# inputs (whose drivers stand in the strip), taken until no cell is added.
# Left out, the inverters of the register write data found no room in the
# strip beside the fence and were legalized into the channel beyond u_bank3.
proc serves_members {inst members die_bottom} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {[[$load getInst] getName] eq "u_bank3" && [string match thru_toward_in* [[$load getMTerm] getName]]} {
        incr loads
        continue
      }
      if {![dict exists $members [$load getInst]]} {
        return 0
      }
      incr loads
    }
    foreach port [$net getBTerms] {
      if {[[$port getBBox] yMin] != $die_bottom} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    if {[serves_members $inst $members [$die yMin]]} {
      dict set members $inst 1
      incr added
    }
  }
}

# FENCE
# The strip's soft blockage stops short of the bank's halo, and so does the
# fence. The blockage then gives way to the fence only.
set bank_bottom [expr {round([dict get $bank_bottoms u_bank3] * $dbu)}]
lassign $::env(SOUTH_STRIP_FENCE) fence_west fence_east
set fence_west [expr {round($fence_west * $dbu)}]
set fence_east [expr {round($fence_east * $dbu)}]
set fence_bottom [$core yMin]
set fence_top [expr {$bank_bottom - round($dbu)}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box yMax] > $bank_bottom || [$box xMin] > $fence_west || [$box xMax] < $fence_east} continue
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set fence_top $y1
  odb::dbBlockage_destroy $blockage
  foreach {west east} [list $x0 $fence_west $fence_east $x1] {
    [odb::dbBlockage_create $block $west $y0 $east $y1] setSoft
  }
}

set region [odb::dbRegion_create $block south_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_west $fence_bottom $fence_east $fence_top
set group [odb::dbGroup_create $region south_strip]
dict for {inst flag} $members {
  $group addInst $inst
}

set area 0.0
dict for {inst flag} $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set fence_area [expr {($fence_east - $fence_west) * ($fence_top - $fence_bottom) / $dbu / $dbu}]
puts [format "South strip fence: %d flops and %d other cells, %.1f um2 in %.1f um2" \
  $flops [expr {[dict size $members] - $flops}] $area $fence_area]
