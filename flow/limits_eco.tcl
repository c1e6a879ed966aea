# Repair of the slew and capacitance limits that the routed top still breaks
#
# The ECO stage (flow/eco.tcl) repairs only where timing misses. In run 014b
# the top met timing on its extracted routes, but four pins kept slews over
# the constraints' 256 ps (u_lane1/in_data[36] at 318 ps, behind
# rebuffer2890), and sign-off's electrical check failed there at SS
# (350.6 ps against the lane pin's 319.4 ps). This stage of the top repairs
# such pins on the routed database with the same routed repair, which mends
# broken limits before timing.

source [file join [file dirname [info script]] backend.tcl]

load_corners

proc extracted_limits {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_built_constraints
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set spef $::env(RESULTS)/5_4_limits_input.spef
set broken [extracted_limits $spef]
report_check_types -max_slew -max_capacitance -violators > $reports/limits_drv_before.txt

if {$broken} {
  set repair_reachable_ends 1
  source $::env(REPAIR_SETTINGS)
  source $::env(ROUTED_REPAIR)
  check_placement
  set left [extracted_limits $spef]
} else {
  set left 0
}

detailed_route -check_only -output_drc $reports/limits_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/limits_drc.rpt]]]
report_check_types -max_slew -max_capacitance -violators > $reports/limits_drv.txt
report_slack $reports/limits_slack.txt "after the limits ECO"
set out [open $reports/limits_summary.txt w]
puts $out "$level limits ECO: $broken pins over a slew or capacitance limit before, $left after, $violations router violations, [llength [hold_buffers]] hold buffers"
close $out

save_checkpoint
