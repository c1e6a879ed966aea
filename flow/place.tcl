# Placement after stitching: port buffers, design repair, legal placement and
# the placed timing at the slow corner with ideal clocks

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

# tool settings for placement and repair
source $::env(REPAIR_SETTINGS)

# The scan links moved no cell; a short incremental pass places the port
# buffers and lets the stitched flops settle. Repair leaves port buffers as
# they are, and north inputs run some 90 um from their pins to the band, so
# the buffers are strong from the start.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# Cells that global placement leaves in the pin channels are legalized out
# of them before repair, so that repair sees the wires that they really get.
place_around_channels {
  global_placement -incremental -timing_driven -density $place_density
  detailed_placement
}

# Setup repair resizes the drivers of the SRAM write data, whose nets reach
# pins up to 75 um up the closed channels, past their slew limit; a second
# design repair puts them back.
place_around_channels {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_design
  detailed_placement
}
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_wns > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_worst_slack -max > $reports/place_worst_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt
report_utilization $reports/place_utilization.txt
set slvt [report_vt_mix $reports/place_vt.txt]
if {$slvt > 28.0} {
  puts "Warning: SLVT takes [format %.1f $slvt]% of the cells, over 28%"
}

set out [open $reports/place_summary.txt w]
puts $out [format "%s placed at the slow corner, ideal clocks: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, SLVT %.1f%%" \
  $level [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $slvt]
close $out

save_checkpoint
write_def [file rootname $::env(OUTPUT)].def
