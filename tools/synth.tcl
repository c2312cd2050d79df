# run as gatesyn tools/synth.tcl, with the settings that tools.mk and the Makefile export

foreach name {DESIGN_NAME VERILOG_FILES SDC_FILE SLOW_LIB_FILES TECH_LEF SC_LEF PLATFORM_DIR
              SYNTH_DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT NUM_CORES SYNTH_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis: $name is not set"
  }
}
set output $::env(SYNTH_DIR)
file mkdir $output
set_thread_count $::env(NUM_CORES)

# libraries, standard cells first so that they give the units
read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  read_lef {*}$::env(ADDITIONAL_LEFS)
}
flow_source $::env(SET_RC_TCL)

# sources
read_slang -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

# Registers keep their names and their polarity, and constant or equal ones stay, so that
# the sign-off check of the netlist against the RTL pairs every register by name.
if {[info exists ::env(SYNTH_RESET_INPUTS)]} {
  set_reset_inputs $::env(SYNTH_RESET_INPUTS)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates come from the nbt_clock_gate wrapper. One that is always enabled would be
# removed, so every instance of the gate cell is kept.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $output/stages
report_results > $output/results.rpt
report_cell_usage > $output/cells.rpt
report_estimate > $output/estimate.rpt
write_netlist $output/netlist.v
