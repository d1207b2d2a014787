# Final layout check

# Run from the project's root: LEVEL=lre_array openroad -no_init -exit scripts/check_final.tcl
# FINAL_DB names another database, for example a damaged copy, SPEF its
# parasitics, FLOORPLAN_DB another engine floorplan, and CORNER (ss, tt or ff)
# the corner of the clock check, ss unless set.
source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/lib/balance.tcl
source flow/$::env(LEVEL)/setup.tcl
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/6_final.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/lre_engine/2_floorplan.odb"}]
foreach file [concat $final_db [expr {$design eq "lre_engine" ? $floorplan_db : ""}]] {
  if {![file exists $file]} {
    error "check_final: $file is missing"
  }
}
set failures 0

# Report one check
proc verdict {name ok detail} {
  puts "check_final: $name [expr {$ok ? "ok" : "FAILED"}]: $detail"
  incr ::failures [expr {!$ok}]
}

# Run one check; one that stops on an error fails
proc check {name script} {
  puts "check_final: checking $name"
  if {[catch {uplevel #0 $script} error]} {
    verdict $name 0 "not computed: $error"
  }
}

proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

read_db $final_db
set block [ord::get_db_block]

# Threshold flavors of the standard cells, without taps, fill and macros
check slvt {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      incr slvt [string match *_SL [$master getName]]
    }
  }
  set share [expr {double($slvt) / $cells}]
  verdict slvt [expr {$share <= 0.35}] \
    [format "%d of %d cells SLVT, %.1f%% against the specification's 35%%" $slvt $cells [expr {100 * $share}]]
}

# Clock arrival at the port registers, at one corner with the clocks as built
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
check clock {
  foreach file [concat [kit_cell_liberty [string toupper $corner] {LVT RVT SLVT}] [kit_macro_liberty $macro_masters]] {
    read_liberty $file
  }
  # A hardened block's clock pin counts with the mean clock arrival at the block's
  # port registers, which its views stage writes, so that they are compared with
  # the top's own. ENGINE_PORT_CLOCK names another file, for example a damaged copy
  set block_insertion {}
  foreach view $block_views {
    set role [dict get $corner_roles $corner]
    read_liberty build/$view/views/${view}_$role.lib
    set file build/$view/views/${view}_${role}_port_clock.txt
    if {$view eq "lre_engine" && [info exists ::env(ENGINE_PORT_CLOCK)]} {
      set file $::env(ENGINE_PORT_CLOCK)
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^mean ([0-9.]+)$} $text -> delay]} {
      error "no mean arrival in $file"
    }
    dict set block_insertion $view $delay
  }
  set ::clock_tree_built 1
  read_constraints
  set_wire_parasitics
  set routed [llength [lmap net [$block getNets] {if {[$net getWire] eq "NULL"} continue; set net}]]
  if {[info exists ::env(SPEF)]} {
    set parasitics "read from $::env(SPEF)"
    read_spef $::env(SPEF)
  } elseif {$routed} {
    set parasitics "extracted by the kit's rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    # Read the extraction back through a SPEF: extract_parasitics alone leaves the
    # timer with no wire capacitance, which put the engine's port registers 150 ps
    # early and 71.9 ps apart instead of 36.8 (runs/engine-route-5.rst)
    set spef_file [file join [file dirname $final_db] check_final_[pid].spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
  } else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # Midway between early and late arrival at the port registers, in ps, per clock
  set arrivals {}
  set block_pins 0
  foreach pin [port_register_clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set late 0.0
    set early 0.0
    if {[$master isBlock]} {
      set view [$master getName]
      if {![dict exists $block_insertion $view]} {
        error "no view read for the block [$master getName]"
      }
      set late [dict get $block_insertion $view]
      set early $late
      incr block_pins
    }
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] \
        [expr {([get_property $pin arrival_max_rise] + $late + [get_property $pin arrival_min_rise] + $early) / 2.0}]
    }
  }
  if {$block_pins} {
    puts "check_final: $block_pins block clock pins counted with their port registers' arrival ($block_insertion ps)"
  }
  set limit [expr {[info exists port_skew_limit_ps] ? $port_skew_limit_ps : 60.0}]
  set origin [expr {[info exists port_skew_limit_ps] ? "port_skew_limit_ps of $design" : "default"}]
  puts "check_final: clock at $corner, parasitics $parasitics, skew limit $limit ps ($origin)"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $arrivals $clock]} {
      verdict clock/$clock 0 "no port register found"
      continue
    }
    set times [dict get $arrivals $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    verdict clock/$clock [expr {$high - $low <= $limit}] \
      [format "%d port registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps against %.1f" [llength $times] \
        $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}] $limit]
  }
}

