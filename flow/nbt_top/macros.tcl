# The four coil groups stand in a row along the north, group 0 at the west, 20 um from the die
# edge with 40 um channels, pin edges facing the strip. The top's RAMs lie along the south
# die edge, mirrored so that their pins face the strip: the phase, frequency and integrator
# RAMs of the loop centred under the middle, where the loop sits, and the frequency history
# east of them.

set block [ord::get_db_block]
set ::tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::tech_dbu}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set x_grid 0.48
set y_grid 0.42

# coil groups
set edge 20.16
set channel 39.84
set x $edge
for {set group 0} {$group < 4} {incr group} {
  set inst [find_macro u_coil_group_$group]
  set y [snap [expr {$die_height - $edge - [microns [[$inst getMaster] getHeight]]}] $y_grid]
  place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list $x $y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel}]
}

# RAMs along the south edge, 40 um apart
set loop_rams [list [find_macro *u_phase_ram*] [find_macro *u_frequency_ram*] [find_macro *u_integrator_ram*]]
set history [find_macro *u_frequency_history*]
set gap 40.0
set width [expr {2 * $gap}]
foreach inst $loop_rams {
  set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
}
set x [expr {$die_width / 2 - $width / 2}]
foreach inst [concat $loop_rams [list $history]] {
  set x [expr {ceil($x / $x_grid) * $x_grid}]
  place_macro -macro_name [$inst getName] -orientation MX -exact -location [list $x $core_bottom]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $gap}]
}
