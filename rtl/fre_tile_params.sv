// Core-domain shadows of the control registers and the per-set copies of a
// tile's parameters. A shadow loads in the core cycle after a control clock
// edge, so it never samples a control register while it changes. A set copy
// is taken from the shadows when the tile's first beat is taken and stays
// until the next tile of that set begins. enable_next is the ENABLE shadow as
// it will stand after the next edge, for the receiver's registered ready.
module fre_tile_params (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              ctrl_phase,

  input  logic              shadow_load,
  input  logic              ctrl_enable,
  input  logic [2:0]        ctrl_gain,
  input  logic [2:0]        ctrl_repeats_minus_one,
  input  logic [511:0]      ctrl_shift_vectors,

  output logic              enable,
  output logic              enable_next,
  output logic [2:0]        gain,
  output logic [2:0]        repeats_minus_one,

  input  logic              capture,
  input  logic              capture_set,
  output logic [1:0][511:0] set_shift_vectors,
  output logic [1:0][2:0]   set_gain
);

  logic         load;
  logic         shadow_clk;
  logic [511:0] shift_vectors;

  // shadows
  assign load = shadow_load & ~ctrl_phase;

  assign enable_next = reset_n & (load ? ctrl_enable : enable);

  always_ff @(posedge clk) begin
    enable <= enable_next;
  end

  fre_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    gain <= ctrl_gain;
    repeats_minus_one <= ctrl_repeats_minus_one;
    shift_vectors <= ctrl_shift_vectors;
  end

  // set copies
  // Each lane's quarter of a copy has a gate of its own, so that the gate
  // stands among the registers that feed that lane. One gate for the whole
  // copy drove registers beside all four lanes, and its clock had to come so
  // early that the capture enable from the input port missed setup.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic [3:0]   set_clk;
    logic [511:0] shift_copy;
    logic [2:0]   gain_copy;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      fre_clock_gate u_set_gate (
        .clk       (clk),
        .enable    (capture & (capture_set == set)),
        .scan_en   (scan_en),
        .gated_clk (set_clk[lane])
      );

      always_ff @(posedge set_clk[lane]) begin
        shift_copy[128 * lane +: 128] <= shift_vectors[128 * lane +: 128];
      end
    end

    always_ff @(posedge set_clk[0]) begin
      gain_copy <= gain;
    end

    assign set_shift_vectors[set] = shift_copy;
    assign set_gain[set] = gain_copy;
  end

endmodule
