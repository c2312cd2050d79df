# supplies of cells and RAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on Metal1 join vertical TopMetal1 straps, which are the block's supply pins.
# Metal5 stays free for signals over the cells.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -spacing 3.28 -pitch 50.16 -offset 12.0
# Each row's rails join each TopMetal1 strap through one via stack. Across the whole strap
# width (eight cuts) its pads on Metal2 to Metal5 closed the vertical tracks under every strap
# pair, a fifth of them, and global routing overflowed along the straps. Two cuts carry a
# row's share of the current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# The RAM supplies run upright on Metal4 (VDD!, VDDARRAY!, VSS!), so horizontal Metal5
# straps cross them and rise to TopMetal1.
define_pdn_grid -name rams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.6 -offset 4.0
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
