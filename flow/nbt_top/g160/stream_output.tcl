# The stream's output registers are fixed beside their pins on the east edge, packed from the
# east end of the core, as the input registers are on the west edge. Left to the placer they
# stood 300 to 860 um from their pins, and the fanout of m_axis_tready, which enables all of
# them, missed 6.25 ns (the run record of grade g160's timing).

set block [ord::get_db_block]
set core_east [[$block getCoreArea] xMax]

# rows below the coil groups
set group_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[string match u_coil_group_* [$inst getName]]} {
    set group_bottom [expr {min($group_bottom, [[$inst getBBox] yMin])}]
  }
}
set output_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $group_bottom && [[$row getBBox] xMax] >= $core_east} {
    lappend output_rows $row
  }
}

set placed 0
set farthest 0
foreach bterm [$block getBTerms] {
  if {![string match m_axis_t* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set pin_y [lindex [$bterm getFirstPinLocation] 2]
  set width [[$inst getMaster] getWidth]

  # the row whose next free place at its east end is nearest the pin
  set nearest ""
  foreach row $output_rows {
    if {![info exists output_cursor($row)]} {
      set site [[$row getSite] getWidth]
      set output_cursor($row) [expr {([[$row getBBox] xMax] - 3 * $width) / $site * $site}]
    }
    if {$output_cursor($row) < [[$row getBBox] xMin] + 100 * $width} {
      continue
    }
    set cost [expr {abs([lindex [$row getOrigin] 1] - $pin_y) + $core_east - $output_cursor($row)}]
    if {$nearest eq "" || $cost < $nearest_cost} {
      set nearest $row
      set nearest_cost $cost
    }
  }
  if {$nearest eq ""} {
    error "stream output: no row with room for [$inst getName]"
  }
  $inst setOrient [$nearest getOrient]
  $inst setLocation $output_cursor($nearest) [lindex [$nearest getOrigin] 1]
  $inst setPlacementStatus FIRM
  set output_cursor($nearest) [expr {$output_cursor($nearest) - 2 * $width}]
  set farthest [expr {max($farthest, $nearest_cost)}]
  incr placed
}
if {$placed == 0} {
  error "stream output: no output register found at the east pins"
}
puts [format "stream output: %d output registers fixed beside their pins, the farthest %.1f um away" $placed \
  [expr {$farthest / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
