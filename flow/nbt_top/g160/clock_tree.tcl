# The grade's hook after the tree, as strip-7's: the scan chains reordered along the tree, then
# the level's balance of axi_clk (as in flow/nbt_top/clock_tree.tcl), the RAM clocks moved up
# the tree, the stream output registers' clock delayed, the root delay of scan_en, and the
# shared repair.
source $::env(LEVEL_FLOW)/strip-7/scan_order.tcl

# The tree builder gives axi_clk a short tree of its own at the west end, which reaches its
# registers about 1 ns before core_clk reaches the strip, so every transfer from the AXI side
# into the core would need that much hold padding. Clock buffers are chained at the axi_clk
# port until its mean register arrival meets the core's. They are buffers like the rest of both
# trees, so the two keep step across corners, which delay cells would not.

set_propagated_clock [all_clocks]
source $::env(SHARED_FLOW)/clock_parasitics.tcl
estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)

# mean late arrival at the strip's own registers, without RAMs and coil groups
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match u_coil_group_* [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "axi clock balance: no register arrivals on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm axi_clk]
set port_net [$port getNet]
set box [$port getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 20.0}]]

set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival axi_clk]}]
puts [format "axi clock balance: axi_clk %.3f ns ahead of core_clk" $gap]
set added 0
while {$gap > 0.05 && $added < 40} {
  insert_buffer -net [get_nets [$port_net getName]] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr added
  estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)
  set last $gap
  set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival axi_clk]}]
  if {$gap < -0.1} {
    error [format "axi clock balance: buffer %d overshot to %.3f ns" $added $gap]
  }
  if {$gap >= $last} {
    error "axi clock balance: a buffer at the port did not delay axi_clk"
  }
}
puts [format "axi clock balance: %d buffers, axi_clk %.3f ns ahead of core_clk" $added $gap]

source $::env(SHARED_FLOW)/ram_clock.tcl
source $::env(LEVEL_FLOW)/g160/output_skew.tcl
source $::env(LEVEL_FLOW)/strip-7/scan_enable_delay.tcl
source $::env(LEVEL_FLOW)/g160/repair_cells.tcl
source $::env(SHARED_FLOW)/clock_tree.tcl
