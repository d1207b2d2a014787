# Top kit update ECO setup

source flow/lre_array/setup.tcl

# Frozen level, and the kit update's views
set frozen_dir $build_dir
set build_dir build/lre_array_eco
set kit_eco_dir build/kit_eco
set rcx_rules $kit_eco_dir/rcx_patterns.rules
# The frozen route's violations stay as they are: they lie on 4,505 nets, and at the
# engine the 111 nets of its violations, routed again with the changed ones, ended
# in 232 of the router's 461 violations (runs/eco-1.rst)

# The engines by the views of their own ECO level
set block_views {}
set block_view_dirs {lre_engine build/lre_engine_eco/views}

# Threads
set thread_count 4
set place_thread_count 4
set route_thread_count 4

# Repair at the new RC, in ps. Hold repair stays off, as in the frozen flow: its first
# pass had not ended after 25 minutes at this size (runs/top-route-3.rst)
set eco_hold_margin $hold_margin
set eco_repair_hold 0

# One round, with the flow's margins
set eco_rounds 1
set eco_setup_margins [list $setup_margin]
set eco_slew_split_ps 300
set eco_slew_buffer BUFx12f_ASAP7_75t_L
set eco_clock_slew_ps 63
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
