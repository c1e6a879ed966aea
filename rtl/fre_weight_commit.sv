// Weight-table write from the staging registers. The commit request is taken
// in the core cycle after a control clock edge together with the staging word,
// which then holds still until the next commit, so one data register feeds
// all four lanes while the valid pulse goes through two stations per lane.
module fre_weight_commit (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            ctrl_phase,

  input  logic            commit,
  input  logic [1:0]      commit_lane,
  input  logic [7:0]      commit_address,
  input  logic [127:0]    weight_staging,

  output logic [3:0]      wt_valid,
  output logic [7:0]      wt_addr,
  output logic [127:0]    wt_data
);

  logic       take;
  logic       data_clk;
  logic [3:0] lane_select;

  assign take = commit & ~ctrl_phase;

  fre_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wt_addr <= commit_address;
    wt_data <= weight_staging;
  end

  // valid stations
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_select <= 4'd0;
      wt_valid <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_select[lane] <= take & (commit_lane == 2'(lane));
      end
      wt_valid <= lane_select;
    end
  end

endmodule
