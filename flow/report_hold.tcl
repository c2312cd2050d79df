proc fail {message} {
  puts "hold paths: FAIL, $message"
  exit 1
}

foreach name {HOLD_DB HOLD_LIBS HOLD_SDC HOLD_SPEF HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(HOLD_DB) $::env(HOLD_LIBS) $::env(HOLD_SDC) $::env(HOLD_SPEF)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $::env(HOLD_OUT)

foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_DB)

# Port budgets count from the mean clock arrival at the registers, so the constraints are read
# with the tree in place, as the flow reads them after it.
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc bare {name} {
  return [string map {\\ ""} $name]
}

# start and end kinds by pin and cell
proc pin_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
  set master [$inst getMaster]
  set port [get_name [sta::Pin_port $pin]]
  if {[string match u_coil_group_* [$inst getName]]} {
    return group
  }
  if {[$master isBlock]} {
    return ram
  }
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    return clock_gate
  }
  if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
    switch $port {
      SCD { return scan_input }
      SCE { return scan_enable }
      D { return register_d }
      RESET_B { return reset }
      CLK { return register }
      default { return register_$port }
    }
  }
  return logic
}

proc centre {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [sta::Pin_instance $pin]] getBBox]
  }
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# driver of the clock net at a register's clock pin
proc clock_leaf {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return -
  }
  set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
  foreach clock_pin {CLK GATE_B CLK_A} {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          return [[$driver getInst] getName]
        }
      }
    }
  }
  return -
}

# cell pins reached through buffers and inverters
proc loads_behind {inst} {
  set loads 0
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    incr loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
        lappend pending [[$load getFirstOutput] getNet]
      } else {
        incr loads
      }
    }
  }
  return $loads
}

set buffers [get_cells -quiet hold*]
if {[info exists ::env(HOLD_LIMIT)]} {
  set buffers [lrange $buffers 0 [expr {$::env(HOLD_LIMIT) - 1}]]
}
if {[llength $buffers] == 0} {
  fail "no hold buffer in $::env(HOLD_DB)"
}

set table [open [file join $::env(HOLD_OUT) hold_buffers.tsv] w]
puts $table [join {buffer cell start start_kind end end_kind launch capture slack launch_arrival capture_arrival
  clock_to_q hold_time uncertainty pessimism hold_delay hold_buffers distance_um launch_leaf capture_leaf endpoints} \t]
set unconstrained 0
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set output [get_pins -quiet $name/X]
  set ends [lindex [find_timing_paths -through $output -path_delay min] 0]
  set endpoints [loads_behind [sta::sta_to_db_inst $buffer]]
  if {$ends eq "" || [$ends is_unconstrained]} {
    incr unconstrained
    puts $table [join [list $name [get_property $buffer ref_name] - - - - - - - - - - - - - - - - - - $endpoints] \t]
    continue
  }

  # The path's pins run from its end back through the launching clock tree. Times of single
  # pins are the pin's earliest arrival, in ns.
  set pins [[$ends path] pins]
  set start_pin [get_property $ends startpoint]
  set start_index [lsearch -exact $pins $start_pin]
  if {$start_index < 0} {
    fail "startpoint [get_full_name $start_pin] is not on the path through $name"
  }
  set start_arrival [[[$ends path] start_path] arrival]
  set end_pin [$ends pin]
  set start_kind [pin_kind $start_pin]
  set clock_pin [lindex $pins [expr {$start_index + 1}]]
  if {$clock_pin ne "" && [pin_kind $clock_pin] eq "register"} {
    set launch_arrival [expr {[get_property $clock_pin arrival_min_rise] * 1e-9}]
    set clock_to_q [expr {$start_arrival - $launch_arrival}]
  } else {
    set launch_arrival $start_arrival
    set clock_to_q 0.0
  }

  # delay and count of the hold buffers on the path
  set hold_delay 0.0
  set hold_count 0
  foreach pin [lrange $pins 0 $start_index] {
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set inst_name [get_full_name [sta::Pin_instance $pin]]
    if {[string match hold* $inst_name] && [get_name [sta::Pin_port $pin]] eq "X"} {
      incr hold_count
      set input [get_pins $inst_name/A]
      set delay [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])
        - min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall])}]
      set hold_delay [expr {$hold_delay + $delay * 1e-9}]
    }
  }

  set capture_arrival [$ends target_clk_arrival]
  set margin [$ends margin]
  set pessimism [$ends check_crpr]
  set uncertainty [expr {[$ends data_required_time] - $capture_arrival - $margin - $pessimism}]
  lassign [centre $start_pin] x0 y0
  lassign [centre $end_pin] x1 y1
  set launch [$ends startpoint_clock]
  set capture [$ends target_clk]
  puts $table [join [list $name [get_property $buffer ref_name] [bare [get_full_name $start_pin]] $start_kind \
    [bare [get_full_name $end_pin]] [pin_kind $end_pin] [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] [ns [$ends slack]] [ns $launch_arrival] [ns $capture_arrival] \
    [ns $clock_to_q] [ns $margin] [ns $uncertainty] [ns $pessimism] [ns $hold_delay] $hold_count \
    [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [clock_leaf $start_pin] [clock_leaf $end_pin] $endpoints] \t]
}
close $table
puts "hold paths: [llength $buffers] hold buffers, $unconstrained on no constrained path, table in [file join $::env(HOLD_OUT) hold_buffers.tsv]"
