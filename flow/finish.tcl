# Fill, final database and DEF, extracted timing at both corners

source [file join [file dirname [info script]] backend.tcl]

load_corners

# fill
filler_placement $fill_cells
global_connect
check_placement -report_file_name $reports/final_placement.txt
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/final_drc.rpt]]]

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_checkpoint
write_def [file rootname $::env(OUTPUT)].def

# ASAP7 has one set of extraction rules; each corner reads the SPEF of its own.
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_built_constraints

# reports
report_slack $reports/final_slack.txt "routed"
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/final_paths_$corner.txt
  report_checks -path_delay min -scene $corner -group_path_count 20 -format full_clock_expanded \
    > $reports/final_hold_$corner.txt
  report_clock_skew -scene $corner > $reports/final_skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt
report_utilization $reports/final_utilization.txt
report_vt_mix $reports/final_vt.txt

set clock [report_clock_arrivals $reports/final_clock.txt {slow fast}]
set out [open $reports/final_summary.txt w]
foreach corner {slow fast} {
  lassign [dict get $clock $corner all] low mean high
  puts $out [format "%s routed at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, mean register arrival %.1f ps, skew %.1f ps" \
    $level $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [lindex [dict get $clock $corner flops] 1] [expr {$high - $low}]]
}
# setup with scan_en held at 0 as in the func mode, which setup repair uses
set held [get_ports -quiet scan_en]
if {[llength $held]} {
  set_case_analysis 0 $held
  puts $out [format "%s routed at slow, scan_en at 0: setup WNS %.1f ps, TNS %.1f ps" $level \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  unset_case_analysis $held
}
puts $out "$level routed: $violations router violations after fill, [llength [hold_buffers]] hold buffers"
close $out

