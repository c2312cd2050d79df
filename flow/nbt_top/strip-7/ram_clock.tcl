# The RAMs want up to 1.03 ns of hold on their inputs at the slow corner, and with their clock
# pins on leaves of the register tree every address, data and enable bit took hold delay cells,
# 448 on strip-5. Each RAM clock pin is moved up the tree here, to the highest buffer whose
# output is at most 0.5 ns (slow corner) ahead of the pin. That much hold turns into setup on
# the input paths, where the address had 5 ns to spare, and the read data, which uses up to
# 5.57 ns of the period, leaves that much earlier.

set block [ord::get_db_block]
set advance 0.5

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
    set net [$pin getNet]
    set target $net
    while 1 {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [input_net [$driver getInst]]
      set upper NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper $iterm
        }
      }
      if {$upper eq "NULL" || $arrival - [output_arrival $upper] > $advance} {
        break
      }
      set target $net
    }
    if {$target ne [$pin getNet]} {
      $pin disconnect
      $pin connect $target
      incr moved
      estimate_wire_parasitics placement $::env(LAYER_PARASITICS_FILE)
      puts [format "ram clock: %s/%s on %s, %.3f ns ahead" [$inst getName] $name [$target getName] \
        [expr {($arrival - [get_property [get_pins [$inst getName]/$name] arrival_max_rise])}]]
    }
  }
}
puts "ram clock: $moved RAM clock pins moved up the tree"
