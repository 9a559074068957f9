source [file dirname [info script]]/south_strip.tcl

# CHANNELS
# The placer put the register port's read data flops, parts of the register
# decode and the scan links into the channel between u_bank3 and u_bank2,
# and repair then drove their nets across u_bank2 from there: 76 pins over
# 120 ps and 3 nets with a piece over a bank above 100 um (run
# top-repeaters). Both channels get a soft blockage, so that global placement
# keeps logic out of them, while the channel repeaters, the crossing cells
# and the clock tree still stand there.
foreach {south north} {u_bank3 u_bank2 u_bank1 u_bank0} {
  set low [[[$block findInst $south] getBBox] yMax]
  set high [[[$block findInst $north] getBBox] yMin]
  [odb::dbBlockage_create $block [$core xMin] $low [$core xMax] $high] setSoft
  puts [format "Soft blockage over the channel between %s and %s (%.2f to %.2f um)" $south $north \
    [expr {$low / $dbu}] [expr {$high / $dbu}]]
}
