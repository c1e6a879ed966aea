# Lane port budgets
#
# Every lane input and output is a register, and each crossing to or from the top
# has exactly one top station, so a crossing is one 888.9 ps cycle from register to
# register. We give the top 533 ps (60%) and keep 356 ps (40%) in the lane, both
# counted from the mean clock arrival at the lane's port registers. Estimates at the
# slow corner (DFFHQNx2 and BUFx4 into 10 fF, repeated wire at about 0.8 ps/um):
#
#   input, top side     station clock-to-output 80, wire up to 300 um 250,
#                       station clock against the lane's mean 50         380 of 533
#   input, lane side    uncertainty 27, port buffer 45, wire to the
#                       register 60, register against the mean 44,
#                       setup 10                                          186 of 356
#   output, lane side   uncertainty 27, clock-to-output 80, buffer 45,
#                       wire to the pin 60, register against the mean 44  256 of 356
#   output, top side    wire 250, station clock against the mean 50,
#                       setup 10                                          310 of 533
#
# The 44 ps is the 5% of the period by which a port register may sit off the mean,
# and the 50 ps is half the skew allowed across the hierarchy. Minimum delays are 0
# both ways: the top pads its stations' clocks to the lane's mean arrival, so its
# data changes no earlier than that, and each side keeps its own hold from there.
#
# port_clock is set by the mode.

set arrival [at_mean_arrival $port_clock]

# west: pixels and reset
set west_inputs [get_ports {in_* rst_n}]
set_input_delay {*}$arrival -max 533 $west_inputs
set_input_delay {*}$arrival -min 0 $west_inputs

# north: sequence, configuration and weights
set north_inputs [get_ports {seq_start seq_first seq_drain seq_set seq_norm cfg_shift wt_*}]
set_input_delay {*}$arrival -max 533 $north_inputs
set_input_delay {*}$arrival -min 0 $north_inputs

set north_outputs [get_ports {seq_headroom0 seq_headroom1}]
set_output_delay {*}$arrival -max 533 $north_outputs
set_output_delay {*}$arrival -min 0 $north_outputs

# east: spectrum
set east_outputs [get_ports {out_*}]
set_output_delay {*}$arrival -max 533 $east_outputs
set_output_delay {*}$arrival -min 0 $east_outputs
