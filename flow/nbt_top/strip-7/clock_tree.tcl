source $::env(SHARED_FLOW)/spare_flops.tcl
source $::env(LEVEL_FLOW)/strip-6/clock_tree.tcl
