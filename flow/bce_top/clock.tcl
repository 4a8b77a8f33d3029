# Top clock tree

# Build both trees with leaves of eight at most, since the kit's fanout limit binds the
# clock too. The SRAMs and tiles are sinks of the same trees as the registers.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -dont_use_dummy_load
