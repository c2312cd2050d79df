# The repair after placement counts a net of 7 or 8 loads as over the library's fanout limit
# of 8 once the net's estimated wire passes about 22 fF, whatever its slew, and splits it with
# a size 1 or 2 buffer. Nets of 6 loads or fewer it leaves alone. On strip-6 it split every net
# between tree buffers and the wider leaf nets, 403 nets in the scan_en and reset trees. The
# trees are built here within that rule: nets between tree buffers take at most 6 loads, and a
# leaf net keeps up to 8 only while its estimated wire stays under 22 fF.
set ::tree_fanout 6
set ::leaf_fanout 8
set ::leaf_wire 0.022

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc middle_of {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  return [list $x $y]
}

# loads {x y pin} split by place along the longer side, in groups of at most limit
proc place_clusters {loads limit} {
  set count [llength $loads]
  if {$count <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set clusters [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($clusters / 2) / $clusters)}]
  return [concat [place_clusters [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [place_clusters [lrange $sorted $first end] $limit]]
}

# Leaf buffers at the middle of their loads, all of which hang on root. A leaf of more than
# tree_fanout loads whose wire comes out over leaf_wire is taken out again and its loads split
# further. Returns the leaf buffers.
proc leaf_level {root loads cell prefix} {
  set leaves {}
  foreach cluster [place_clusters $loads $::leaf_fanout] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster {lindex $load 2}] \
      -location [middle_of $cluster] -buffer_name $prefix -net_name $prefix]
    lappend leaves [list $buffer $cluster]
  }
  estimate_parasitics -placement

  set kept {}
  set wide 0
  foreach entry $leaves {
    lassign $entry buffer cluster
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    if {[llength $cluster] <= $::tree_fanout || [get_property $net wire_capacitance] <= $::leaf_wire} {
      lappend kept $buffer
      continue
    }
    incr wide
    set inst [sta::sta_to_db_inst $buffer]
    set output [[$inst getFirstOutput] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $root
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach part [place_clusters $cluster $::tree_fanout] {
      lappend kept [insert_buffer -buffer_cell $cell -load_pins [lmap load $part {lindex $load 2}] \
        -location [middle_of $part] -buffer_name $prefix -net_name $prefix]
    }
  }
  puts "$prefix: [llength $kept] leaves, $wide leaves of more than $::tree_fanout loads split for their wire"
  return $kept
}
