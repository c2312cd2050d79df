# The sample beat and the phasor words leave one register each for all four coil groups. Left
# to the placer, these registers settle near their sources at the west end, 3 mm from group 3,
# and sign-off then misses setup into group 3 by up to 0.6 ns. They are fixed instead in a
# block of rows at the top of the strip, centred where their loads' pins balance, so that each
# group is reached over at most about 1.7 mm.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# registers whose output reaches three or more coil groups directly
set registers {}
set pin_x {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set groups {}
  foreach load [$net getITerms] {
    set target [$load getInst]
    if {[string match u_coil_group_* [$target getName]]} {
      lappend groups [$target getName]
      set box [$load getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength [lsort -unique $groups]] >= 3} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "broadcast: no register drives three coil groups"
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]

# rows below the coil groups, from the top down
set group_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[string match u_coil_group_* [$inst getName]]} {
    set group_bottom [expr {min($group_bottom, [[$inst getBBox] yMin])}]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $group_bottom && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]

# About as wide as it is high, every register on its row's site grid and followed by a gap as
# wide as itself, so that the block is half full and its pins stay reachable.
set width 0
foreach inst $registers {
  incr width [expr {2 * [[$inst getMaster] getWidth]}]
}
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set row_count [expr {max(1, round(sqrt(double($width) / $row_height)))}]
set row_length [expr {$width / $row_count + 2 * [[[lindex $registers 0] getMaster] getWidth]}]
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
set index 0
foreach entry [lrange $rows 0 [expr {$row_count - 1}]] {
  set row [lindex $entry 1]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($centre_x - $row_length / 2 - $origin) / $site_width) * $site_width}]
  set end [expr {$x + $row_length}]
  while {$index < [llength $registers]} {
    set inst [lindex $registers $index]
    set inst_width [[$inst getMaster] getWidth]
    if {$x + 2 * $inst_width > $end} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $inst_width}]
    incr index
  }
}
if {$index < [llength $registers]} {
  error "broadcast: [expr {[llength $registers] - $index}] registers found no place"
}
puts [format "broadcast: %d registers fixed in %d rows at x = %.0f um" $index $row_count [expr {$centre_x / double($dbu)}]]
