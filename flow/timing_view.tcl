# Timing view of a partition at one corner, for the top. The corner is the one
# whose libraries the session reads; its name ends the file name.

source [file join [file dirname [info script]] common.tcl]

load_checkpoint
estimate_parasitics -placement

set name [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $name -cell_name $level $::env(OUTPUT)
