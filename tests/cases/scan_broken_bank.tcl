# A bank whose chain is cut: one scan flop's scan input is left open.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    puts "scan input of [$inst getName] left open"
    [$inst findITerm SI] disconnect
    break
  }
}
