# Engine repair on the rerouted nets

# Repair slew, setup and hold once more on the routes that the incremental route gave
# the repaired nets, and route the changes again. After hold repair, that route sent
# a write-data net of the context memory from the middle gap round to the east gap
# (64.8 fF), and setup fell from +10.7 to -509.1 ps on its path (runs/engine-route-6.rst)
repair_design -slew_margin $route_slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
apply_padding
legalize
global_route -end_incremental -allow_congestion {*}$grt_options
estimate_parasitics -global_routing
