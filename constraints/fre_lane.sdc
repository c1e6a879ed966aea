# Lane, constraints for synthesis and layout

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test inputs
# Test mode is off while the layout is built, so the SRAM enables are live.
set_case_analysis 0 [get_ports test_mode]

# environment
source [file join [file dirname [info script]] fre_environment.sdc]

# SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ports
set port_clock clk_core
source [file join [file dirname [info script]] fre_lane.ports.sdc]

# scan
# scan_en is left live here, unlike in the functional mode, so that repair also
# sees the shift paths and fixes their hold. The scan ports take the functional
# mode's budget, since the shift mode holds them to theirs.
set scan_arrival [at_mean_arrival clk_core]
set_input_delay {*}$scan_arrival -max 533 [get_ports {scan_in scan_en}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$scan_arrival -max 533 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]
# scan_en settles between shift and capture with the clock at the 10 ns shift
# period, which the shift mode times; the functional mode holds it at 0. Its
# setup is therefore bounded here by half the shift period rather than by the
# core cycle, and its hold stays live for repair.
set_max_delay 5000 -from [get_ports scan_en]
