# Detailed route, signals up to M6

source [file join [file dirname [info script]] backend.tcl]

load_corners
read_built_constraints
estimate_parasitics -global_routing

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/route_drc_check.rpt]]]

set out [open $reports/route_summary.txt w]
puts $out "$level after detailed routing: $violations router violations"
close $out

save_checkpoint
