// Behavioural model of the fakeram_256x128 macro: a write replaces the word,
// and the read port returns the old word of the addressed row one cycle later.
// The macro's output is not defined after a cycle with ce_in low (the kit's
// model gives X there), so this model shifts it in every such cycle, and a
// design that relied on a held output would show wrong results.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {rd_out[126:0], ~rd_out[127]};
    end
  end

endmodule
