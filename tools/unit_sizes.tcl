# run as gatesyn tools/unit_sizes.tcl, with the settings of the synthesis stage and UNITS_DIR

foreach name {DESIGN_NAME VERILOG_FILES SDC_FILE SLOW_LIB_FILES TECH_LEF SC_LEF PLATFORM_DIR
              SYNTH_DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT NUM_CORES UNITS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "unit sizes: $name is not set"
  }
}
set output $::env(UNITS_DIR)
file mkdir $output
set_thread_count $::env(NUM_CORES)

# libraries and wires as in the flow
read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  read_lef {*}$::env(ADDITIONAL_LEFS)
}
flow_source $::env(SET_RC_TCL)

# Every module keeps its place in the hierarchy, but logic is still optimised across the
# borders, so the counts add up to nearly those of the flat run.
set_keep_hierarchy -all -across

# sources
read_slang -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

# register handling as in the flow
if {[info exists ::env(SYNTH_RESET_INPUTS)]} {
  set_reset_inputs $::env(SYNTH_RESET_INPUTS)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize
report_results > $output/results.rpt
report_cell_usage > $output/cells_by_module.rpt
report_design_area > $output/area.rpt
write_netlist $output/netlist.v
