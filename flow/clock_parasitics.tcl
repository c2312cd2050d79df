proc estimate_wire_parasitics {mode layer_rc {estimate estimate_parasitics}} {
  set stage [dict get {placement place global_routing grt} $mode]
  set clock_rc "[file rootname $layer_rc]_clock_$stage.tcl"
  close [file tempfile scratch estimate.spef]
  set base [file rootname $scratch]

  # clock nets priced at their own values
  source $clock_rc
  $estimate -$mode -spef_file $scratch

  # every net at the signal values
  source $layer_rc
  $estimate -$mode

  # With several scenes the estimate writes one file per scene. Each is read back for the clock
  # nets alone, which keep it until a repair changes them or the next estimate.
  set files {}
  if {[file size $scratch] > 0} {
    lappend files {} $scratch
  }
  foreach path [glob -nocomplain ${base}_*.spef] {
    lappend files [string range [file rootname $path] [expr {[string length $base] + 1}] end] $path
  }
  if {$files eq {}} {
    file delete $scratch
    error "estimate_wire_parasitics: the estimate wrote no SPEF file"
  }
  set clock_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [string map {\\ {}} [$net getName]] 1
    }
  }
  set kept 0
  foreach {scene path} $files {
    set nets [clock_spef $path $path.clock $clock_nets]

    # an ideal clock before the tree has no wire of its own
    if {$nets > 0} {
      if {$scene eq {}} {
        read_spef $path.clock
      } else {
        read_spef -corner $scene $path.clock
      }
    }
    set kept [expr {max($kept, $nets)}]
    file delete $path $path.clock
  }
  file delete $scratch
  return $kept
}

# copy of a SPEF file with the D_NET sections of the given nets alone
proc clock_spef {source target nets} {
  set in [open $source]
  set out [open $target w]
  set ids [dict create]
  set keep 1
  set kept 0
  set seen 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [dict exists $ids [lindex [split $line] 1]]
      incr kept $keep
      incr seen
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $nets [string map {\\ {}} $name]]} {
      dict set ids $id 1
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  if {$seen == 0} {
    error "estimate_wire_parasitics: $source holds no net"
  }
  return $kept
}
