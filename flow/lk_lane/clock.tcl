# ---------------------------------------------------------------------------
# clock.tcl : lane clock tree from the east-edge clock pin
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most.

# Synthesis gives each inferred clock gate eight registers at most, so a gate
# drives its registers directly and the builder adds no tree below it; the
# placer puts the gate beside them. The RTL's wrapper gates keep a subtree
# below them. The builder sizes its own leaf drivers: the smallest buffer on
# every leaf saved 0.01 mW of the lane's 10.76 mW, and a choice of the two
# smallest cost 0.3 mW.
clock_tree_synthesis -sink_clustering_size $flow(cts_cluster_size) \
    -max_skew $flow(cts_max_skew)

repair_clock_nets
