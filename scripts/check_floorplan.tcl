# Floorplan and scan check

# Run from the project's root: LEVEL=lre_engine openroad -no_init -exit scripts/check_floorplan.tcl
# PLACED_DB names another placed database, for example a damaged copy.
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set placed_db $build_dir/4_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
foreach file [list $build_dir/2_floorplan.odb $placed_db] {
  if {![file exists $file]} {
    error "check_floorplan: $file is missing"
  }
}
set failures 0

# Report one check
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: $name ok: $detail"
  } else {
    puts "check_floorplan: $name FAILED: $detail"
    incr failures
  }
}

# Report a check whose miss may stand on a row of signoff/pending; a row with
# nothing failing under it is a failure, so that it is removed
set open_rows {}
proc pending_verdict {name row ok detail} {
  global failures open_rows
  set listed 0
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[lindex [split $line] 0] eq $row} {
      set listed 1
    }
  }
  close $file
  if {$ok && $listed} {
    puts "check_floorplan: $name FAILED: $detail; nothing fails under the pending row $row: remove the row"
    incr failures
  } elseif {$ok} {
    puts "check_floorplan: $name ok: $detail"
  } elseif {$listed} {
    puts "check_floorplan: $name OPEN on the pending row $row: $detail"
    lappend open_rows $row
  } else {
    puts "check_floorplan: $name FAILED: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Utilization of standard cells and macros over the core
proc utilization {block} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP} && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# Starting utilization, from the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set start [utilization [[$floorplan_db getChip] getBlock]]
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed [utilization $block]
# The engine's outline is pinned with its pins, so a larger netlist raises the
# starting utilization inside it
if {$design eq "lre_engine"} {
  set frozen_core {162.432 151.200}
  set core_um [list [format %.3f [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]] \
    [format %.3f [expr {double([$core dy]) / [$block getDbUnitsPerMicron]}]]]
  verdict outline [expr {$core_um eq $frozen_core}] "core [join $core_um { x }] um, frozen [join $frozen_core { x }] um"
  pending_verdict utilization engine_utilization \
    [expr {abs($start - 0.54) <= 0.01 && $target_utilization == 0.54}] \
    [format "starting %.3f against the specification's 0.54 +- 0.01, placed %.3f" $start $placed]
} else {
  verdict utilization [expr {$placed < 0.85}] [format "starting %.3f, placed %.3f" $start $placed]
}

# Routing layers of the flow's settings and of the database
set tech [ord::get_db_tech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set expected [dict get {lre_engine {M2 M5} lre_array {M1 M7}} $design]
verdict routing_layers [expr {[list $low $high] eq $expected && $signal_layers eq $expected}] \
  "database $low-$high, flow $signal_layers, specification [join $expected -]"

# Pin side of every port: the edge it sits on, and its layer
proc port_side {bterm} {
  global die
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} { return [list north $layer] }
  if {[$box yMin] == [$die yMin]} { return [list south $layer] }
  if {[$box xMin] == [$die xMin]} { return [list west $layer] }
  if {[$box xMax] == [$die xMax]} { return [list east $layer] }
  return [list inside $layer]
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  lassign [port_side $bterm] side layer
  if {$design eq "lre_engine"} {
    set wanted [list north $pin_layer]
  } elseif {[string match ack_* $name] || [string match sent_* $name]} {
    set wanted [list west $layer]
  } elseif {[string match evt_* $name]} {
    set wanted [list east $layer]
  } else {
    set wanted [list south $layer]
  }
  if {[list $side $layer] ne $wanted} {
    lappend misplaced "$name on $side $layer, not $wanted"
  }
}
verdict pin_sides [expr {$ports > 0 && [llength $misplaced] == 0}] \
  "$ports ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Macros: every pin edge faces at least 10 um of core with no other macro in it
proc pin_edge_gap {macro others} {
  global core
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation eq "R0"} {
    set front [list [expr {[$box xMin] - 10000}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$orientation eq "MY"} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + 10000}] [$box yMax]]
  } else {
    return "orientation $orientation turns the M4 pins off their tracks"
  }
  lassign $front x1 y1 x2 y2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    return "pins face the die edge"
  }
  foreach other $others {
    set obox [$other getBBox]
    if {$other ne $macro && [$obox xMin] < $x2 && $x1 < [$obox xMax] && [$obox yMin] < $y2 && $y1 < [$obox yMax]} {
      return "pins face [$other getName] within 10 um"
    }
  }
  return ""
}
if {$design eq "lre_engine"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  set west 0
  set east 0
  foreach macro $macros {
    set fault [pin_edge_gap $macro $macros]
    if {$fault ne ""} {
      lappend faults "[$macro getName]: $fault"
    }
    set box [$macro getBBox]
    if {[string match *u_ring.* [$macro getName]]} {
      # A bank on an edge lies within the track grid (0.432 um) of the core's edge
      if {[$box xMin] - [$core xMin] < 432 && [$macro getOrient] eq "MY"} { incr west }
      if {[$core xMax] - [$box xMax] < 432 && [$macro getOrient] eq "R0"} { incr east }
    }
  }
  verdict macros [expr {[llength $macros] == 10 && $west == 3 && $east == 3 && [llength $faults] == 0}] \
    "[llength $macros] memories, $west banks on the west edge and $east on the east edge facing in, [join $faults {; }]"
}

