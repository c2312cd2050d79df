# Port budgets count from the mean clock arrival at the registers, which the constraints can
# only find once the tree stands, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(NBT_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SHARED_FLOW)/clock_parasitics.tcl
estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)

# setup and hold repair
repair_timing_helper

# legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)
report_worst_slack -max
report_worst_slack -min
