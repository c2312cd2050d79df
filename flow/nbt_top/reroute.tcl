# The repairs at global route add 1,000 to 1,500 cells, whose nets the flow routes incrementally
# in a few passes. That left two to five times the overflow of a full route of the same
# netlist, so the repaired netlist is routed once more in full and its guides written again.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
