# The sample beat and the phasor words leave one register each for all four coil groups. Left
# to the placer, these registers settle near their sources at the west end, 3 mm from group 3,
# and sign-off then misses setup into group 3 by up to 0.6 ns. They are fixed instead in blocks
# of rows at the top of the strip, each block half full so that its pins stay reachable.
#
# The phasor block is centred where its loads' pins balance. The sample block stands 2.3 mm
# west of its farthest load instead. Centred on its loads, it sat 0.8 mm further east, and the
# beat then crossed the crowded middle of the strip three times on its way from the west pins
# to the block and back to groups 0 and 1. At 2 mm both the beat into the block and the beat
# back to groups 0 and 1 crossed x = 1.2 mm, where 1,335 nets crossed the strip and global
# routing overflowed; at 2.3 mm it is 1,214.
# The stream's input registers are fixed beside their pins on the west edge.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sample_reach [expr {2300 * $dbu}]

# rows below the coil groups, from the top down
set group_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[string match u_coil_group_* [$inst getName]]} {
    set group_bottom [expr {min($group_bottom, [[$inst getBBox] yMin])}]
  }
}
set ::strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $group_bottom} {
    lappend ::strip_rows [list [$box yMin] $row]
  }
}
set ::strip_rows [lsort -integer -decreasing -index 0 $::strip_rows]

# About as wide as it is high, every register on its row's site grid and followed by a gap as
# wide as itself.
proc place_block {registers centre_x label} {
  set width 0
  foreach inst $registers {
    incr width [expr {2 * [[$inst getMaster] getWidth]}]
  }
  set rows {}
  foreach entry $::strip_rows {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
      lappend rows [lindex $entry 1]
    }
  }
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_count [expr {max(1, round(sqrt(double($width) / $row_height)))}]
  set row_length [expr {$width / $row_count + 2 * [[[lindex $registers 0] getMaster] getWidth]}]
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
  set index 0
  foreach row [lrange $rows 0 [expr {$row_count - 1}]] {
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
    error "broadcast: [expr {[llength $registers] - $index}] $label registers found no place"
  }

  # The placer filled the block's gaps and its rim with other cells, and its fanout then
  # overflowed global routing around it. Half density over the block, which its registers
  # already take, and over a 20 um rim keeps them out.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_low [expr {($centre_x - $row_length / 2) / double($dbu)}]
  set x_high [expr {($centre_x + $row_length / 2) / double($dbu)}]
  set y_high [expr {[[[lindex $rows 0] getBBox] yMax] / double($dbu)}]
  set y_low [expr {[[[lindex $rows [expr {$row_count - 1}]] getBBox] yMin] / double($dbu)}]
  create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density 50
  create_blockage -region [list [expr {$x_low - 20.0}] [expr {$y_low - 20.0}] $x_low $y_high] -max_density 50
  create_blockage -region [list $x_high [expr {$y_low - 20.0}] [expr {$x_high + 20.0}] $y_high] -max_density 50
  create_blockage -region [list $x_low [expr {$y_low - 20.0}] $x_high $y_low] -max_density 50
  puts [format "broadcast: %d %s registers fixed in %d rows at x = %.0f um" $index $label $row_count \
    [expr {$centre_x / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# registers whose output reaches three or more coil groups directly, by the group pin they feed
foreach kind {sample phasor} {
  set registers($kind) {}
  set pin_x($kind) {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set groups {}
  set xs {}
  set kind ""
  foreach load [$net getITerms] {
    set target [$load getInst]
    if {[string match u_coil_group_* [$target getName]]} {
      lappend groups [$target getName]
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      set kind [expr {[string match sample_* [[$load getMTerm] getName]] ? "sample" : "phasor"}]
    }
  }
  if {[llength [lsort -unique $groups]] >= 3} {
    lappend registers($kind) $inst
    lappend pin_x($kind) {*}$xs
  }
}
foreach kind {sample phasor} {
  if {[llength $registers($kind)] == 0} {
    error "broadcast: no $kind register drives three coil groups"
  }
}

place_block $registers(phasor) [expr {[tcl::mathop::+ {*}$pin_x(phasor)] / [llength $pin_x(phasor)]}] phasor
place_block $registers(sample) [expr {max(0, [tcl::mathfunc::max {*}$pin_x(sample)] - $sample_reach)}] sample

# stream input registers, each in the row nearest its pin, packed from the west end of the core
set core_west [[$block getCoreArea] xMin]
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match s_axis_t* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pin_y [lindex [$bterm getFirstPinLocation] 2]
  foreach load [[$bterm getNet] getITerms] {
    set inst [$load getInst]
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    set nearest ""
    foreach entry $::strip_rows {
      set row [lindex $entry 1]
      set distance [expr {abs([lindex [$row getOrigin] 1] - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $row
        set nearest_distance $distance
      }
    }
    if {![info exists cursor($nearest)]} {
      set cursor($nearest) [expr {$core_west + 2 * [[$inst getMaster] getWidth]}]
    }
    $inst setOrient [$nearest getOrient]
    $inst setLocation $cursor($nearest) [lindex [$nearest getOrigin] 1]
    $inst setPlacementStatus FIRM
    set cursor($nearest) [expr {$cursor($nearest) + 2 * [[$inst getMaster] getWidth]}]
    incr placed
  }
}
if {$placed == 0} {
  error "broadcast: no stream input register found at the west pins"
}
puts "broadcast: $placed stream input registers fixed beside their pins"

# Pin band: the top 20 um of rows under the coil groups, where the buffers of the groups' pins
# gather, at half density.
set band_top 0
foreach entry $::strip_rows {
  set band_top [expr {max($band_top, [[[lindex $entry 1] getBBox] yMax])}]
}
set core [$block getCoreArea]
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {$band_top / double($dbu) - 20.0}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$band_top / double($dbu)}]] -max_density 50
