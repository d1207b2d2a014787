# OpenROAD session procedures

# Silence two known faults of the kit's Liberty: timing groups on output pins,
# and arcs that differ between its corners
suppress_message STA 1212
suppress_message STA 1111

# Corners by name, with their role in the names of the block views
set corner_roles {ss slow ff fast tt typical}

# Flavors of a level's layout: those of its synthesis and any that repair may add
proc layout_flavors {} {
  global vts repair_vts
  set flavors $vts
  if {[info exists repair_vts]} {
    foreach vt $repair_vts {
      if {$vt ni $flavors} {
        lappend flavors $vt
      }
    }
  }
  return $flavors
}

# Abstract of a macro as the level reads it. The global router counts a macro's
# obstruction on one layer against most of the layer above it as well, but not a
# routing blockage of the level (runs/top-capacity-1.rst). For each master and
# layer in moved_obstructions, a copy of the abstract leaves the full-area
# rectangle out, the floorplan blocks the same area by routing blockages
# (add_moved_obstructions), and the final stage gives the master its rectangle
# back (restore_moved_obstructions)
proc level_abstract {file} {
  global build_dir moved_obstructions moved_rectangles
  set master [file rootname [file tail $file]]
  if {![info exists moved_obstructions] || ![dict exists $moved_obstructions $master]} {
    return $file
  }
  set layers [dict get $moved_obstructions $master]
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set kept {}
  set removed {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$section eq "obs" && $layer in $layers
              && [regexp {^\s*RECT\s+0(?:\.0*)?\s+0(?:\.0*)?\s+(\S+)\s+(\S+)\s*;} $line -> x2 y2]} {
      lappend removed $layer 0 0 $x2 $y2
      continue
    }
    lappend kept $line
  }
  foreach layer $layers {
    if {$layer ni $removed} {
      error "level_abstract: $master has no full-area obstruction on $layer"
    }
  }
  dict set moved_rectangles $master $removed
  file mkdir $build_dir/abstracts
  set copy $build_dir/abstracts/$master.lef
  set output [open $copy w]
  puts -nonewline $output [join $kept "\n"]
  close $output
  puts "level_abstract: $master, obstructions moved to the level: $removed"
  return $copy
}

# Block each moved rectangle of every placed instance by a routing blockage
proc add_moved_obstructions {} {
  global moved_rectangles
  if {![info exists moved_rectangles]} {
    return
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $moved_rectangles $master]} {
      continue
    }
    set transform [$inst getTransform]
    foreach {layer x1 y1 x2 y2} [dict get $moved_rectangles $master] {
      set corners {}
      foreach {x y} [list $x1 $y1 $x2 $y2] {
        set point [odb::Point]
        $point setX [expr {round($x * $units)}]
        $point setY [expr {round($y * $units)}]
        $transform apply $point
        lappend corners [$point getX] [$point getY]
      }
      lassign $corners ax ay bx by
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
      incr count
    }
  }
  puts "add_moved_obstructions: $count routing blockages"
}

# Give each master back the rectangles that level_abstract left out, so that the
# final database holds the macros' own abstracts
proc restore_moved_obstructions {} {
  global moved_obstructions moved_rectangles macro_masters block_views
  if {![info exists moved_obstructions]} {
    return
  }
  foreach file [concat [kit_lef {} $macro_masters] [lmap block $block_views {set block build/$block/views/$block.lef}]] {
    level_abstract $file
  }
  set tech [ord::get_db_tech]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name rectangles} $moved_rectangles {
    set master [[ord::get_db] findMaster $name]
    foreach {layer x1 y1 x2 y2} $rectangles {
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
      set present 0
      foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq $layer && [list [$obstruction xMin] \
              [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] eq $box} {
          set present 1
        }
      }
      if {!$present} {
        odb::dbBox_create $master [$tech findLayer $layer] {*}$box
        puts "restore_moved_obstructions: $name $layer $box"
      }
    }
  }
}

# Cut every row that overlaps the box x1 y1 x2 y2 (database units) into the parts
# west of x1 and east of x2, the east part starting on the row's site grid; returns
# the number of rows cut
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + $site_width * int(ceil(double($x2 - $row_x) / $site_width))}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $site_width
    }
    incr count
  }
  return $count
}

