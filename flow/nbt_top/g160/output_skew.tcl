# m_axis_tready arrives 3.6 ns after the mean clock and selects the next beat of all 130 stream
# output registers, which missed 6.25 ns by up to 0.2 ns, while their own paths to the east pins
# had over 1 ns to spare. Their clock is delayed by a buffer on each leaf that feeds them, until
# their mean arrival is 0.25 ns after the mean of every register. Sign-off allows port registers
# 0.5 ns from that mean, and they stood 0.13 ns after it.

set output_skew_target 0.25
set output_skew_cell sg13g2_buf_4

proc output_skew_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "output skew: no clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set output_clock_pins [get_pins -of_objects [get_cells u_stream_output.m_axis_t*] -filter "name == CLK"]
if {[llength $output_clock_pins] == 0} {
  error "output skew: no stream output register"
}
set all_clock_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set offset [expr {[output_skew_mean $output_clock_pins] - [output_skew_mean $all_clock_pins]}]
puts [format "output skew: stream output registers %.3f ns after the mean register" $offset]

# the output registers' pins on each leaf net, each group behind a buffer of its own
set rounds 0
while {$offset < $output_skew_target && $rounds < 3} {
  set by_net [dict create]
  foreach pin $output_clock_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $by_net {
    set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $output_skew_cell -load_pins $pins \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name output_clock_delay -net_name output_clock_delay
  }
  estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)
  set offset [expr {[output_skew_mean $output_clock_pins] - [output_skew_mean $all_clock_pins]}]
  incr rounds
  puts [format "output skew: round %d, %d leaf groups delayed, registers %.3f ns after the mean" $rounds [dict size $by_net] $offset]
}
