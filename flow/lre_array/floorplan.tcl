# Top floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grid_x 0.432
set grid_y 2.16
# Engines step on the 2.16 um row pair grid in y. On a 4.32 um grid the channels
# between the rows came to 8.64 um, and the global router overflowed along them,
# where every engine's pins face north (runs/top-route-2.rst)
set engine_grid_y 2.16

# Engine slots: a 3 by 3 grid with channels between and bands along the edges.
# Engines sit on the site and M5 track grid in x, so every copy sees the same
# tracks at its pins, and on the row grid in y
set engines [find_macros lre_engine u_engine*]
if {[llength $engines] != 8} {
  error "floorplan: expected 8 engines, found [llength $engines]"
}
set engine_width [expr {double([[[lindex $engines 0] getMaster] getWidth]) / $units}]
set engine_height [expr {double([[[lindex $engines 0] getMaster] getHeight]) / $units}]
set channel_x [expr {$grid_x * floor($channel / $grid_x)}]
set band_x [expr {$grid_x * round($edge_band / $grid_x)}]
set channel_y [expr {$grid_y * floor($channel / $grid_y)}]
while {fmod($engine_height + $channel_y + 1e-6, $engine_grid_y) > 1e-3} {
  set channel_y [expr {$channel_y - $grid_y}]
}
set band_y [expr {$engine_grid_y * round($edge_band / $engine_grid_y)}]
set die_width [expr {2 * $band_x + 3 * $engine_width + 2 * $channel_x}]
set die_height [expr {2 * $band_y + 3 * $engine_height + 2 * $channel_y}]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f and %.3f um, bands %.3f and %.3f um" \
  $die_width $die_height $channel_x $channel_y $band_x $band_y]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $grid_x $grid_y [expr {$die_width - $grid_x}] [expr {$die_height - $grid_y}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Slots by column and row from the south-west; the north-middle slot holds the keep-out and hub
set slots {
  {0 2} {2 2}
  {0 1} {1 1} {2 1}
  {0 0} {1 0} {2 0}
}
foreach engine $engines slot $slots {
  lassign $slot column row
  set x [expr {$band_x + $column * ($engine_width + $channel_x)}]
  set y [expr {$band_y + $row * ($engine_height + $channel_y)}]
  place_macro -macro_name [$engine getName] -location [list $x $y] -orientation R0 -exact
}

# Block each engine's M5 area by routing blockages, in place of the obstruction
# that the abstract read here leaves out
add_moved_obstructions

# Monitor keep-out on the north edge, its west edge a third of the way along it,
# reaching the east edge of the middle slot, with 7% of the outline's area
set keepout_west [expr {$grid_x * round($die_width / 3 / $grid_x)}]
set keepout_east [expr {$band_x + 2 * $engine_width + $channel_x}]
set keepout_height [expr {$keepout_fraction * $die_width * $die_height / ($keepout_east - $keepout_west)}]
set keepout_height [expr {$grid_y * round($keepout_height / $grid_y)}]
set keepout_south [expr {$die_height - $keepout_height}]
set keepout [list $keepout_west $keepout_south $keepout_east $die_height]
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um, %.2f%% of the outline" {*}$keepout \
  [expr {100 * ($keepout_east - $keepout_west) * $keepout_height / $die_width / $die_height}]]

# Keep-out: a hard placement blockage and routing blockages on M1 to M7
create_blockage -region $keepout
set keepout_box [lmap value $keepout {expr {round($value * $units)}}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Close the strip between the keep-out and the engine west of it to cells and signal
# wires too. Buses from the north band climbed down it towards the hub, and the global
# router overflowed by 8,742 there and by 2,258 in the keep-out (top-grt-20); closed,
# they reach the hub over the engine on M7 and M6
set strip_west 0
foreach engine $engines {
  set box [$engine getBBox]
  if {[$box xMax] <= [lindex $keepout_box 0] && [$box yMax] > [lindex $keepout_box 1]} {
    set strip_west [expr {max($strip_west, [$box xMax])}]
  }
}
set strip [list [expr {double($strip_west) / $units}] [lindex $keepout 1] [lindex $keepout 0] [lindex $keepout 3]]
create_blockage -region $strip
foreach layer {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $strip_west [lindex $keepout_box 1] [lindex $keepout_box 0] [lindex $keepout_box 3]
}
puts [format "floorplan: strip beside the keep-out closed, %.3f %.3f %.3f %.3f um" {*}$strip]

# Cut the rows 1 um clear of the keep-out and the strip, so that no rail runs along their edges
set row_halo [expr {round(1.08 * $units)}]
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_x1 [expr {min($keepout_x1, $strip_west) - $row_halo}]
set keepout_y1 [expr {$keepout_y1 - $row_halo}]
set keepout_x2 [expr {$keepout_x2 + $row_halo}]
cut_rows $keepout_x1 $keepout_y1 $keepout_x2 [[$block getDieArea] yMax]

# The hub and the south band are not fenced: with the hub's and the band's
# registers in inclusive regions, global placement diverged and left a sixth of
# the top's cells over the engines

source flow/lre_array/pins.tcl

# Taps, with rows kept clear of each engine's halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]] \
  -halo_width_x 1.08 -halo_width_y 1.08
