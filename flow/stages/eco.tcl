# Kit update ECO stage, on a level's frozen final database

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
foreach file [list $kit_eco_dir/setRC.tcl $build_dir/reports/eco_start.spef] {
  if {![file exists $file]} {
    error "eco: $file is missing"
  }
}

# Read the frozen database with the level's views
read_db $frozen_dir/6_final.odb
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

# Time at the new RC on the frozen layout's extraction, which the start stage
# made in a session of its own: extraction drops the router's patches from the
# wires that it reads, and this database is routed again
read_spef $build_dir/reports/eco_start.spef

# Replace each banned cell by its twin of the level's first flavor, which has the
# same footprint and pins, so that neither its place nor its wires change
set twin_suffix _ASAP7_75t_[kit_vt_suffix [lindex $vts 0]]
set found 0
set replaced 0
set channel [open $build_dir/reports/eco_banned.txt w]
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
  error "eco: [expr {$found - $replaced}] banned cells have no allowed twin, see $build_dir/reports/eco_banned.txt"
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

# Route globally on the frozen placement, so that the incremental route of the
# changed nets sees the congestion of the rest
if {![info exists route_layers]} {
  set route_layers $signal_layers
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set grt_options {}
if {[info exists grt_congestion_iterations]} {
  lappend grt_options -congestion_iterations $grt_congestion_iterations
}
global_route -allow_congestion {*}$grt_options
global_route -start_incremental

# Repair slew, capacitance and fanout with the scan enable free, as in placement
set design_options {}
if {[info exists route_max_wire_um]} {
  lappend design_options -max_wire_length $route_max_wire_um
}
unset_case_analysis [get_ports scan_en]
repair_design {*}$design_options
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold with the test controls free. Buffer removal is
# skipped, so that every cell of the frozen level stays
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
if {$eco_repair_hold} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 -skip_buffer_removal
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Legalize new and resized cells alone, with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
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
# Neither route writes a congestion report: with a file given to the first, the
# incremental route wrote its report under a garbled name in the working folder
global_route -end_incremental -allow_congestion {*}$grt_options

# Count what repair changed
set added 0
set resized 0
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
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed_cells $name 1
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    dict set changed_cells $name 1
    lappend moved_cells "$name $master [[$inst getMaster] getName] $x $y [join [$inst getLocation]]"
  }
}
# Start cells that legalization moved, which the frozen placement check lists
set channel [open $build_dir/reports/eco_moved.txt w]
puts $channel [join $moved_cells \n]
close $channel
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]

# Give new wires to every net that is new, whose pins changed or that reaches a
# changed cell, and to the nets of the frozen route's violations, so that the
# router may mend them; the routing stage leaves every other net as it is
set frozen_violations {}
if {[info exists frozen_drc_report] && [file exists $frozen_drc_report]} {
  set channel [open $frozen_drc_report]
  foreach {whole name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set frozen_violations $name 1
    }
  }
  close $channel
}
set rerouted 0
set channel [open $build_dir/reports/eco_reroute.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set touched [expr {![dict exists $start_nets [$net getName]]
                     || [dict get $start_nets [$net getName]] ne [net_pins $net]
                     || [dict exists $frozen_violations [$net getName]]}]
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
  "banned_found $found" \
  "banned_replaced $replaced" \
  "cells_added $added" \
  "cells_resized $resized" \
  "cells_moved $moved" \
  "cells_removed $removed" \
  "frozen_violation_nets [dict size $frozen_violations]" \
  "nets_rerouted $rerouted"]
puts "eco: [join $summary {, }]"
set channel [open $build_dir/reports/eco_summary.txt w]
puts $channel [join $summary \n]
close $channel
report_stage eco_repaired
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_repaired_design_rules.txt
set lines [list \
  "max_slew_violations [sta::max_slew_violation_count]" \
  "max_capacitance_violations [sta::max_capacitance_violation_count]"]
set channel [open $build_dir/reports/eco_repaired.txt a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
write_db $build_dir/5_eco.odb
