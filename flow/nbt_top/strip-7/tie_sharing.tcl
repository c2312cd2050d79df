# The floorplan gives every constant input a tie cell of its own, about 1,100 at the top, most
# of them on the reset pins of flops that have no reset. Loads of one constant that lie close
# together share one tie cell here, up to eight a cell and within a 60 um box, so that no tie
# net grows long. Repair would give most of them a cell of their own again, so the shared nets
# are kept from it.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::tie_span [expr {60.0 * $dbu}]

proc tie_clusters {loads} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 8 && $width <= $::tie_span && $height <= $::tie_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set first [expr {$count / 2}]
  return [concat [tie_clusters [lrange $sorted 0 [expr {$first - 1}]]] \
    [tie_clusters [lrange $sorted $first end]]]
}

# loads of each constant, {x y iterm tie}
array unset tie_loads
set before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  incr before
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        if {!$found} {
          set box [[$load getInst] getBBox]
          set x [$box xCenter]
          set y [$box yCenter]
        }
        lappend tie_loads([$output getMTerm]) [list $x $y $load $inst]
      }
    }
  }
}

# Each cluster keeps the tie cell nearest its middle and takes the others' loads.
set removed {}
set kept {}
foreach mterm [array names tie_loads] {
  foreach cluster [tie_clusters $tie_loads($mterm)] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set keep [lindex [lsort -integer -index 1 [lmap load $cluster {
      set box [[lindex $load 3] getBBox]
      list [lindex $load 3] [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    }]] 0 0]
    dict set kept $keep 1
    set net [[$keep findITerm [$mterm getName]] getNet]
    foreach load $cluster {
      lassign $load x y iterm tie
      if {$tie ne $keep} {
        $iterm disconnect
        $iterm connect $net
        dict set removed $tie 1
      }
    }
  }
}

# shared nets kept whole
foreach tie [dict keys $kept] {
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      [$output getNet] setDoNotTouch 1
    }
  }
}

# ties left without a load
foreach tie [dict keys $removed] {
  if {[dict exists $kept $tie]} {
    continue
  }
  foreach output [$tie getITerms] {
    set net [$output getNet]
    if {[$output isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        error "tie sharing: [$tie getName] still drives [$net getName]"
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $tie
}
puts "tie sharing: $before tie cells, [dict size $kept] kept"
