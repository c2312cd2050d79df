foreach library $::env(FIT_LIBS) {
  read_liberty $library
}
read_db $::env(FIT_DB)
read_sdc $::env(FIT_SDC)

# With 1 pF and 1 kohm per micron on every layer, the estimated wire capacitance of a net in
# pF is its estimated length in microns.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
}
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement

set scene [sta::cmd_scene]
set out [open $::env(FIT_OUT) w]
foreach net [get_nets *] {
  puts $out [format "%.3f %s" [expr {1e12 * [$net wire_capacitance $scene max]}] [get_full_name $net]]
}
close $out
