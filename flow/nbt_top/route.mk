# Settings of the stages after placement, apart from config.mk so that a change here restarts
# the flow only at the stage that reads it.

# clock tree
# Port budgets follow the built tree, so the repair runs in the hook once the constraints are
# read again. The tree builder counts the coil groups' own insertion delay from their timing
# views, so their clock pins are reached about that much earlier than the strip's registers.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_FLOW)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}

# repair after the tree and at global route
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SHARED_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
