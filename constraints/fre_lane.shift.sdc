# Lane, scan shift mode

source /opt/signoff/sdc.tcl

# clk_shift
create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# test inputs
# Test mode holds every SRAM idle while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# environment
source [file join [file dirname [info script]] fre_environment.sdc]

# SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ports
set port_clock clk_shift
source [file join [file dirname [info script]] fre_lane.ports.sdc]

# scan
# scan_en is a timed input here and not held at 1, because a constant 1 on the SE
# pin of a clock gate stops the clock there in the timer and would leave every
# gated register untimed. Capture paths are then timed at the shift period too.
# The top keeps 40% of the shift period outside its pins and 20% for its own
# scan wiring and the scan_en tree, so 60% lies outside the lane's ports.
set scan_arrival [at_mean_arrival clk_shift]
set_input_delay {*}$scan_arrival -max 6000 [get_ports {scan_in scan_en}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$scan_arrival -max 6000 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]
