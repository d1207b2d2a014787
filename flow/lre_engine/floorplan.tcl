# Engine floorplan

set grid_x 0.432
set grid_y 2.16
set margin_x 0.864
set margin_y 2.16

# Find the memories
set banks [find_macros fakeram_256x64 *u_ring.gen_bank*u_bank.u_macro]
set space_memory [find_macros fakeram_256x64 *u_space_memory.u_macro]
set context_memory [find_macros fakeram7_64x256 *u_context_memory.u_macro]
if {[llength $banks] != 8 || [llength $space_memory] != 1 || [llength $context_memory] != 1} {
  error "floorplan: expected 8 ring banks, 1 per-space and 1 context memory"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1000.0}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / 1000.0}]
set context_width [expr {[[$context_memory getMaster] getWidth] / 1000.0}]

# Size the core for the starting utilization at an aspect ratio of 149 to 140, but
# no narrower than five banks, the context memory and three 10 um logic gaps
lassign [cell_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set minimum_width [expr {5 * $bank_width + $context_width + 3 * (10 + $grid_x)}]
set core_width [expr {max(sqrt($core_area / $aspect_ratio), $minimum_width)}]
set core_width [expr {$grid_x * ceil($core_width / $grid_x)}]
set core_height [expr {$grid_y * round($core_area / $core_width / $grid_y)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Place a memory by its lower-left corner in core coordinates, snapped to the
# track grid so that its M4 pins sit on tracks: x up unless told otherwise, y down.
# Returns the snapped corner.
proc place_memory {inst x y orientation {snap_x ceil}} {
  global margin_x margin_y grid_x grid_y
  set steps [expr {$snap_x eq "ceil" ? ceil($x / $grid_x - 1e-6) : floor($x / $grid_x + 1e-6)}]
  set x [expr {$grid_x * $steps}]
  set y [expr {$grid_y * floor($y / $grid_y + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
    -orientation $orientation -exact
  return [list $x $y]
}

# Columns of three banks on the west and east edges, from the north edge down;
# the pin edge (west in R0) faces the compare logic in the middle
if {$core_height < 3 * ($bank_height + $grid_y)} {
  error "floorplan: core height $core_height is too low for three banks"
}
set y $core_height
for {set row 0} {$row < 3} {incr row} {
  set y [lindex [place_memory [lindex $banks $row] 0 [expr {$y - $bank_height}] MY] 1]
  place_memory [lindex $banks [expr {$row + 3}]] [expr {$core_width - $bank_width}] $y R0 floor
}

# South edge, west to east: bank 6 faces the west column across a logic gap,
# bank 7 and the per-space memory face each other, and the context memory faces
# the east column; unfaced backs abut
set south_width [expr {3 * $bank_width + $context_width}]
set logic_gap [expr {($core_width - 2 * $bank_width - $south_width) / 3}]
if {$logic_gap < 10} {
  error "floorplan: logic gap [format %.2f $logic_gap] um between facing memories is under 10 um"
}
set x [lindex [place_memory [lindex $banks 6] [expr {$bank_width + $logic_gap}] 0 R0] 0]
set x [lindex [place_memory [lindex $banks 7] [expr {$x + $bank_width}] 0 MY] 0]
set x [lindex [place_memory $space_memory [expr {$x + $bank_width + $logic_gap}] 0 R0] 0]
place_memory $context_memory [expr {$x + $bank_width}] 0 MY
puts [format "floorplan: logic gap between facing memories %.2f um" $logic_gap]

source flow/lre_engine/pins.tcl

# Taps, with rows kept clear of each memory's halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]] \
  -halo_width_x 1.08 -halo_width_y 1.08
