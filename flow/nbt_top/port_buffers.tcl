# Each input port's buffer is fixed in the row nearest its pin. The top's timing model lumps the
# net from a pin to its first cell into a pin capacitance, and left to the placer the scan input
# buffers sat beside the coil groups, up to 1.1 mm from their pins, where the model then read
# hold up to 32 ps better than flat timing did. Buffer and port net are kept from timing repair,
# which otherwise replaced some of the buffers by new ones near the loads.

set ::block [ord::get_db_block]
set core [$::block getCoreArea]

# cells that placement will not move, and the spans that they take in a row
set ::held {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend ::held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc taken {row} {
  set box [$row getBBox]
  set spans {}
  foreach cell $::held {
    lassign $cell x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend spans [list $x0 $x1]
  }
  return $spans
}

# rows by distance from a point, with the distance along x outside a row counted too
proc rows_by_distance {x y} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    lappend rows [list [expr {$dx + abs([$box yMin] - $y)}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
}

# free site nearest x in a row, leaving a site on each side, or nothing
proc free_site {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set first [$box xMin]
  set last [expr {[$box xMax] - $width}]
  if {$last < $first} { return "" }
  set start [expr {$first + (min(max($x, $first), $last) - $first) / $site * $site}]
  set spans [taken $row]
  for {set step 0} {$start - $step >= $first || $start + $step <= $last} {incr step $site} {
    foreach candidate [list [expr {$start + $step}] [expr {$start - $step}]] {
      if {$candidate < $first || $candidate > $last} continue
      set free 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] + $site && $candidate + $width + $site > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} { return $candidate }
    }
  }
  return ""
}

set placed 0
set skipped {}
foreach bterm [$::block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] in {core_clk axi_clk}} continue
  set loads [[$bterm getNet] getITerms]
  if {![llength $loads]} continue
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend skipped [$bterm getName]
    continue
  }

  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} { error "port buffers: [$bterm getName] has no placed pin" }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
  set width [[$inst getMaster] getWidth]
  set site_x ""
  foreach row [rows_by_distance $x $y] {
    set site_x [free_site $row $x $width]
    if {$site_x ne ""} break
  }
  if {$site_x eq ""} { error "port buffers: no free site for [$inst getName]" }

  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  set box [$inst getBBox]
  lappend ::held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr placed
}
if {$placed == 0} {
  error "port buffers: no input port buffer found"
}
puts "port buffers: $placed input buffers fixed in the rows nearest their pins"
if {[llength $skipped]} {
  puts "port buffers: no single buffer behind [join $skipped {, }]"
}
