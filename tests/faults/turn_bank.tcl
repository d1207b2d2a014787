# Damaged engine placement for the floorplan check

# Turn ring bank 0 of the west column so that its pins face the die edge
read_db build/lre_engine/4_place.odb
set block [ord::get_db_block]
set bank NULL
foreach inst [$block getInsts] {
  if {[string match {u_ring.gen_bank*0*.u_bank.u_macro} [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq "NULL"} {
  error "turn_bank: ring bank 0 not found"
}
set turned [expr {[$bank getOrient] eq "MY" ? "R0" : "MY"}]
puts "turn_bank: [$bank getName] turned from [$bank getOrient] to $turned"
$bank setPlacementStatus PLACED
$bank setOrient $turned
write_db build/lre_engine/bad_place.odb