# Top: engines in their slots, channels, and the keep-out
if {$design eq "lre_array"} {
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lre_engine"} {
      lappend engines [list [$inst getName] $inst]
    }
  }
  set engines [lsort -dictionary -index 0 $engines]
  set boxes {}
  set orientations {}
  foreach entry $engines {
    lappend boxes [[lindex $entry 1] getBBox]
    lappend orientations [[lindex $entry 1] getOrient]
  }
  set order_ok [expr {[llength $engines] == 8}]
  if {$order_ok} {
    lassign $boxes e0 e1 e2 e3 e4 e5 e6 e7
    # North row west and east, middle row west to east, south row west to east
    set order_ok [expr {[$e0 yMin] == [$e1 yMin] && [$e0 xMin] < [$e1 xMin]
      && [$e2 yMin] == [$e3 yMin] && [$e3 yMin] == [$e4 yMin]
      && [$e2 xMin] < [$e3 xMin] && [$e3 xMin] < [$e4 xMin]
      && [$e5 yMin] == [$e6 yMin] && [$e6 yMin] == [$e7 yMin]
      && [$e5 xMin] < [$e6 xMin] && [$e6 xMin] < [$e7 xMin]
      && [$e0 yMin] > [$e2 yMin] && [$e2 yMin] > [$e5 yMin]
      && [$e0 xMin] == [$e2 xMin] && [$e3 xMin] == [$e6 xMin] && [$e1 xMin] == [$e4 xMin]]
      && [lsort -unique $orientations] eq "R0"}]
  }
  verdict engines $order_ok "[llength $engines] engines, orientations [lsort -unique $orientations]"

  # Channels between slots and bands at the edges
  set widths {}
  if {$order_ok} {
    lappend widths [microns [expr {[$e3 xMin] - [$e2 xMax]}]] [microns [expr {[$e4 xMin] - [$e3 xMax]}]]
    lappend widths [microns [expr {[$e2 yMin] - [$e5 yMax]}]] [microns [expr {[$e0 yMin] - [$e2 yMax]}]]
  }
  set widest [tcl::mathfunc::max 0 {*}$widths]
  verdict channels [expr {[llength $widths] == 4 && $widest <= 12.0}] \
    "channel widths [lmap width $widths {format %.3f $width}] um, at most 12"

  # Keep-out: the largest hard placement blockage that touches the north edge
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [$die yMax] && ![$blockage isSoft]
        && ($keepout eq "" || [$box getDX] * [$box getDY] > [$keepout getDX] * [$keepout getDY])} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    verdict keepout 0 "no hard placement blockage touches the north edge"
  } else {
    set third [expr {[$die dx] / 3.0}]
    set share [expr {double([$keepout dx]) * [$keepout dy] / ([$die dx] * double([$die dy]))}]
    set intruders {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
          && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        lappend intruders [$inst getName]
      }
    }
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
          && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        lappend rows [$row getName]
      }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax]
          && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set blocked [lsort -unique $blocked]
    verdict keepout [expr {abs([$keepout xMin] - $third) <= 2000 && abs($share - 0.07) <= 0.005
      && [llength $intruders] == 0 && [llength $rows] == 0 && $blocked eq {M1 M2 M3 M4 M5 M6 M7}}] \
      [format "west edge %.3f um against a third %.3f, %.2f%% of the outline, %d instances, %d rows, blocked %s" \
        [microns [$keepout xMin]] [microns $third] [expr {100 * $share}] [llength $intruders] [llength $rows] $blocked]
  }
}

# Scan: every register a scan flop with its enable reached from scan_en
set enable_net [[$block findBTerm scan_en] getNet]
proc reaches {net target depth} {
  if {$net eq $target} { return 1 }
  if {$depth == 0 || $net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [reaches [[$inst findITerm A] getNet] $target [expr {$depth - 1}]]
      }
    }
  }
  return 0
}
set scan_flops 0
set other_flops {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![reaches [[$inst findITerm SE] getNet] $enable_net 32]} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend other_flops "[$inst getName] ($master)"
  }
}
verdict scan [expr {$scan_flops > 0 && [llength $other_flops] == 0 && [llength $loose] == 0}] \
  "$scan_flops scan flops, [llength $other_flops] without scan [lrange $other_flops 0 2], [llength $loose] enables not from scan_en [lrange $loose 0 2]"

if {$failures} {
  puts "check_floorplan: $design FAILED $failures checks"
  exit 1
}
if {[llength $open_rows]} {
  puts "check_floorplan: $design OPEN on pending rows: [join $open_rows {, }]"
  exit 0
}
puts "check_floorplan: $design passed"
