// Clocks and resets of the top. The core reset is synchronised once and then
// fanned out through one register per partition and per unit of the top, so
// every partition and the top's own logic leave reset in the same cycle. The divide-by-two flop runs
// through every reset and is set to phase 0 when the top's reset ends, so the
// control clock rises at the end of the first, third, fifth... cycle after it.
// The control domain stays in reset for four control cycles after the core
// domain has settled, because in a four-state simulation its clock is only
// known from the release on.
module fre_clock_reset #(
  parameter int UNITS = 7
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       ctrl_rst_n,
  input  logic       test_mode,
  output logic       clk_ctrl,
  output logic       ctrl_phase,
  output logic [UNITS-1:0] unit_reset_n,
  output logic [3:0] lane_reset_n,
  output logic       combine_reset_n,
  output logic       core_settled,
  output logic       ctrl_reset_n
);

  logic       core_reset_sync_n;
  logic       core_reset_n;
  logic       release_edge;
  logic       divider;
  logic       divider_buffered;
  logic [2:0] settle_count;
  logic       ctrl_port_sync_n;

  // core reset synchroniser
  fre_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_reset_sync_n)
  );

  // reset stations
  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
    unit_reset_n <= {UNITS{core_reset_sync_n}};
    lane_reset_n <= {4{core_reset_sync_n}};
    combine_reset_n <= core_reset_sync_n;
  end

  // divide by two
  assign release_edge = core_reset_sync_n & ~core_reset_n;

  always_ff @(posedge clk) begin
    if (release_edge) begin
      divider <= 1'b0;
      ctrl_phase <= 1'b1;
    end else begin
      divider <= ~divider;
      ctrl_phase <= divider;
    end
  end

  BUFx4_ASAP7_75t_R u_ctrl_clock_buffer (
    .A (divider),
    .Y (divider_buffered)
  );

  fre_clock_mux u_ctrl_clock_mux (
    .clk_functional (divider_buffered),
    .clk_test       (clk),
    .test_mode      (test_mode),
    .clk_out        (clk_ctrl)
  );

  // eight cycles of quiet after the core reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      settle_count <= 3'd0;
      core_settled <= 1'b0;
    end else if (!core_settled) begin
      settle_count <= settle_count + 3'd1;
      core_settled <= settle_count == 3'd7;
    end
  end

  // control domain reset
  // The control clock is derived from clk, so core_settled enters the control
  // domain as a timed path without a synchroniser; only the port reset needs one.
  fre_sync u_ctrl_reset_sync (
    .clk (clk_ctrl),
    .d   (ctrl_rst_n),
    .q   (ctrl_port_sync_n)
  );

  assign ctrl_reset_n = ctrl_port_sync_n & core_settled;

endmodule