# Give the routers the level's layers and the global router its reserved shares,
# which routability-driven placement reads too, and return the global router's options
proc router_layers {} {
  global route_layers signal_layers clock_layers route_adjustments grt_congestion_iterations
  if {![info exists route_layers]} {
    set route_layers $signal_layers
  }
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set options {}
  if {[info exists grt_congestion_iterations]} {
    lappend options -congestion_iterations $grt_congestion_iterations
  }
  return $options
}

# Read the views of a level: LEF, unless a database holds them, and Liberty
# of the corners ss and ff, or of one corner alone
proc read_views {with_lef {corners {ss ff}}} {
  global macro_masters block_views
  set vts [layout_flavors]
  if {$with_lef} {
    foreach file [kit_lef $vts $macro_masters] {
      read_lef [level_abstract $file]
    }
    foreach block $block_views {
      read_lef [level_abstract build/$block/views/$block.lef]
    }
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [kit_cell_liberty [string toupper $corner] $vts] [kit_macro_liberty $macro_masters]]
    foreach block $block_views {
      lappend files build/$block/views/${block}_[dict get $::corner_roles $corner].lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Prepare timing of a linked design: cells barred, constraints, wire parasitics
proc prepare_timing {} {
  set_dont_use [get_lib_cells $::kit_dont_use]
  # Free the hold buffers, which the fractional-size pattern bars
  unset_dont_use [get_lib_cells $::kit_hold_cells]
  read_constraints
  set_wire_parasitics
}

# Read the constraints and stop on any warning, such as a name that matches nothing
proc read_constraints {} {
  global sdc_file
  tee -variable output [list read_sdc $sdc_file]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $output]
  if {[llength $problems]} {
    error "$sdc_file: [llength $problems] warnings or errors:\n[join $problems \n]"
  }
  # Inputs whose hold the functional mode leaves out and the shift mode times, such
  # as resets that scan drives through the synchronizers' bypass, get their hold
  # checked in every flow session, so that repair holds them for both modes
  global shift_hold_ports
  if {[info exists shift_hold_ports]} {
    sta::unset_path_exceptions -hold -from [get_ports $shift_hold_ports]
  }
  # A level may time hold at its blocks' clock pins with more uncertainty than the
  # constraints give, for the share of flat timing that the blocks' views leave out;
  # sign-off reads the constraints alone
  global block_hold_uncertainty
  if {[info exists block_hold_uncertainty]} {
    dict for {pins value} $block_hold_uncertainty {
      set_clock_uncertainty -hold $value [get_pins $pins]
    }
  }
}

# Wire parasitics of the kit, with the clock estimated on M5
proc set_wire_parasitics {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Stop on unconstrained endpoints, unclocked registers, loops and other setup
# faults. A level may name endpoints that it knows to have no path yet; a
# warning passes only when every object that it lists is one of them.
proc check_constraints {report} {
  global unconstrained_allowed
  tee -variable setup -quiet {check_setup -verbose}
  set channel [open $report w]
  puts $channel $setup
  close $channel
  set allowed {}
  if {[info exists unconstrained_allowed]} {
    set allowed $unconstrained_allowed
  }

  # Split the report into warnings and the objects listed under each
  set warnings {}
  foreach line [split $setup \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match "  *" $line] && [llength $warnings]} {
      set last [lindex $warnings end]
      lset warnings end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
    } else {
      lappend warnings [list $line {}]
    }
  }

  set faults {}
  set known 0
  foreach warning $warnings {
    lassign $warning header objects
    set others {}
    foreach object $objects {
      set matched 0
      foreach pattern $allowed {
        if {[string match $pattern $object]} {
          set matched 1
        }
      }
      if {$matched} {
        incr known
      } else {
        lappend others $object
      }
    }
    if {![llength $objects] || [llength $others]} {
      lappend faults "$header [lrange $others 0 20]"
    }
  }
  if {[llength $faults]} {
    error "check_setup found problems, see $report:\n[join $faults \n]"
  }
  puts "check_setup: clean, $known known endpoints without a path"
}

# Stop on a supply pin without a net, or a supply without a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    tee -variable output [list check_power_grid -net $net]
    if {![regexp {PSM-0040} $output]} {
      error "the grid of $net has unconnected shapes or instances"
    }
  }
}

