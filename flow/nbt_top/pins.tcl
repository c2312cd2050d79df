# Samples enter on the west edge and residuals leave on the east edge, both within the strip
# below the coil groups. AXI, clocks, resets and test come from the south, west of the RAM
# row, with core_clk at the southwest corner beside the chip's clock pad.

set west_side {
  {s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata}
}
set east_side {
  {m_axis_tvalid m_axis_tlast m_axis_tready m_axis_tdata}
}
set south_side {
  {core_clk core_rst_n}
  {axi_clk axi_rst_n}
  {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot}
  {s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb}
  {s_axi_bvalid s_axi_bready s_axi_bresp}
  {s_axi_arvalid s_axi_arready s_axi_araddr s_axi_arprot}
  {s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}
  {scan_en test_mode scan_in scan_out}
}

# hooks are sourced inside a procedure, so what the procedures below share is global
set tech [ord::get_db_tech]
set ::dbu [$tech getDbUnitsPerMicron]
set ::group_gap 4

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($::dbu)}]

# side pins stop 20 um short of the coil groups' halo, south pins short of the RAM row
set strip_top 440.0
set edge_clearance 30.0
set ram_row_west 880.0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    lappend ::bits($bus) [list $index $name]
  } elseif {[$bterm getSigType] eq "SIGNAL"} {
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

# positions spread evenly from first to last on the layer's tracks, x on the south edge and
# y on the west and east edges
proc place_side {groups layer edge first last} {
  set tech [ord::get_db_tech]
  set routing [$tech findLayer $layer]
  set pitch [expr {($edge eq "south" ? [$routing getPitchX] : [$routing getPitchY]) / double($::dbu)}]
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
      set place [expr {round(($first + $slot * $step) / $pitch) * $pitch}]
      switch $edge {
        south {set location [list $place 0]}
        west {set location [list 0 $place]}
        east {set location [list $::die_width $place]}
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      incr slot
    }
    incr slot $::group_gap
  }
}

set ::die_width $die_width
place_side $west_side Metal3 west $edge_clearance $strip_top
place_side $east_side Metal3 east $edge_clearance $strip_top
place_side $south_side Metal4 south $edge_clearance $ram_row_west

if {[array size ::bits] > 0} {
  error "pins: ports without a place: [array names ::bits]"
}
