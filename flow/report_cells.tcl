proc fail {message} {
  puts "cell classes: FAIL, $message"
  exit 1
}

foreach name {CELLS_DB CELLS_SYNTH_NETLIST CELLS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(CELLS_DB) $::env(CELLS_SYNTH_NETLIST)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $::env(CELLS_OUT)

read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# cell instances of the synthesized netlist
set synthesized [dict create]
set netlist [open $::env(CELLS_SYNTH_NETLIST) r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\(} $line -> master name]} {
    dict set synthesized [string trimleft $name \\] $master
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  fail "no standard cell in $::env(CELLS_SYNTH_NETLIST)"
}

# Added cells are told apart by the names that the tools and the level's own hooks give them.
# Ties are counted by cell, since the floorplan gives every tie load a copy named after it.
set classes {
  spare         {name spare_*}
  tie           {master sg13g2_tie*}
  antenna       {master sg13g2_antenna*}
  tap           {type CORE_WELLTAP}
  clock_tree    {name {clkbuf_* clkload* axi_clock_delay*}}
  reset_tree    {name {reset_root* reset_tree_* strip_reset* coil_group_reset*}}
  scan_en_tree  {name {scan_enable_tree* scan_enable_delay*}}
  scan_port     {name {scan_in_buffer* scan_out_buffer*}}
  port_buffer   {name {input* output*}}
  hold          {name hold*}
  design_repair {name {load_slew* max_cap* fanout* wire* max_length*}}
  timing_repair {name {rebuffer* split* remap* clone* gate_clone*}}
  eco           {name eco*}
}
proc class_of {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  foreach {class rule} $::classes {
    lassign $rule kind patterns
    foreach pattern $patterns {
      switch $kind {
        master { set value [$master getName] }
        type { set value [$master getType] }
        name { set value $name }
      }
      if {[string match $pattern $value]} {
        return $class
      }
    }
  }
  if {[dict exists $::synthesized [string map {\\ ""} $name]]} {
    return synthesis
  }
  return unknown
}

# classes of the routed cells, macros and fill apart
set count [dict create]
set area [dict create]
set class_of_inst [dict create]
set unknown {}
set macros 0
set fill 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    incr fill
    continue
  }
  set class [class_of $inst]
  if {$class eq "unknown"} {
    lappend unknown [$inst getName]
  }
  if {[dict exists $synthesized [string map {\\ ""} [$inst getName]]]} {
    incr kept
  }
  dict set class_of_inst $inst $class
  dict incr count $class
  dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0)
    + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no class, first [lindex $unknown 0]"
}
set routed [tcl::mathop::+ {*}[dict values $count]]
set synthesis_cells [dict size $synthesized]

# Repeaters are the added single-input cells on signal nets, and a bus bit is a tree of nets
# joined by them, from its source pin to its loads.
set repeater_classes {port_buffer scan_port hold design_repair timing_repair}
proc is_repeater {inst} {
  if {![dict exists $::class_of_inst $inst]} {
    return 0
  }
  if {[lsearch -exact $::repeater_classes [dict get $::class_of_inst $inst]] < 0} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}
proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc root_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $net
    }
    set input [repeater_input $driver]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# bus of each bit, by the top's ports, the coil groups' pins and the RAM pins on its tree, first
# match wins
set buses {
  sample_port     {port {s_axis_*}}
  sample_beat     {group {sample_*}}
  broadcast       {group {phasor_*}}
  gather          {group {gather_*}}
  configuration   {group {config_*}}
  residual_beat   {group {residual_*}}
  residual_port   {port {m_axis_*}}
  axi             {port {s_axi_*}}
  test            {port {scan_* test_mode} group {scan_* test_mode}}
  ram             {ram *}
}
proc bus_of {terminals} {
  foreach {bus rules} $::buses {
    foreach {kind patterns} $rules {
      foreach terminal $terminals {
        lassign $terminal terminal_kind name
        if {$terminal_kind ne $kind} {
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            return $bus
          }
        }
      }
    }
  }
  return strip
}

set visited [dict create]
set bits [dict create]
set repeater_names [dict create]
set tree_wire [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" || [dict exists $visited $net]} {
    continue
  }
  set root [root_of $net]
  if {[dict exists $visited $root]} {
    continue
  }

  # walk the tree from its root
  set terminals {}
  set nets {}
  set repeaters {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    dict set visited $current 1
    lappend nets $current
    foreach bterm [$current getBTerms] {
      lappend terminals [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match u_coil_group_* [$inst getName]]} {
        lappend terminals [list group $pin]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend terminals [list ram $pin]
      }
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }

  set wire 0
  foreach member $nets {
    set routing [$member getWire]
    if {$routing ne "NULL"} {
      incr wire [$routing getLength]
    }
  }
  set bus [bus_of $terminals]
  set hold 0
  foreach inst $repeaters {
    if {[dict get $class_of_inst $inst] eq "hold"} {
      incr hold
    }
  }
  dict set tree_wire $root $wire
  foreach inst $repeaters {
    if {![regexp {^[a-z_]+?(?=\d|$)} [$inst getName] prefix]} {
      set prefix [$inst getName]
    }
    dict incr repeater_names "$bus [dict get $class_of_inst $inst] $prefix"
  }
  dict lappend bits $bus [list [string map {\\ ""} [$root getName]] [llength $nets] [expr {[llength $repeaters] - $hold}] $hold $wire]
}

