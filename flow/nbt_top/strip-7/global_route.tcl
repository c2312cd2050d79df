# The coil group's abstract gives each input pin's gate area on Metal5 alone, where the group's
# own wiring reaches the gate, so antenna repair here left the top's Metal4 on those nets
# unchecked. Sign-off counts that gate on every layer and failed a 2.6 mm sample_valid net
# into group 2 at a Metal4 ratio of 277 (limit 200). The gate area is given on every layer here,
# so that the repairs at global and detailed route see what sign-off sees.
set master [[ord::get_db] findMaster nbt_coil_group]
if {$master eq "NULL"} {
  error "coil group antenna: no master nbt_coil_group"
}
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || ![$mterm hasDefaultAntennaModel]} {
    continue
  }
  set model [$mterm getDefaultAntennaModel]
  set areas [lmap entry [$model getGateArea] {lindex $entry 0}]
  if {[llength $areas] > 0} {
    $model addGateAreaEntry [tcl::mathfunc::max {*}$areas]
    incr pins
  }
}
puts "coil group antenna: gate area on every layer for $pins input pins"

source $::env(LEVEL_FLOW)/global_route.tcl
