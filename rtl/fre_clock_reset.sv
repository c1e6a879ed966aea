// Clocks and resets of the top. The core reset is synchronised once and then
// fanned out through one register per partition and per unit of the top, so
// every partition and the top's own logic leave reset in the same cycle. A
// release reaches those registers one cycle after the synchroniser, so that the
// phase load is known a cycle ahead; an assertion reaches them at once. The
// divide-by-two flop runs through every reset and is set to phase 0 when the
// top's reset ends, so the control clock rises at the end of the first, third,
// fifth... cycle after it, and ctrl_phase follows what the divider does at the
// next edge, the phase load included.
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
  logic       release_held;
  logic       station_reset_n;
  logic       release_coming;
  logic       phase_load;
  logic       core_reset_n;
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

  // reset stations: a release waits one cycle in release_held, an assertion
  // passes at once
  assign station_reset_n = core_reset_sync_n & release_held;

  always_ff @(posedge clk) begin
    release_held <= core_reset_sync_n;
    core_reset_n <= station_reset_n;
    unit_reset_n <= {UNITS{station_reset_n}};
    lane_reset_n <= {4{station_reset_n}};
    combine_reset_n <= station_reset_n;
  end

  // divide by two
  // The phase load at the stations' release is decided one edge before it
  // (release_coming into phase_load), so ctrl_phase, which is set one edge
  // ahead of the divider, already knows whether the divider rises or is held
  // low: it is high exactly in the cycles that end with a rising clk_ctrl edge.
  assign release_coming = core_reset_sync_n & ~release_held;

  always_ff @(posedge clk) begin
    phase_load <= release_coming;
    if (phase_load) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
    ctrl_phase <= (phase_load | divider) & ~release_coming;
  end

  // ctrl_phase is high in the cycle that a rising divider edge ends and in no
  // other. The top's constraints move the hold check of the control loads into
  // the tile parameters' shadows and the weight commit on this ground. The
  // check starts at the first release, where the divider takes its phase,
  // since a simulation starts the divider from any state.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && core_reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed) $rose(divider) == $past(ctrl_phase))
    else $error("ctrl_phase does not mark the rising edge of the control clock's divider");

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