foreach {bus rules} $buses {
  if {![dict exists $bits $bus]} {
    fail "bus $bus matches no pin"
  }
}

set report [open [file join $::env(CELLS_OUT) cells.rpt] w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "database $::env(CELLS_DB)"
line "cells_synthesis $synthesis_cells"
line "cells_routed $routed"
line "cells_kept_from_synthesis $kept"
line "cells_removed_after_synthesis [expr {$synthesis_cells - $kept}]"
line "cells_added [expr {$routed - $kept}]"
line "macros $macros"
line "fill_excluded $fill"
line ""
line [format "%-16s %7s %11s" class cells area_um2]
foreach class [concat synthesis [dict keys $classes]] {
  set cells [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
  set cell_area [expr {[dict exists $area $class] ? [dict get $area $class] : 0.0}]
  line [format "%-16s %7d %11.0f" $class $cells $cell_area]
}
line ""

line [format "%-14s %5s %6s %9s %5s %9s %9s  %s" bus bits nets repeaters hold wire_mm longest_um longest_bit]
foreach {bus rules} [concat $buses {strip {}}] {
  if {![dict exists $bits $bus]} {
    continue
  }
  set nets 0
  set repeaters 0
  set hold 0
  set wire 0
  set longest {"" 0 0 0 -1}
  foreach bit [dict get $bits $bus] {
    lassign $bit name bit_nets bit_repeaters bit_hold bit_wire
    incr nets $bit_nets
    incr repeaters $bit_repeaters
    incr hold $bit_hold
    incr wire $bit_wire
    if {$bit_wire > [lindex $longest 4]} {
      set longest $bit
    }
  }
  line [format "%-14s %5d %6d %9d %5d %9.1f %9.0f  %s" $bus [llength [dict get $bits $bus]] $nets $repeaters $hold \
    [expr {[microns $wire] / 1000.0}] [microns [lindex $longest 4]] [lindex $longest 0]]
}
line ""

# repeaters by bus and by the name that the adding step gave them
line [format "%-14s %-14s %-12s %9s" bus class name repeaters]
foreach key [lsort [dict keys $repeater_names]] {
  line [format "%-14s %-14s %-12s %9d" {*}$key [dict get $repeater_names $key]]
}
line ""

# hold buffers by what they feed
set hold_loads [dict create]
foreach inst [dict keys $class_of_inst] {
  if {[dict get $class_of_inst $inst] ne "hold"} {
    continue
  }
  set loads {}
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater $load]} {
        lappend pending [[$load getFirstOutput] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        lappend loads macro
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads scan_input
      } elseif {[string match sg13g2_sdfrbp_* [[$load getMaster] getName]]} {
        lappend loads register
      } else {
        lappend loads logic
      }
    }
  }
  dict incr hold_loads [join [lsort -unique $loads] +]
}
line [format "%-28s %7s" hold_buffers_feeding cells]
foreach loads [lsort [dict keys $hold_loads]] {
  line [format "%-28s %7d" $loads [dict get $hold_loads $loads]]
}
line ""

# where the stream input's registers sit, by register name without bit index
set die [$block getDieArea]
set west [microns [$die xMin]]
set places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_stream_input.* $name] || ![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  regsub {\$.*$} [string map {\\ ""} $name] {} register
  regsub {\[\d+\]$} $register {} register
  set box [$inst getBBox]
  set wires {}
  foreach pin {D Q} {
    set net [[$inst findITerm $pin] getNet]
    lappend wires [expr {$net eq "NULL" ? 0 : [microns [dict get $tree_wire [root_of $net]]]}]
  }
  dict lappend places $register [list [microns [$box xCenter]] [microns [$box yCenter]] [$inst getPlacementStatus] {*}$wires]
}
if {[dict size $places] == 0} {
  fail "no register of u_stream_input"
}
set pin_y {}
foreach bterm [$block getBTerms] {
  if {[string match s_axis_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pin_y [microns [$box yCenter]]
    set pin_x [microns [$box xCenter]]
  }
}
if {![llength $pin_y]} {
  fail "no s_axis pin"
}
line [format "s_axis pins at x = %.1f um, y = %.1f to %.1f um" $pin_x [tcl::mathfunc::min {*}$pin_y] [tcl::mathfunc::max {*}$pin_y]]
line [format "%-32s %4s %8s %8s %8s %8s %8s %9s %9s  %s" register bits x_min_um x_mean_um x_max_um \
  y_min_um y_max_um d_wire_um q_wire_um status]
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach register [lsort [dict keys $places]] {
  set xs {}
  set ys {}
  set d_wires {}
  set q_wires {}
  set status {}
  foreach place [dict get $places $register] {
    lassign $place x y placement d_wire q_wire
    lappend xs [expr {$x - $west}]
    lappend ys $y
    lappend d_wires $d_wire
    lappend q_wires $q_wire
    lappend status $placement
  }
  line [format "%-32s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %9.0f %9.0f  %s" $register [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [mean $xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ys] [mean $d_wires] [mean $q_wires] [join [lsort -unique $status] ,]]
}
close $report
