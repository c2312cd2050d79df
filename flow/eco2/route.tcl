# detailed route of the nets that the ECO left without wires, the others kept as routed

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_grt.odb eco_2_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets without wires"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
write_db $::env(RESULTS_DIR)/eco_3_route.odb
write_sdc $::env(RESULTS_DIR)/eco_3_route.sdc
