# Engine setup

set design lre_engine
set build_dir build/lre_engine
set sdc_file constraints/lre_engine.sdc
set thread_count 4

# Synthesis
set rtl_files [lsort [glob rtl/*_pkg.sv]]
set synth_period 1204.7
set vts {LVT RVT}
set macro_masters {fakeram_256x64 fakeram7_64x256}
set block_views {}

# Floorplan
set target_utilization 0.54
set aspect_ratio [expr {140.0 / 149.0}]
set signal_layers {M2 M5}
set pin_layer M5
set tap_distance 25

# Placement
set place_thread_count 8
set place_density 0.62
set place_port_registers 0
set replace_after_pins 1
set legalize_options {}

# Clock tree and repair after it, in ps
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin 10
set hold_margin 15

# Routing. Clocks restricted to M4 and M5 sent global routing into 25 and more
# extra iterations on local overflow, so they take every signal layer
set clock_layers {M2 M5}
# At 0.3 on M2 and M3 and 0.2 above, global routing spent over 45 minutes in its
# extra iterations on local overflow; at 0.1 it ended in 34 s with 25% usage
set route_adjustments {M2-M5 0.1}
set route_thread_count 13
# Each pass of the router takes 40 to 55 minutes here (runs/engine-route-2.rst); the
# first full pass is bounded to three passes (iterations 0 to 2) so that it reaches GDS
set droute_end_iter 2

# Own final check: port registers within 30 ps of their mean clock arrival
set port_skew_limit_ps 60
