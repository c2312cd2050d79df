# the density limits of flow/nbt_top/broadcast.tcl guide global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(LEVEL_FLOW)/g160/repair_cells.tcl
source $::env(LEVEL_FLOW)/port_buffers.tcl
source $::env(LEVEL_FLOW)/g160/reset_tree.tcl
source $::env(LEVEL_FLOW)/strip-7/scan_enable_tree.tcl
source $::env(LEVEL_FLOW)/strip-7/tie_sharing.tcl
source $::env(SHARED_FLOW)/spare_cells.tcl
