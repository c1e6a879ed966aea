# Timing view of the routed top at one corner, for the parent's timing. The
# partitions come in as their routed views of the same corner.

source [file join [file dirname [info script]] backend.tcl]

load_checkpoint
read_spef $::env(SPEF)
read_built_constraints

set name [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $name -cell_name $level $::env(OUTPUT)
