source $::env(LEVEL_FLOW)/reset_tree.tcl

# Placement repair starts from sg13g2_buf_2, as on outline-3 (runs/coil_group_fanout.rst).
set_dont_use sg13g2_buf_1

source $::env(SHARED_FLOW)/spare_cells.tcl
