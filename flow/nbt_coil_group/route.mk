# Settings of the stages after placement. They live apart from config.mk, which the floorplan
# hashes, so that a change here restarts the flow only at the stage that reads it.

# clock tree
# The tree builder's own repair would time the ports against the ideal clock, so repair runs in
# the hook instead, after the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_FLOW)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}

# repair after the tree and at global route
# Extraction spends most of the hold margin: 0.1 ns here left 0.045 ns at a RAM input at
# sign-off's fast corner.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SHARED_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
