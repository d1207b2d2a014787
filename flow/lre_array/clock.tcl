# Top clock trees

source flow/lre_array/roots.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Taps at the four channel crossings around u_engine3, each with the engines that
# the specification gives it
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

# Tap of a register: the quadrant around the centre of u_engine3
proc trunk_tap {centre iterm} {
  set inst [$iterm getInst]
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

# Trunk: a buffer at the port in the south band, a second in the channel south of
# u_engine3, and from there the wire to the four tap buffers
set port [$block findBTerm core_clk]
set trunk [$port getNet]
set sinks [$trunk getITerms]
lassign [$port getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set band_y [expr {([$core yMin] + [$south_box yMin]) / 2}]
set port_net [clock_buffer clock_trunk_port $trunk_tap_buffer $pin_x $band_y $trunk]
set centre_net [clock_buffer clock_trunk_centre $trunk_tap_buffer $pin_x \
  [expr {[$centre yMin] - $half_y}] $port_net]

# Repeaters at equal steps along an L-shaped path through the channels, its first
# leg along x or y; returns the net at the path's end
proc clock_path {name x1 y1 x2 y2 first_axis input} {
  global trunk_tap_buffer clock_repeater_step_um
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [expr {$first_axis eq "x" ? [list $x2 $y1] : [list $x1 $y2]}] corner_x corner_y
  set first [expr {abs($corner_x - $x1) + abs($corner_y - $y1)}]
  set length [expr {$first + abs($x2 - $corner_x) + abs($y2 - $corner_y)}]
  set count [expr {int(ceil(double($length) / ($clock_repeater_step_um * $units))) - 1}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {double($length) * $index / ($count + 1)}]
    if {$distance <= $first} {
      set fraction [expr {$first ? $distance / $first : 0.0}]
      set x [expr {$x1 + ($corner_x - $x1) * $fraction}]
      set y [expr {$y1 + ($corner_y - $y1) * $fraction}]
    } else {
      set fraction [expr {($distance - $first) / ($length - $first)}]
      set x [expr {$corner_x + ($x2 - $corner_x) * $fraction}]
      set y [expr {$corner_y + ($y2 - $corner_y) * $fraction}]
    }
    set net [clock_buffer ${name}_$index $trunk_tap_buffer $x $y $net]
  }
  return $net
}

# Taps and engine drivers, with repeaters in the channels on the way. Unrepeated,
# the wires from the centre to the taps and on to the engines' pins took the pins
# to 254 to 560 ps at SS, and the roots of the top's registers were delayed to
# match them (top-cts-6, runs/top-route-3.rst)
set centre_x $pin_x
set centre_y [expr {[$centre yMin] - $half_y}]
set register_nets {}
dict for {name tap} $taps {
  lassign $tap x y engines
  set tap_input [clock_path clock_repeater_$name $centre_x $centre_y $x $y x $centre_net]
  set tap_net [clock_buffer clock_tap_$name $trunk_tap_buffer $x $y $tap_input]
  foreach engine $engines {
    # The driver stands 2 um outside the engine's edge at its clock pin, so that
    # the tap's wire, not the driver's, is the long one (709 ps of slew at the pin
    # with the driver at the tap, runs/top-cts-2.rst)
    set pin [[$block findInst $engine] findITerm core_clk]
    lassign [$pin getAvgXY] found engine_pin_x engine_pin_y
    set engine_box [[$block findInst $engine] getBBox]
    set driver_y [expr {[$engine_box yMax] + 2 * $units}]
    set index [string range $engine 8 end]
    set driver_input [clock_path clock_repeater_engine_$index $x $y $engine_pin_x $driver_y y $tap_net]
    set net [clock_buffer clock_engine_$index $engine_clock_buffer $engine_pin_x $driver_y $driver_input]
    $pin disconnect
    $pin connect $net
  }
  dict set tap_nets $name $tap_net
}

# Groups of nearby registers by k-means on their locations, about size registers
# a group, seeded from registers spread evenly in x
proc register_groups {iterms size} {
  set points [lmap iterm $iterms {lrange [[$iterm getInst] getLocation] 0 1}]
  set count [expr {max(1, int(ceil(double([llength $iterms]) / $size)))}]
  set by_x [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $by_x [expr {int(($index + 0.5) * [llength $by_x] / $count)}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach iterm $iterms point $points {
      lassign $point x y
      set best 0
      set best_distance {}
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list [list $iterm $x $y]]]
    }
    set centres [lmap group $members centre $centres {
      if {![llength $group]} {
        set centre
      } else {
        set sum_x 0
        set sum_y 0
        foreach member $group {
          lassign $member - x y
          incr sum_x $x
          incr sum_y $y
        }
        list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      }
    }]
  }
  set groups {}
  foreach group $members centre $centres {
    if {[llength $group]} {
      lappend groups [list $centre [lmap member $group {lindex $member 0}]]
    }
  }
  return $groups
}

