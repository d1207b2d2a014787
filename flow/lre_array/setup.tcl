# Top setup

set design lre_array
set build_dir build/lre_array
set sdc_file constraints/lre_array.sdc
set thread_count 4

# Synthesis, with the engine as a black box
set rtl_files [lsort [glob rtl/*_pkg.sv]]
set synth_period 1204.7
set vts {LVT RVT}
set macro_masters {}
set block_views {lre_engine}
# Engines' M5 obstruction as the top's own routing blockages (see level_abstract)
set moved_obstructions {lre_engine M5}

# Floorplan
set channel 12.0
set edge_band 12.0
set keepout_fraction 0.07
set signal_layers {M1 M7}
set tap_distance 25

# Placement
set place_thread_count 4
# Repair may take SLVT cells, which synthesis leaves out: the decoder's field step has
# 33 levels of logic, 1,317 ps at SS in LVT and RVT on the global routes (top-grt-18)
set repair_vts {SLVT}
# The channels and bands hold few cells; at 0.6 global placement leaves 359
# cells over the engines, which legalization moves off
set place_density 0.6
set place_options {}
# Input buffers at the pins, so that no input port meets logic directly
set buffer_inputs 1
# A second, timing-driven placement from the first diverged here (overflow rose
# from 0.19 to 0.7), so the pins stay where the floorplan put them
set replace_after_pins 0
# Port registers go to their pins after global placement, which drew sent_ready[1]
# towards its engine (-448 ps at placement)
set place_port_registers 1
# Repair puts thousands of buffers on the broadcast nets over the engines: move
# them to the nearest engine edge, 1.08 um out, and legalize from there along
# the channels
set move_off_halo 1.08
# An edge is taken only with this much room beyond it, where one has it: the
# keep-out then sheds its cells south into the hub, since its west side faces a
# 4 um channel and its east side an 8 um strip and a channel before u_engine1
set move_off_room_um 25.0
set legalize_options {-max_displacement {100 100}}
# Each engine's event link in a fenced strip in front of its pins
set place_regions_tcl flow/lre_array/regions.tcl

# The engines tie their scan outputs until the chains are stitched, so their
# timing model has no arc to them and these top outputs have no path yet
set unconstrained_allowed {scan_out*}

# Clock trees and repair after them, in ps
set trunk_tap_buffer BUFx16f_ASAP7_75t_L
set engine_clock_buffer BUFx12f_ASAP7_75t_L
# Longest unrepeated trunk wire in the channels
set clock_repeater_step_um 70.0
# Chains that balance the clock roots (flow/lre_array/clock.tcl)
set clock_delay_cell BUFx2_ASAP7_75t_L
set cts_root_buffer BUFx12f_ASAP7_75t_L
# Registers under one root of the top's own tree
set register_group_size 100
# Clock gates under one root of their own (flow/lre_array/clock.tcl)
set gate_group_size 12
# Gates under one root levelled to within this (flow/lre_array/roots.tcl)
set gate_balance_tolerance_ps 15.0
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Longest clock wire after the tree, above the trunk's repeater step; sign-off holds
# clock pins to 60 ps of slew at TT
set clock_max_wire_um 80
# No port register balance here: with the registers behind clock gates spread over
# 200 ps, chains of up to 27 delay cells at 701 port registers took hold at FF to
# -747 ps in a trial on the placement of top-place-7
set setup_margin 10
set hold_margin 15
# Hold at the engines' inputs is timed with 10 ps more than the constraints' 8 ps of
# uncertainty: flat timing with the engines' netlists read hold 4 to 7 ps worse than
# the engines' views, and missed by 6.9 ps at FF into u_engine4's now copy where the
# views showed it met (top-route-8, runs/top-route-7.rst)
set block_hold_uncertainty {u_engine*/core_clk 18}
# The reset ports feed the synchronizers' first stages, whose hold the shift mode
# times; left to the functional constraints alone they missed it by 130.3 ps at SS
# in sign-off (runs/top-route-5.rst)
set shift_hold_ports {core_rst_n cfg_rst_n time_rst_n}

# Routing: long buses on M6 over the engines and on M7. The global router holds
# only the clock nets that drive other clock cells (the trunk, taps, repeaters and
# the trees' upper levels) to these layers; nets to registers and engine pins take
# the signal layers. With every layer open the trunk ran on M2 and M3 and reached the
# engines' pins at 553 to 645 ps, with M6 and M7 at 424 to 505 ps (runs/top-clock-1.rst)
set clock_layers {M6 M7}
# The routers start at M2: M1 holds the cells' pins
set route_layers {M2 M7}
set route_adjustments {M2-M7 0.1}
# Global routing's extra passes on overflow are bounded to one. With two or more,
# the router on top-cts-5 went back to its first extra pass again and again (seen
# with 2, 3, 5 and 10) and had not ended after 25 minutes; with one it ends in under
# a minute, and the detailed router takes the overflow left (runs/top-route-2.rst)
set grt_congestion_iterations 1
# Setup repair on the global routes; hold repair there is off. On top-cts-5 (1,160
# failing endpoints) the first pass of setup repair had not ended after 15 minutes;
# on top-cts-8 100 were left after the tree. Hold repair had not ended its first pass
# after 25 minutes on top-cts-5 and 21 on top-cts-7, so rebalance.tcl mends hold with
# delay cells instead (runs/top-route-3.rst)
set route_repair_setup 1
set route_repair_hold 0
# A second setup repair after legalization: repair on the global routes of
# top-cts-26 reached +10.2 ps, and legalization, which moved 155 new cells off the
# engines, and the incremental route left -263.9 ps (top-grt-25)
set route_setup_rounds 2
# Repeat long wires on the global routes: the event valid of u_engine0 reached the
# merge over one wire of 81 fF, 634 ps with 234 ps of slew, which no slew limit
# flagged (-519.4 ps after the tree, top-cts-8)
set route_max_wire_um 200
set route_thread_count 10
# Clock roots balanced again on the global routes
set post_global_route_tcl flow/lre_array/rebalance.tcl
# Bounded to five passes, as at the engine, so that a run that stops converging
# still reaches the final stage with its violations listed
set droute_end_iter 4

# Own final check: port registers within 30 ps of their mean clock arrival
set port_skew_limit_ps 60
