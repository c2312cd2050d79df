# The core reset synchronizer and its test bypass multiplexer are fixed side by side in the
# middle of the strip, halfway between the RAM row and the coil groups. From there the
# reset tree reaches both ends of the strip and the groups' rst_n pins over about 2 mm, and the
# two synchronizer stages stay next to each other.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# stages in order, then the multiplexer behind the second
set stages {}
foreach stage {first_stage_n second_stage_n} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "u_reset_control.u_core_reset_sync.$stage*" [$inst getName]]
        && [string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset synchronizer: expected one $stage of the core reset synchronizer, found [llength $found]"
  }
  lappend stages [lindex $found 0]
}
set bypass {}
foreach load [[[[lindex $stages 1] getFirstOutput] getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
    lappend bypass [$load getInst]
  }
}
if {[llength $bypass] != 1} {
  error "reset synchronizer: expected one bypass multiplexer, found [llength $bypass]"
}

# rows between the RAM row and the coil groups
set ram_top 0
set group_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set ram_top [expr {max($ram_top, [[$inst getBBox] yMax])}]
  } else {
    set group_bottom [expr {min($group_bottom, [[$inst getBBox] yMin])}]
  }
}
set target_y [expr {($ram_top + $group_bottom) / 2}]
set target_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set row {}
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
    set row $candidate
  }
}
if {$row eq ""} {
  error "reset synchronizer: no row at ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}]) um"
}
set site_width [[$row getSite] getWidth]
set origin [lindex [$row getOrigin] 0]
set x [expr {$origin + (($target_x - $origin) / $site_width) * $site_width}]
set y [lindex [$row getOrigin] 1]

foreach inst [concat $stages $bypass] {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "reset synchronizer: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
