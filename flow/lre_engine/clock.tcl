# Engine clock tree

# Clusters of nearby registers under LVT buffers; the root is the core_clk port.
# The tree builder finds no layout for its dummy loads (CTS-0118), so it adds none
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets \
  -dont_use_dummy_load
