# ---------------------------------------------------------------------------
# clock.tcl : lk_tracker clock trees
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# clk is built from its south pin up the spine and lite_clk from its north
# pin. Each lane's clk pin is a sink that brings the insertion delay of its
# timing view, which the builder counts, so the lanes' registers land at the
# top's mean. The kit's fanout limit of 8 binds the leaves.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
    -root_buf                     sg13g2_buf_16 \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $flow(cts_cluster_size) \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     $flow(cts_buffer_distance) \
    -max_skew                     $flow(cts_max_skew) \
    -balance_levels

set_propagated_clock [all_clocks]
