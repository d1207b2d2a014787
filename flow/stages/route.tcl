# Routing stage

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

read_db $build_dir/5_cts.odb
read_views 0
set ::clock_tree_built 1
prepare_timing

# Global route on the level's layers,
# leaving a share of each layer for the detailed router
set grt_options [router_layers]
global_route -allow_congestion {*}$grt_options -congestion_report_file $build_dir/reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_grt

# Split clock nets that the global routes made slow, where the level asks
if {[info exists clock_split_slew_ps]} {
  source flow/lib/balance.tcl
  split_slow_clock_nets [lindex $cts_buffers 0] $clock_split_slew_ps
  estimate_parasitics -global_routing
}

# A level may repair setup on the global routes to a margin of its own
if {[info exists route_setup_margin]} {
  set setup_margin $route_setup_margin
}

# Repair on the routed wires' parasitics, then legalize and reroute what changed;
# rerouting during repair updates the routes after every buffer and took over 30 minutes
set design_options {}
if {[info exists route_max_wire_um]} {
  lappend design_options -max_wire_length $route_max_wire_um
}
if {[info exists route_slew_margin]} {
  lappend design_options -slew_margin $route_slew_margin
}
repair_design {*}$design_options
if {![info exists route_repair_setup] || $route_repair_setup} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
}
if {![info exists route_repair_hold] || $route_repair_hold} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# A level may time its inputs' hold against an earlier arrival for one more round
if {[info exists route_input_hold_margin]} {
  set ::input_hold_margin $route_input_hold_margin
  read_constraints
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  unset ::input_hold_margin
  read_constraints
  estimate_parasitics -global_routing
}
global_route -start_incremental
apply_padding
legalize
check_placement -verbose
global_route -end_incremental -allow_congestion {*}$grt_options -congestion_report_file $build_dir/reports/5_grt_repair_congestion.rpt
estimate_parasitics -global_routing

# A level may repair setup again on the routes of the legalized cells, as often as
# it asks: legalization moves the buffers that repair put over a block to its edge
for {set round 2} {[info exists route_setup_rounds] && $round <= $route_setup_rounds} {incr round} {
  report_stage 5_grt_round_$round
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  global_route -start_incremental
  legalize
  check_placement -verbose
  global_route -end_incremental -allow_congestion {*}$grt_options
  estimate_parasitics -global_routing
}

# Level's own corrections on the global routes, each followed by its own
# incremental route; ahead of repair_design they left it without parasitics (EST-0104)
if {[info exists post_global_route_tcl]} {
  source $post_global_route_tcl
}
report_stage 5_grt_repaired
write_db $build_dir/5_grt.odb
