# Top clock trees

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Taps of the core_clk trunk: the four channel crossings around u_engine3, each
# with the engines that the specification gives it
set centre [[$block findInst u_engine3] getBBox]
set west_box [[$block findInst u_engine2] getBBox]
set south_box [[$block findInst u_engine6] getBBox]
set half_x [expr {([$centre xMin] - [$west_box xMax]) / 2}]
set half_y [expr {([$centre yMin] - [$south_box yMax]) / 2}]
set taps [dict create \
  nw [list [expr {[$centre xMin] - $half_x}] [expr {[$centre yMax] + $half_y}] {u_engine0 u_engine2}] \
  ne [list [expr {[$centre xMax] + $half_x}] [expr {[$centre yMax] + $half_y}] {u_engine1 u_engine4}] \
  sw [list [expr {[$centre xMin] - $half_x}] [expr {[$centre yMin] - $half_y}] {u_engine5 u_engine6}] \
  se [list [expr {[$centre xMax] + $half_x}] [expr {[$centre yMin] - $half_y}] {u_engine7 u_engine3}]]

# Tap of a sink: its engine's, else the quadrant around the centre of u_engine3
proc trunk_tap {taps centre iterm} {
  set inst [$iterm getInst]
  dict for {name tap} $taps {
    if {[$inst getName] in [lindex $tap 2]} {
      return $name
    }
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set vertical [expr {$y >= ([$centre yMin] + [$centre yMax]) / 2 ? "n" : "s"}]
  set horizontal [expr {$x < ([$centre xMin] + [$centre xMax]) / 2 ? "w" : "e"}]
  return $vertical$horizontal
}

# Add a buffer at each tap, fed by the trunk, and move every sink to its tap
set trunk [[$block findBTerm core_clk] getNet]
set tap_master [[ord::get_db] findMaster $trunk_tap_buffer]
set tap_nets {}
dict for {name tap} $taps {
  lassign $tap x y
  set buffer [odb::dbInst_create $block $tap_master clock_tap_$name]
  set net [odb::dbNet_create $block clock_tap_${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  dict set tap_nets $name $net
}
set moved [dict create nw 0 ne 0 sw 0 se 0]
foreach iterm [$trunk getITerms] {
  if {[string match clock_tap_* [[$iterm getInst] getName]]} {
    continue
  }
  set name [trunk_tap $taps $centre $iterm]
  $iterm disconnect
  $iterm connect [dict get $tap_nets $name]
  dict incr moved $name
}
puts "trunk: sinks on the taps $moved"
global_connect
legalize

# The trunk on M6 and M7 at double width and spacing
create_ndr -name trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.080 M7 0.080}
assign_ndr -ndr trunk -net core_clk

# Trees below each tap, and for cfg_clk, time_clk and every gated clock; the
# names go as one string, since the tree builder reads braces as part of a name
set tree_nets [lmap net [dict values $tap_nets] {$net getName}]
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName] [[[$block findBTerm time_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -repair_clock_nets -dont_use_dummy_load
