# Port register clock balance

# Registers behind the data inputs and ahead of the outputs, as sta pins of
# their clock inputs; clock and constant inputs are left out
proc port_register_clock_pins {} {
  set sources {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input" && ![sta::is_clock_src $pin] && [sta::pin_case_logic_value $pin] ni {0 1}} {
      lappend sources $pin
    }
  }
  $pins finish
  set ports {}
  foreach inst [concat [get_fanout -from $sources -endpoints_only -only_cells -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set ports [get_full_name $inst] 1
  }
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $ports [get_full_name [$pin instance]]]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Delay the port registers that the tree clocks early. A delay cannot make the late
# ones earlier, so the target lies a tolerance below the 95th percentile of a clock's
# port registers. Each leaf net's registers more than a tolerance below the target get
# one chain of delay cells that brings their mean arrival to it. The tree builder
# balances sinks by cluster, not by role, and leaves clock-gated port registers, such
# as the engine's event outputs, 40 ps and more behind the rest.
proc balance_port_registers {delay_cell stage_delay tolerance} {
  set block [ord::get_db_block]
  set arrivals {}
  set leaves {}
  foreach pin [port_register_clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $clock $arrival
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [list $clock [[$iterm getNet] getName]] [list $iterm $arrival]
  }

  set chains 0
  set cells 0
  dict for {clock times} $arrivals {
    set sorted [lsort -real $times]
    set late [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    set target [expr {$late - $tolerance}]
    puts [format "port balance: %s, %d port registers, %.1f to %.1f ps, target %.1f ps" $clock \
      [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]

    # Chains for the leaves whose registers come early
    dict for {key members} $leaves {
      lassign $key leaf_clock net_name
      if {$leaf_clock ne $clock} {
        continue
      }
      set early {}
      set total 0.0
      foreach member $members {
        lassign $member iterm arrival
        if {$arrival < $target - $tolerance} {
          lappend early $iterm
          set total [expr {$total + $arrival}]
        }
      }
      if {![llength $early]} {
        continue
      }
      set count [expr {int(round(($target - $total / [llength $early]) / $stage_delay))}]
      if {$count < 1} {
        continue
      }

      # Chain at the registers' centroid
      set x 0
      set y 0
      foreach iterm $early {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set location [list [expr {$x / [llength $early] / 1000.0}] [expr {$y / [llength $early] / 1000.0}]]
      set loads [lmap iterm $early {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      incr chains
      for {set stage 0} {$stage < $count} {incr stage} {
        # The buffer and its net get different names: insert_buffer numbers both, and a
        # netlist in which a cell and a net share a name does not compile
        insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
          -buffer_name port_delay_${chains}_$stage -net_name port_clock_${chains}_$stage
        incr cells
      }
    }
  }
  puts "port balance: $chains chains, $cells delay cells"
}

# Clock gate on the way from the clock port to a register's clock pin, or an empty string
proc register_clock_gate {iterm} {
  set net [$iterm getNet]
  while {[set driver [scan_net_driver $net]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Delay the clock gates whose registers the tree clocks early. The tree builder roots
# a tree at every gate and does not balance it against the ungated registers, so a
# gated group can arrive 100 ps before them. Each gate whose registers' mean arrival
# lies more than a tolerance below the ungated registers' mean gets one chain of
# delay cells at its clock input.
proc balance_clock_gates {delay_cell stage_delay tolerance} {
  set ungated {}
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set gate [register_clock_gate [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      lappend ungated $arrival
    } else {
      dict lappend groups [$gate getName] $arrival
    }
  }
  set sum 0.0
  foreach arrival $ungated {
    set sum [expr {$sum + $arrival}]
  }
  set target [expr {$sum / [llength $ungated]}]
  puts [format "gate balance: %d ungated registers, mean %.1f ps; %d clock gates" \
    [llength $ungated] $target [dict size $groups]]

  set block [ord::get_db_block]
  set chains 0
  set cells 0
  dict for {name arrivals} $groups {
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    if {$mean > $target - $tolerance} {
      continue
    }
    set count [expr {int(round(($target - $mean) / $stage_delay))}]
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set load [sta::find_pin "$name/CLK"]
    incr chains
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $load] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name gate_delay_${chains}_$stage -net_name gate_clock_${chains}_$stage
      incr cells
    }
    puts [format "gate balance: %s, %d registers at mean %.1f ps, %d delay cells" $name [llength $arrivals] $mean $count]
  }
  puts "gate balance: $chains chains, $cells delay cells"
}

# Split each clock net whose flip-flops see a slow edge on the global routes: the
# slow ones get a buffer of their own at their centroid. Memories are left out,
# since a buffer at the centroid of two memories' clock pins came out 250 ps late
# and left their address inputs 252 ps short of hold.
proc split_slow_clock_nets {buffer_cell limit} {
  set slow {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      dict lappend slow [[$iterm getNet] getName] $pin
    }
  }
  # Legalize first, which moves no cell of a legal placement: insert_buffer then
  # finds the detailed placer ready, where on a fresh session it crashed (signal 8)
  if {[dict size $slow]} {
    legalize
  }
  set count 0
  dict for {net pins} $slow {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set location [list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]]
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name clock_split_$count -net_name clock_split_net_$count
    puts "clock split: $net, [llength $pins] registers over $limit ps"
  }
  puts "clock split: $count nets split"
}
