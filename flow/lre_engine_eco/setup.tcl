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

# Two rounds, the second on the extraction of the first one's routes. A single
# round met setup by 10.1 ps on the frozen routes, and its reroute of 100 nets
# left -23.4 ps at sign-off (runs/eco-2.rst). The reroute of a second round at
# 15 ps lost 15.5 ps on 16 nets (runs/eco-3.rst).
set eco_rounds 3
set eco_setup_margins {25 20 15}
# The third round only swaps cells on failing paths to LVT, which keeps every wire
set eco_swap_rounds {3}

# Data loads over 300 ps of slew at SS get a buffer halfway from their driver,
# 20 ps under the kit's 320 ps limit
set eco_slew_split_ps 300
set eco_slew_buffer BUFx12f_ASAP7_75t_L
# Clock pins over 63 ps at SS read about 58 ps at TT, against sign-off's 60 ps
# there; their net's driver takes the tree's largest buffer
set eco_clock_slew_ps 63
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
