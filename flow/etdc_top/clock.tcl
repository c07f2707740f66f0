# ==============================================================================
# clock.tcl    Top clock trees
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

set clock_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 100.0
set clock_buffer_distance  1000.0
set clock_max_skew         0.15

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the leaves. A buffer distance of 100 um
# was raised by the tool to 40 rows and strung a trunk of 21 buf_16 from the
# north pin (3.0 ns of insertion), so the distance is set past the die's
# span and the trunk is buffered by load alone (1.5 ns).
clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers     $clock_buffer_distance \
  -max_skew                     $clock_max_skew
