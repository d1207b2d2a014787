# Top with a cell in the keep-out for the final check

# Move one standard cell to the middle of the hard blockage on the north edge
set source build/lre_array/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
  set source $::env(FINAL_DB)
}
read_db $source
set block [ord::get_db_block]
set keepout NULL
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] == [[$block getDieArea] yMax] && ![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq "NULL"} {
  error "final_keepout_cell: no keep-out found"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    break
  }
}
if {[[$inst getMaster] getType] ne "CORE"} {
  error "final_keepout_cell: no standard cell found"
}
$inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
$inst setPlacementStatus PLACED
puts "final_keepout_cell: [$inst getName] moved into the keep-out"
file mkdir build/checks_work
write_db build/checks_work/final_keepout_cell.odb
