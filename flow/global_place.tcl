# Global placement, timing driven, before the chains are stitched

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

place_around_channels {
  global_placement -timing_driven -density $place_density
}

report_utilization $reports/global_place_utilization.txt
save_checkpoint
