# Kit update ECO routing stage: the changed nets, fill and the outputs

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

# Route the ECO stage's round; the last round writes the final layout
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set output [expr {$round < $eco_rounds ? "5_eco_route_$round" : "6_final"}]
read_db $build_dir/5_eco_$round.odb
set block [ord::get_db_block]
source flow/$design/eco.tcl
set ::clock_tree_built 1
prepare_timing

# Nets to route: those of the ECO stage, and the net of each pin that an earlier
# attempt's router found without an access point (DRT-1231). Such a pin lies among
# the frozen wires of other nets; its own wires are destroyed so that the router
# reaches it afresh.
proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $channel
  }
  return $names
}
set routed {}
foreach name [read_names $build_dir/reports/eco_reroute_$round.txt] {
  dict set routed $name 1
}
foreach pin [read_names $build_dir/reports/eco_access_$round.txt] {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    error "eco_route: no net on the pin $pin"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed [$net getName] 1
  puts "eco_route: [$net getName] routed again for $pin"
}

# Route globally, so that the changed nets' guides see the congestion of the
# rest. The route writes no congestion report: given a file, an incremental
# route wrote its report under a garbled name in the working folder.
set grt_options [router_layers]
global_route -allow_congestion {*}$grt_options

# Every other net keeps its wires and loses its guides, so that the detailed
# router leaves it as it is
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $routed [$net getName]]} {
    $net clearGuides
    incr kept
  }
}
puts "eco_route: [dict size $routed] nets to route, $kept kept"

# Route
set_thread_count $route_thread_count
# DROUTE_END_ITER overrides the level's bound for one run, as in the routing stage;
# the run's record then says so
set options {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set droute_end_iter $::env(DROUTE_END_ITER)
  puts "eco_route: bounded to [expr {$droute_end_iter + 1}] passes by DROUTE_END_ITER"
}
if {[info exists droute_end_iter]} {
  lappend options -droute_end_iter $droute_end_iter
}
# A round that changed no net leaves the layout as the round before left it, and the
# router stops on an empty guide set (DRT-0626), so its violations are carried over
if {[dict size $routed] > 0} {
  detailed_route -output_drc $build_dir/reports/eco_route_drc_$round.rpt -verbose 1 {*}$options
} else {
  file copy -force $build_dir/reports/eco_route_drc_[expr {$round - 1}].rpt $build_dir/reports/eco_route_drc_$round.rpt
  puts "eco_route: no net changed in round $round, the router's report of round [expr {$round - 1}] carried over"
}
set_thread_count $thread_count
set channel [open $build_dir/reports/eco_route_drc_$round.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

# Fill the rows and tie the new supply pins, as the final stage does
filler_placement [kit_fill_cells [layout_flavors]]
global_connect
check_placement -verbose
check_supplies

# Outputs, with the parasitics extracted at the new RC; a round before the
# last writes the database and parasitics that the next round reads
write_db $build_dir/$output.odb
if {$output eq "6_final"} {
  write_def $build_dir/6_final.def
  write_verilog -remove_cells [kit_fill_cells [layout_flavors]] $build_dir/6_final.v
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$output.spef
read_spef $build_dir/$output.spef
report_stage $output
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/${output}_design_rules.txt
set lines [list \
  "route_violations $violations" \
  "nets_routed [dict size $routed]" \
  "max_slew_violations [sta::max_slew_violation_count]" \
  "max_capacitance_violations [sta::max_capacitance_violation_count]"]
set channel [open $build_dir/reports/$output.txt a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$output ne "6_final"} {
  return
}
report_clock_skew > $build_dir/reports/6_final_skew.txt

# Write the ECO's change log against the frozen cells that the start stage
# recorded: each added, removed, resized and moved cell, and whether it drives
# a clock net. The except list of the frozen sign-off check is made from it.
set frozen_cells {}
set channel [open $build_dir/reports/eco_start_cells.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] >= 4} {
    dict set frozen_cells [lindex $line 0] [lrange $line 1 4]
  }
}
close $channel
set fill [kit_fill_cells [layout_flavors]]
set units [$block getDbUnitsPerMicron]
set changes {}
set final_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill} {
    continue
  }
  dict set final_cells $name 1
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set tree [expr {$clock ? "clock" : "data"}]
  lassign [$inst getLocation] x y
  if {![dict exists $frozen_cells $name]} {
    lappend changes [list added $name $tree $master]
    continue
  }
  lassign [dict get $frozen_cells $name] start_master start_x start_y
  if {$start_master ne $master} {
    lappend changes [list resized $name $tree $start_master $master]
  }
  if {$start_x != $x || $start_y != $y} {
    lappend changes [list moved $name $tree [expr {double($start_x) / $units}] [expr {double($start_y) / $units}] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}
dict for {name start} $frozen_cells {
  if {![dict exists $final_cells $name] && [lindex $start 0] ni $fill} {
    lappend changes [list removed $name data [lindex $start 0]]
  }
}
set channel [open $build_dir/reports/eco_changes.txt w]
puts $channel [join $changes \n]
close $channel
foreach kind {added removed resized moved} {
  puts "eco_route: $kind [llength [lsearch -all -index 0 $changes $kind]] cells against the frozen layout"
}
