# The residual beats of groups 0 and 1 cross the middle of the strip on their way to the stream
# output at the east end, where every east-west bus meets, and were the largest part of the
# demand that left strip-6 and strip-7 over capacity after global routing (runs/strip7_trees.rst).
# Each of their nets is led low in the strip instead: a buffer in the lowest rows under its
# group's pin, and a second in the lowest rows east of the loop RAMs. Between the two the net
# runs along the band without rows over the RAMs and on Metal5 over them, where about 245
# tracks stood nearly empty.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set waypoint_cell sg13g2_buf_4

# cells already fixed, as spans of rows
set ::waypoint_held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend ::waypoint_held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc waypoint_site {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set first [$box xMin]
  set last [expr {[$box xMax] - $width}]
  if {$last < $first} {
    return ""
  }
  set spans {}
  foreach cell $::waypoint_held {
    lassign $cell x0 y0 x1 y1
    if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > $first && $x0 < [$box xMax]} {
      lappend spans [list $x0 $x1]
    }
  }
  set start [expr {$first + (min(max($x, $first), $last) - $first) / $site * $site}]
  for {set step 0} {$start - $step >= $first || $start + $step <= $last} {incr step $site} {
    foreach candidate [list [expr {$start + $step}] [expr {$start - $step}]] {
      if {$candidate < $first || $candidate > $last} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] + $site && $candidate + $width + $site > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return ""
}

# the free site nearest a point, among the rows from the lowest above the RAMs upwards
proc place_waypoint {inst x y} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    lappend rows [list [expr {$dx + abs([$box yMin] - $y)}] $row]
  }
  set width [[$inst getMaster] getWidth]
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set site_x [waypoint_site $row $x $width]
    if {$site_x eq ""} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::waypoint_held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    return
  }
  error "residual route: no free site for [$inst getName]"
}
set ::block $block

proc waypoint_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "residual route: [$net getName] has no driver"
}

# the lowest rows over the loop RAMs, and the east end of the loop RAMs
set ram_top 0
set ram_east 0
foreach inst [$block getInsts] {
  if {[string match *u_integrator_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set ram_east [[$inst getBBox] xMax]
  }
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set ram_top [expr {max($ram_top, [[$inst getBBox] yMax])}]
  }
}
if {$ram_east == 0} {
  error "residual route: no integrator RAM"
}
set low_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ram_top && ($low_row eq "" || [$box yMin] < $low_row)} {
    set low_row [$box yMin]
  }
}

# two buffers on every residual net of groups 0 and 1, the east ones spread over 400 um
set nets {}
foreach group {0 1} {
  set inst [$block findInst u_coil_group_$group]
  foreach iterm [$inst getITerms] {
    if {[string match residual_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [list $iterm [$iterm getNet]]
    }
  }
}
if {[llength $nets] == 0} {
  error "residual route: no residual net of groups 0 and 1"
}
set count [llength $nets]
set index 0
foreach entry $nets {
  lassign $entry iterm net
  set pin [$iterm getBBox]
  set residual_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set load ""
  foreach candidate [$net getITerms] {
    if {[$candidate isInputSignal]} {
      set load $candidate
    }
  }
  if {$load eq ""} {
    error "residual route: [$net getName] has no load"
  }

  # each buffer ends up driving the original loads, whichever side the new net is made on
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $waypoint_cell -buffer_name residual_west \
    -net_name residual_west
  set west [[waypoint_driver [$load getNet]] getInst]
  place_waypoint $west $residual_x $low_row

  set east_x [expr {$ram_east + round(400.0 * $dbu * $index / $count)}]
  insert_buffer -net [get_nets [[$load getNet] getName]] -buffer_cell $waypoint_cell -buffer_name residual_east \
    -net_name residual_east
  set east [[waypoint_driver [$load getNet]] getInst]
  if {$east eq $west} {
    error "residual route: no second buffer on [$net getName]"
  }
  place_waypoint $east $east_x $low_row
  incr index
}
puts [format "residual route: %d nets of groups 0 and 1 led through %d buffers low in the strip" $count [expr {2 * $count}]]
