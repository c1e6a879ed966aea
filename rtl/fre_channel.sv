// Stations of the lanes-combine channel, one per lane
module fre_channel (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [3:0][39:0] lane_spec,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][2:0]  lane_norm,
  input  logic             lane_first,
  input  logic [2:0]       lane_elem,

  output logic [3:0][39:0] combine_spec,
  output logic [3:0]       combine_valid,
  output logic [3:0][2:0]  combine_norm,
  output logic             combine_first,
  output logic [2:0]       combine_elem
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      combine_valid <= 4'd0;
    end else begin
      combine_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    combine_spec <= lane_spec;
    combine_norm <= lane_norm;
    combine_first <= lane_first;
    combine_elem <= lane_elem;
  end

endmodule
