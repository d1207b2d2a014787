# Power grid stage

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb
source flow/$design/power.tcl
check_supplies
write_db $build_dir/3_pdn.odb
