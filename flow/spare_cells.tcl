# Spare cells by the rule of the flow reference (section Spare cells). The level's placed logic
# is split by place into SPARE_GROUPS parts of equal cell count, and one group of spares stands
# at the middle of each part, so the groups follow the logic and its density. Detailed
# placement legalizes them with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set group_count $::env(SPARE_GROUPS)

# one group: kind and copies
set spare_kinds {
  sg13g2_sdfrbp_1 1
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_nand2b_1 1
  sg13g2_nor2b_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_a21oi_1 3
  sg13g2_o21ai_1 3
  sg13g2_a22oi_1 3
  sg13g2_nand3_1 1
  sg13g2_nor3_1 1
  sg13g2_and4_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
}

# A spare flop's clock is tied low like its data and scan inputs, since on a leaf of the tree
# the spare flops and the branches to them cost outline-4 0.6 mW (3.5%). Its reset input is
# tied inactive, and it is on no scan chain.

# logic cell centres
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $points] < $group_count * 8} {
  error "spare cells: [llength $points] placed cells for $group_count groups"
}

# parts of equal count, cut across the longer side; each part gives its median point
proc spare_sites {points parts} {
  if {$parts == 1} {
    set middle [expr {[llength $points] / 2}]
    set x [lindex [lsort -integer -index 0 $points] $middle 0]
    set y [lindex [lsort -integer -index 1 $points] $middle 1]
    return [list [list $x $y]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
  return [concat [spare_sites [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [spare_sites [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}

proc place_spare {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A tie output takes at most eight inputs, the library's fanout limit.
proc tie_net {group kind} {
  upvar #0 spare_tie_loads loads spare_tie_nets nets spare_tie_site site
  set key $group,$kind
  if {![info exists loads($key)] || $loads($key) == 8} {
    set block [ord::get_db_block]
    set count [expr {[info exists nets($key)] ? [llength $nets($key)] : 0}]
    set name spare_${group}_$kind$count
    set tie [odb::dbInst_create $block [spare_master sg13g2_$kind] $name]
    place_spare $tie {*}$site($group)
    # The net's name differs from its cell's, which a SPEF reader would confuse with a pin.
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
    lappend nets($key) $net
    set loads($key) 0
  }
  incr loads($key)
  return [lindex $nets($key) end]
}

set sites [spare_sites $points $group_count]

# A thin band of logic far from the rest, such as the band under the coil group's history RAM,
# gets no part of its own, so groups are added at the logic cell farthest from every group
# until each cell is within the reach, less 50 um for legalization and the cells that repair
# adds later.
set reach [expr {($::env(SPARE_REACH_UM) - 50.0) * $dbu}]
set added 0
while 1 {
  set farthest -1
  foreach point $points {
    lassign $point x y
    set nearest Inf
    foreach site $sites {
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_point $point
    }
  }
  if {$farthest <= $reach} {
    break
  }
  lappend sites $far_point
  incr added
}
puts "spare cells: $group_count groups by logic, $added more for the reach of $::env(SPARE_REACH_UM) um"
array unset ::spare_tie_loads
array unset ::spare_tie_nets
array unset ::spare_tie_site
set created 0
set area 0.0
set group 0
foreach site $sites {
  set ::spare_tie_site($group) $site
  foreach {kind copies} $spare_kinds {
    set master [spare_master $kind]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set name spare_${group}_[string range $kind 7 end]_$copy
      set inst [odb::dbInst_create $block $master $name]
      place_spare $inst {*}$site
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          RESET_B { $iterm connect [tie_net $group tiehi] }
          default { $iterm connect [tie_net $group tielo] }
        }
      }
      incr created
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts [format "spare cells: group %d at (%.1f, %.1f) um" $group \
    [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]]
  incr group
}
# spares, their ties and tie nets kept from repair
set ties 0
foreach key [array names ::spare_tie_nets] {
  foreach net $::spare_tie_nets($key) {
    $net setDoNotTouch 1
    incr ties
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spare cells: %d cells in %d groups, %.0f um2, with %d tie cells" $created $group $area $ties]
