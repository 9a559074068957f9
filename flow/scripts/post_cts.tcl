# SRAM CLOCK PINS
# The SRAM clock pins that were taken off before the tree hang on a branch
# of their own, so that the SRAMs see about a leaf's latency, as the
# registers do. A trunk buffer at the middle of the pins is fed one level
# above the leaf nearest to it, never behind a clock gate, through a
# repeater, and drives a buffer beside each pin. Hung straight on a leaf
# net, the data SRAMs were clocked 136 ps late by the wire up to their pins.
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

if {[info exists ::detached_clock_pins] && [llength $::detached_clock_pins]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set leaf_buffers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [dict exists $leaf_buffers [[$driver getInst] getName]]} continue
    if {[ungated_clock_net [$clock_pin getNet]]} {
      dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
  }

  set pins {}
  set sum_x 0
  set sum_y 0
  foreach entry $::detached_clock_pins {
    lassign $entry inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$pin getAvgXY] found x y
    lappend pins [list $pin $x $y]
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]

  set leaf ""
  set best 1e18
  dict for {name inst} $leaf_buffers {
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $inst
    }
  }
  set branch [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  set feed [[$branch findITerm A] getNet]

  # FEED REPEATER
  # The feed's driver stands at the pin edge, 136 um below the trunk, too
  # far for the clock's 60 ps at the trunk's input, so a strong repeater in
  # the trunk's column halves the wire.
  lassign [[$feed getFirstOutput] getAvgXY] found driver_x driver_y
  set repeater_y [expr {($centre_y + $driver_y - abs($centre_x - $driver_x)) / 2}]
  set feed_master [[ord::get_db] findMaster $::env(SRAM_FEED_CELL)]
  set repeater [odb::dbInst_create $block $feed_master sram_clock_feed]
  set repeater_net [odb::dbNet_create $block sram_clock_feed_out]
  $repeater_net setSigType CLOCK
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $repeater_net
  $repeater setLocation $centre_x $repeater_y
  $repeater setPlacementStatus PLACED
  set_dont_touch [get_cells sram_clock_feed]

  # The trunk's net is named apart from its buffer, because a netlist
  # reader refuses a cell and a wire of one name.
  set trunk_master [[ord::get_db] findMaster $::env(SRAM_TRUNK_CELL)]
  set trunk [odb::dbInst_create $block $trunk_master sram_clock_trunk]
  set trunk_net [odb::dbNet_create $block sram_clock_branch]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $repeater_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $centre_x $centre_y
  $trunk setPlacementStatus PLACED
  set_dont_touch [get_cells sram_clock_trunk]
  puts "sram_clock_trunk is fed from [$feed getName] through sram_clock_feed"

  set master [[ord::get_db] findMaster $::env(SRAM_BUFFER_CELL)]
  set index 0
  foreach entry $pins {
    lassign $entry pin x y
    set macro [$pin getInst]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the pin edge, clear of the halo; legalization finds the row.
    set box [$macro getBBox]
    set gap [expr {2 * $dbu}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set buffer_x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  unset ::detached_clock_pins
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Hold buffers are free for this repair only.
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
