# Clock tree stage, with the scan chains stitched on the built tree

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/lib/stitch.tcl
source flow/lib/balance.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

read_db $build_dir/4_place.odb
read_views 0
prepare_timing

# Build the level's tree on the estimated clock wires
source flow/$design/clock.tcl
apply_padding
legalize

# Bring each clock gate's registers up to the ungated registers where the level asks
if {[info exists gate_chain_tolerance_ps]} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  balance_clock_gates $clock_delay_cell $clock_delay_stage_ps $gate_chain_tolerance_ps
  legalize
}

# Stitch the scan chains leaf by leaf of the tree. Stitched by location before the
# tree, 70% of the engine's shift hops crossed leaves, and 4,666 of them were under
# the hold margin at FF (runs/engine-route-2.rst)
stitch_scan_chains $build_dir/reports/scan_chains.txt

# Bring the port registers of each clock within the specification's skew where the
# level asks, timed with the clocks propagated. The chains come first, so that the
# balance also sees their first and last flops, which sit on the scan ports
if {[info exists port_balance_tolerance_ps]} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  balance_port_registers $clock_delay_cell $clock_delay_stage_ps $port_balance_tolerance_ps
  legalize
}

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
