source $::env(LEVEL_FLOW)/global_route.tcl
source $::env(LEVEL_FLOW)/g160/repair_cells.tcl
