// The receiver with its tile_done register twice, as written and with the
// reset lost. The sequencer and the status unit read tile_done only when
// their own reset is high, and their reset registers load the same value as
// the receiver's in every cycle, so the two must agree whenever it is high.
// The specification's shortest reset is 8 cycles at the port, which the unit
// reset registers follow, so a low reset lasts at least two edges here. The
// first two edges are in reset.
module tile_done_miter (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         settled,
  input [127:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tlast,
  input         s_axis_tuser,
  input         enable,
  input [2:0]   gain,
  input [2:0]   repeats_minus_one,
  input         set_free,
  input         set_free_index
);

  wire          tile_done;
  wire          tile_done_mutant;
  wire          s_axis_tready;
  wire          capture;
  wire          capture_set;
  wire          tile_done_set;
  wire          receiving;
  wire [1:0]    drops;
  wire [255:0]  lane_data;
  wire [3:0]    lane_valid;
  wire [3:0]    lane_first;
  wire [3:0]    lane_set;
  wire [3:0]    lane_fresh;
  wire [11:0]   lane_gain;

  fre_receiver_pair receiver (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .settled(settled), .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready), .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser), .enable(enable), .gain(gain), .repeats_minus_one(repeats_minus_one),
    .capture(capture), .capture_set(capture_set), .tile_done(tile_done), .tile_done_mutant(tile_done_mutant),
    .tile_done_set(tile_done_set), .set_free(set_free), .set_free_index(set_free_index), .receiving(receiving),
    .drops(drops), .lane_data(lane_data), .lane_valid(lane_valid), .lane_first(lane_first), .lane_set(lane_set),
    .lane_fresh(lane_fresh), .lane_gain(lane_gain)
  );

  // clk toggles in every step of the solver
  always @($global_clock) begin
    assume (clk == !$past(clk));
  end

  reg [1:0] reset_seen = 2'b00;
  reg [1:0] edges = 2'b00;

  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_n};
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (edges != 2'd3) begin
      assume (!reset_n);
    end
    assume (!(reset_seen == 2'b10 && reset_n));
    if (reset_n) begin
      assert (tile_done == tile_done_mutant);
    end
    // helpers for the induction: a reset edge empties the receiver
    if (edges != 2'd0 && !reset_seen[0]) begin
      assert (!receiving);
    end
    if (edges == 2'd3 && reset_seen == 2'b00) begin
      assert (!tile_done_mutant);
    end
  end

endmodule
