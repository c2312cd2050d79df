# Mean clock arrival at the registers of the routed level, one line a clock and corner.

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(LATENCY_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(LATENCY_DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(LATENCY_SPEF_[string toupper $corner])
}

set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)

set file [open $::env(LATENCY_OUT) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach corner $corners {
    set latency [mean_clock_arrival $clock $corner]
    if {$latency <= 0} {
      error "$clock reaches no register at $corner"
    }
    puts $file [format "%s %s %.3f" $clock $corner $latency]
  }
}
close $file
