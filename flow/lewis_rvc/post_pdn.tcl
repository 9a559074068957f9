# REGISTER FILE SUPPLY PINS
# The M7 pairs over the register files come from their macro grid, which
# makes no pins, so each of their pieces is added to its net's pin here, like
# the die's pairs, and the chip grid feeds the files from above.
set block [ord::get_db_block]
set spine_bottom [[[$block findInst u_bank2] getBBox] yMax]
set spine_top [[[$block findInst u_bank1] getBBox] yMin]
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
      set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox yMin] < $spine_bottom || [$sbox yMax] > $spine_top || $shape in $pinned} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$sbox getTechLayer] {*}$shape
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
}
puts "$added M7 supply pieces over the register files made pins"
