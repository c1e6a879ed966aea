# Clock arrivals and slack of the routed top in one mode at one corner, in a
# session of its own

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] top_clock.tcl]

load_checkpoint
read_spef $::env(SPEF)
read_built_constraints

report_top_clock $::env(OUTPUT) [list $::env(CORNER)]

set out [open $::env(OUTPUT) a]
puts $out [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [file rootname [file tail $::env(SDC)]] $::env(CORNER) [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
close $out

set name [file rootname [file tail $::env(OUTPUT)]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${name}_hold.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format full_clock_expanded \
  > $reports/${name}_hold_worst50.txt
