# Floorplan stage

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# Read the netlist
read_views 1
read_verilog $build_dir/synth.v
link_design $design

# Swap in scan flops, so that area and timing include them; the swap replaces
# instances, so the constraints come after it
swap_scan_flops scan_en
prepare_timing

source flow/$design/floorplan.tcl
check_macros
report_stage 2_floorplan
write_db $build_dir/2_floorplan.odb
