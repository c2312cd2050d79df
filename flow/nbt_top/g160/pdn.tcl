# supplies of cells, RAMs and coil groups
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on Metal1 join TopMetal1 straps in the strip. Horizontal TopMetal2 straps run
# over the whole die and are the block's supply pins. The TopMetal1 pitch is a 12th of the
# coil groups' pitch (1000.32 um) and the offset puts one pair in the middle of each channel,
# where it joins the TopMetal2 straps over the groups to those of the strip.
# Strip-7 had twice as many pairs. The via stacks from the rails to each pair take three of the
# 25 horizontal tracks of a global-route cell on either side of it, and every edge that its
# global route left over capacity lay beside a pair (runs/strip7_trees.rst), while its static
# drop was 0.094% against the 1.5% that the top may take.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -spacing 3.28 -pitch 83.36 -offset 68.60
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch 60.0 -offset 20.0
# Each row's rails join each TopMetal1 strap through one via stack. Across the whole strap
# width (eight cuts) its pads on Metal2 to Metal5 closed the vertical tracks under every strap
# pair, a quarter of them, and global routing overflowed along the straps. Two cuts carry a
# row's share of the current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The coil groups' supply pins are their TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name coil_groups -macro -cells nbt_coil_group -voltage_domains CORE
add_pdn_connect -grid coil_groups -layers {TopMetal1 TopMetal2}

# RAM supplies run upright on Metal4, crossed by horizontal Metal5 straps up to TopMetal1
define_pdn_grid -name rams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.6 -offset 4.0
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
