# Settings of the stages after placement, apart from config.mk so that a change here restarts
# the flow only at the stage that reads it.

# clock tree
# Port budgets follow the built tree, so the repair runs in the hook once the constraints are
# read again. The tree builder counts the coil groups' own insertion delay from their timing
# views, so their clock pins are reached about that much earlier than the strip's registers.
# The top's hook first brings axi_clk level with core_clk, then runs the shared repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_FLOW)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}

# repair after the tree and at global route
# The top's long nets read up to 0.7 ns better at global route than at sign-off's slow corner,
# so setup is repaired to 0.6 ns.
export SETUP_SLACK_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/reroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
