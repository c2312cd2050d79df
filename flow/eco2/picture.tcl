read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# area round the spare cells that the ECO used, with the wires of their nets alone
set block [ord::get_db_block]
set used [split [string trim [read [open $::env(ECO_USED)]]] "\n"]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $used [$inst getName]] >= 0} {
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {[llength $boxes] == 0} {
  error "no used spare of $::env(ECO_USED) in $::env(DEF)"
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
# Only the nets of the used spares keep their wires, in this session alone.
set shown {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $used [$inst getName]] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend shown [[$iterm getNet] getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $shown [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area $area -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
