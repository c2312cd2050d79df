# Timing view of one corner and the LEF abstract of the routed level. The views SDC leaves out
# the input driver, which the level above counts in its own buffer.

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# the source latency stays with the level above
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS)/$::env(DESIGN_NAME)_$corner.lib
if {![file exists $::env(VIEWS)/$::env(DESIGN_NAME).lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN_NAME).lef
}
