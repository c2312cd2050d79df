# rst_n reaches the reset pin of every flop in the group. Placement and repair buffer it as a
# deep tree of small buffers, whose short nets the placement estimate reads as longer than they
# route. Those buffers are taken out here, before repair, and the net is rebuilt as a tree
# clustered by place with its root at the port, the middle of the south edge.

set block [ord::get_db_block]

set port [$block findBTerm rst_n]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "reset tree: no net on port rst_n"
}
set root [$port getNet]

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# buffers of the placement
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
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers [get_cells [$inst getName]]
      lappend nets [[$inst getFirstOutput] getNet]
    } elseif {![string match sg13g2_sdfrbp_* $master] || [[$load getMTerm] getName] ne "RESET_B"} {
      error "reset tree: rst_n reaches [$inst getName]/[[$load getMTerm] getName] ($master)"
    }
  }
}
puts "reset tree: removing [llength $buffers] buffers from rst_n"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# reset pins with their places, {x y pin}
set loads {}
foreach load [$root getITerms] {
  if {[$load isInputSignal]} {
    lappend loads [concat [centre_of [$load getInst]] [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
  }
}
set flop_count [llength $loads]
if {$flop_count <= 8} {
  error "reset tree: only $flop_count reset pins on rst_n after the buffers were removed"
}

# Loads are split by place, along the longer side, until no group holds more than eight,
# which is the library's fanout limit.
proc place_clusters {loads} {
  set count [llength $loads]
  if {$count <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set clusters [expr {($count + 7) / 8}]
  set first [expr {round(double($count) * ($clusters / 2) / $clusters)}]
  return [concat [place_clusters [lrange $sorted 0 [expr {$first - 1}]]] \
    [place_clusters [lrange $sorted $first end]]]
}

# A leaf buffer stands at the middle of its flops. A buffer higher up stands at the member of
# its group nearest the port, so that no branch runs out past its loads and back.
set box [$port getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
set tree {}
set level 0
while {[llength $loads] > 8} {
  set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
  set next {}
  foreach cluster [place_clusters $loads] {
    if {$level == 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 0}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    } else {
      set nearest [lindex [lsort -real -index 3 [lmap load $cluster {
        list {*}[lrange $load 0 1] [lindex $load 2] [expr {abs([lindex $load 0] - [lindex $port_location 0])
          + abs([lindex $load 1] - [lindex $port_location 1])}]
      }]] 0]
      lassign $nearest x y
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster {lindex $load 2}] \
      -location [list $x $y] -buffer_name reset_tree_$level -net_name reset_tree_$level]
    lappend tree $buffer
    lappend next [list $x $y [get_pins [get_full_name $buffer]/A]]
  }
  puts "reset tree: level $level has [llength $next] $cell"
  set loads $next
  incr level
}

# The root buffer stands at the port and serves as its port buffer. Every buffer and net of the
# tree is left alone by repair, which would otherwise add about 140 buffers to nets that break
# no limit and string the far loads behind the near ones again.
set driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $loads {lindex $load 2}] \
  -location $port_location -buffer_name reset_root -net_name reset_root]
lappend tree $driver
set_dont_touch $tree
set_dont_touch [concat [list $root] [lmap buffer $tree {get_nets -of_objects [get_pins [get_full_name $buffer]/X]}]]
puts "reset tree: $flop_count reset pins under [llength $tree] buffers in [expr {$level + 1}] levels"
