proc fail {message} {
  puts "trees: FAIL, $message"
  exit 1
}

if {![info exists ::env(TREES_DB)] || ![file readable $::env(TREES_DB)]} {
  fail "cannot read the database named by TREES_DB"
}
read_db $::env(TREES_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Levels of a buffer tree from its root net: repeaters by level, name and cell, with the
# fanout of each net and the end loads by pin.
proc tree {label net} {
  set level 0
  set nets [list $net]
  set ends [dict create]
  set total 0
  while {[llength $nets]} {
    set next {}
    set cells [dict create]
    set fanouts {}
    foreach current $nets {
      set fanout [llength [$current getBTerms]]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          if {![regexp {^[a-z_]+?(?=\d|$)} [$inst getName] prefix]} {
            set prefix [$inst getName]
          }
          dict incr cells "$prefix $master"
          lappend next [[$inst getFirstOutput] getNet]
        } else {
          dict incr ends [[$iterm getMTerm] getName]
        }
      }
      lappend fanouts $fanout
    }
    set count [llength $next]
    incr total $count
    puts [format "%s level %d: %d nets, fanout %d to %d, mean %.1f" $label $level [llength $nets] \
      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}]]
    foreach key [lsort [dict keys $cells]] {
      puts [format "%s level %d: %5d %s" $label $level [dict get $cells $key] $key]
    }
    set nets $next
    incr level
  }
  puts "$label: $total repeaters, [expr {$level - 1}] levels, end loads [join [lmap {pin count} $ends {list $pin $count}] {, }]"
}

# scan_en from its port
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  fail "no port scan_en"
}
tree scan_en [$port getNet]

# core reset from the test bypass multiplexer behind the synchronizer
set root NULL
foreach inst [$block getInsts] {
  if {[string match coil_group_reset* [$inst getName]] || [string match strip_reset* [$inst getName]]} {
    set root [[$inst findITerm A] getNet]
    break
  }
}
if {$root eq "NULL"} {
  fail "no coil_group_reset or strip_reset buffer"
}
puts "core reset root [$root getName], driven by [[driver_of $root] getName] ([[[driver_of $root] getMaster] getName])"
tree core_reset $root

# ties: loads on each tie output
set loads_per_tie [dict create]
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr ties
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    dict incr loads_per_tie "[[$inst getMaster] getName]/[[$iterm getMTerm] getName] $loads"
  }
}
puts "tie outputs $ties"
foreach key [lsort [dict keys $loads_per_tie]] {
  puts "tie [lindex $key 0]: [dict get $loads_per_tie $key] outputs with [lindex $key 1] loads"
}
