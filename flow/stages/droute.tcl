# Detailed routing stage

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $route_thread_count

read_db $build_dir/5_grt.odb
if {![info exists route_layers]} {
  set route_layers $signal_layers
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
# A level may bound the router's passes, so that a run that stops converging ends
# with its violations reported rather than at the session's end
# DROUTE_END_ITER overrides the level's bound for one run, such as a first look at a
# layout within a fixed time; the run's record then says so
set options {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set droute_end_iter $::env(DROUTE_END_ITER)
  puts "droute: bounded to [expr {$droute_end_iter + 1}] passes by DROUTE_END_ITER"
}
if {[info exists droute_end_iter]} {
  lappend options -droute_end_iter $droute_end_iter
}
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1 {*}$options
write_db $build_dir/5_route.odb
