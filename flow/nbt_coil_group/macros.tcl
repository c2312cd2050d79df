# The three RAMs stack in the north, each with its pin edge (the south edge in R0) facing a
# logic band: the history RAM faces down into the band for history capture and the
# real-part update, the real state RAM is mirrored to face up into the same band, and the
# imaginary state RAM faces down into the main logic.

set block [ord::get_db_block]
set ::tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::tech_dbu}]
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

set history [find_macro *u_history*]
set state_re [find_macro *u_state_re*]
set state_im [find_macro *u_state_im*]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# macros on the Metal2 and Metal3 track grid
set x_grid 0.48
set y_grid 0.42
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc centred_x {inst left right grid} {
  set width [microns [[$inst getMaster] getWidth]]
  return [snap [expr {($left + $right - $width) / 2}] $grid]
}
proc height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# The band between the history RAM and the real state RAM holds the history capture,
# the real-part update and the read-data flops of both RAMs. Beyond the halos it keeps
# about 60 um of rows.
set band_height 100.0
set stack_gap 8.4

set history_y [snap [expr {$core_top - [height $history]}] $y_grid]
set state_re_y [snap [expr {$history_y - $band_height - [height $state_re]}] $y_grid]
set state_im_y [snap [expr {$state_re_y - $stack_gap - [height $state_im]}] $y_grid]

place_macro -macro_name [$history getName] -orientation R0 -exact \
  -location [list [centred_x $history $core_left $core_right $x_grid] $history_y]
place_macro -macro_name [$state_re getName] -orientation MX -exact \
  -location [list [centred_x $state_re $core_left $core_right $x_grid] $state_re_y]
place_macro -macro_name [$state_im getName] -orientation R0 -exact \
  -location [list [centred_x $state_im $core_left $core_right $x_grid] $state_im_y]
foreach inst [list $history $state_re $state_im] {
  $inst setPlacementStatus FIRM
}

# The strips beside the history RAM lie far from the RAM pins and from the south, where the
# placer would only park overflow from the band, so they take no cells.
set history_box [$history getBBox]
create_blockage -region [list $core_left [microns [$history_box yMin]] [microns [$history_box xMin]] $core_top]
create_blockage -region [list [microns [$history_box xMax]] [microns [$history_box yMin]] $core_right $core_top]
