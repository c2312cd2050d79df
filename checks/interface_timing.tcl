set corner $::env(FLAT_CORNER)

# Each interface names its pins by a kind and patterns. Ports are matched as start points for
# inputs and as end points for outputs, and coil group pins are passed through.
set interfaces {
  samples_in        {from port {s_axis_tdata* s_axis_tvalid s_axis_tlast}}
  s_axis_tready     {to port {s_axis_tready}}
  residual_out      {to port {m_axis_tdata* m_axis_tvalid m_axis_tlast}}
  m_axis_tready     {from port {m_axis_tready}}
  axi_in            {from port {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                                s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}}
  axi_out           {to port {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                              s_axi_rresp* s_axi_rvalid}}
  sample_beat       {through group {sample_valid sample_data*}}
  residual_beat     {through group {residual_valid residual_data*}}
  phasor_broadcast  {through group {phasor_*}}
  amplitude_gather  {through group {gather_*}}
  config_in         {through group {config_valid config_write config_address* config_write_data*}}
  config_out        {through group {config_ready config_read_valid config_read_data*}}
  group_reset       {through group {rst_n}}
}

# worst path of one side through the given pins, as slack and end point
proc worst {side direction pins} {
  set paths [find_timing_paths -path_delay $side -$direction $pins -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  set result {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || [string match *INF* $slack]} {
      continue
    }
    if {![llength $result] || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $result
}

set failures {}
if {[catch {

  source [file join [file dirname [info script]] flat_design.tcl]
  if {[llength $input_messages]} {
    error "[llength $input_messages] messages while reading the inputs, first: [lindex $input_messages 0]"
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
  }

  set rows {}
  foreach {interface rule} $interfaces {
    lassign $rule direction kind patterns
    set scopes [expr {$kind eq "group" ? $groups : {top}}]
    foreach scope $scopes {
      set pins {}
      foreach pattern $patterns {
        if {$kind eq "port"} {
          set pins [concat $pins [get_ports -quiet $pattern]]
        } else {
          set pins [concat $pins [get_pins -quiet $scope/$pattern]]
        }
      }
      set name [expr {$kind eq "group" ? "${interface}_[string range $scope end end]" : $interface}]
      if {![llength $pins]} {
        lappend failures "$name matches no pin"
        continue
      }
      set setup [worst max $direction $pins]
      set hold [worst min $direction $pins]
      if {![llength $setup] || ![llength $hold]} {
        lappend failures "$name has no timed path"
        continue
      }
      lappend rows [list $name [llength $pins] {*}$setup {*}$hold]
    }
  }

  set file [open [file join $out interfaces.txt] w]
  foreach channel [list stdout $file] {
    puts $channel "corner $::env(FLAT_CORNER_NAME)"
    puts $channel [format "%-20s %5s %9s %9s  %s" interface pins setup_ns hold_ns worst_setup_endpoint]
    foreach row $rows {
      lassign $row name count setup setup_end hold hold_end
      puts $channel [format "%-20s %5d %9.3f %9.3f  %s" $name $count $setup $hold $setup_end]
    }
  }
  close $file

} message]} {
  puts "interface timing $corner: FAIL, $message"
  exit 1
}

if {[llength $failures]} {
  foreach failure $failures { puts "interface timing $corner: FAIL, $failure" }
  exit 1
}
puts "interface timing $corner: done"
exit 0
