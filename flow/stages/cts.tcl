# Clock tree stage

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

read_db $build_dir/4_scan.odb
read_views 0
prepare_timing

# Build the level's tree on the estimated clock wires
source flow/$design/clock.tcl
set_placement_padding -global -left 0 -right 0
legalize

# Read the constraints again with the tree built, so that clocks propagate and
# the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 5_cts_built

# Repair setup in the functional mode
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
legalize
estimate_parasitics -placement

# Repair hold with the scan enable and test mode free, so that shift paths
# are held too; each mode holds them by case analysis in sign-off
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize
check_placement -verbose
estimate_parasitics -placement
report_stage 5_cts
report_clock_skew > $build_dir/reports/5_cts_skew.txt
write_db $build_dir/5_cts.odb
