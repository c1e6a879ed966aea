// Testbench stand-in for the lane: same ports, settable headroom, a counting
// spectrum stream and one register a scan chain
module fre_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_set,
  input  logic        in_fresh,
  input  logic [2:0]  in_gain,
  input  logic        seq_start,
  input  logic        seq_first,
  input  logic        seq_drain,
  input  logic        seq_set,
  input  logic [3:0]  seq_norm,
  output logic [3:0]  seq_headroom0,
  output logic [3:0]  seq_headroom1,
  input  logic [127:0] cfg_shift,
  input  logic        wt_valid,
  input  logic [7:0]  wt_addr,
  input  logic [127:0] wt_data,
  output logic [39:0] out_spec,
  output logic        out_valid,
  output logic        out_first,
  output logic [2:0]  out_elem,
  output logic [2:0]  out_norm,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [fre_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [fre_pkg::LANE_SCAN_CHAINS-1:0] scan_out
);

  logic [3:0]  headroom0_value = 4'd14;
  logic [3:0]  headroom1_value = 4'd14;
  logic [15:0] count;

  always_ff @(posedge clk) begin
    seq_headroom0 <= headroom0_value;
    seq_headroom1 <= headroom1_value;
    scan_out <= scan_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
      out_valid <= 1'b0;
    end else begin
      count <= count + 16'd1;
      out_valid <= count[1] ^ count[4];
      out_spec <= {count[7:0], ~count, count};
      out_first <= count[5:0] == 6'd3;
      out_elem <= count[8:6];
      out_norm <= count[11:9];
    end
  end

endmodule
