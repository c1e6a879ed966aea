# Top, scan shift mode

source /opt/signoff/sdc.tcl

# clk_shift
create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# test inputs
# Test mode selects clk at the control clock mux, so every register shifts on
# clk_shift, and it holds every SRAM idle.
set_case_analysis 1 [get_ports test_mode]

# environment
source [file join [file dirname [info script]] fre_environment.sdc]

# ports
set core_clock clk_shift
set ctrl_clock clk_shift
source [file join [file dirname [info script]] fre_top.ports.sdc]

# resets
# Both resets are asynchronous to clk and each enters a two-flop synchroniser, so
# only the wire to the first stage is bounded, to one core cycle.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
# The synchroniser's first stage may go metastable by design, so its hold check
# against the asynchronous resets means nothing.
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# scan
# scan_en is a timed input here and not held at 1, because a constant 1 on the SE
# pin of a clock gate stops the clock there in the timer and would leave every
# gated register untimed. Capture paths are then timed at the shift period too.
set scan_arrival [at_mean_arrival clk_shift]
set_input_delay {*}$scan_arrival -max 4000 [get_ports {scan_in scan_en}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$scan_arrival -max 4000 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]
