set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
foreach name {FLOW_HOME CHECK_DEF CHECK_LEVEL CHECK_SLVT_LIMIT CHECK_HOLD_LIMIT CHECK_UTIL_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set, so the shares cannot be checked"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {rvc_bank lewis_rvc}} {
  give_up "unknown level $level"
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL SRAM} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}[lsort [glob -nocomplain $lef_dir/fakeram*.lef $lef_dir/fakeregfile*.lef]]
if {$level eq "lewis_rvc"} {
  lappend lefs [file normalize [file dirname [info script]]/../build/rvc_bank/views/rvc_bank.lef]
}
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lefs {*}$::env(CHECK_LEFS)
}

foreach lef [concat $lefs [list $::env(CHECK_DEF)]] {
  if {![file readable $lef]} {
    give_up "cannot read $lef"
  }
}

foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "read_lef $lef: $message"
  }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  give_up "read_def $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$::env(CHECK_DEF) does not hold $level"
}

# COUNT AND AREA
# Taps, fill and decap are physical only and are left out of every figure.
set dbu [expr {double([$block getDefUnits])}]
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set macro_area 0.0
set macros 0
set partition_area 0.0
set delay_cells 0
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lassign $core_box x0 y0 x1 y1
    set core_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]

    # A hardened partition is judged at its own level, so the top's
    # utilization counts only the area that the partitions leave.
    if {$name eq "rvc_bank"} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  # Hold buffers are the cells that hold repair inserted, whatever their
  # master, and every HB delay cell, which the flow frees for hold repair
  # alone, also where that repair resized a cell into one.
  set delay_cell [regexp {^HB[1-4]xp67_} $name]
  if {[string match hold* [$inst getName]] || $delay_cell} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    incr delay_cells $delay_cell
  }
}
if {$cells == 0} {
  give_up "no standard cell in $::env(CHECK_DEF)"
}

# SHARES
set slvt [expr {100.0 * $slvt_cells / $cells}]
report [expr {$slvt <= $::env(CHECK_SLVT_LIMIT)}] \
  [format "SLVT share %.1f%% (%d of %d cells), limit %s%%" $slvt $slvt_cells $cells $::env(CHECK_SLVT_LIMIT)]

set hold [expr {100.0 * $hold_area / $cell_area}]
report [expr {$hold <= $::env(CHECK_HOLD_LIMIT)}] \
  [format "hold-buffer share %.1f%% (%d cells, %d of them HB, %.1f of %.1f um2), limit %s%%" \
     $hold $hold_cells $delay_cells $hold_area $cell_area $::env(CHECK_HOLD_LIMIT)]

# The core is taken as the rows merged with the macros, because no row is
# left over the northern bank in the top. The placement figure of sign-off
# counts the taps as cells, so it reads higher than this one.
lassign $core_box x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu) - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {$utilization <= $::env(CHECK_UTIL_LIMIT)}] \
  [format "utilization %.1f%% (cells %.1f um2, %d macros %.1f um2, core %.1f um2), limit %s%%" \
     $utilization $cell_area $macros $macro_area $core_area $::env(CHECK_UTIL_LIMIT)]

if {$failures > 0} {
  exit 1
}
