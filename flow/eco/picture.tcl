read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# area round the cells that the ECO added, which are highlighted
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {[llength $boxes] == 0} {
  error "no cell of the ECO in $::env(DEF)"
}
set margin [expr {25.0 * $dbu}]
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $boxes {
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
select -type Inst -name "$::env(ECO_PREFIX)*" -highlight 0
save_image -area $area -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
