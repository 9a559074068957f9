# TOP CLOCK TREE
# These arguments are kept apart from flow.mk, whose content every bank stage
# hashes, so that a change to the top's tree reruns the top's stages alone.
# Leaves of more than 32 registers in the dense arrays ran their registers
# over 60 ps, and without a bound on skew the tree builder spent skew on
# timing, which left uneven leaves. With both, the tree on estimated wires
# had 36 clock pins over 60 ps against 2,688, and 9 ps of skew at the top's
# flops against 18 to 38.
TOP_CTS_ARGS += -sink_clustering_size 32 -max_skew 20

# TOP HOLD REPAIR
# laypnr's repair_timing pads ends that already meet the hold margin unless
# told to keep nothing in hand there. At the top's global route that padding
# was 4,036 of 4,633 hold cells for the same worst slack. The flow's own hooks
# append these arguments to each repair of the top.
TOP_HOLD_REPAIR_ARGS := -hold_missed_only
