# figures of the placed design, and its DEF for pictures and early sign-off

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_sdfrbp_* [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set report [open $::env(REPORTS)/place.rpt w]
proc figure {channel name value} {
  puts $channel [format "%-28s %s" $name $value]
}
figure $report die_um "[expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}]"
figure $report cells $cells
figure $report scan_flops $flops
figure $report macros $macros
figure $report cell_area_um2 [format %.0f $cell_area]
figure $report macro_area_um2 [format %.0f $macro_area]
figure $report utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
# slacks by corner, in ns (the scene queries answer in seconds)
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  figure $report setup_ws_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  figure $report setup_tns_${corner}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  figure $report hold_ws_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.rpt
write_def $::env(REPORTS)/3_place.def