# Macro instances by master name and instance pattern
proc find_macros {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Stop on a macro outside the core, overlapping another, or not fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [find_macros *]
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] lies outside the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$macro getName] is [$macro getPlacementStatus], not fixed"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Area of the standard cells and macros, in um2
proc cell_areas {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Timing, utilization and cell counts of a stage
proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.txt
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  lassign [cell_areas] cells macros
  set counts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
    if {[regexp {^TAPCELL} $name]} {
      dict incr counts taps
    }
  }
  set total [expr {[llength [$block getInsts]] - ([dict exists $counts taps] ? [dict get $counts taps] : 0)}]
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set setup_wns [sta::worst_slack_scene ss max]
  set setup_tns [sta::total_negative_slack_scene_cmd ss max]
  set hold_wns [sta::worst_slack_scene ff min]
  set hold_tns [sta::total_negative_slack_scene_cmd ff min]
  set lines [list \
    "stage $stage" \
    [format "setup_wns_ss_ps %.1f" [expr {$setup_wns * 1e12}]] \
    [format "setup_tns_ss_ps %.1f" [expr {$setup_tns * 1e12}]] \
    [format "hold_wns_ff_ps %.1f" [expr {$hold_wns * 1e12}]] \
    [format "hold_tns_ff_ps %.1f" [expr {$hold_tns * 1e12}]] \
    [format "core_um %.3f %.3f" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]] \
    [format "utilization %.4f" [expr {($cells + $macros) / $core_area}]] \
    [format "cell_area_um2 %.1f" $cells] \
    [format "macro_area_um2 %.1f" $macros] \
    "cells $total" \
    "scan_flops $flops" \
    "cells_by_flavor $counts"]
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout slew cap} > $build_dir/reports/${stage}_setup_ss.txt
  report_checks -path_delay min -scenes ff -group_path_count 5 > $build_dir/reports/${stage}_hold_ff.txt
}

# Lift the hard placement blockages and return their boxes in um. Global
# placement counts a blockage into the fixed area of every region and then
# diverges (GPL-0305); the rows under a keep-out are cut, so nothing can be
# placed there meanwhile. A partial blockage (a density cap) stays, since the
# placer is what it is for.
proc lift_blockages {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && ![partial_blockage $blockage]} {
      set box [$blockage getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
      odb::dbBlockage_destroy $blockage
    }
  }
  return $boxes
}

# A partial blockage caps the density under it (between 0 and 100%); a hard one reads
# a density of 0
proc partial_blockage {blockage} {
  set density [$blockage getMaxDensity]
  return [expr {![$blockage isSoft] && $density > 0 && $density < 100}]
}

