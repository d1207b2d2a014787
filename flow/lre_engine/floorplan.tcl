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

# Outline frozen with the RTL: the core that 54% starting utilization gave the
# frozen netlist. A later netlist keeps it and reports its own utilization.
set core_width 162.432
set core_height 151.200
lassign [cell_areas] cell_area macro_area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: starting utilization %.1f%% against the specification's %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set minimum_width [expr {5 * $bank_width + $context_width + 3 * (10 + $grid_x)}]
if {$core_width < $minimum_width} {
  error "floorplan: core width $core_width is under the south row's $minimum_width"
}

# Create the outline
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
  set east_column [lindex [place_memory [lindex $banks [expr {$row + 3}]] [expr {$core_width - $bank_width}] $y R0 floor] 0]
}

# South edge: bank 6 faces the west column across the west gap, and bank 7 backs
# onto it; the context memory faces the east column across the east gap, and the
# per-space memory backs onto it. Bank 7 and the per-space memory face each other
# across the middle gap, which takes the rest of the width. Every wire of the middle
# and east gaps leaves through the gap's north end. With three equal gaps of 15.2 um
# global routing overflowed at the middle one's, and with an east gap of 14.7 um the
# context memory's 521 pins filled the east one's, so that a clock net of the frame
# update went 250 um round bank 5 (runs/engine-route-5.rst). The west gap held almost
# no cells, since bank 6 faces bank 2 only along its upper half. At 16.86 um the east
# gap's north end still overflowed on every vertical gcell across it, 518 nets for
# about 590 tracks, and the global router sent the rest through the context memory's
# corner (runs/engine-route-7.rst), so the west gap gives it most of a micron.
set west_gap 10.0
set east_gap 18.5
set bank_6 [lindex [place_memory [lindex $banks 6] [expr {$bank_width + $west_gap}] 0 R0] 0]
set bank_7 [lindex [place_memory [lindex $banks 7] [expr {$bank_6 + $bank_width}] 0 MY] 0]
set context [lindex [place_memory $context_memory [expr {$east_column - $east_gap - $context_width}] 0 MY floor] 0]
set space [lindex [place_memory $space_memory [expr {$context - $bank_width}] 0 R0 floor] 0]
set gaps [list [expr {$bank_6 - $bank_width}] [expr {$space - $bank_7 - $bank_width}] \
  [expr {$east_column - $context - $context_width}]]
foreach gap $gaps {
  if {$gap < 10} {
    error "floorplan: logic gap [format %.2f $gap] um between facing memories is under 10 um"
  }
}
puts [format "floorplan: logic gaps between facing memories %.2f, %.2f and %.2f um" {*}$gaps]

# Cap the placement density in the middle gap. Every wire of the gap leaves through its
# north end, so the gap should hold the logic of the two memories that face it and
# little else. Uncapped, the placer filled it with frame-update and step-accumulate
# registers, whose wide buses all left through the mouth, and global routing
# overflowed there and along the top edges of the south memories
# (runs/engine-route-8.rst)
set middle_gap_density 40
create_blockage -region [list [expr {$margin_x + $bank_7 + $bank_width}] $margin_y \
  [expr {$margin_x + $space}] [expr {$margin_y + $bank_height}]] -max_density $middle_gap_density
puts "floorplan: placement density in the middle gap capped at $middle_gap_density%"

source flow/lre_engine/pins.tcl

# Cut the rows 2.16 um clear of the context memory's pin edge, and above its pin
# corner for 5.4 um back from it. With the taps' halo of 1.08 um alone, logic and
# hold buffers stood against the corner, where every wire between the east gap and
# the update logic above the memory turns, and the router shorted through the corner
# (runs/engine-route-6.rst, runs/engine-route-7.rst)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set context_box [$context_memory getBBox]
set clearance [expr {round(2.16 * $units)}]
set cut_x1 [expr {[$context_box xMax] - round(5.4 * $units)}]
set cut_x2 [expr {[$context_box xMax] + $clearance}]
set cut_y2 [expr {[$context_box yMax] + $clearance}]
set cut_rows [cut_rows $cut_x1 [[$block getDieArea] yMin] $cut_x2 $cut_y2]
puts "floorplan: $cut_rows rows cut clear of the context memory's pin edge and corner"

# Taps, with rows kept clear of each memory's halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]] \
  -halo_width_x 1.08 -halo_width_y 1.08
