source $::env(SHARED_FLOW)/global_route.tcl

# The strip's long buses cross it east to west on Metal3 and Metal5 alone, so Metal3 keeps a
# reserve for pin access only in a band along the RAMs' pin edges, where the RAM pins on Metal2
# escape upwards.
set_global_routing_layer_adjustment Metal3 0.3
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 40.0}]] -layer Metal3 -adjustment 0.5
  }
}

# repair at global route to 30% of the slew limit, against 24% before it (config.mk)
set ::env(SLEW_MARGIN) 70
