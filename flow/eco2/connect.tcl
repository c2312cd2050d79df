# spare edits on a copy of the routed database, with netlists before and after them
read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]
set out $::env(ECO2_OUT)

# cells without signal pins stay out of the netlists
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/before.v

source $::env(ECO2_EDITS)
puts "eco connect: [llength $eco_touched_nets] nets touched, [llength [$block getInsts]] instances as before"
write_verilog -remove_cells $physical $out/after.v
write_db $out/edited.odb
