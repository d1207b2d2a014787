# Scan chain stitching

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that reaches a net through clock gates, buffers and inverters
proc scan_clock_port {net} {
  set start [$net getName]
  while {[set driver [scan_net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(ICGx|BUFx|INVx|HB|CKINV)} [[$inst getMaster] getName] -> kind]} {
      error "scan stitch: clock net $start is driven by [$inst getName]"
    }
    set net [[$inst findITerm [expr {$kind eq "ICGx" ? "CLK" : "A"}]] getNet]
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "scan stitch: clock net $start reaches no clock port"
}

# Whether a flop's clock passes a clock gate on its way from the port
proc scan_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [scan_net_driver $net]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    set net [[$cell findITerm [expr {[$cell findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
  }
  return 0
}

# Net behind a run of buffers, and the input pin that ends the run
proc scan_source {net load} {
  while {[set driver [scan_net_driver $net]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return [list $net $load]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return [$bterm getNet]
}

proc scan_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Order flops by nearest neighbour, on a grid of 5 um buckets
proc scan_order {insts x y} {
  set size [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set grid {}
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    dict lappend grid [expr {$ix / $size}],[expr {$iy / $size}] $inst
  }
  set order {}
  foreach _ $insts {
    set best {}
    set cx [expr {$x / $size}]
    set cy [expr {$y / $size}]
    for {set ring 0} {$best eq "" || ($ring - 1) * $size <= $best_distance} {incr ring} {

      # Visit the buckets on the square ring around the last flop
      for {set i [expr {$cx - $ring}]} {$i <= $cx + $ring} {incr i} {
        set step [expr {abs($i - $cx) == $ring ? 1 : 2 * $ring}]
        for {set j [expr {$cy - $ring}]} {$j <= $cy + $ring} {incr j $step} {
          if {![dict exists $grid $i,$j]} {
            continue
          }
          foreach inst [dict get $grid $i,$j] {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              lassign [list $inst $distance $i,$j] best best_distance best_key
            }
          }
        }
      }
    }
    set bucket [dict get $grid $best_key]
    dict set grid $best_key [lreplace $bucket [set index [lsearch -exact $bucket $best]] $index]
    lappend order $best
    lassign [$best getLocation] x y
  }
  return $order
}

# Order flops leaf by leaf of the built clock tree: flops on one leaf net arrive
# together, so a shift hop within a leaf needs no hold buffer, while one between
# leaves meets their skew. The next leaf is the one with the flop nearest the
# last; within a leaf, by nearest neighbour
proc scan_order_by_leaf {insts x y} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set order {}
  while {[dict size $groups]} {
    set best {}
    dict for {net members} $groups {
      foreach inst $members {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          lassign [list $net $distance] best best_distance
        }
      }
    }
    set part [scan_order [dict get $groups $best] $x $y]
    lappend order {*}$part
    lassign [[lindex $part end] getLocation] x y
    dict unset groups $best
  }
  return $order
}

# Stitch every scan flop of the level into its chains, and write the order.
# Run once the clock tree is built, so that the order follows its leaves
proc stitch_scan_chains {order_file} {
  set block [ord::get_db_block]
  set level [$block getName]
  set domains [dict get {
    lre_engine {core_clk {0 1 2 3}}
    lre_array {core_clk {32 33 36} cfg_clk 34 time_clk 35}
  } $level]

  # Group the flops by clock port
  set clock_nets {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend clock_nets [[$inst findITerm CLK] getNet] $inst
    }
  }
  set groups {}
  dict for {net insts} $clock_nets {
    dict lappend groups [scan_clock_port $net] {*}$insts
  }
  if {[lsort [dict keys $groups]] ne [lsort [dict keys $domains]]} {
    error "scan stitch: flops on [dict keys $groups], chains on [dict keys $domains]"
  }

  # Check the engine chains that the top passes through
  for {set index 0} {$level eq "lre_array" && $index < 32} {incr index} {
    set engine [$block findInst u_engine[expr {$index / 4}]]
    set pin "\[[expr {$index % 4}]\]"
    set input [lindex [scan_source [[$engine findITerm scan_in$pin] getNet] {}] 0]
    set output [scan_net_driver [lindex [scan_source [scan_port_net $block scan_out\[$index\]] {}] 0]]
    if {[$block findBTerm scan_in\[$index\]] ni [$input getBTerms] || $output ne [$engine findITerm scan_out$pin]} {
      error "scan stitch: chain $index does not pass straight through [$engine getName]"
    }
  }

  set channel [open $order_file w]
  dict for {domain chains} $domains {
    scan_port_net $block scan_in\[[lindex $chains 0]\]
    set box [[$block findBTerm scan_in\[[lindex $chains 0]\]] getBBox]
    set order [scan_order_by_leaf [dict get $groups $domain] [$box xMin] [$box yMin]]

    # Cut the order into balanced chains
    set total [llength $order]
    set count [llength $chains]
    foreach index $chains {
      set size [expr {$total / $count + ([lsearch $chains $index] < $total % $count)}]
      set chain [lrange $order 0 $size-1]
      set order [lrange $order $size end]

      # Begin and end the chain on flops of the ungated tree, the nearest ones in
      # from each end. The first and last flops sit on the scan ports, so they count
      # among the port registers, and gated ones there came out 30 to 45 ps from the
      # rest (runs/engine-route-5.rst)
      set gated [lmap inst $chain {scan_gated $inst}]
      set first [lsearch -exact $gated 0]
      if {$first > 0} {
        set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
        set gated [linsert [lreplace $gated $first $first] 0 0]
      }
      set last [lsearch -exact [lreverse $gated] 0]
      if {$last > 0} {
        set index_last [expr {[llength $chain] - 1 - $last}]
        set chain [concat [lreplace $chain $index_last $index_last] [list [lindex $chain $index_last]]]
      }

      # Move synchronizer first stages off the end; their output must not reach a port
      for {set moved 0} {[string match *sync*.stage1* [[lindex $chain end] getName]] && $moved < $size} {incr moved} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }
      if {$size > 2500 || $size == 0 || $moved == $size} {
        error "scan stitch: chain $index of $domain cannot hold $size flops"
      }

      # Link scan input, each flop's QN and the next SI
      set net [scan_port_net $block scan_in\[$index\]]
      set position 0
      foreach inst $chain {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        puts $channel "$index $position [scan_name $inst]"
        incr position
      }

      # Replace the constant behind the scan output and its port buffers
      set bterm [$block findBTerm scan_out\[$index\]]
      lassign [scan_source [scan_port_net $block scan_out\[$index\]] $bterm] tie_net load
      set tie [scan_net_driver $tie_net]
      if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$index\] is not tied"
      }
      $load disconnect
      $load connect $net
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
      }
      puts "scan chain $index: $domain, $size flops, first [scan_name [lindex $chain 0]], last [scan_name [lindex $chain end]]"
    }
  }
  close $channel
}
