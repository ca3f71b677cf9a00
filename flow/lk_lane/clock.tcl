# ---------------------------------------------------------------------------
# clock.tcl : lane clock tree from the east-edge clock pin
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most.
clock_tree_synthesis -sink_clustering_size $flow(cts_cluster_size) \
    -max_skew $flow(cts_max_skew)

repair_clock_nets
