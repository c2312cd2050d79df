# run as openroad -no_init -exit flow/report_paths.tcl on one corner of sign-off's extraction,
# with PATHS_LIBS, PATHS_LAYOUT (its layout/final.odb), PATHS_SPEF, PATHS_SDC and PATHS_OUT set,
# and optionally PATHS_COUNT (worst endpoints, 20) and PATHS_TO (a file of endpoint pins)

foreach name {PATHS_LIBS PATHS_LAYOUT PATHS_SPEF PATHS_SDC PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_paths: $name is not set"
  }
}
set count 20
if {[info exists ::env(PATHS_COUNT)]} {
  set count $::env(PATHS_COUNT)
}
file mkdir $::env(PATHS_OUT)

# design and parasitics
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_LAYOUT)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

# constraints as sign-off reads them
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# worst register paths, one a endpoint
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -path_group core_clk \
  -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 4 > $::env(PATHS_OUT)/setup_paths.rpt
report_worst_slack -max -digits 4
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -path_group core_clk \
  -format end -digits 4 > $::env(PATHS_OUT)/setup_endpoints.rpt

# the same endpoints in another layout
if {[info exists ::env(PATHS_TO)] && $::env(PATHS_TO) ne ""} {
  set in [open $::env(PATHS_TO)]
  set pins [split [string trim [read $in]] "\n"]
  close $in
  close [open $::env(PATHS_OUT)/to_paths.rpt w]
  foreach pin $pins {
    report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded \
      -fields {input_pins fanout cap slew} -digits 4 >> $::env(PATHS_OUT)/to_paths.rpt
  }
}

# Buffers that repair added for fan-out (fanout*) and for timing (rebuffer*), by cell and by
# the number of loads they drive.
set buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^(fanout|rebuffer)\d+$} $name -> kind]} {
    continue
  }
  set loads 0
  foreach term [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [[[$inst getFirstOutput] getNet] getBTerms]]
  dict lappend buffers "$kind [[$inst getMaster] getName]" $loads
}
set out [open $::env(PATHS_OUT)/fanout_buffers.rpt w]
puts $out [format "%-10s %-16s %6s %8s %8s %8s" kind cell count "over 4" "over 6" "most"]
foreach key [lsort [dict keys $buffers]] {
  set loads [dict get $buffers $key]
  set over4 [llength [lsearch -all -integer -exact -not [lmap n $loads {expr {$n > 4}}] 0]]
  set over6 [llength [lsearch -all -integer -exact -not [lmap n $loads {expr {$n > 6}}] 0]]
  puts $out [format "%-10s %-16s %6d %8d %8d %8d" {*}$key [llength $loads] $over4 $over6 [tcl::mathfunc::max {*}$loads]]
}
close $out
puts "report_paths: written to $::env(PATHS_OUT)"