# Remove the partial blockages (density caps), which serve global placement alone:
# the detailed placer takes them for hard ones and fails on the cells that global
# placement left inside (DPL-0036)
proc drop_partial_blockages {} {
  set block [ord::get_db_block]
  set count 0
  foreach blockage [$block getBlockages] {
    if {[partial_blockage $blockage]} {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  return $count
}

proc restore_blockages {boxes} {
  foreach box $boxes {
    create_blockage -region $box
  }
}

# Whether a point lies inside the core and outside every box
proc point_free {x y core boxes} {
  if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} {
    return 0
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Move every movable cell that lies over a block, a memory or a hard placement
# blockage to just outside its nearest edge. Repair and the tree builder put
# buffers on long wires over the engines, where no row lies, and the detailed
# placer's search for a site from there is slow and often fails.
proc move_off_blocks {halo_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $units)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && ![partial_blockage $blockage]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 blockage
      if {$cx <= $x1 || $cx >= $x2 || $cy <= $y1 || $cy >= $y2} {
        continue
      }
      # Nearest edge that leads into the core, preferring one with room beyond it:
      # the keep-out's west and east sides face channels of 4 and 8 um, and cells
      # moved there piled up along them and wired across the keep-out
      set exits {}
      set depth [expr {round($::move_off_room_um * $units)}]
      # Off a placement blockage, a cell lands as far beyond the edge, within the room,
      # as it lay inside the blockage, scaled to the room: cells shed at the keep-out's
      # south edge stood in one row, and the wires of those on the north band's buses
      # all turned round the strip's corner to reach it (top-route-8)
      set wide [expr {$blockage ? ($depth - 2 * $halo) / double($x2 - $x1) : 0}]
      set tall [expr {$blockage ? ($depth - 2 * $halo) / double($y2 - $y1) : 0}]
      set west [expr {round($halo + $wide * ($cx - $x1))}]
      set east [expr {round($halo + $wide * ($x2 - $cx))}]
      set south [expr {round($halo + $tall * ($cy - $y1))}]
      set north [expr {round($halo + $tall * ($y2 - $cy))}]
      if {$x1 - $halo > [$core xMin]} { lappend exits [list [expr {$cx - $x1}] [expr {$x1 - $west - [$master getWidth]}] $y [expr {$x1 - $depth}] $cy] }
      if {$x2 + $halo < [$core xMax]} { lappend exits [list [expr {$x2 - $cx}] [expr {$x2 + $east}] $y [expr {$x2 + $depth}] $cy] }
      if {$y1 - $halo > [$core yMin]} { lappend exits [list [expr {$cy - $y1}] $x [expr {$y1 - $south - [$master getHeight]}] $cx [expr {$y1 - $depth}]] }
      if {$y2 + $halo < [$core yMax]} { lappend exits [list [expr {$y2 - $cy}] $x [expr {$y2 + $north}] $cx [expr {$y2 + $depth}]] }
      # An exit whose landing place lies in another box is taken last: cells over
      # u_engine0's north part went east into the closed strip beside the keep-out,
      # and the legalizer piled 228 of them at the strip's south end (top-place-34)
      set roomy {}
      set landing {}
      foreach exit $exits {
        lassign $exit - lx ly px py
        if {[point_free [expr {$lx + [$master getWidth] / 2}] [expr {$ly + [$master getHeight] / 2}] $core $boxes]} {
          lappend landing $exit
          if {[point_free $px $py $core $boxes]} {
            lappend roomy $exit
          }
        }
      }
      if {[llength $roomy]} {
        set exits $roomy
      } elseif {[llength $landing]} {
        set exits $landing
      }
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "move off blocks: $moved cells moved"
}

# Pad every cell by the level's number of sites on each side, for the global and
# detailed placers alike, and the level's listed masters by their own number; a
# level without one packs cells edge to edge
proc apply_padding {} {
  set sites 0
  if {[info exists ::place_padding]} {
    set sites $::place_padding
  }
  set_placement_padding -global -left $sites -right $sites
  if {[info exists ::place_padding_masters]} {
    dict for {master master_sites} $::place_padding_masters {
      set_placement_padding -masters $master -left $master_sites -right $master_sites
    }
  }
}

# Legalize; a level with blocks first moves cells off them
proc legalize {} {
  global legalize_options move_off_halo
  if {[info exists move_off_halo]} {
    move_off_blocks $move_off_halo
  }
  detailed_placement {*}$legalize_options
}

# Move each port register, with the inverters and buffers between it and its
# port, to its pin, 2 um into the core, and return the cells moved. The
# specification registers every top port next to its pin.
proc move_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset 2000
  set moved 0
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      continue
    }
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach inst [port_register_cells $net [expr {[$bterm getIoType] eq "INPUT"}]] {
      $inst setLocation $x $y
      lappend cells $inst
      incr moved
    }
  }
  puts "port registers: $moved cells moved to their pins"

  # And the gate that feeds each port register's data input alone, such as the
  # event port's select between its spare and its input: left beside the merge, it
  # put 400 ps of wire ahead of the output registers (-350 ps after the tree,
  # runs/top-route-3.rst)
  set data_cells 0
  foreach inst $cells {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getITerms]] != 2} {
      continue
    }
    set driver [[$data getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
        || [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    [$driver getInst] setLocation {*}[$inst getLocation]
    incr data_cells
    # With the registers and gates that feed that gate alone, such as the event port's
    # spare beside its output register: left beside the merge, the spare and its half
    # of the select drew the select's register across the hub and back for each bit
    # (-191.9 ps on top-grt-12, runs/top-route-5.rst)
    foreach feeder [exclusive_fan_in [$driver getInst] 2] {
      $feeder setLocation {*}[$inst getLocation]
      lappend cells $feeder
      incr data_cells
    }
  }
  puts "port registers: $data_cells gates and registers ahead of their data inputs moved with them"

  # Their clock gates, which the input cones below may reach
  set registers {}
  foreach inst $cells {
    dict set registers [$inst getName] 1
  }
  foreach inst [move_port_gates $registers] {
    dict set registers [$inst getName] 1
    lappend cells $inst
  }

  # Then the logic between an input and the port registers, such as a valid/ready
  # port's control, which global placement had left beside the engines: sent_valid[7]
  # ran across the die and back to its own port's ready register (-844 ps,
  # runs/top-cts-2.rst)
  set cone_cells 0
  set registers_by_name {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    if {[llength [$net getITerms]] > 16} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach inst [lindex [port_cone $net $registers 4] 1] {
      $inst setLocation $x $y
      lappend cells $inst
      incr cone_cells
    }
  }
  puts "port registers: $cone_cells cells between inputs and port registers moved to the inputs"

  # And the registers in a loop with an output's port register, such as a port
  # buffer's valid flags beside its ready, with the cells on the loop. Left where
  # global placement put them, beside the engine that the buffer feeds, they stretched
  # every cycle of the loop across the die (-938 ps on sent stream 7, runs/top-place-8.rst).
  set loop_cells 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]

    # Partners of the port register, then partners of those, two steps in all
    set anchors [lmap register [port_register_cells $net 0] {
      if {![string match SDFH* [[$register getMaster] getName]]} continue
      set register
    }]
    set loop {}
    foreach register $anchors {
      dict set loop [$register getName] 1
    }
    for {set step 0} {$step < 2} {incr step} {
      set found {}
      foreach register $anchors {
        set ahead [register_paths $register 0 5]
        set behind [register_paths $register 1 5]
        dict for {partner path} $ahead {
          if {![dict exists $behind $partner] || [dict exists $registers $partner]} {
            continue
          }
          set partner_inst [dict get $registers_by_name $partner]
          # On the second step, only a register whose own loops stay among the port's
          # registers: the merge's output valid, partner of the event port's ready, also
          # closes loops with the merge's pointer and the links, and at the port it
          # stretched those across the die (-160.2 ps on top-grt-12, runs/top-route-5.rst)
          if {$step > 0 && ![loops_within $partner_inst $loop $registers]} {
            puts "port registers: [$partner_inst getName] left in place, its loops reach beyond the port"
            continue
          }
          lappend found $partner_inst
          dict set loop $partner 1
          foreach inst [lsort -unique [concat [list $partner_inst] $path [dict get $behind $partner]]] {
            if {[dict exists $registers [$inst getName]]} {
              continue
            }
            $inst setLocation $x $y
            dict set registers [$inst getName] 1
            lappend cells $inst
            incr loop_cells
          }
        }
      }
      set anchors $found
    }

    # Every cell on any path among the loop's registers, not only the first path found
    # for each pair: a flag's copy for the ready sat at the port while a gate between
    # it and the ready stood beside the engine (-422 ps, runs/top-route-2.rst)
    if {[dict size $loop] > 1} {
      foreach name [dict keys $loop] {
        set register [$block findInst $name]
        foreach iterm [$register getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach inst [lindex [port_cone [$iterm getNet] $loop 5] 1] {
            if {[dict exists $registers [$inst getName]]} {
              continue
            }
            $inst setLocation $x $y
            dict set registers [$inst getName] 1
            lappend cells $inst
            incr loop_cells
          }
        }
      }
    }
  }
  puts "port registers: $loop_cells cells in loops with output port registers moved to the outputs"

  # And the clock gates of registers moved in the loops
  foreach inst [move_port_gates $registers] {
    dict set registers [$inst getName] 1
    lappend cells $inst
  }

  # Then the buffers and inverters that now drive only moved cells, to the middle of
  # their loads, three levels up. Left where global placement put them, the event
  # port's select buffers stayed beside the merge and took the select across the hub
  # and back (-188.7 ps after the tree, runs/top-route-5.rst)
  set followers 0
  for {set level 0} {$level < 3} {incr level} {
    foreach inst [$block getInsts] {
      if {[dict exists $registers [$inst getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"
          || [llength [[$output getNet] getBTerms]] > 0} {
        continue
      }
      set loads 0
      set sum_x 0
      set sum_y 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} {
          continue
        }
        if {![dict exists $registers [[$load getInst] getName]]} {
          set loads -1
          break
        }
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
      if {$loads <= 0} {
        continue
      }
      $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      dict set registers [$inst getName] 1
      lappend cells $inst
      incr followers
    }
  }
  puts "port registers: $followers buffers and inverters moved to the loads they drive"
  return $cells
}

