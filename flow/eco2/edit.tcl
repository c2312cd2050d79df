# Metal-only ECO edits on the routed database: spare cells rewired into the changed cones, the
# touched nets' wires removed and routed again globally. No cell is added, removed, moved or
# resized, and the step fails if one is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# every cell's master, place and orientation before the edits
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}
set before [cell_snapshot]

# step 1: the edits, which only move pins and create nets, with the touched nets listed
global_route -start_incremental
source $::env(ECO_EDITS)
set touched $eco_touched_nets
set used {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used "[$inst getName] [[$inst getMaster] getName]"
      }
    }
  }
}
puts "eco spares: [llength $used] spare cells in use"
foreach line $used {
  puts "  used $line"
}

# Nets that lost their last load are removed with their wires, so no open stub stays.
set loadless {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend loadless $name
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set protected [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $protected
    }
    odb::dbNet_destroy $net
  }
}
puts "eco spares: [llength $loadless] nets left without a load removed"
foreach name $loadless {
  puts "  removed net $name"
}

set after [cell_snapshot]
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    puts "  removed cell $name"
    incr changed
  } elseif {[dict get $after $name] ne $state} {
    puts "  changed cell $name: $state -> [dict get $after $name]"
    incr changed
  }
}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    puts "  added cell $name"
    incr changed
  }
}
puts "eco cells: $changed cells added, removed, moved or resized"
if {$changed > 0} {
  error "eco: the edits changed cells"
}
write_db $results/eco_1_edit.odb

# step 2: the touched nets lose their wires and are routed again globally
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
write_db $results/eco_2_grt.odb
write_sdc $results/eco_2_grt.sdc
