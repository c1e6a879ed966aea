# Top, constraints for synthesis and layout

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
# Test mode is off while the layout is built, so the control clock mux passes the
# divided clock and the SRAM enables are live.
set_case_analysis 0 [get_ports test_mode]
# Synthesis does not carry that case analysis through the control clock select,
# so the port clock's arc through it is cut by name: with test mode off only the
# divided clock passes the select.
set_disable_timing -from B1 -to Y [get_cells {u_clock_reset.u_ctrl_clock_mux.u_select}]

# environment
source [file join [file dirname [info script]] fre_environment.sdc]

# slew
# Sign-off extracts the routed top afresh, and on the top's long nets beside
# the partitions its wire loads came up to 37% above the layout's own (run
# 011: 15.1 fF against 12.7 fF on the net into u_channel.combine_spec[117],
# whose slew read 367 ps against the kit's 320 ps at SS). Synthesis and layout
# of the top keep a fifth of that limit in hand.
set_max_transition 256 [current_design]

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
# scan_en is left live here, unlike in the functional mode, so that repair also
# sees the shift paths and fixes their hold. The scan ports take the functional
# mode's tenth of the cycle, since the shift mode holds them to their budgets.
set scan_arrival [at_mean_arrival clk_core]
set_input_delay {*}$scan_arrival -max 89 [get_ports {scan_in scan_en}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$scan_arrival -max 89 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]
# scan_en settles between shift and capture with the clock at the 10 ns shift
# period, which the shift mode times; the functional mode holds it at 0. Its
# setup is therefore bounded here by the shift mode's budgets rather than by
# the core cycle, and its hold stays live for repair. The parent takes 4000 ps
# of a partition's 6000 ps outside, so the top's wires get 2000 ps less a
# margin; at 5000 ps the layout left 2298 ps to lane 3 (run 012).
set_max_delay 1500 -from [get_ports scan_en]
