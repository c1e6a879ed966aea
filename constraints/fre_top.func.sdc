# Top, functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ctrl
# The control clock is clk divided by two. It is defined on the buffer behind the
# divider register, because a generated clock on the register's own output stops
# the clock tree builder.
create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 [get_pins {u_clock_reset.u_ctrl_clock_buffer/Y}]
set_clock_uncertainty -setup 27 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]

# test inputs
# Scan and test mode are off in functional operation, so the scan muxes pass
# functional data, the control clock mux passes the divided clock and the SRAM
# enables are live.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# environment
source [file join [file dirname [info script]] fre_environment.sdc]

# ports
set core_clock clk_core
set ctrl_clock clk_ctrl
source [file join [file dirname [info script]] fre_top.ports.sdc]

# control-domain loads into core registers, taken only after a control edge
source [file join [file dirname [info script]] fre_top.control.sdc]

# resets
# Both resets are asynchronous to clk and each enters a two-flop synchroniser, so
# only the wire to the first stage is bounded, to one core cycle.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
# The synchroniser's first stage may go metastable by design, so its hold check
# against the asynchronous resets means nothing.
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# scan
# The scan ports are not used in functional operation. They get a tenth of the
# cycle outside, so that the chain ends stay timed without an exception.
set scan_arrival [at_mean_arrival clk_core]
set_input_delay {*}$scan_arrival -max 89 [get_ports scan_in]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in]
set_output_delay {*}$scan_arrival -max 89 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]
