# Abstract of a partition for the top: its outline, pins and blocked layers

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