# Each quadrant's registers in groups, each group under its own root at its centre,
# fed from the quadrant's tap. One root a quadrant spread its registers over 411 to
# 1,202 ps (runs/top-cts-2.rst): the west band's port registers alone span 500 um.
# The clock gates form groups of their own. Among a root's registers a gate's
# registers came about 300 ps after the rest, behind the gate and a tree of their
# own, and the root's balance to the mean left the core port registers at 751 to
# 1,059 ps, each gate's registers within 4 ps (runs/top-route-4.rst). Under roots of
# their own, the gates' registers and the other registers each come to the common
# arrival that the roots are balanced to.
set quadrant_sinks {}
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    dict lappend quadrant_sinks [list [trunk_tap $centre $iterm] $kind] $iterm
  }
}
set index_of {}
dict for {key members} $quadrant_sinks {
  lassign $key name kind
  set size [expr {$kind eq "gates" ? $gate_group_size : $register_group_size}]
  foreach group [register_groups $members $size] {
    lassign $group location group_iterms
    lassign $location x y
    dict incr index_of $name
    set root clock_registers_${name}_[expr {[dict get $index_of $name] - 1}]
    set net [clock_buffer $root $cts_root_buffer $x $y [dict get $tap_nets $name]]
    foreach iterm $group_iterms {
      $iterm disconnect
      $iterm connect $net
    }
    dict set register_nets $root $net
    puts "trunk: [llength $group_iterms] $kind under $root"
  }
}
global_connect
legalize

# The trunk and the engine branches on double width and spacing
create_ndr -name trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.080 M7 0.080}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|tap|engine|repeater)_} [$net getName]]} {
    assign_ndr -ndr trunk -net [$net getName]
  }
}

# Trees below each register root, and for cfg_clk, time_clk and every gated clock;
# the names go as one string, since the tree builder reads braces as part of a name
set tree_nets [lmap net [dict values $register_nets] {$net getName}]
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

# Buffer the long wires to registers that stand far from the rest of their group,
# such as port registers at the pins: the tree builder left 142 clock pins over
# 50 ps of slew at TT, up to 455 ps at the event port's flags (top-cts-16). The
# limit lies above the trunk's 70 um repeater step: at 60 um the repair put a buffer
# into every step of the trunk and the engine drivers, and the latest engine's
# registers came 181 ps later (top-cts-17). The repair cannot be kept off the trunk
# by dont_touch, which stops it with RSZ-3006
repair_clock_nets -max_wire_length $clock_max_wire_um

# ---------------------------------------------------------------------------
# Balance the roots. The engines' registers count from the engine's clock pin plus
# the insertion delay of its slow view; the top's registers, and cfg_clk's, which
# the specification times as synchronous to core_clk, count as their mean
# arrival. Every root is delayed by a chain of buffers ahead of it to the latest.
# The route stage balances them again on the global routes (rebalance.tcl).

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set ::clock_gate_delay_count 0
balance_gates $gate_balance_tolerance_ps 20.0
estimate_parasitics -placement
balance_roots 4 20.0 1 {} {estimate_parasitics -placement}

# Keep the trunk, drivers, roots and chains as they are through repair
set_dont_touch [get_cells -quiet {clock_* clone_*clock_registers_*}]
