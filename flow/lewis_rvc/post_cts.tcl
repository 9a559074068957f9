set block [ord::get_db_block]
set dbu [$block getDefUnits]

# REGISTER FILE BRANCHES
# The register files' clock pins hang on one branch for each row of files,
# where a single trunk buffer for both rows drove 18 buffers across the
# spine and left 114 ps at their inputs. Each row's trunk is fed one level
# above the leaf nearest to the row, never behind a clock gate, and drives a
# buffer beside each pin. The cells are fixed, since leaves of 32 registers
# are as small as BUFx2, which left 198 ps at the files' pins, and repair
# must not size them down either.
proc feeds_ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  if {[lsearch -exact $leaves [$driver getInst]] < 0 && [feeds_ungated [$clock_pin getNet]]} {
    lappend leaves [$driver getInst]
  }
}

set rows [dict create]
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  dict lappend rows [[$macro getBBox] yMin] [$macro findITerm $pin_name]
}

set trunk_master [[ord::get_db] findMaster $::env(SRAM_TRUNK_CELL)]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_BUFFER_CELL)]
set index 0
set row_index 0
dict for {row_bottom pins} $rows {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]

  set leaf ""
  set best 1e18
  foreach inst $leaves {
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $inst
    }
  }
  set feed [[[[[$leaf findITerm A] getNet] getFirstOutput] getInst] findITerm A]
  set feed [$feed getNet]

  # A netlist reader refuses a cell and a wire of one name.
  set trunk [odb::dbInst_create $block $trunk_master sram_clock_trunk_$row_index]
  set trunk_net [odb::dbNet_create $block sram_clock_branch_$row_index]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feed
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $centre_x $centre_y
  $trunk setPlacementStatus PLACED
  set_dont_touch [get_cells [$trunk getName]]
  puts "sram_clock_trunk_$row_index drives [llength $pins] pins and is fed from [$feed getName]"

  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set macro [$pin getInst]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the pin edge, clear of the halo; legalization finds the row.
    set box [$macro getBBox]
    set gap [expr {2 * $dbu}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr index
  }
  incr row_index
}
global_connect
unset ::detached_clock_pins

# CLOCK BUFFER SIZES
# The tree builder eases its slew aim to 1.6 times the limit (CTS-0914), so
# its leaves of about 30 registers came out as BUFx5 and read 62 to 67 ps on
# the routed top. A tree buffer whose loads read over CLOCK_SIZING_SLEW at
# either corner is raised one size a round, and a larger cell loads the level
# above it, so the rounds go on until no buffer changes. Cells that the steps
# above fixed keep their size.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set resized [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
    set step [lsearch -exact $sizes $size]
    if {$step < 0 || $step == [llength $sizes] - 1} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $::env(CLOCK_SIZING_SLEW)} {
      lappend changes [list [$inst getName] [lindex $sizes [expr {$step + 1}]]_$flavor]
    }
  }
  if {![llength $changes]} break
  foreach change $changes {
    lassign $change name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    dict incr resized $name
  }
  puts "clock buffer sizes, round $round: [llength $changes] cells raised"
}
puts "[dict size $resized] clock buffers raised in all"

# BANK CLOCK DELAY
# The tree builder reaches each bank's clock pin early by max_clock_tree_path
# of the bank's view, which is the path to the bank's SRAMs. The bank's flops
# are clocked 62 ps (SS) and 39 ps (FF) before its SRAMs, so they ran ahead of
# the top's flops and hold repair padded the paths out of the banks. Each pin
# gets a chain of buffers for as long as a buffer brings the mean of the
# bank's flops nearer to the mean of the top's flops, each corner weighed by
# its bound on inter-level skew.
proc mean_top_arrival {property} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[get_name [get_property $pin clocks]] ne "clk"} continue
    lappend arrivals [get_property $pin $property]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc bank_skew_cost {bank slow_target fast_target} {
  set pin [get_pins $bank/clk]
  set slow [expr {abs([get_property $pin arrival_max_rise] - $slow_target) / $::env(BANK_SKEW_BOUND_SLOW)}]
  set fast [expr {abs([get_property $pin arrival_min_rise] - $fast_target) / $::env(BANK_SKEW_BOUND_FAST)}]
  return [expr {max($slow, $fast)}]
}

estimate_parasitics -placement
set slow_target [expr {[mean_top_arrival arrival_max_rise] - $::env(BANK_FLOP_LATENCY_SLOW)}]
set fast_target [expr {[mean_top_arrival arrival_min_rise] - $::env(BANK_FLOP_LATENCY_FAST)}]
set delay_master [[ord::get_db] findMaster $::env(BANK_DELAY_CELL)]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set macro [$block findInst $bank]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set buffer_y [expr {[$box yMin] - 2 * $dbu}]
  } else {
    set buffer_y [expr {[$box yMax] + 2 * $dbu}]
  }

  set cost [bank_skew_cost $bank $slow_target $fast_target]
  set count 0
  while {$count < 8} {
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master ${bank}_clock_delay_$count]
    set net [odb::dbNet_create $block ${bank}_clock_$count]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_cost [bank_skew_cost $bank $slow_target $fast_target]
    if {$new_cost >= $cost} {
      $clock_pin disconnect
      $clock_pin connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells [$buffer getName]]
    set cost $new_cost
    incr count
  }
  set pin [get_pins $bank/clk]
  puts [format "%s clock pin at %.1f ps (SS) and %.1f ps (FF) behind %d buffers, aim %.1f and %.1f ps" \
    $bank [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $count $slow_target $fast_target]
}

# CLOCK NETS ACROSS A BANK
# No cell can stand on a bank, so a clock net that crosses one runs about
# 150 um of M7 without a buffer, and sign-off's extraction puts the piece's
# coupling at its far end. The router keeps no wider M7 than the least, so
# these nets get six times the spacing, which leaves them about a third of
# their coupling at minimum spacing.
create_ndr -name clock_crossing -spacing {M7 *6}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rvc_bank"} {
    set box [$inst getBBox]
    lappend banks [list [$box yMin] [$box yMax]]
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set heights {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend heights $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend heights $y
  }
  if {[llength $heights] < 2} continue
  set low [tcl::mathfunc::min {*}$heights]
  set high [tcl::mathfunc::max {*}$heights]
  foreach bank $banks {
    lassign $bank bottom top
    if {$low < $bottom && $high > $top} {
      assign_ndr -ndr clock_crossing -net [$net getName]
      incr crossing
      break
    }
  }
}
puts "$crossing clock nets cross a bank"

source [file dirname [info script]]/../scripts/post_cts.tcl