# Cells and registers whose outputs feed only the given cell, through at most depth
# levels of combinational cells: the cell's private fan-in
proc exclusive_fan_in {cell depth} {
  set owned [dict create [$cell getName] 1]
  set found {}
  set frontier [list $cell]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $owned [$source getName]] || [$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        # Every load of every output must already be owned; scan inputs do not count,
        # since the chains are stitched again by location after this move
        set private 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} {
              continue
            }
            if {![dict exists $owned [[$load getInst] getName]]} {
              set private 0
            }
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set private 0
          }
        }
        if {!$private} {
          continue
        }
        dict set owned [$source getName] 1
        lappend found $source
        if {![string match SDFH* [$master getName]]} {
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Whether every register that closes a loop with the given one (within five cells
# each way) is in the loop or among the registers already moved
proc loops_within {register loop registers} {
  set registers_by_name {}
  set ahead [register_paths $register 0 5]
  set behind [register_paths $register 1 5]
  dict for {partner path} $ahead {
    if {$partner eq [$register getName] || ![dict exists $behind $partner]} {
      continue
    }
    if {![dict exists $loop $partner] && ![dict exists $registers $partner]} {
      return 0
    }
  }
  return 1
}

# Move each clock gate whose registers are mostly among the given moved cells (a
# dict by name) to their centre, and return the gates moved. Left where global
# placement put it, beside the logic that had drawn its registers, the event port's
# output gate stood 400 um from its port, and the gate's enable from evt_ready
# crossed the die (-1,151 ps, runs/top-route-2.rst)
proc move_port_gates {registers} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $registers [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    set moved_sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      incr sinks
      if {[dict exists $registers [$sink getName]]} {
        incr moved_sinks
        lassign [$sink getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
    }
    if {$sinks > 0 && 2 * $moved_sinks > $sinks} {
      $inst setLocation [expr {$sum_x / $moved_sinks}] [expr {$sum_y / $moved_sinks}]
      lappend moved $inst
    }
  }
  puts "port registers: [llength $moved] clock gates moved to their port registers"
  return $moved
}

# Registers that a register reaches through at most depth combinational cells,
# forward from its output or back from its data input, each with the cells on the
# way; the registers are also kept by name in registers_by_name
proc register_paths {register forward depth} {
  upvar registers_by_name by_name
  set paths {}
  set frontier {}
  foreach iterm [$register getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$forward ? [$iterm isOutputSignal] : $pin eq "D"} {
      if {[$iterm getNet] ne "NULL"} {
        lappend frontier [list [$iterm getNet] {}]
      }
    }
  }
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach item $frontier {
      lassign $item net path
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          set pin [[$iterm getMTerm] getName]
          if {($forward && $pin eq "D") || (!$forward && $pin in {Q QN})} {
            dict set by_name [$inst getName] $inst
            if {![dict exists $paths [$inst getName]]} {
              dict set paths [$inst getName] $path
            }
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* $master] || $level == $depth} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend next [list [$other getNet] [concat $path [list $inst]]]
          }
        }
      }
    }
    set frontier $next
  }
  return $paths
}

