# antenna repair of the routed ECO, rerouting after each round

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_5_route.odb eco_5_route.sdc
set_propagated_clock [all_clocks]

set rounds 0
while {[check_antennas] > 0} {
  if {[incr rounds] > $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    error "eco: antenna violations left after $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) rounds of repair"
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
puts "eco antenna: $rounds rounds of repair"
write_db $::env(RESULTS_DIR)/eco_6_antenna.odb
write_sdc $::env(RESULTS_DIR)/eco_6_antenna.sdc
