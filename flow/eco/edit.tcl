# ECO edits on the routed database: changed cones in, dead logic out, new cells placed with
# every other cell locked, and the touched nets routed again globally

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set results $::env(RESULTS_DIR)

# registers by their names in synthesis, which the layout keeps with a cell-type suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {"\\" ""} [lindex [split $name "\$"] 0]]
  if {$key ne $name} {
    dict set registers $key $inst
  }
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" && [dict exists $::registers $name]} {
    set inst [dict get $::registers $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

# net of a source, created where its pin has none
proc source_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set name [lindex $reference 1]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        lappend ::touched $name
      }
      return $net
    }
    pin {
      set inst [find_instance [lindex $reference 1]]
      set iterm [$inst findITerm [lindex $reference 2]]
      if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin [lindex $reference 2]"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "$::prefix[$inst getName]_[lindex $reference 2]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $reference 1]]
      return [$bterm getNet]
    }
    tie {
      set cell [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]
      set number [incr ::ties]
      set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] "$::prefix${number}_tie"]
      lappend ::new_cells $inst
      set net [odb::dbNet_create [ord::get_db_block] "$::prefix${number}_tie_net"]
      [$inst findITerm $pin] connect $net
      lappend ::touched [$net getName]
      return $net
    }
  }
  error "eco: source $reference not understood"
}

# step 1: cones
global_route -start_incremental
set new_cells {}
set touched {}
set ties 0
foreach edit $eco_edits {
  if {[lindex $edit 0] eq "cell"} {
    lassign $edit kind name cell origin connections
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    foreach connection $connections {
      set net [source_net [lrange $connection 1 end]]
      [$inst findITerm [lindex $connection 0]] connect $net
      lappend touched [$net getName]
    }
  } else {
    lassign $edit kind name pin
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend touched [$old getName]
    set net [source_net [lrange $edit 3 end]]
    $iterm connect $net
    lappend touched [$net getName]
  }
}
puts "eco cones: [llength $new_cells] cells added"
write_db $results/eco_1_cones.odb

# step 2: logic that the new cones leave without a load
# A gate whose outputs reach no pin but antenna diodes is dead, and so are its diodes.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

set removed {}
set candidates $touched
while {[llength $candidates] > 0} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [has_load $net]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match spare_* [$driver getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend next [$input getName]
        lappend touched [$input getName]
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
        lappend removed "[$load getName] [[$load getMaster] getName]"
        odb::dbInst_destroy $load
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set candidates $next
}
puts "eco sweep: [llength $removed] cells removed"
foreach line $removed {
  puts "  removed $line"
}
write_db $results/eco_2_sweep.odb

# step 3: new cells beside the pins they join, then legalized with every other cell locked
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
remove_fillers
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [lsearch -exact $new_cells $peer] < 0} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
    puts "  moved $name"
  }
}
puts "eco place: [llength $new_cells] cells placed, $moved other cells moved"
if {$moved > 0} {
  error "eco: cells outside the patch moved"
}
foreach inst $new_cells {
  puts "  placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
write_db $results/eco_3_place.odb

# step 4: the touched nets lose their wires and are routed again globally
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco global route: [llength $rerouted] nets routed again"
foreach name [lsort $rerouted] {
  puts "  net $name"
}
write_db $results/eco_4_grt.odb
write_sdc $results/eco_4_grt.sdc
