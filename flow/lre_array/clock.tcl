# Top clock trees

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A clock buffer centred at x, y (database units), fed by a net; returns its output net
proc clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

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

set clock_roots {}
set register_nets {}
dict for {name tap} $taps {
  lassign $tap x y engines
  set tap_net [clock_buffer clock_tap_$name $trunk_tap_buffer $x $y $centre_net]
  foreach engine $engines {
    # The driver stands 2 um outside the engine's edge at its clock pin, so that
    # the tap's wire, not the driver's, is the long one (709 ps of slew at the pin
    # with the driver at the tap, runs/top-cts-2.rst)
    set pin [[$block findInst $engine] findITerm core_clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set engine_box [[$block findInst $engine] getBBox]
    set net [clock_buffer clock_engine_[string range $engine 8 end] $engine_clock_buffer $pin_x \
      [expr {[$engine_box yMax] + 2 * $units}] $tap_net]
    $pin disconnect
    $pin connect $net
    lappend clock_roots clock_engine_[string range $engine 8 end] $pin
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
set quadrant_sinks {}
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend quadrant_sinks [trunk_tap $centre $iterm] $iterm
  }
}
dict for {name members} $quadrant_sinks {
  set index 0
  foreach group [register_groups $members $register_group_size] {
    lassign $group location group_iterms
    lassign $location x y
    set root clock_registers_${name}_$index
    set net [clock_buffer $root $cts_root_buffer $x $y [dict get $tap_nets $name]]
    foreach iterm $group_iterms {
      $iterm disconnect
      $iterm connect $net
    }
    dict set register_nets $root $net
    lappend clock_roots $root {}
    puts "trunk: [llength $group_iterms] registers under $root"
    incr index
  }
}
global_connect
legalize

# The trunk and the engine branches on double width and spacing
create_ndr -name trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.080 M7 0.080}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|tap|engine)_} [$net getName]]} {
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

# ---------------------------------------------------------------------------
# Balance the roots. The engines' registers count from the engine's clock pin plus
# the insertion delay of its slow view; the top's registers, and cfg_clk's, which
# the specification times as synchronous to core_clk, count as their mean
# arrival. Every root is delayed by a chain of buffers ahead of it to the latest.

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Insertion delay from the engine's clock pin to its registers in its slow view
proc engine_insertion_delay {} {
  set channel [open build/lre_engine/views/lre_engine_slow.lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "clock balance: no max_clock_tree_path in the engine's slow view"
  }
  return $delay
}

# Clock pins of the registers and memories behind a net, through buffers,
# inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock balance: no timing pin for [[$iterm getInst] getName]"
  }
  return $pin
}

# Arrival of a root's registers at the slow corner, in ps
proc root_arrival {root insertion} {
  lassign $root kind name pin
  if {$kind eq "engine"} {
    return [expr {[get_property [sta_pin $pin] arrival_max_rise] + $insertion}]
  }
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[[$block findInst $name] findITerm Y] getNet]
  }
  set total 0.0
  set count 0
  foreach iterm [clock_sinks $net] {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no registers behind $name"
  }
  return [expr {$total / $count}]
}

# Put count buffers ahead of a root: ahead of its buffer, or between a clock port
# and its loads
proc delay_root {root count} {
  global clock_delay_cell
  lassign $root kind name
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set input [[$block findBTerm $name] getNet]
    set loads {}
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set y [expr {max($y, [$core yMin] + 2000)}]
  } else {
    set load [[$block findInst $name] findITerm A]
    set input [$load getNet]
    set loads [list $load]
    lassign [[$block findInst $name] getLocation] x y
  }
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer clock_delay_[incr ::clock_delay_count] $clock_delay_cell $x $y $net]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

set insertion [engine_insertion_delay]
# Roots: the engine drivers, and every register root, with any copy that repair of
# the clock nets made of one (clone_1_clock_registers_sw in the second run, which then
# stood ahead of the chain)
set roots {}
foreach {name pin} $clock_roots {
  if {$pin ne ""} {
    lappend roots [list engine $name $pin]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(clone_[0-9]+_)*clock_registers_(nw|ne|sw|se)_[0-9]+$} [$inst getName]]} {
    lappend roots [list registers [$inst getName] {}]
  }
}
lappend roots [list port cfg_clk {}]

# Rounds: chains from a first guess of one stage's delay, set high so that the
# first round falls short, then corrections from the delay that the stages gave
set ::clock_delay_count 0
set stage_delay 20.0
set arrivals [lmap root $roots {root_arrival $root $insertion}]
for {set round 0} {$round < 4} {incr round} {
  set target [tcl::mathfunc::max {*}$arrivals]
  set counts {}
  foreach root $roots arrival $arrivals {
    set count [expr {int(floor(($target - $arrival) / $stage_delay + ($round ? 0.5 : 0.0)))}]
    puts [format "clock balance round %d: %-22s %7.1f ps, target %7.1f ps, %d stages" \
      $round [lindex $root 1] $arrival $target $count]
    if {$count > 0} {
      delay_root $root $count
    }
    lappend counts $count
  }
  if {[tcl::mathfunc::max {*}$counts] == 0} {
    break
  }
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [lmap root $roots {root_arrival $root $insertion}]
  set added 0.0
  set stages 0
  foreach old $before new $arrivals count $counts {
    if {$count > 0} {
      set added [expr {$added + $new - $old}]
      incr stages $count
    }
  }
  set stage_delay [expr {$added / $stages}]
  puts [format "clock balance: %.1f ps a stage" $stage_delay]
}
puts "clock balance: $::clock_delay_count delay buffers"

# Keep the trunk, drivers, roots and chains as they are through repair
set_dont_touch [get_cells -quiet {clock_* clone_*clock_registers_*}]
