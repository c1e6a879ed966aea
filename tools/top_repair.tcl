# Repair settings of the top (laypnr), sourced through REPAIR_SETTINGS: those
# of the partitions, and no buffers against crosstalk on the nets into and
# over the partitions, which no limit asks for. At global route they took
# 4,300 buffers, most of them in the channels at the partitions' pins.

source [file join [file dirname [info script]] repair.tcl]
set_signoff_parts -noise_cures 0
