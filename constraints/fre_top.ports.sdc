# Top port budgets
#
# The stream budgets are the specification's, and AXI4-Lite gets 889 ps each way on
# the control clock. ctrl_phase leaves a clk_core register on the north edge and is
# read by the fabric in the same core cycle, like the east stream, so it takes the
# east stream's output budget of 400 ps. That leaves 489 ps on our side for its
# clock-to-output, the port buffer and the wire, against about 200 ps needed.
# Every delay counts from the mean clock arrival at the port registers.
#
# core_clock and ctrl_clock are set by the mode.

set core [at_mean_arrival $core_clock]

# west stream
set west_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -max 356 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs

set_output_delay {*}$core -max 356 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# east stream
set_input_delay {*}$core -max 356 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

set east_outputs [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# control phase
set_output_delay {*}$core -max 400 [get_ports ctrl_phase]
set_output_delay {*}$core -min 0 [get_ports ctrl_phase]

# AXI4-Lite
set ctrl [at_mean_arrival $ctrl_clock]

set axil_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set_input_delay {*}$ctrl -max 889 $axil_inputs
set_input_delay {*}$ctrl -min 0 $axil_inputs

set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]
set_output_delay {*}$ctrl -max 889 $axil_outputs
set_output_delay {*}$ctrl -min 0 $axil_outputs
