# Hold repair of the routed top in the shift mode
#
# The layout's constraints time the functional clocks, with the control
# clock mux's test input cut, and in the functional mode the control loads
# into the tile parameters' shadows and the weight commit keep their hold
# check one cycle back (the top's control-load constraints). In the shift
# mode the control registers take the port clock through that test input,
# and a capture cycle may clock those loads at the launch edge, so their hold
# check stands there. Without the functional hold buffers some of them came
# 17 ps short at FF in the shift mode (trial of run 018). This stage repairs
# the routed top against the shift mode's constraints (SDC) on its extracted
# routes, with the routed repair of the ECO stage; the limits stage and the
# final stage that follow read the layout's constraints again.

source [file join [file dirname [info script]] backend.tcl]

load_corners

proc extracted_shift_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_built_constraints
}

set spef $::env(RESULTS)/5_3_shift_input.spef
extracted_shift_timing $spef
report_slack $reports/shift_eco_slack_before.txt "shift mode, before ECO"
set misses [expr {min([worst_slack -max], [worst_slack -min]) < 0}]
set before [llength [hold_buffers]]

# Sign-off extracts the routed top afresh, and its hold at FF read 4.4 ps
# under the flow's own on the candidate layout of run 017 (+11.0 against
# +15.4 ps); this stage keeps twice the ECO stage's margin for that.
set eco_hold_margin 10

if {$misses} {
  set repair_reachable_ends 1
  source $::env(REPAIR_SETTINGS)
  source $::env(ROUTED_REPAIR)
  check_placement
  extracted_shift_timing $spef
}

detailed_route -check_only -output_drc $reports/shift_eco_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/shift_eco_drc.rpt]]]
report_slack $reports/shift_eco_slack.txt "shift mode, after ECO"
set out [open $reports/shift_eco_summary.txt w]
puts $out "$level shift-mode ECO: [expr {$misses ? "repaired" : "nothing to repair"}], $violations router violations,\
  [expr {[llength [hold_buffers]] - $before}] hold buffers added, [llength [hold_buffers]] in all"
close $out

save_checkpoint
