# Port budgets count from the mean clock arrival at the registers, which the constraints can
# only find once the tree stands, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(NBT_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper

# legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
