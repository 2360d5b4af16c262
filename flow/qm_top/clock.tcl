# qm_top clock trees

# Build the trees of core_clk and fabric_clk. The tree builder gives the
# eight slice clock pins a tree of their own, balanced among the slices.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
