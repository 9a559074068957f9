set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The pieces across the banks that came before the tree are legal now.
source [file dirname [info script]]/crossings.tcl
crossing::fix

# TRUNK BUFFERS BACK TO BACK
# The tree builder may leave a trunk buffer whose only load is a second
# buffer beside it, which then drives the next piece. The first goes, since
# each such cell adds about 45 ps at SS to the whole tree's insertion delay.
# The trunk ends at the first net with more than one load.
set reach [expr {20 * $dbu}]
set net [[$block findBTerm clk] getNet]
set merged 0
while {1} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} break
  set load [lindex $loads 0]
  if {![string match BUF* [[[$load getInst] getMaster] getName]]} break
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set first [$driver getInst]
    set feed [[$first findITerm A] getNet]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    if {[$feed getFirstOutput] ne "NULL" && abs($driver_x - $load_x) + abs($driver_y - $load_y) < $reach} {
      $load disconnect
      $load connect $feed
      odb::dbInst_destroy $first
      odb::dbNet_destroy $net
      incr merged
      set net $feed
      continue
    }
  }
  set net [[[$load getInst] findITerm Y] getNet]
}
puts "$merged trunk buffers back to back taken out"

# TRUNK THROUGH THE CLOCK REPEATER BITS
# The trunk's pieces across u_bank3 and u_bank2 run through the banks' bits,
# as the RTL connects them, before any branch is aimed.
foreach bank {u_bank3 u_bank2} {
  crossing::through_bit clk $bank
}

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
    set input [expr {[[$driver getMTerm] getName] eq "thru_clock_out" ? "thru_clock_in" : "A"}]
    set input [[$driver getInst] findITerm $input]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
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

  # The trunk stands half way from the feed's driver to the row, so that
  # neither its input wire nor its own reaches the far end of the row's
  # pins. A netlist reader refuses a cell and a wire of one name.
  lassign [[$feed getFirstOutput] getAvgXY] found feed_x feed_y
  set trunk [odb::dbInst_create $block $trunk_master sram_clock_trunk_$row_index]
  set trunk_net [odb::dbNet_create $block sram_clock_branch_$row_index]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feed
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {($feed_x + $centre_x) / 2}] [expr {($feed_y + $centre_y) / 2}]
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

# FAR BANKS' CLOCK PINS
# The far banks' clock pins stand in the channels, across a near bank from
# every other sink. Left on the clock net, each was a cluster of its own,
# whose parent net had to cross the near bank with no row for a cell, and the
# tree builder, which found no cell that keeps the slew limit over such a
# net, built the whole tree for 1.6 times its limits. The pins came off the
# clock net before the tree (pre_cts.tcl) and join it here. A pin whose
# channel holds the trunk hangs on the trunk there, behind a buffer of its
# own. Any other is fed from the spine by one straight piece across the near
# bank. The feed is the latest ungated net that still leaves the branch
# FAR_BANK_BRANCH_SLACK under the pin's aim at SS, or else the earliest, and
# the bank's delay below makes up the rest.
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

