foreach library $::env(FIT_LIBS) {
  read_liberty $library
}
read_db $::env(FIT_DB)
read_sdc $::env(FIT_SDC)

# With 1 fF per micron on one layer and nothing elsewhere, the global route estimate of a net's
# wire capacitance in fF is its global-route length on that layer in microns.
set scene [sta::cmd_scene]
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  set_layer_rc -via $via -resistance 0
}
set_wire_rc -signal -resistance 0 -capacitance 0
set_wire_rc -clock -resistance 0 -capacitance 0
foreach target {Metal1 Metal2 Metal3 Metal4 Metal5} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set_layer_rc -layer $layer -resistance 0 -capacitance [expr {$layer eq $target ? 1e-3 : 0}]
  }
  estimate_parasitics -global_routing
  set out [open $::env(FIT_OUT).$target w]
  foreach net [get_nets *] {
    puts $out [format "%.3f %s" [expr {1e15 * [$net wire_capacitance $scene max]}] [get_full_name $net]]
  }
  close $out
}
