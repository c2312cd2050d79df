# the density limits of flow/nbt_top/broadcast.tcl guide global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(LEVEL_FLOW)/port_buffers.tcl
source $::env(LEVEL_FLOW)/reset_tree.tcl
