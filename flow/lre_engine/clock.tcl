# Engine clock tree

# Clusters of nearby registers under LVT buffers; the root is the core_clk port.
# The tree builder finds no layout for its dummy loads (CTS-0118), so it adds none.
# Every clock gate roots a tree of its own, and the builder gave each root net double
# spacing: the 64 flight-map rows each span the whole flight map, so their 128 root
# nets ran side by side from one spot, and the detailed router left 48 violations
# among them (runs/engine-route-5.rst). Root nets take the plain rule.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets \
  -dont_use_dummy_load -apply_ndr none
