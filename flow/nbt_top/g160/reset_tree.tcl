# The core reset leaves its synchronizer through the test bypass multiplexer and reaches every
# core flop of the strip and the rst_n pins of the four coil groups. Timing-driven global
# placement buffers this net as one deep tree, whose longest branches end at the coil groups,
# which need their reset earliest. Its buffers are taken out here, and the net is rebuilt as two
# branches from the multiplexer: a direct one to the coil groups and a balanced tree over the
# strip, clustered by place within the fanout rule of flow/nbt_top/strip-7/tree_clusters.tcl.

source $::env(LEVEL_FLOW)/strip-7/tree_clusters.tcl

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

# Buffers and inverters of the placement tree. At 6.25 ns timing-driven global placement also
# puts inverter pairs into this net, which strip-7's copy of this step refused. Every pin is
# moved back onto the root net and the repeaters are removed.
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
      error "reset tree: [$inst getName] takes the core reset inverted"
    } else {
      lappend sinks $load
    }
  }
}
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
puts "reset tree: [llength $repeaters] buffers and inverters removed from [$root getName]"

# Tree over the given loads ({x y pin}) on root, built from the loads up. A leaf buffer stands
# at the middle of its loads. A buffer higher up stands at the member of its group nearest the
# root, so that no branch runs out past its loads and back, and the long nets of those levels
# get the stronger cells. It returns the buffers and the loads left for the root.
proc build_tree {root loads root_location prefix} {
  set tree [leaf_level $root $loads sg13g2_buf_4 ${prefix}_0]
  set loads [lmap buffer $tree {list {*}[centre_of [sta::sta_to_db_inst $buffer]] [get_pins [get_full_name $buffer]/A]}]
  set level 1
  while {[llength $loads] > $::tree_fanout} {
    set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
    set next {}
    foreach cluster [place_clusters $loads $::tree_fanout] {
      set nearest [lindex [lsort -real -index 3 [lmap load $cluster {
        list {*}[lrange $load 0 1] [lindex $load 2] [expr {abs([lindex $load 0] - [lindex $root_location 0])
          + abs([lindex $load 1] - [lindex $root_location 1])}]
      }]] 0]
      lassign $nearest x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster {lindex $load 2}] \
        -location [list $x $y] -buffer_name ${prefix}_$level -net_name ${prefix}_$level]
      lappend tree $buffer
      lappend next [list $x $y [get_pins [get_full_name $buffer]/A]]
    }
    puts "$prefix: level $level has [llength $next] $cell"
    set loads $next
    incr level
  }
  return [list $tree $loads]
}

# input pins of a net with their places, {x y pin}
proc placed_loads {net {skip {}}} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match $skip [[$load getInst] getName]]} {
      lappend loads [concat [centre_of [$load getInst]] [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    }
  }
  return $loads
}

set group_pins [get_pins u_coil_group_*/rst_n]
if {[llength $group_pins] != 4} {
  error "reset tree: expected four coil group rst_n pins, found [llength $group_pins]"
}

# strip branch
set root_location [centre_of $bypass]
set loads [placed_loads $root u_coil_group_*]
set strip_count [llength $loads]
lassign [build_tree $root $loads $root_location reset_tree] tree loads

# The multiplexer drives two buffers beside it, one for the coil groups and one for the strip.
# Every buffer of both branches keeps its size and place in the tree, because repair would
# shrink them to the least that meets the slew limit and string the far loads behind the near.
set location $root_location
set group_driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group_pins -location $location \
  -buffer_name coil_group_reset -net_name coil_group_reset]
set strip_driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $loads {lindex $load 2}] \
  -location $location -buffer_name strip_reset -net_name strip_reset]
set_dont_touch [concat $tree [list $group_driver $strip_driver]]
puts "reset tree: [llength $group_pins] coil group pins, $strip_count strip pins under [llength $tree] buffers"
