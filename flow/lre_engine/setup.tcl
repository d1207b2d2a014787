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
