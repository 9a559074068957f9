# TOP CLOCK TREE
# These arguments are kept apart from flow.mk, whose content every bank stage
# hashes, so that a change to the top's tree reruns the top's stages alone.
# Leaves of more than 32 registers in the dense arrays ran their registers
# over 60 ps, and without a bound on skew the tree builder spent skew on
# timing, which left uneven leaves. With both, the tree on estimated wires
# had 36 clock pins over 60 ps against 2,688, and 9 ps of skew at the top's
# flops against 18 to 38.
TOP_CTS_ARGS += -sink_clustering_size 32 -max_skew 20

# The tree builder's ease of every limit to 1.6 times itself (CTS-0914) came
# from sinks that stand alone across a bank from the rest of their clock:
# the far banks' clock pins in the channels, and in a trial four clk flops in
# the south strip. The parent net of such a cluster crosses the bank with no
# row for a cell, and no cell keeps the slew limit over it. With the far
# pins off the clock net while the tree is built (flow/lewis_rvc/pre_cts.tcl)
# the warning is gone, and the leaves keep flow.mk's limits: 39.9 ps at the
# registers after the tree against 63.3 ps.

# TOP HOLD REPAIR
# laypnr's repair_timing pads ends that already meet the hold margin unless
# told to keep nothing in hand there. At the top's global route that padding
# was 4,036 of 4,633 hold cells for the same worst slack. The flow's own hooks
# append these arguments to each repair of the top.
TOP_HOLD_REPAIR_ARGS := -hold_missed_only

# CROSSING ROUTES
# The top's hooks before global and detailed routing source this script,
# which holds every net of the bank_crossing rule to a straight run with
# laypnr's set_net_routing.
TOP_CROSSING_ROUTE_TCL := $(CURDIR)/tools/crossing_routes.tcl
