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

# Floorplan
set channel 12.0
set edge_band 12.0
set keepout_fraction 0.07
set signal_layers {M1 M7}
set tap_distance 25

# Placement
set place_thread_count 4
# The channels hold few cells, but global placement with the hub and band
# regions diverged at a target density of 0.6 and converged at 0.9
set place_density 0.9

# The engines tie their scan outputs until the chains are stitched, so their
# timing model has no arc to them and these top outputs have no path yet
set unconstrained_allowed {scan_out*}
