proc fail {message} {
  puts "endpoint slacks: FAIL, $message"
  exit 1
}

foreach name {SLACK_LIBS SLACK_DB SLACK_SDC SLACK_RC SLACK_PARASITICS SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(SLACK_LIBS) $::env(SLACK_DB) $::env(SLACK_SDC) $::env(SLACK_RC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

foreach library $::env(SLACK_LIBS) {
  read_liberty $library
}
read_db $::env(SLACK_DB)
read_sdc $::env(SLACK_SDC)
source $::env(SLACK_RC)

# The SDC of each stage says whether its clock is ideal, which it is up to placement. The
# estimates price the clock nets at their own values, as the stages do.
source [file dirname [info script]]/../flow/clock_parasitics.tcl
set parasitics $::env(SLACK_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_wire_parasitics $parasitics $::env(SLACK_RC)
} else {
  if {![file readable $parasitics]} {
    fail "cannot read $parasitics"
  }
  read_spef $parasitics
}

# capacitance of every net
set scene [sta::cmd_scene]
set wire 0.0
set pins 0.0
set nets 0
foreach net [get_nets *] {
  set wire [expr {$wire + [$net wire_capacitance $scene max]}]
  set pins [expr {$pins + [$net pin_capacitance $scene max]}]
  incr nets
}
if {$nets == 0 || $wire <= 0.0} {
  fail "no net has wire capacitance"
}

# setup slack of every constrained endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no constrained endpoint"
}

# An endpoint checked in more than one path group (a coil group's rst_n, or a data pin that
# both clocks capture) is listed once, with its worst slack.
set worst [dict create]
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}

set out [open $::env(SLACK_OUT) w]
puts $out "nets $nets"
puts $out [format "wire_cap_pf %.4f" [expr {$wire * 1e12}]]
puts $out [format "pin_cap_pf %.4f" [expr {$pins * 1e12}]]
puts $out "endpoints [dict size $worst]"
dict for {name slack} $worst {
  puts $out [format "%.4f %s" $slack $name]
}
close $out
puts "endpoint slacks: [dict size $worst] endpoints from $parasitics written to $::env(SLACK_OUT)"
