# scan_en reaches every scan flop of the strip and the four coil groups, 5,200 pins. Left to
# repair, it became a chain of some 1,260 size 1 buffers and inverters, 37 deep. Here the
# buffers and inverters that global placement left on it are taken out, and the net is rebuilt
# from its port buffer as a tree clustered by place, within the fanout rule of
# flow/nbt_top/strip-7/tree_clusters.tcl. The tree is kept from repair.

source $::env(LEVEL_FLOW)/strip-7/tree_clusters.tcl

set block [ord::get_db_block]

# port buffer and the net it drives
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set port_buffer {}
foreach load [$port_net getITerms] {
  if {[$load isInputSignal]} {
    lappend port_buffer [$load getInst]
  }
}
if {[llength $port_buffer] != 1 || ![string match sg13g2_buf_* [[[lindex $port_buffer 0] getMaster] getName]]} {
  error "scan enable tree: expected one port buffer on scan_en, found [llength $port_buffer]"
}
set port_buffer [lindex $port_buffer 0]
set root [[$port_buffer getFirstOutput] getNet]

# buffers and inverters below the port buffer, and the pins that they serve
set repeaters {}
set sinks {}
set nets [list [list $root 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend repeaters $inst
      lappend nets [list [[$inst getFirstOutput] getNet] [expr {[string match sg13g2_inv_* $master] ? !$parity : $parity}]]
    } elseif {$parity} {
      error "scan enable tree: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $load
    }
  }
}

# every pin straight on the root net, then the repeaters and their nets removed
foreach sink $sinks {
  if {[$sink getNet] ne $root} {
    $sink disconnect
    $sink connect $root
  }
}
foreach inst $repeaters {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan enable tree: [llength $repeaters] buffers and inverters removed from [$root getName]"

# loads {x y pin}
set loads {}
foreach load [$root getITerms] {
  if {[$load isInputSignal]} {
    lappend loads [concat [centre_of [$load getInst]] [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
  }
}
set load_count [llength $loads]

# Every buffer stands at the middle of its loads, with stronger cells on the longer nets of
# the upper levels. scan_en changes only under the 40 ns shift clock, so the tree's insertion
# matters only for its hold, which the root takes.
set tree [leaf_level $root $loads sg13g2_buf_4 scan_enable_tree_0]
set loads [lmap buffer $tree {list {*}[centre_of [sta::sta_to_db_inst $buffer]] [get_pins [get_full_name $buffer]/A]}]
set level 1
while {[llength $loads] > $::tree_fanout} {
  set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
  set next {}
  foreach cluster [place_clusters $loads $::tree_fanout] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster {lindex $load 2}] \
      -location [middle_of $cluster] -buffer_name scan_enable_tree_$level -net_name scan_enable_tree_$level]
    lappend tree $buffer
    lappend next [list {*}[middle_of $cluster] [get_pins [get_full_name $buffer]/A]]
  }
  puts "scan enable tree: level $level has [llength $next] $cell"
  set loads $next
  incr level
}
set_dont_touch $tree
puts "scan enable tree: $load_count pins under [llength $tree] buffers, [llength $loads] on the root net"
