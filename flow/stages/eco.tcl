# Kit update ECO repair stage, one round on a level's frozen or ECO layout

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# Read the kit update's banned cells
set list_file $kit_eco_dir/dont_use.txt
set channel [open $list_file]
set banned {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    dict set banned $line 1
  }
}
close $channel
if {![dict size $banned]} {
  error "eco: $list_file lists no cell"
}
# Take the frozen layout in the first round and the routed layout of the round
# before in a later one, each with its parasitics at the new RC
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set start_db $frozen_dir/6_final.odb
  set start_spef $build_dir/reports/eco_start.spef
} else {
  set start_db $build_dir/5_eco_route_[expr {$round - 1}].odb
  set start_spef $build_dir/5_eco_route_[expr {$round - 1}].spef
}
foreach file [list $kit_eco_dir/setRC.tcl $start_db $start_spef] {
  if {![file exists $file]} {
    error "eco: $file is missing"
  }
}
puts "eco: round $round on $start_db"

# Read the database with the level's views
read_db $start_db
set block [ord::get_db_block]
source flow/$design/eco.tcl
set ::clock_tree_built 1
prepare_timing

# Apply the update: no stage may use a banned cell, and M2 to M5 carry more
# capacitance in the estimates of repair and global routing
set banned_cells [get_lib_cells -quiet [dict keys $banned]]
if {[llength $banned_cells]} {
  set_dont_use $banned_cells
}
puts "eco: [dict size $banned] banned cells, [llength $banned_cells] of them in the loaded Liberty"
source $kit_eco_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Replace each banned cell by its twin of the level's first flavor, which has the
# same footprint and pins, so that neither its place nor its wires change
set twin_suffix _ASAP7_75t_[kit_vt_suffix [lindex $vts 0]]
set found 0
set replaced 0
set channel [open $build_dir/reports/eco_banned_$round.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $banned [$master getName]]} {
    continue
  }
  incr found
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] $twin_suffix]]
  if {$twin ne "NULL" && ![dict exists $banned [$twin getName]] && [$inst swapMaster $twin]} {
    incr replaced
    puts $channel "[$inst getName] [$master getName] [$twin getName]"
  } else {
    puts $channel "[$inst getName] [$master getName] not replaced"
  }
}
puts $channel "banned_found $found"
puts $channel "banned_replaced $replaced"
close $channel
puts "eco: $found banned cells found, $replaced replaced"
if {$replaced != $found} {
  error "eco: [expr {$found - $replaced}] banned cells have no allowed twin, see $build_dir/reports/eco_banned_$round.txt"
}

# Record each cell's master and place and each net's pins, so that the changes
# of repair can be found; fill is placed again at the end
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Time at the new RC on the layout's extraction, made in a session of its own:
# extraction drops the router's patches from the wires that it reads, and this
# database is routed again. Placement estimates come first, so that repair
# estimates each net that it changes. With the extraction alone it took them by
# wire load models (EST-0027), with no wire: a round met setup by 25.6 ps and
# lost 75 ps in the reroute, on three clones 47 um from their driver. Global
# routing moved to the routing stage: here it stopped on the placement estimates
# (EST-0104), and repair from its own estimates stopped on a net that it had not
# reached in full (RSZ-0074).
estimate_parasitics -placement
read_spef $start_spef

