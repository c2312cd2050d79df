# Chains by clock domain, as SCAN_CHAINS gives them ("core_clk:2" is two chains for the
# flops behind core_clk), on scan_in[i] and scan_out[i] in that order, from SCAN_FIRST_CHAIN
# on. Each chain takes a vertical slice of its domain's flops, runs north through the slice's
# outer half in row bands and back south through the inner half, so that it starts and ends
# near the scan ports on the south edge.

set block [ord::get_db_block]
set db [ord::get_db]
# hooks are sourced inside a procedure, so what the procedures below share is global
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::band_height 20.0
set ::buffer_master [$db findMaster sg13g2_buf_2]
set sync_patterns {*sync*}
if {[info exists ::env(SCAN_SYNC_PATTERNS)]} {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port that a clock pin hangs from, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock of [[$iterm getInst] getName] comes from [$inst getName] ($master)"
    }
  }
  error "scan stitch: no clock port found for [[$iterm getInst] getName]"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc new_buffer {name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# a net that nothing reads any more goes, with the tie cell or buffer chain that drove it
proc remove_if_unread {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_buf_* $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    remove_if_unread $input
  }
}

# the net behind scan_in[i], through a port buffer of its own
proc chain_head {index} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_in\[$index\]"]
    $port connect $net
  }
  set readers [$net getITerms]
  if {[llength $readers] == 1} {
    set reader [lindex $readers 0]
    if {[string match sg13g2_buf_* [[[$reader getInst] getMaster] getName]]} {
      return [net_of [[$reader getInst] findITerm X] "scan_chain_${index}_in"]
    }
  }
  if {[llength $readers] > 0} {
    error "scan stitch: scan_in\[$index\] already drives logic"
  }
  set buffer [new_buffer "scan_in_buffer_$index" [port_location $port]]
  [$buffer findITerm A] connect $net
  return [net_of [$buffer findITerm X] "scan_chain_${index}_in"]
}

# drive scan_out[i] from a net, through a port buffer
proc chain_tail {index net} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set input [$inst findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        remove_if_unread $old
        return
      }
      if {![string match sg13g2_tie* $master]} {
        error "scan stitch: scan_out\[$index\] is driven by [$inst getName] ($master)"
      }
    }
    $port disconnect
    remove_if_unread $port_net
  }
  set port_net [odb::dbNet_create [ord::get_db_block] "scan_out\[$index\]"]
  $port connect $port_net
  set buffer [new_buffer "scan_out_buffer_$index" [port_location $port]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# row bands from south to north (or back), alternating direction in each band
proc snake {flops northwards} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list [expr {int(floor($y / $::band_height))}] $x $inst]
  }
  set order [lsort -integer -index 0 [expr {$northwards ? "-increasing" : "-decreasing"}] $keyed]
  set result {}
  set band ""
  set row {}
  set eastwards 1
  foreach entry [concat $order [list {end 0 NULL}]] {
    lassign $entry key x inst
    if {$key ne $band && $band ne ""} {
      set sorted [lsort -real -index 1 [expr {$eastwards ? "-increasing" : "-decreasing"}] $row]
      foreach item $sorted {
        lappend result [lindex $item 2]
      }
      set eastwards [expr {!$eastwards}]
      set row {}
    }
    set band $key
    lappend row $entry
  }
  return $result
}

# flops by clock domain
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend domain([clock_root [$inst findITerm CLK]]) $inst
  }
}

set chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set chain $::env(SCAN_FIRST_CHAIN)
}
set log {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![info exists domain($clock)]} {
    error "scan stitch: no flops behind $clock"
  }
  set flops {}
  foreach inst $domain($clock) {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  unset domain($clock)
  set total [llength $flops]

  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set western {}
    foreach item [lrange $members 0 [expr {$half - 1}]] {
      lappend western [lindex $item 1]
    }
    set eastern {}
    foreach item [lrange $members $half end] {
      lappend eastern [lindex $item 1]
    }
    # the outer half is the one farther from the middle of the die
    if {$slice < $count / 2.0} {
      set order [concat [snake $western 1] [snake $eastern 0]]
    } else {
      set order [concat [snake $eastern 1] [snake $western 0]]
    }

    # a chain never ends on the first stage of a synchronizer
    set end [lindex $order end]
    foreach pattern $sync_patterns {
      if {[string match $pattern [$end getName]]} {
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
          set candidate [lindex $order $k]
          set plain 1
          foreach other $sync_patterns {
            if {[string match $other [$candidate getName]]} {
              set plain 0
            }
          }
          if {$plain} {
            set order [concat [lreplace $order $k $k] [list $candidate]]
            break
          }
        }
        break
      }
    }

    set net [chain_head $chain]
    set position 0
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [net_of [$inst findITerm Q] "scan_chain_${chain}_$position"]
      incr position
    }
    chain_tail $chain $net
    lappend log "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    incr chain
  }
}
if {[array size domain] > 0} {
  error "scan stitch: flops behind [array names domain] are in no chain"
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach line $log {
  puts $report $line
  puts "scan stitch: chain $line"
}
close $report
