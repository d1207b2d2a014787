# Engine setup

set design lre_engine
set build_dir build/lre_engine
set sdc_file constraints/lre_engine.sdc
# Threads pinned for every stage of this level
set thread_count 6

# Synthesis
set rtl_files [lsort [glob rtl/*_pkg.sv]]
set synth_period 1204.7
set vts {LVT RVT}
set macro_masters {fakeram_256x64 fakeram7_64x256}
set block_views {}

# Floorplan
set target_utilization 0.54
set signal_layers {M2 M5}
set pin_layer M5
set tap_distance 25

# Placement
set place_thread_count 6
set place_density 0.62
# A site of padding on each side and routability-driven placement: packed edge to
# edge, the logic between the memories filled 70% to 90% of each 10 um bin and
# the detailed router left 5,710 violations after three passes (runs/engine-route-2.rst)
set place_padding 1
# Clock gates and clock buffers get 8 sites a side: the 64 flight-map gates, their
# root buffers and the four leaf buffers of each row stood in five tight piles
# (runs/engine-route-5.rst)
set place_padding_masters {ICGx2_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_L 8}
set place_options {-routability_driven}
set buffer_inputs 1
# Port buffers of a real drive: left to buffer_ports, the ports got the delay cell
# HB3xp67, which then drove cfg registers 74 um from their pins at 400 ps of slew
# (runs/engine-route-5.rst)
set port_buffer_cell BUFx4_ASAP7_75t_R
# Output buffers at the pins: without them an engine's sent_ready left its register
# with 557.6 ps of slew into the top's wire (runs/top-place-8.rst)
set buffer_outputs 1
set place_port_registers 0
set replace_after_pins 1
set legalize_options {}

# Clock tree and repair after it, in ps
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_cell BUFx2_ASAP7_75t_L
# Port registers: chains of delay cells bring each leaf's early ones to a target
# 15 ps below the late edge; a BUFx2 stage takes about 19 ps at SS
set clock_delay_stage_ps 19.0
set port_balance_tolerance_ps 15.0
# Clock gates whose registers arrive more than 10 ps before the ungated ones get
# a chain at their clock input: the tree left the compare row's gated groups 40 to
# 95 ps early, and repair on the global routes then ended at -116 ps on paths from
# ungated registers into them (runs/engine-route-6.rst)
set gate_chain_tolerance_ps 10.0
set setup_margin 10
# Hold inside the engine reads 4 to 6 ps worse in flat timing than alone, so the
# final layout must keep at least 6 ps. At 20 ps, 6,960 endpoints, most of them
# scan shift hops, fell under the margin after the tree against 2,344 at 15, and
# repair added 6,000 cells (runs/engine-route-5.rst)
set hold_margin 15

# Routing. Clocks restricted to M4 and M5 sent global routing into 25 and more
# extra iterations on local overflow, so they take every signal layer
set clock_layers {M2 M5}
# Shares of each layer kept from global routing for the detailed router. At 0.3 on
# M2 and M3 and 0.2 above, a placement without padding overflowed locally and global
# routing spent over 45 minutes in extra iterations; at 0.1 it ended in 34 s, but its
# guides then packed the dense logic that the detailed router could not clear
set route_adjustments {M2-M3 0.3 M4-M5 0.2}
# Repair slew on the global routes to 25% under the limit. Without a margin, five
# long nets came out 10 to 71 ps over the limit once extracted, and at 15% a repair
# buffer's 84 um net down the east gap still came out at 329.6 ps against 320 ps
# (runs/engine-route-6.rst)
set route_slew_margin 25
# Clock nets whose registers see more than 65 ps of slew at SS on the global routes
# get a buffer at those registers. The compare row's frame-context group spans the
# middle and east gaps, and one of its nets reached 197 ps at TT against a limit of
# 60 ps once routed (runs/engine-route-6.rst)
set clock_split_slew_ps 65
# Inputs' hold repaired on the global routes against an arrival 15 ps early: the
# cfg inputs' port registers lost about 20 ps of hold from the global routes to
# extraction and ended at -5.7 ps at FF. Held so, all functional paths to 30 ps
# instead, 7,257 endpoints fell under the margin.
set route_input_hold_margin 15
set post_global_route_tcl flow/lre_engine/reroute.tcl
set route_thread_count 6
# The router is bounded to ten passes (iterations 0 to 9), so that a run that stops
# converging still reaches the final stage with its violations listed. On the
# unpadded placement each pass took 40 to 55 minutes (runs/engine-route-2.rst);
# on engine-route-5's the first five took 16 minutes and left one violation.
set droute_end_iter 9

# Own final check: port registers within 30 ps of their mean clock arrival
set port_skew_limit_ps 60
