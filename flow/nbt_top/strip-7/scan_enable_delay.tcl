# scan_en enters at the mean clock arrival of the registers and its tree is shallow, so its
# hold at the scan enable pins is short by the same amount at every leaf. Delay cells at the
# root of the tree give that delay once, where hold repair would give each leaf net its own.

# port budgets against the built tree, as the repair after it reads them
set ::clock_tree_built 1
read_sdc $::env(NBT_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SHARED_FLOW)/clock_parasitics.tcl
estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set root [[$port_buffer getFirstOutput] getNet]
set location [lmap value [$port_buffer getLocation] {expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}}]

# worst hold slack at the pins that scan_en reaches through its tree
proc scan_enable_hold {root} {
  set worst 1.0
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$load getMTerm] getName]] slack_min]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

set margin $::env(HOLD_SLACK_MARGIN)
set worst [scan_enable_hold $root]
puts [format "scan enable delay: worst hold slack %.3f ns" $worst]
set added 0
while {$worst < $margin && $added < 20} {
  insert_buffer -net [get_nets [$root getName]] -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
    -buffer_name scan_enable_delay -net_name scan_enable_delay
  incr added
  estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)
  set last $worst
  set worst [scan_enable_hold $root]
  if {$worst <= $last} {
    error "scan enable delay: a delay cell at the root did not raise the hold slack"
  }
}
puts [format "scan enable delay: %d delay cells, worst hold slack %.3f ns" $added $worst]
