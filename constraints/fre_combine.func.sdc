# Combine, functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test inputs
# Scan and test mode are off in functional operation, so the scan muxes pass
# functional data and the SRAM enables are live.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# environment
source [file join [file dirname [info script]] fre_environment.sdc]

# SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ports
set port_clock clk_core
source [file join [file dirname [info script]] fre_combine.ports.sdc]

# scan
# The scan ports are not used in functional operation. The top gives its scan
# pins a tenth of the cycle outside and wires them straight to the combine's, so
# the combine's scan ports take the data ports' split and stay timed without an
# exception.
set scan_arrival [at_mean_arrival clk_core]
set_input_delay {*}$scan_arrival -max 533 [get_ports scan_in]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in]
set_output_delay {*}$scan_arrival -max 533 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]