# Whether a net reaches a moved port register through at most depth combinational
# cells, and the cells on the paths that do
proc port_cone {net registers depth} {
  set reached 0
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $registers [$inst getName]]} {
      set reached 1
      continue
    }
    if {$depth == 0 || [$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [port_cone [$output getNet] $registers [expr {$depth - 1}]] found below
      if {$found} {
        set reached 1
        lappend cells $inst {*}$below
      }
    }
  }
  return [list $reached [lsort -unique $cells]]
}

# Registers on a port's net, with the inverters and buffers between: forward to
# data inputs from an input port, back to the driving output from an output port,
# through up to three such cells
proc port_register_cells {net forward {depth 3}} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $forward} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq ($forward ? "D" : "QN")} {
      lappend cells $inst
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      set next [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
      if {$next ne "NULL"} {
        set found [port_register_cells $next $forward [expr {$depth - 1}]]
        if {[llength $found]} {
          lappend cells $inst {*}$found
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Buffer each output port that a block's pin drives directly, with the buffer at
# the pin, so that every switching port has a cell of its own behind it
proc buffer_block_outputs {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    # The port keeps its net, so that no inner net carries the port's name: the
    # netlist writer joins such a net to the port, which looped the buffer on itself
    set name output_[string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set input [odb::dbNet_create $block ${name}_net]
    $driver disconnect
    $driver connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "output buffers behind block pins: $count"
}
