foreach library $::env(FIT_LIBS) {
  read_liberty $library
}
read_db $::env(FIT_DB)
read_sdc $::env(FIT_SDC)
source $::env(FIT_RC)

set scene [sta::cmd_scene]
proc write_lengths {path} {
  set out [open $path w]
  foreach net [get_nets *] {
    puts $out [format "%.3f %s" [expr {1e12 * [$net wire_capacitance $::scene max]}] [get_full_name $net]]
  }
  close $out
}

# With 1 pF and 1 kohm per micron on every layer, the estimated wire capacitance of a net in
# pF is its estimated length in microns.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
}
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $::env(FIT_OUT).spef
write_lengths $::env(FIT_OUT)

# The same at 2 kohm per micron, so that the resistance of the vias that the estimate adds by
# itself can be told from that of the wire.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $layer -resistance 2 -capacitance 1
}
set_wire_rc -signal -resistance 2 -capacitance 1
set_wire_rc -clock -resistance 2 -capacitance 1
estimate_parasitics -placement -spef_file $::env(FIT_OUT).double.spef

# The estimate prices the upper clock nets by the layer values and the other nets by the wire
# values, so only the latter double with the wire capacitance.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
}
set_wire_rc -signal -resistance 1 -capacitance 2
set_wire_rc -clock -resistance 1 -capacitance 2
estimate_parasitics -placement
write_lengths $::env(FIT_OUT).wire
