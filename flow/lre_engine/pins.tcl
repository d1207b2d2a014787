# Engine ports

# Ports on the north edge on M5, between the bank columns
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_limit [$core xMin]
set east_limit [$core xMax]
foreach bank [find_macros fakeram_256x64 *u_ring.gen_bank*] {
  set box [$bank getBBox]
  if {[$box xMin] == [$core xMin]} {
    set west_limit [expr {max($west_limit, [$box xMax])}]
  }
  if {[$box xMax] == [$core xMax]} {
    set east_limit [expr {min($east_limit, [$box xMin])}]
  }
}
set units [$block getDbUnitsPerMicron]
set pin_span [format "%.3f-%.3f" [expr {double($west_limit) / $units + 4}] [expr {double($east_limit) / $units - 4}]]
set_io_pin_constraint -pin_names [get_ports *] -region top:$pin_span
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
