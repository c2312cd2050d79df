# placed netlist for the proof, without the scan outputs, which the RTL ties low

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
