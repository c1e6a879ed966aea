# Repair of a routed database on its extracted wires (laypnr), sourced by
# flow/eco.tcl (ROUTED_REPAIR). It resizes and buffers, reroutes the touched
# nets incrementally and extracts again between rounds.

repair_routed_timing -setup_margin 0 -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
