# A RAM's read data takes up to 5.57 ns of the 6.25 ns period at the slow corner, so each read
# data register is fixed in the free site nearest its output pin before global placement.
# Left to the placer, capture registers stood up to 300 um from their pins behind repair
# buffers (the run record of grade g160's timing).

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells already fixed, as spans of rows
set ::capture_held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend ::capture_held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc capture_site {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set first [$box xMin]
  set last [expr {[$box xMax] - $width}]
  if {$last < $first} {
    return ""
  }
  set spans {}
  foreach cell $::capture_held {
    lassign $cell x0 y0 x1 y1
    if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > $first && $x0 < [$box xMax]} {
      lappend spans [list $x0 $x1]
    }
  }
  set start [expr {$first + (min(max($x - $width / 2, $first), $last) - $first) / $site * $site}]
  for {set step 0} {$start - $step >= $first || $start + $step <= $last} {incr step $site} {
    foreach candidate [list [expr {$start + $step}] [expr {$start - $step}]] {
      if {$candidate < $first || $candidate > $last} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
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

# output pins of every RAM, each with the register that its net feeds alone
set fixed 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    if {![string match sg13g2_*df* [[$register getMaster] getName]] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set pin [$iterm getBBox]
    set out_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set out_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$register getMaster] getWidth]

    # rows by distance from the pin, the distance along x outside a row counted too
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dx [expr {$out_x < [$box xMin] ? [$box xMin] - $out_x : ($out_x > [$box xMax] ? $out_x - [$box xMax] : 0)}]
      set dy [expr {min(abs([$box yMin] - $out_y), abs([$box yMax] - $out_y))}]
      lappend rows [list [expr {$dx + $dy}] $row]
    }
    # the free site nearest the pin over every row near enough to hold a nearer one
    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
      lassign $entry row_distance row
      if {$best ne "" && $row_distance >= [lindex $best 0]} {
        break
      }
      set x [capture_site $row $out_x $width]
      if {$x eq ""} {
        continue
      }
      set row_y [lindex [$row getOrigin] 1]
      set distance [expr {abs($x + $width / 2 - $out_x) + abs($row_y - $out_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x]
      }
    }
    set placed 0
    if {$best ne ""} {
      lassign $best distance row x
      $register setOrient [$row getOrient]
      $register setLocation $x [lindex [$row getOrigin] 1]
      $register setPlacementStatus FIRM
      set box [$register getBBox]
      lappend ::capture_held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set farthest [expr {max($farthest, $distance / double($dbu))}]
      incr fixed
      set placed 1
    }
    if {!$placed} {
      error "ram capture: no free site for [$register getName]"
    }
  }
}
if {$fixed == 0} {
  error "ram capture: no RAM output feeds a register alone"
}
puts [format "ram capture: %d read data registers fixed beside their pins, the farthest %.1f um away" $fixed $farthest]
