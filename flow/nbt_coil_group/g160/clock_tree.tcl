# the RAM clocks moved up the tree ahead of their capture registers, then the shared repair
set_propagated_clock [all_clocks]
source $::env(SHARED_FLOW)/clock_parasitics.tcl
estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)
source $::env(SHARED_FLOW)/ram_clock.tcl
source $::env(SHARED_FLOW)/clock_tree.tcl
