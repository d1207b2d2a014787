# Top clock roots and their balance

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

# Insertion delay from the engine's clock pin to its port registers at the slow
# corner, as the engine's views stage measured it on its final layout
proc engine_insertion_delay {} {
  set file build/lre_engine/views/lre_engine_slow_port_clock.txt
  if {![file exists $file]} {
    error "clock balance: $file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^mean ([0-9.]+)$} $text -> delay]} {
    error "clock balance: no mean arrival in $file"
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

# Roots as {kind name engine-pin}: the engine drivers, every register root with any
# copy that repair of the clock nets made of one (clone_1_clock_registers_sw in the
# second tree run, which then stood ahead of the chain), and cfg_clk's port
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_engine_([0-9]+)$} $name -> index]} {
      lappend roots [list engine $name [[$block findInst u_engine$index] findITerm core_clk]]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(clone_[0-9]+_)*clock_registers_(nw|ne|sw|se)_[0-9]+$} [$inst getName]]} {
      lappend roots [list registers [$inst getName] {}]
    }
  }
  lappend roots [list port cfg_clk {}]
  return $roots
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

# Delay cells that stand ahead of a root, nearest the root last, and the loads that
# the chain drives: the root buffer's input, or the port's loads behind the chain
proc root_chain {root} {
  lassign $root kind name
  set block [ord::get_db_block]
  set chain {}
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match clock_delay_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set cell [[lindex $loads 0] getInst]
      lappend chain $cell
      set net [[$cell findITerm Y] getNet]
    }
    return [list $chain $loads]
  }
  set load [[$block findInst $name] findITerm A]
  set net [$load getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $chain [list $load]]
}

# Put count delay cells ahead of a root, next to it or at a clock port
proc delay_root {root count} {
  global clock_delay_cell
  lassign $root kind name
  set block [ord::get_db_block]
  lassign [root_chain $root] chain loads
  if {$kind eq "port"} {
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set y [expr {max($y, [$core yMin] + 2000)}]
  } else {
    lassign [[$block findInst $name] getLocation] x y
  }
  set net [[lindex $loads 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer clock_delay_[incr ::clock_delay_count] $clock_delay_cell $x $y $net]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Take the count delay cells nearest a root out of its chain
proc shorten_root {root count} {
  set block [ord::get_db_block]
  lassign [root_chain $root] chain loads
  set count [expr {min($count, [llength $chain])}]
  set keep [expr {[llength $chain] - $count}]
  set source [[[lindex $chain $keep] findITerm A] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $source
  }
  foreach cell [lrange $chain $keep end] {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

# Set or clear dont_touch on the trunk, drivers, roots and chains; the database
# refuses to connect a held cell's pins (ODB-0370)
proc hold_clock_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_|clone_[0-9]+_clock_registers_)} [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
}

# Bring every root to a common arrival by delay cells ahead of it, in rounds. Each
# round measures the arrivals, evaluates begin, lengthens or shortens the chains and
# evaluates update, which must leave the parasitics current. The target is the
# latest arrival that every root reaches with its chain at most emptied. A first
# round with a guessed stage delay falls short on purpose; later rounds correct from
# the delay that the stages gave.
proc balance_roots {rounds stage_delay guessed begin update} {
  if {![info exists ::clock_delay_count]} {
    set ::clock_delay_count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clock_delay_([0-9]+)$} [$inst getName] -> index]} {
        set ::clock_delay_count [expr {max($::clock_delay_count, $index)}]
      }
    }
  }
  set insertion [engine_insertion_delay]
  set roots [clock_roots]
  set arrivals [lmap root $roots {root_arrival $root $insertion}]
  for {set round 0} {$round < $rounds} {incr round} {
    set bias [expr {$round == 0 && $guessed ? 0.0 : 0.5}]
    set target 0.0
    foreach root $roots arrival $arrivals {
      set reach [expr {$arrival - [llength [lindex [root_chain $root] 0]] * $stage_delay}]
      set target [expr {max($target, $reach)}]
    }
    set counts {}
    foreach root $roots arrival $arrivals {
      set steps [expr {($target - $arrival) / $stage_delay}]
      set count [expr {$steps >= 0 ? int(floor($steps + $bias)) : -int(floor(-$steps + $bias))}]
      puts [format "clock balance round %d: %-30s %7.1f ps, target %7.1f ps, %+d stages" \
        $round [lindex $root 1] $arrival $target $count]
      lappend counts $count
    }
    if {[tcl::mathfunc::max {*}[lmap count $counts {expr {abs($count)}}]] == 0} {
      break
    }
    uplevel #0 $begin
    hold_clock_cells 0
    foreach root $roots count $counts {
      if {$count > 0} {
        delay_root $root $count
      } elseif {$count < 0} {
        shorten_root $root [expr {-$count}]
      }
    }
    hold_clock_cells 1
    uplevel #0 $update
    set before $arrivals
    set arrivals [lmap root $roots {root_arrival $root $insertion}]
    set moved 0.0
    set stages 0
    foreach old $before new $arrivals count $counts {
      if {$count != 0} {
        set moved [expr {$moved + abs($new - $old)}]
        incr stages [expr {abs($count)}]
      }
    }
    set stage_delay [expr {$moved / $stages}]
    puts [format "clock balance: %.1f ps a stage" $stage_delay]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "clock balance: roots within %.1f ps, %d delay cells" $spread \
    [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {^clock_delay_}]]]
}

# Root buffer above a clock pin, through the tree's buffers and inverters
proc root_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(clone_[0-9]+_)*clock_registers_} [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Level the clock gates under each root: the tree builder gives each gate's registers
# a tree of their own, and under one root they came 880 to 1,160 ps, each gate's within
# 4 ps (runs/top-route-4.rst). Each gate whose registers' mean arrival lies more than
# the tolerance below the latest gate of its root gets a chain of delay cells ahead of
# its clock pin. The roots are balanced afterwards.
proc balance_gates {tolerance stage_delay} {
  global clock_delay_cell
  set block [ord::get_db_block]
  set by_root {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set root [root_above $clock_pin]
    if {$root eq ""} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [get_property [sta_pin $sink] arrival_max_rise]}]
    }
    dict lappend by_root $root [list $inst [expr {$total / [llength $sinks]}]]
  }
  set chains 0
  set cells 0
  dict for {root gates} $by_root {
    set latest [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 1}]]
    foreach gate $gates {
      lassign $gate inst arrival
      if {$arrival >= $latest - $tolerance} {
        continue
      }
      set count [expr {int(round(($latest - $arrival) / $stage_delay))}]
      if {$count < 1} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      lassign [$inst getLocation] x y
      $clock_pin disconnect
      for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer clock_gate_delay_[incr ::clock_gate_delay_count] $clock_delay_cell $x $y $net]
        incr cells
      }
      $clock_pin connect $net
      incr chains
    }
  }
  puts "gate balance: [dict size $by_root] roots, $chains gates delayed, $cells delay cells"
}