# Top: nothing in the keep-out, the largest hard placement blockage on the north edge
if {$design eq "lre_array"} {
  check keepout {
    set keepout {}
    set keepout_area 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMax] == [[$block getDieArea] yMax] && ![$blockage isSoft]
          && [$box getDX] * [$box getDY] > $keepout_area} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set keepout_area [expr {[$box getDX] * [$box getDY]}]
      }
    }
    if {$keepout eq ""} {
      error "no hard placement blockage touches the north edge"
    }
    lassign $keepout x1 y1 x2 y2

    # Layers that its routing blockages cover
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }

    # Instances, rows, and signal wires and vias on any layer
    set intruders [lmap object [concat [$block getInsts] [$block getRows]] {
      if {![overlaps [$object getBBox] $keepout]} continue
      $object getName
    }]
    set signal {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    foreach net [$block getNets] {
      if {[$net getWire] eq "NULL"} {
        continue
      }
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          if {[overlaps [$shape cget -shape] $keepout]} {
            dict set signal [$net getName] 1
          }
        }
      }
    }

    # Supply wires and vias on the blocked layers; the supply mesh above them may pass
    set supply {}
    set above 0
    foreach net [$block getNets] {
      foreach box [concat {*}[lmap swire [$net getSWires] {$swire getWires}]] {
        if {![overlaps $box $keepout]} {
          continue
        }
        set layers [list [$box getTechLayer]]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        }
        set layers [lmap layer $layers {$layer getName}]
        if {[llength [lmap layer $layers {if {$layer ni $blocked} continue; set layer}]]} {
          dict incr supply "[$net getName] [join $layers -]"
        } else {
          incr above
        }
      }
    }
    verdict keepout [expr {[llength $blocked] && ![llength $intruders] && ![dict size $signal] && ![dict size $supply]}] \
      [format "%d instances or rows %s, %d signal nets %s, supply shapes {%s} on the blocked layers %s, %d above them" \
        [llength $intruders] [lrange $intruders 0 4] [dict size $signal] [lrange [dict keys $signal] 0 4] \
        $supply $blocked $above]
  }

  # Channels between the engines, west to east and south to north
  check channels {
    set engines [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "lre_engine"} continue
      list [$inst getName] [$inst getBBox]
    }]]
    if {[llength $engines] != 8} {
      error "[llength $engines] engines, not 8"
    }
    lassign [lmap entry $engines {lindex $entry 1}] e0 e1 e2 e3 e4 e5 e6 e7
    set widths [lmap gap [list [expr {[$e3 xMin] - [$e2 xMax]}] [expr {[$e4 xMin] - [$e3 xMax]}] \
        [expr {[$e2 yMin] - [$e5 yMax]}] [expr {[$e0 yMin] - [$e2 yMax]}]] {
      expr {double($gap) / [$block getDbUnitsPerMicron]}
    }]
    verdict channels [expr {[tcl::mathfunc::max {*}$widths] <= 12.0}] \
      "channel widths [lmap width $widths {format %.3f $width}] um, at most 12"
  }
}

# Engine: starting utilization of standard cells and macros over the core, as
# the floorplan check takes it
if {$design eq "lre_engine"} {
  check utilization {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_db
    set start_block [[$floorplan getChip] getBlock]
    set area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ni {CORE_WELLTAP ENDCAP} && ![string match TAPCELL* [$master getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set core [$start_block getCoreArea]
    set start [expr {$area / (double([$core dx]) * [$core dy])}]
    verdict utilization [expr {abs($start - 0.54) <= 0.01}] \
      [format "starting %.3f against the specification's 0.54 +- 0.01, from %s" $start $floorplan_db]
  }
}

if {$failures} {
  puts "check_final: $design FAILED $failures checks"
  exit 1
}
puts "check_final: $design passed"
