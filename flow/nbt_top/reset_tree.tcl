# The core reset leaves its synchronizer through the test bypass multiplexer and reaches every
# core flop of the strip and the rst_n pins of the four coil groups. Timing-driven global
# placement buffers this net as one deep tree, whose longest branches end at the coil groups,
# which need their reset earliest. Its buffers are taken out here, the coil groups and the strip
# get a branch each, and repair then buffers both branches by fanout.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# synchronizer output and bypass multiplexer
set sync {}
foreach inst [$block getInsts] {
  if {[string match {u_reset_control.u_core_reset_sync.second_stage_n*} [$inst getName]]
      && [string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    lappend sync $inst
  }
}
if {[llength $sync] != 1} {
  error "reset tree: expected one second stage of the core reset synchronizer, found [llength $sync]"
}
set bypass {}
foreach load [[[$sync getFirstOutput] getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
    lappend bypass [$load getInst]
  }
}
if {[llength $bypass] != 1} {
  error "reset tree: expected one bypass multiplexer behind the core reset synchronizer, found [llength $bypass]"
}
set root [[$bypass getFirstOutput] getNet]

# buffers of the placement tree
set buffers {}
set nets [list $root]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      error "reset tree: inverter [$inst getName] in the core reset tree"
    }
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers [get_cells [$inst getName]]
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
puts "reset tree: removing [llength $buffers] buffers from [$root getName]"
if {[llength $buffers] > 0} {
  remove_buffers $buffers
}

# The multiplexer drives two buffers beside it, one for the coil groups and one for the strip.
set location [$bypass getLocation]
set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
set group_pins [get_pins u_coil_group_*/rst_n]
if {[llength $group_pins] != 4} {
  error "reset tree: expected four coil group rst_n pins, found [llength $group_pins]"
}
set strip_pins {}
foreach load [$root getITerms] {
  if {[$load isInputSignal] && ![string match u_coil_group_* [[$load getInst] getName]]} {
    lappend strip_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
}
# Both stay at their size, because repair would shrink them to the least that meets the slew
# limit, and the coil groups' branch would then reach the far groups about 0.8 ns later.
set group_driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group_pins -location $location \
  -buffer_name coil_group_reset -net_name coil_group_reset]
set strip_driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $strip_pins -location $location \
  -buffer_name strip_reset -net_name strip_reset]
set_dont_touch [list $group_driver $strip_driver]
puts "reset tree: [llength $group_pins] coil group pins and [llength $strip_pins] strip pins"
