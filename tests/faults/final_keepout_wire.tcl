# Top with a signal wire across the keep-out for the final check

# Give one signal net an M4 segment from below the keep-out to its middle, in
# place of its own wiring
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
  error "final_keepout_wire: no keep-out found"
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    break
  }
}
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x [expr {[$keepout yMin] - 10000}]
$encoder addPoint $x [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
$encoder end
puts "final_keepout_wire: M4 wire of [$net getName] runs into the keep-out"
file mkdir build/checks_work
write_db build/checks_work/final_keepout_wire.odb
