# figures of the level at global route (STAGE grt) or after routing and extraction (STAGE final)

set stage $::env(STAGE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
if {$stage eq "grt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  source $::env(SET_RC_TCL)
  set_propagated_clock [all_clocks]
  source $::env(SHARED_FLOW)/clock_parasitics.tcl
  estimate_wire_parasitics global_routing $::env(SET_RC_TCL)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_sdc $::env(RESULTS_DIR)/6_final.sdc
  source $::env(SET_RC_TCL)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set clock_buffers 0
set hold_buffers 0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_antennanp $name]} {
    incr diodes
  }
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

set report [open $::env(REPORTS)/$stage.rpt w]
proc figure {channel name value} {
  puts $channel [format "%-28s %s" $name $value]
}
figure $report stage $stage
figure $report cells $cells
figure $report cell_area_um2 [format %.0f $cell_area]
figure $report clock_tree_cells $clock_buffers
figure $report hold_cells $hold_buffers
figure $report antenna_diodes $diodes

# slacks by corner in ns, and the failing endpoints of each check
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  figure $report setup_ws_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  figure $report setup_tns_${corner}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  figure $report hold_ws_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  figure $report hold_tns_${corner}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
foreach side {max min} {
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  figure $report failing_endpoints_$side $failing
}

# The RAM read path is long and its inputs need hold, so the RAM clock pins must not come late
# against the flops around them. Arrivals are the late ones at the slow corner.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
figure $report register_clock_min_ns [format %.3f [lindex $register_arrivals 0]]
figure $report register_clock_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
figure $report register_clock_max_ns [format %.3f [lindex $register_arrivals end]]
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "name =~ *_CLK && name !~ *BIST*"] {
    figure $report "clock_ns [get_full_name $pin]" [format %.3f [get_property $pin arrival_max_rise]]
  }
}
set read_paths [find_timing_paths -path_delay max -from $macros -sort_by_slack]
figure $report ram_read_setup_ws_ns [format %.3f [get_property [lindex $read_paths 0] slack]]
set write_paths [find_timing_paths -path_delay min -to $macros -sort_by_slack]
figure $report ram_input_hold_ws_ns [format %.3f [get_property [lindex $write_paths 0] slack]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/${stage}_hold_paths.rpt
report_checks -path_delay max -from $macros -format full_clock_expanded > $::env(REPORTS)/${stage}_ram_read_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${stage}_electrical.rpt

# Overflow is the count of gcell edges over their adjusted capacity in the global routes as
# saved, written afresh by an empty incremental route under the stage's layer adjustments.
if {$stage eq "grt"} {
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  set congestion $::env(REPORTS)/grt_congestion.rpt
  file delete $congestion
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $congestion

  # the router writes the report only when some edge is over
  if {[file exists $congestion]} {
    set markers [open $congestion r]
    figure $report overflow_edges [regexp -all -line {^violation type:} [read $markers]]
    close $markers
  } else {
    figure $report overflow_edges 0
  }
} else {
  set drc [open $::env(ORFS_REPORTS)/5_route_drc.rpt r]
  figure $report drc_markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
close $report

