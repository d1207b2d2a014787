# Clock roots and hold on the global routes

source flow/lre_array/roots.tcl

# The tree stage balances the roots on wires estimated from placement. On the
# routed top-route-2, two roots of one quadrant then arrived 400 ps apart: a copy of
# a root stood 175 um from its tap, and legalization had spread its chain of delay
# cells over 40 um of a full band. Measure again on the global routes, lengthen or
# shorten the chains, and route the changed nets again.
balance_roots 3 19.0 0 {global_route -start_incremental} {
  legalize
  global_route -end_incremental -allow_congestion {*}$grt_options
  estimate_parasitics -global_routing
}
report_stage 5_grt_balanced

# Mend hold on the global routes with delay cells at the failing inputs. The tree
# stage repairs hold on wires estimated from placement, and on the global routes the
# clock arrivals move: on top-cts-7, 1,178 inputs were under the margin, down to
# -118.7 ps. repair_timing -hold on the global routes had not ended its first pass
# after 21 minutes, and on the placement estimates it left the global routes' worst
# miss as it was. Each input gets the delay cells that its miss needs, as far as its
# functional setup slack at SS allows, in rounds with an incremental route between.
proc mend_hold {cell ff_delay ss_delay margin rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  for {set round 0} {$round < $rounds} {incr round} {
    set setup {}
    foreach pin [sta::endpoints] {
      dict set setup [get_full_name $pin] [get_property $pin slack_max]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    set misses {}
    foreach pin [sta::endpoints] {
      set slack [get_property $pin slack_min]
      if {$slack < $margin} {
        lappend misses [list [get_full_name $pin] $slack]
      }
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set worst [tcl::mathfunc::min 0 {*}[lmap miss $misses {lindex $miss 1}]]
    puts [format "hold mend round %d: %d inputs under %.0f ps, worst %.1f ps" $round [llength $misses] $margin $worst]
    if {![llength $misses]} {
      break
    }
    global_route -start_incremental
    set cells 0
    set held 0
    foreach miss $misses {
      lassign $miss name slack
      if {[string first / $name] < 0} {
        incr held
        continue
      }
      set count [expr {int(ceil(($margin - $slack) / $ff_delay))}]
      # Leave the engines' inputs, whose model reads the setup slack differently, and
      # any input without a finite setup slack: a first trial put cells on
      # u_engine5/sent_valid and lost 488 ps of setup there
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      set inst [$iterm getInst]
      set room_ps [expr {[dict exists $setup $name] ? [dict get $setup $name] : 1e30}]
      if {[[$inst getMaster] isBlock] || $room_ps > 10000.0} {
        incr held
        continue
      }
      set room [expr {int(floor(($room_ps - $margin) / $ss_delay))}]
      set count [expr {min($count, $room)}]
      if {$count <= 0} {
        incr held
        continue
      }
      lassign [$inst getLocation] x y
      set net [$iterm getNet]
      for {set index 0} {$index < $count} {incr index} {
        set name_base hold_[incr ::hold_cell_count]
        set delay [odb::dbInst_create $block $master $name_base]
        set output [odb::dbNet_create $block ${name_base}_net]
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $output
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net $output
        incr cells
      }
      $iterm disconnect
      $iterm connect $net
    }
    global_connect
    legalize
    global_route -end_incremental -allow_congestion {*}$::grt_options
    estimate_parasitics -global_routing
    puts "hold mend round $round: $cells delay cells, $held inputs without setup room"
  }
}

set ::hold_cell_count 0
mend_hold HB4xp67_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]] 30.0 60.0 $hold_margin 2
report_stage 5_grt_hold
