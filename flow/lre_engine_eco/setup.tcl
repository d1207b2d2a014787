# Engine kit update ECO setup

source flow/lre_engine/setup.tcl

# Frozen level, and the kit update's views
set frozen_dir $build_dir
set build_dir build/lre_engine_eco
set kit_eco_dir build/kit_eco
set rcx_rules $kit_eco_dir/rcx_patterns.rules
# Nets of the frozen route's violations are routed again with the changed ones
set frozen_drc_report $frozen_dir/reports/5_route_drc.rpt

# Threads
set thread_count 4
set place_thread_count 4
set route_thread_count 4

# Repair at the new RC, in ps. Hold keeps the 6 ps that the engine needs for flat
# timing; the flow's 15 ps would buffer hundreds of paths that sign-off passes
set eco_hold_margin 6
set eco_repair_hold 1
