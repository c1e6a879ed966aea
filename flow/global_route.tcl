# Global route and repair on its wires at both corners

source [file join [file dirname [info script]] backend.tcl]

load_corners

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes the congestion report only where there is overflow.
set congestion $reports/grt_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
read_built_constraints
estimate_parasitics -global_routing
report_slack $reports/grt_slack_before_repair.txt "global route"

# repair on the global routes
set repair_reachable_ends 1
source $::env(REPAIR_SETTINGS)
global_route -start_incremental
repair_design
repair_functional_setup $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

check_placement

# reports
estimate_parasitics -global_routing
report_slack $reports/grt_slack.txt "global route"
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/grt_paths_$corner.txt
  report_checks -path_delay min -scene $corner -group_path_count 10 > $reports/grt_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
report_clock_arrivals $reports/grt_clock.txt {slow fast}
report_design_area > $reports/grt_area.txt
report_utilization $reports/grt_utilization.txt

# ASAP7's technology LEF has no antenna rules, so this count stays 0 until a
# kit with rules comes in.
set antennas [check_antennas -report_file $reports/grt_antenna.txt]
puts "antenna violations: $antennas"

set overflow 0
if {[file exists $congestion]} {
  set overflow [regexp -all -line {^violation type} [read [open $congestion]]]
}
set out [open $reports/grt_summary.txt w]
puts $out "$level after global routing: $overflow gcell edges over capacity, $antennas antenna violations, [llength [hold_buffers]] hold buffers"
close $out

save_checkpoint
