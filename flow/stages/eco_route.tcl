# Kit update ECO routing stage: the changed nets, fill and the outputs

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

read_db $build_dir/5_eco.odb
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
foreach name [read_names $build_dir/reports/eco_reroute.txt] {
  dict set routed $name 1
}
foreach pin [read_names $build_dir/reports/eco_access.txt] {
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
if {![info exists route_layers]} {
  set route_layers $signal_layers
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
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
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1 {*}$options
set_thread_count $thread_count
set channel [open $build_dir/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

# Fill the rows and tie the new supply pins, as the final stage does
filler_placement [kit_fill_cells [layout_flavors]]
global_connect
check_placement -verbose
check_supplies

# Outputs, with the parasitics extracted at the new RC
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [kit_fill_cells [layout_flavors]] $build_dir/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage 6_final
report_clock_skew > $build_dir/reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/6_final_design_rules.txt
set lines [list \
  "route_violations $violations" \
  "nets_routed [dict size $routed]" \
  "max_slew_violations [sta::max_slew_violation_count]" \
  "max_capacitance_violations [sta::max_capacitance_violation_count]"]
set channel [open $build_dir/reports/6_final.txt a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
