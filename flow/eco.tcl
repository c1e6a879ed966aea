# Repair of what the extracted routes still miss, by incremental routing

source [file join [file dirname [info script]] backend.tcl]

load_corners

proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_built_constraints
}

set spef $::env(RESULTS)/5_3_eco_input.spef
extracted_timing $spef
report_slack $reports/eco_slack_before.txt "before ECO"
set misses [expr {min([worst_slack -max], [worst_slack -min]) < 0}]

if {$misses} {
  set repair_reachable_ends 1
  source $::env(REPAIR_SETTINGS)
  source $::env(ROUTED_REPAIR)
  check_placement
  extracted_timing $spef
}

detailed_route -check_only -output_drc $reports/eco_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/eco_drc.rpt]]]
report_slack $reports/eco_slack.txt "after ECO"
set out [open $reports/eco_summary.txt w]
puts $out "$level ECO: [expr {$misses ? "repaired" : "nothing to repair"}], $violations router violations, [llength [hold_buffers]] hold buffers"
close $out

save_checkpoint
