source $::env(LEVEL_FLOW)/pre_resize.tcl
source $::env(LEVEL_FLOW)/strip-6/scan_enable_tree.tcl
source $::env(LEVEL_FLOW)/strip-6/tie_sharing.tcl
source $::env(SHARED_FLOW)/spare_cells.tcl
