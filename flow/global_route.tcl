# Metal2 carries the cell pins and Metal3 the RAM pin edges, so global routing leaves more of
# their tracks to detailed routing, which slows down badly on a crowded Metal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# The stage's own script makes the estimates that its repairs time on, so estimate_parasitics is
# taken over here to price the clock nets at their own values.
source $::env(SHARED_FLOW)/clock_parasitics.tcl
rename estimate_parasitics estimate_parasitics_alone
proc estimate_parasitics {args} {
  if {$args eq "-global_routing"} {
    return [estimate_wire_parasitics global_routing $::env(LAYER_PARASITICS_FILE) estimate_parasitics_alone]
  }
  estimate_parasitics_alone {*}$args
}
