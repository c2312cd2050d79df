# fill cells in the gaps that the ECO's placement left, and the supplies of the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_6_antenna.odb eco_6_antenna.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "  no supply on [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "eco fill: $unconnected supply pins without a net"
if {$unconnected > 0} {
  error "eco: supply pins left unconnected"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
