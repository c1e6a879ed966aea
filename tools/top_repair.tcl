# Repair settings of the top (laypnr), sourced through REPAIR_SETTINGS: those
# of the partitions, and no buffers against crosstalk on the nets into and
# over the partitions, which no limit asks for. At global route they took
# 4,300 buffers, most of them in the channels at the partitions' pins.

source [file join [file dirname [info script]] repair.tcl]
set_signoff_parts -noise_cures 0

# Hold repair at the top may use the kit's delay cells (HB1xp67 to HB4xp67,
# RVT), which the common list bars with every *xp* cell: BUFx2 gave some
# 12,700 hold buffers, a quarter of the top's own cell area.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