# A swap round only moves cells on failing paths to the level's first flavor,
# which keeps every wire, and times them again on the extraction after each
# pass. Repair estimates the nets of every cell that it touches from placement:
# a second round met +18.5 ps that way and read -15.1 ps once routed, on wires
# that it had not changed.
set split 0
set upsized {}
set eco_setup_margin [lindex $eco_setup_margins [expr {min($round, [llength $eco_setup_margins]) - 1}]]
if {[info exists eco_swap_rounds] && $round in $eco_swap_rounds} {
  set fast_suffix _ASAP7_75t_[kit_vt_suffix [lindex $vts 0]]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set swaps 0
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master $fast_suffix]]
        if {$twin ne "NULL" && [$twin getName] ne $master && ![dict exists $banned [$twin getName]]
            && [$inst swapMaster $twin]} {
          incr swaps
        }
      }
    }
    read_spef $start_spef
    puts [format "eco: swap pass %d, %d cells to %s, setup %.1f ps" $pass $swaps [lindex $vts 0] \
      [expr {[sta::worst_slack_scene ss max] * 1e12}]]
    if {!$swaps || [sta::worst_slack_scene ss max] * 1e12 >= $eco_setup_margin} {
      break
    }
  }
} else {
  # Repair slew, capacitance and fanout with the scan enable free, as in placement
  set design_options {}
  if {[info exists route_max_wire_um]} {
    lappend design_options -max_wire_length $route_max_wire_um
  }
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$design_options
  set_case_analysis 0 [get_ports scan_en]

  # Split each data net whose loads still see a slow edge: repair_design judges
  # nets by its own estimates, and passed a repeater net of 85 um that the
  # extraction read at 361 ps. The slow loads get a buffer halfway from the driver.
  set slow_loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $eco_slew_split_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict lappend slow_loads [[$iterm getNet] getName] $pin
      }
    }
  }
  dict for {net_name pins} $slow_loads {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: $net_name has [llength $pins] slow loads and no cell driver, left as it is"
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
      set x [expr {$x + ($pin_x + $driver_x) / 2.0 / [llength $pins]}]
      set y [expr {$y + ($pin_y + $driver_y) / 2.0 / [llength $pins]}]
    }
    incr split
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco${round}_slew_$split -net_name eco${round}_slew_net_$split
    puts "eco: $net_name split, [llength $pins] loads over $eco_slew_split_ps ps"
  }

  # Give the largest clock buffer to the driver of each clock net whose registers
  # see a slow edge. The registers and the tree stay in place, so only the
  # driver changes.
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $eco_clock_slew_ps} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [dict exists $upsized [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set master [[$inst getMaster] getName]
    set bigger [lindex $eco_clock_buffers end]
    if {$master ni $eco_clock_buffers || $master eq $bigger} {
      puts "eco: [get_full_name $pin] at [format %.1f $slew] ps, driver [$inst getName] ($master) not upsized"
      continue
    }
    replace_cell [get_cells -of_objects $driver_pin] $bigger
    dict set upsized [$inst getName] $bigger
    puts "eco: [get_full_name $pin] at [format %.1f $slew] ps, clock driver [$inst getName] $master to $bigger"
  }

  # Repair setup, then hold with the test controls free. Buffer removal is
  # skipped, so that every cell of the frozen level stays
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
  if {$eco_repair_hold} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 -skip_buffer_removal
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

# Legalize new and resized cells alone, with every cell of an unchanged
# footprint locked. A swap between flavors keeps the footprint and every pin.
proc footprint {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [footprint [lindex [dict get $start_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what repair changed. A cell swapped to another flavor in place keeps
# its wires, so only added, resized and moved cells send their nets to the router.
set added 0
set resized 0
set swapped 0
set moved 0
set moved_cells {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $start_cells $name] master x y
  set now [[$inst getMaster] getName]
  if {[footprint $master] ne [footprint $now]} {
    incr resized
    dict set changed_cells $name 1
  } elseif {$master ne $now} {
    incr swapped
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    dict set changed_cells $name 1
    lappend moved_cells "$name $master $now $x $y [join [$inst getLocation]]"
  }
}
# Cells of the round's start that legalization moved
set channel [open $build_dir/reports/eco_moved_$round.txt w]
puts $channel [join $moved_cells \n]
close $channel
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]

# Give new wires to every net that is new, whose pins changed or that reaches a
# changed cell, and to the nets of the last route's violations, so that the
# router may mend them: the frozen route's in the first round, the round
# before's in a later one. The routing stage leaves every other net as it is.
set violation_report ""
if {$round > 1} {
  set violation_report $build_dir/reports/eco_route_drc_[expr {$round - 1}].rpt
} elseif {[info exists frozen_drc_report]} {
  set violation_report $frozen_drc_report
}
set violation_nets {}
if {$violation_report ne "" && [file exists $violation_report]} {
  set channel [open $violation_report]
  foreach {whole name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set violation_nets $name 1
    }
  }
  close $channel
}
set rerouted 0
set channel [open $build_dir/reports/eco_reroute_$round.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set touched [expr {![dict exists $start_nets [$net getName]]
                     || [dict get $start_nets [$net getName]] ne [net_pins $net]
                     || [dict exists $violation_nets [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $channel [$net getName]
    incr rerouted
  }
}
close $channel
set summary [list \
  "round $round" \
  "banned_found $found" \
  "banned_replaced $replaced" \
  "slow_nets_split $split" \
  "clock_drivers_upsized [dict size $upsized]" \
  "setup_margin_ps $eco_setup_margin" \
  "cells_added $added" \
  "cells_resized $resized" \
  "cells_swapped_flavor $swapped" \
  "cells_moved $moved" \
  "cells_removed $removed" \
  "violation_nets [dict size $violation_nets]" \
  "nets_rerouted $rerouted"]
puts "eco: [join $summary {, }]"
set channel [open $build_dir/reports/eco_summary_$round.txt w]
puts $channel [join $summary \n]
close $channel
report_stage eco_repaired_$round
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_repaired_${round}_design_rules.txt
set lines [list \
  "max_slew_violations [sta::max_slew_violation_count]" \
  "max_capacitance_violations [sta::max_capacitance_violation_count]"]
set channel [open $build_dir/reports/eco_repaired_$round.txt a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
write_db $build_dir/5_eco_$round.odb
