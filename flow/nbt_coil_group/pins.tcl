# All ports sit on the south edge, facing the strip of the top. Interfaces run west to east
# in the order of the strip: samples enter at its west end, the phasor broadcast and the
# amplitude gather meet the loop at its middle, residuals leave at its east end.

set west_side {
  {sample_valid sample_data}
  {phasor_valid phasor_frame_start phasor_tone phasor_demod_re phasor_demod_im
   phasor_rebuild_re phasor_rebuild_im phasor_step phasor_notch_enable}
  {scan_in scan_en test_mode}
}
set middle {core_clk rst_n}
set east_side {
  {scan_out}
  {gather_valid gather_coil gather_tone gather_error gather_magnitude}
  {config_valid config_write config_address config_write_data config_ready
   config_read_valid config_read_data}
  {residual_valid residual_data}
}

# hooks are sourced inside a procedure, so what the procedures below share is global
set ::pin_layer Metal4
set tech [ord::get_db_tech]
set ::track [expr {[[$tech findLayer $::pin_layer] getPitchX] / double([$tech getDbUnitsPerMicron])}]
set ::group_gap 4
set edge_clearance 30.0

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set centre [expr {round($die_width / 2 / $::track) * $::track}]

# port bits of a bus in ascending order
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    lappend ::bits($bus) [list $index $name]
  } else {
    lappend ::bits($name) [list 0 $name]
  }
}
proc ports_of {names} {
  set result {}
  foreach name $names {
    if {![info exists ::bits($name)]} {
      error "pins: no port $name in the design"
    }
    foreach bit [lsort -integer -index 0 $::bits($name)] {
      lappend result [lindex $bit 1]
    }
    unset ::bits($name)
  }
  return $result
}

# positions on the layer's tracks, spread evenly from first to last
proc place_side {groups first last} {
  set count 0
  foreach group $groups {
    set ports($group) [ports_of $group]
    incr count [llength $ports($group)]
  }
  set slots [expr {$count + ([llength $groups] - 1) * $::group_gap}]
  set step [expr {($last - $first) / double($slots - 1)}]
  set slot 0
  foreach group $groups {
    foreach port $ports($group) {
      set x [expr {round(($first + $slot * $step) / $::track) * $::track}]
      place_pin -pin_name $port -layer $::pin_layer -location [list $x 0] -force_to_die_boundary
      incr slot
    }
    incr slot $::group_gap
  }
}

set clock_ports [ports_of $middle]
place_pin -pin_name [lindex $clock_ports 0] -layer $::pin_layer -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name [lindex $clock_ports 1] -layer $::pin_layer -location [list [expr {$centre + 4 * $::track}] 0] -force_to_die_boundary
place_side $west_side $edge_clearance [expr {$centre - 8 * $::track}]
place_side $east_side [expr {$centre + 8 * $::track}] [expr {$die_width - $edge_clearance}]

if {[array size ::bits] > 0} {
  error "pins: ports without a place: [array names ::bits]"
}
