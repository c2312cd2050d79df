# Antenna repair of the metal-only ECO by layer hops alone, since a diode would be a new cell.
# The step fails if the repair adds a cell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb eco_3_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set rounds 0
while {[check_antennas] > 0} {
  if {[incr rounds] > $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    error "eco: antenna violations left after $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) rounds of layer hops"
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
if {[llength [$block getInsts]] != $cells} {
  error "eco: antenna repair added [expr {[llength [$block getInsts]] - $cells}] cells"
}
puts "eco antenna: $rounds rounds of layer hops, no cell added"
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
