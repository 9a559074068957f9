# CLOCK REPEATER BITS
# The clock reaches the core through the clock repeater bits of u_bank3 and
# u_bank2, and u_bank0 through that of u_bank1. The tree is built from the
# clock port with the bits left out, and the pieces across those banks run
# through them again once it stands (post_cts.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
foreach bank $::env(CLOCK_BIT_BANKS) {
  set inst [$block findInst $bank]
  set output [$inst findITerm thru_clock_out]
  set net [$output getNet]
  if {$net eq "NULL"} {
    error "the clock repeater bit of $bank drives nothing"
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    if {[[$iterm getMTerm] getName] ne "thru_clock_in"} {
      $iterm connect $clock_net
    }
  }
  $output disconnect
  odb::dbNet_destroy $net
  [$inst findITerm thru_clock_in] disconnect
}

# The stand-in latency on the banks' clock pins comes off before the tree is
# built, so that the tree is timed with each bank's own insertion delay.
unset_clock_latency [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]

source [file dirname [info script]]/../scripts/detach_sram_clocks.tcl

# FAR BANKS' CLOCK PINS
# They join the tree once it is built (post_cts.tcl).
set ::far_bank_clock_pins {}
foreach bank $::env(FAR_BANKS) {
  set clock [get_name [get_property [get_pins $bank/clk] clocks]]
  lappend ::far_bank_clock_pins [list $bank $clock]
  [[[ord::get_db_block] findInst $bank] findITerm clk] disconnect
}

# NETS ACROSS THE BANKS
# The scan enable, the reset inputs and the nets between the fenced register
# port and the core cross each bank as one straight piece (crossings.tcl);
# only the first two get the wider spacing. Repair had buffered these nets
# back and forth across the banks, with small cells at the ends of 150 um
# pieces, which read 190 ps of slew and left the crossing bound of 1 ns
# 187 ps short after the tree. Their buffers outside the spine or on a net
# across a bank are therefore taken out first. Buffers of the fence stay.
source [file dirname [info script]]/crossings.tcl
set block [ord::get_db_block]
set control {}
foreach source $::env(CROSSING_SOURCES) {
  lappend control [[$block findBTerm $source] getNet]
}

set data [dict create]
foreach inst [[$block findGroup south_strip] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    for {set depth 0} {$depth < 64 && [$iterm isInputSignal] && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && $net ni $control} {
      dict set data $net 1
    }
  }
}

# The loads of a control net south of u_bank2 hang on its port's buffer in
# the strip. Repair had fed the register port's scan enables from the spine,
# which took two more pieces across the banks.
set south_channel_top [[[$block findInst u_bank2] getBBox] yMin]
foreach net $control {
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set home $net
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
        }
      } elseif {$net ne $home && $inversions % 2 == 0 && [lindex [$iterm getAvgXY] 2] < $south_channel_top} {
        $iterm disconnect
        $iterm connect $home
      }
    }
  }
}

set spine_bottom [[[$block findInst u_bank2] getBBox] yMax]
set spine_top [[[$block findInst u_bank1] getBBox] yMin]
set buffers {}
foreach net [concat $control [dict keys $data]] {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL" || [$inst isDoNotTouch]
          || [$output getNet] eq "NULL"} continue
      # A buffer that feeds a kept cell (a strip driver) stays, since its
      # removal would reconnect that cell.
      set feeds_kept 0
      foreach load [[$output getNet] getITerms] {
        if {$load ne $output && [[$load getInst] isDoNotTouch]} {
          set feeds_kept 1
        }
      }
      if {$feeds_kept} continue
      set y [lindex [$inst getLocation] 1]
      if {$y < $spine_bottom || $y > $spine_top || [llength [crossing::crossed $net]]
          || [llength [crossing::crossed [$output getNet]]]} {
        lappend buffers [$inst getName]
      }
    }
  }
}
set buffers [lsort -unique $buffers]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# Buffers that the moves left without loads go too.
set loose 1
while {$loose} {
  set loose 0
  foreach net $control {
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [$inst getGroup] ne "NULL"} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
          odb::dbInst_destroy $inst
          if {$output ne "NULL"} {
            odb::dbNet_destroy $output
          }
          incr loose
        } else {
          lappend pending $output
        }
      }
    }
  }
}

set control_pieces 0
foreach net $control {
  incr control_pieces [crossing::tree $net 1]
}
set data_pieces 0
dict for {net flag} $data {
  if {![catch {$net getName}]} {
    incr data_pieces [crossing::tree $net 0]
  }
}
puts "[llength $buffers] buffers taken off; the control nets cross the banks in $control_pieces pieces, the register port's in $data_pieces"

source [file dirname [info script]]/hold_repair.tcl
