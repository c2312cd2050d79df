# A RAM's read data takes up to 5.57 ns of the 6.25 ns period, so the RAM's clock must come
# early. Each RAM clock pin is moved up its tree, through buffers and pairs of inverters, to the
# highest net that reaches it at most 0.5 ns (slow corner) before the earliest register that
# captures the port's read data. The address and write data into the RAM had 5 ns to spare,
# and hold into the RAM, which wants up to 1.03 ns, grows by the same amount. Strip-7 measured
# the advance against the RAM's own leaf, which left no advance where the capture registers
# hung on an earlier branch (the run record of grade g160's timing).
#
# A tree buffer smaller than size 8 that takes a RAM clock pin and its wire is sized up to 16.
# On strip-7 two buf_2 drivers with 360 to 400 um of added wire made their 282 registers the
# latest of the block and raised the flat skew from 0.25 to 0.45 ns (runs/top_tree_trace.rst).

set ::ram_clock_advance 0.5
set block [ord::get_db_block]

proc ram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ram_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ram_clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# earliest clock of the registers that capture one port's read data
proc ram_capture_arrival {inst port} {
  set earliest ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      set clock [$register findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set arrival [ram_clock_arrival $clock]
      if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach port {A B} {
    set pin [$inst findITerm ${port}_CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set arrival [ram_clock_arrival $pin]
    set reference [ram_capture_arrival $inst $port]
    if {$reference eq ""} {
      set reference $arrival
    }

    # up the tree, keeping the polarity: a net is taken only after an even number of inverters
    set net [$pin getNet]
    set target $net
    set inverted 0
    while 1 {
      set driver [ram_clock_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[string match sg13g2_inv_* [$master getName]]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match sg13g2_buf_* [$master getName]]} {
        break
      }
      set net [ram_clock_input [$driver getInst]]
      if {$net eq "NULL"} {
        break
      }
      set upper [ram_clock_driver $net]
      if {$upper eq "NULL" || $reference - [ram_clock_arrival $upper] > $::ram_clock_advance} {
        break
      }
      if {!$inverted} {
        set target $net
      }
    }
    if {$target ne [$pin getNet]} {
      $pin disconnect
      $pin connect $target
      set driver [[ram_clock_driver $target] getInst]
      if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$driver getMaster] getName] -> kind size] && $size < 8} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
        puts "ram clock: [$driver getName] sized up to sg13g2_${kind}_16"
      }
      incr moved
      estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)
      puts [format "ram clock: %s/%s on %s, %.3f ns before its capture registers" [$inst getName] ${port}_CLK \
        [$target getName] [expr {$reference - [get_property [get_pins [$inst getName]/${port}_CLK] arrival_max_rise]}]]
    }
  }
}
puts "ram clock: $moved RAM clock pins moved up the tree"
