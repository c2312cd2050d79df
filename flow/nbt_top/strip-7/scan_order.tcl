# Scan chains are stitched by place before the clock tree exists, and on strip-5 more than
# half of their hops ran between two leaf nets of the tree. Across two leaves the hold check
# of a hop loses the early and late derates of both clock branches below their common buffer,
# about 0.07 ns at the fast corner, and most such hops then took a hold buffer. Each chain
# keeps its flops, its ends and its ports, and is reordered here so that the flops of one leaf
# follow each other.

set block [ord::get_db_block]

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the scan flop or port buffer that a net reaches through buffers, from its scan input side
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp_* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_buf_} $master] && ![string match scan_in_buffer_* [$inst getName]]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

# a net that nothing reads any more goes, with the buffers that drove only it
proc remove_if_unread {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_pin $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![string match scan_*_buffer_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    remove_if_unread $input
  }
}

# clock nets from the root down to a leaf net, through buffers, inverters and clock gates
proc clock_path {net} {
  set path [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [lreverse $path]
    }
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      error "scan order: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan order: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    lappend path $net
  }
  error "scan order: no clock port above [[lindex $path 0] getName]"
}

# lists of integers, compared element by element
proc compare_keys {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

set chains_file $::env(RESULTS_DIR)/scan_chains.txt
set in [open $chains_file]
gets $in header
set rows {}
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend rows $line
  }
}
close $in
if {[llength $rows] == 0} {
  error "scan order: no chain in $chains_file"
}

set sync_patterns {*sync*}
set log {}
set moved 0
foreach row $rows {
  lassign $row chain clock count first last

  # the chain as stitched, from the net behind scan_in[i] to the scan_out[i] buffer
  set in_buffer [$block findInst scan_in_buffer_$chain]
  if {$in_buffer eq "NULL"} {
    error "scan order: no scan_in_buffer_$chain"
  }
  set head [[$in_buffer getFirstOutput] getNet]
  set members {}
  set net $head
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan order: chain $chain reaches [llength $loads] scan inputs from [$net getName]"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      set tail $load
      break
    }
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $members] != $count} {
    error "scan order: chain $chain has [llength $members] flops, $count in $chains_file"
  }

  # Leaves follow the clock tree depth first, so that the leaves next to each other in the
  # chain share a buffer as low in the tree as the chain allows. Each node of the tree is
  # visited where the chain as stitched first reached it, which keeps the chain's course.
  set leaves {}
  set position 0
  foreach inst $members {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set first {}
  set paths {}
  set index 0
  dict for {leaf flops} $leaves {
    set path [clock_path $leaf]
    dict set paths $leaf $path
    foreach net $path {
      if {![dict exists $first $net]} {
        dict set first $net $index
      }
    }
    incr index
  }
  set keyed {}
  dict for {leaf path} $paths {
    lappend keyed [list [lmap net $path {dict get $first $net}] $leaf]
  }
  set order {}
  foreach entry [lsort -command compare_keys $keyed] {
    lappend order {*}[dict get $leaves [lindex $entry 1]]
  }

  # a chain never ends on the first stage of a synchronizer
  set end [lindex $order end]
  foreach pattern $sync_patterns {
    if {[string match $pattern [$end getName]]} {
      for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
        set candidate [lindex $order $k]
        if {![string match $pattern [$candidate getName]]} {
          set order [concat [lreplace $order $k $k] [list $candidate]]
          break
        }
      }
    }
  }

  # scan inputs and the tail buffer connected again in the new order
  set old {}
  foreach inst $order {
    set pin [$inst findITerm SCD]
    lappend old [$pin getNet]
    $pin disconnect
  }
  lappend old [$tail getNet]
  $tail disconnect
  set net $head
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $tail connect $net
  foreach net [lsort -unique $old] {
    remove_if_unread $net
  }

  set hops 0
  set far 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    set this [[[lindex $order $k] findITerm CLK] getNet]
    set last [[[lindex $order [expr {$k - 1}]] findITerm CLK] getNet]
    if {$this ne $last} {
      incr hops
      if {[lindex [dict get $paths $this] end-1] ne [lindex [dict get $paths $last] end-1]} {
        incr far
      }
    }
  }
  puts "scan order: chain $chain, [llength $order] flops on [dict size $leaves] leaf nets, $hops hops between leaves, $far of them between leaves of different parents"
  lappend log "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}

set out [open $chains_file w]
puts $out $header
foreach line $log {
  puts $out $line
}
close $out