estimate_parasitics -placement
set slow_target [expr {[mean_top_arrival arrival_max_rise] - $::env(BANK_FLOP_LATENCY_SLOW)}]
set branch_master [[ord::get_db] findMaster $::env(BANK_DELAY_CELL)]
set reach [expr {10 * $dbu}]
set spine_bottom [[[$block findInst u_bank2] getBBox] yMax]
set spine_top [[[$block findInst u_bank1] getBBox] yMin]
foreach entry $::far_bank_clock_pins {
  lassign $entry bank clock_name
  set clock_pin [[$block findInst $bank] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set local {}
  set spine {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || ![feeds_ungated $net]} continue
    if {[get_name [get_property [get_pins [$driver getName]] clocks]] ne $clock_name} continue
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    set driver_y [lindex [$driver getAvgXY] 2]
    if {abs($driver_y - $pin_y) < $reach} {
      lappend local [list $arrival $net]
    } elseif {$driver_y > $spine_bottom && $driver_y < $spine_top && ![llength [crossing::crossed $net]]} {
      lappend spine [list $arrival $net]
    }
  }
  set candidates [lsort -real -index 0 [expr {[llength $local] ? $local : $spine}]]
  if {![llength $candidates]} {
    error "no clock net can feed the clock pin of $bank"
  }
  set feed [lindex $candidates 0 1]
  foreach candidate $candidates {
    if {[lindex $candidate 0] <= $slow_target - $::env(FAR_BANK_BRANCH_SLACK)} {
      set feed [lindex $candidate 1]
    }
  }

  if {[llength $local]} {
    set buffer [odb::dbInst_create $block $branch_master ${bank}_clock_branch]
    set net [odb::dbNet_create $block ${bank}_clock_feed]
    $net setSigType CLOCK
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    [$buffer findITerm A] connect $feed
    $feed setDoNotTouch $held
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set box [[$block findInst $bank] getBBox]
    set buffer_y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - 2 * $dbu - [$branch_master getHeight] : [$box yMax] + 2 * $dbu}]
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
  } else {
    # The feed is early, so it stands at the far side of the spine, 130 um
    # from the piece. The piece runs through the near bank's clock repeater
    # bit, the feed's driver is raised to the piece's driver, and its net is
    # held like a piece.
    $clock_pin connect $feed
    set near_bank [lindex [crossing::crossed $feed] 0]
    crossing::split $feed [crossing::crossed $feed] 1
    crossing::through_bit clk $near_bank
    set driver [[$feed getFirstOutput] getInst]
    if {![$driver isDoNotTouch] && [string match BUF* [[$driver getMaster] getName]]} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$::env(CROSSING_DRIVER_CELL)] 0]
      set_dont_touch [get_cells [$driver getName]]
    }
    crossing::keep $feed 1

    # The branch takes about 150 ps at SS from the trunk's first net in the
    # spine, which is the earliest there, so the rest of the tree behind
    # that tap waits BANK_TAP_CELLS, the last of them strong enough for the
    # subtree, and the other banks' pins are balanced to it below.
    set sender ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal] && [string match crossing_*_driver [[$iterm getInst] getName]]} {
        set sender [$iterm getInst]
      }
    }
    set delayed [odb::dbNet_create $block ${bank}_tap_delayed]
    $delayed setSigType CLOCK
    $feed setDoNotTouch 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $sender} continue
      $iterm disconnect
      $iterm connect $delayed
    }

    # The last cell stands among the rest of the tree's first buffers, which
    # run up the spine, and the others beside the feed's driver.
    lassign [[$feed getFirstOutput] getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    set load_count 0
    foreach iterm [$delayed getITerms] {
      lassign [$iterm getAvgXY] found x y
      incr load_x $x
      incr load_y $y
      incr load_count
    }
    set tap_input $feed
    set cells $::env(BANK_TAP_CELLS)
    for {set index 0} {$index < [llength $cells]} {incr index} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells $index]] ${bank}_tap_delay_$index]
      if {$index == [llength $cells] - 1} {
        set tap_output $delayed
        $delay setLocation [expr {$load_x / $load_count}] [expr {$load_y / $load_count}]
      } else {
        set tap_output [odb::dbNet_create $block ${bank}_tap_$index]
        $tap_output setSigType CLOCK
        $delay setLocation $driver_x $driver_y
      }
      [$delay findITerm A] connect $tap_input
      [$delay findITerm Y] connect $tap_output
      $delay setPlacementStatus PLACED
      set_dont_touch [get_cells [$delay getName]]
      set tap_input $tap_output
    }
    $feed setDoNotTouch 1

    # The feed's driver stands at the bottom of the spine, 133 um below the
    # piece's driver, too far for the clock's 60 ps, so a repeater half way
    # up the spine splits the wire.
    set repeater_master [[ord::get_db] findMaster $::env(SPINE_REPEATER_CELL)]
    set repeater [odb::dbInst_create $block $repeater_master ${bank}_spine_repeater]
    set repeated [odb::dbNet_create $block ${bank}_spine_repeated]
    $repeated setSigType CLOCK
    set sender_input [$sender findITerm A]
    lassign [$sender_input getAvgXY] found sender_x sender_y
    $feed setDoNotTouch 0
    $sender setDoNotTouch 0
    $sender_input disconnect
    $sender_input connect $repeated
    $sender setDoNotTouch 1
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $repeated
    $feed setDoNotTouch 1
    $repeater setLocation [expr {($driver_x + $sender_x) / 2}] [expr {($driver_y + $sender_y) / 2}]
    $repeater setPlacementStatus PLACED
    crossing::join_fence $repeater
    set_dont_touch [get_cells [$repeater getName]]
    crossing::keep $repeated 1
  }
  puts "$bank clock pin fed from [$feed getName] ([expr {[llength $local] ? "in its channel" : "across the near bank"}])"
}
unset ::far_bank_clock_pins

# CLOCK NETS ACROSS A BANK
# The trunk crosses u_bank3 and u_bank2 and the branch to u_bank0 crosses
# u_bank1, each as one straight piece (crossings.tcl).
foreach port {clk reg_clk} {
  set pieces [crossing::tree [[$block findBTerm $port] getNet]]
  puts "$pieces nets of $port cross a bank"
}

