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
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
write_db $build_dir/5_route.odb
