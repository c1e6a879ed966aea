// Testbench stand-in for the combine: settable seq_ready and output tiles on
// request, sent as early as out_ready allows
module fre_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] in0_spec,
  input  logic [39:0] in1_spec,
  input  logic [39:0] in2_spec,
  input  logic [39:0] in3_spec,
  input  logic        in0_valid,
  input  logic        in1_valid,
  input  logic        in2_valid,
  input  logic        in3_valid,
  input  logic [2:0]  in0_norm,
  input  logic [2:0]  in1_norm,
  input  logic [2:0]  in2_norm,
  input  logic [2:0]  in3_norm,
  input  logic        in_first,
  input  logic [2:0]  in_elem,
  input  logic        seq_start,
  input  logic [2:0]  seq_gain,
  input  logic [3:0]  seq_norm,
  input  logic        seq_drain,
  output logic        seq_ready,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [6:0]  out_exp,
  input  logic        out_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [fre_pkg::COMBINE_SCAN_CHAINS-1:0] scan_in,
  output logic [fre_pkg::COMBINE_SCAN_CHAINS-1:0] scan_out
);

  logic        ready_value = 1'b1;
  int          tiles_requested = 0;
  int          gap_percent = 0;
  bit          ignore_ready = 0;
  int          tiles_started = 0;
  logic [7:0]  beat;

  always_ff @(posedge clk) begin
    seq_ready <= ready_value;
    scan_out <= scan_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      beat <= 8'd0;
    end else begin
      out_valid <= 1'b0;
      if ((out_ready || ignore_ready) && tiles_started < tiles_requested && int'($urandom_range(99)) >= gap_percent) begin
        out_valid <= 1'b1;
        out_data <= {16'(tiles_started), 8'd0, beat, 32'(tiles_started * 7919 + int'(beat) * 31)};
        out_first <= beat == 8'd0;
        out_last <= beat == 8'd255;
        out_exp <= 7'(tiles_started);
        beat <= beat + 8'd1;
        if (beat == 8'd255) begin
          tiles_started <= tiles_started + 1;
        end
      end
    end
  end

endmodule