# SIGNAL NETS ACROSS A BANK
# Some nets of the register decode and the resets still run between the
# south strip and the spine outside the repeater set, and repair drove each
# piece across a bank with a BUFx12f or BUFx16f from the channel: 28 pins
# read 130 to 147 ps at SS (run top-channels). Every such net is made pieces
# like the control nets, with the same spacing: without it the receivers
# read up to 181 ps (run top-signal-pieces).
set signal_pieces 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || ![llength [crossing::crossed $net]]} continue
  incr signal_pieces [crossing::tree $net 1]
}
puts "$signal_pieces signal nets across a bank made pieces"

# REGISTER PORT CLOCK ROOT
# The tree builder hung the five first buffers of reg_clk on the port
# itself, whose assumed BUFx4 reached the far ones at 64 ps (run
# top-channels), so the port gets a root buffer at its pin.
set port [$block findBTerm reg_clk]
set port_net [$port getNet]
if {[llength [$port_net getITerms]] > 1} {
  set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
  set root [odb::dbInst_create $block $root_master reg_clk_root]
  set root_net [odb::dbNet_create $block reg_clk_root_out]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set pin_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
  $root setLocation [expr {$pin_x - [$root_master getWidth] / 2}] [[$block getCoreArea] yMin]
  $root setPlacementStatus PLACED
  crossing::join_fence $root
  set_dont_touch [get_cells reg_clk_root]
}

# CLOCK BUFFER SIZES
# While the tree was built for 1.6 times its limits, its leaves of about 30
# registers came out as BUFx5 and read 62 to 67 ps on the routed top. A tree
# buffer whose loads read over CLOCK_SIZING_SLEW at either corner is raised
# one size a round, and a larger cell loads the level above it, so the rounds
# go on until no buffer changes. Cells that the steps above fixed keep their
# size.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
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
# its bound on inter-level skew. The estimate of each pin is moved by the
# lateness that the routed top showed (BANK_ROUTED_LATE).
proc bank_skew_cost {bank slow_target fast_target} {
  set pin [get_pins $bank/clk]
  lassign [bank_routed_late $bank] slow_late fast_late
  set slow [expr {abs([get_property $pin arrival_max_rise] + $slow_late - $slow_target) / $::env(BANK_SKEW_BOUND_SLOW)}]
  set fast [expr {abs([get_property $pin arrival_min_rise] + $fast_late - $fast_target) / $::env(BANK_SKEW_BOUND_FAST)}]
  return [expr {max($slow, $fast)}]
}

proc bank_routed_late {bank} {
  foreach {name slow fast} $::env(BANK_ROUTED_LATE) {
    if {$name eq $bank} {
      return [list $slow $fast]
    }
  }
  return {0 0}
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
  while {$count < $::env(BANK_DELAY_LIMIT)} {
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master ${bank}_clock_delay_$count]
    set net [odb::dbNet_create $block ${bank}_clock_$count]
    $net setSigType CLOCK

    # The feed may be the kept piece that also crosses to the far bank; the
    # pin leaves it, and the piece keeps its hold.
    set kept [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $feed setDoNotTouch $kept
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_cost [bank_skew_cost $bank $slow_target $fast_target]
    if {$new_cost >= $cost} {
      $feed setDoNotTouch 0
      $clock_pin disconnect
      $clock_pin connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $feed setDoNotTouch $kept
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells [$buffer getName]]
    set cost $new_cost
    incr count
  }
  set pin [get_pins $bank/clk]
  lassign [bank_routed_late $bank] slow_late fast_late
  puts [format "%s clock pin at %.1f ps (SS) and %.1f ps (FF) behind %d buffers, aim %.1f and %.1f ps less %.1f and %.1f ps" \
    $bank [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $count $slow_target $fast_target $slow_late $fast_late]
}

# PORT BUFFERS
# Every signal port meets one buffer before any logic. Placement's port
# buffering left rdrsp_ready on two gates, which sign-off's port check failed
# once hold repair no longer put a buffer there (run top-slew-repair).
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ni {INPUT OUTPUT}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block $port_master port_buffer_[incr port_buffers]]
  set inner [odb::dbNet_create $block port_buffer_${port_buffers}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  crossing::join_fence $buffer
}
puts "$port_buffers ports given a buffer"

# The new pieces' cells are legalized and fixed ahead of repair.
detailed_placement
crossing::fix

# SCAN ORDER
# The chains keep the stitch's order unless SCAN_REORDER is set, which
# threads them again by clock leaf (scan_reorder.tcl).
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source [file dirname [info script]]/scan_reorder.tcl
}

set ::post_cts_setup_sequence $::env(POST_CTS_SETUP_SEQUENCE)
source [file dirname [info script]]/../scripts/post_cts.tcl
