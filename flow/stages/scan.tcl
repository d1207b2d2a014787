# Scan stage: stitch the chains on the placed design

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/lib/stitch.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

read_db $build_dir/4_place.odb
stitch_scan_chains $build_dir/reports/scan_chains.txt
write_db $build_dir/4_scan.odb
