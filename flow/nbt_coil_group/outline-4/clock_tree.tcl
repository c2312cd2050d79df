source $::env(SHARED_FLOW)/spare_flops.tcl
source $::env(SHARED_FLOW)/clock_tree.tcl
