source $::env(LEVEL_FLOW)/port_buffers.tcl
source $::env(LEVEL_FLOW)/reset_tree.tcl
