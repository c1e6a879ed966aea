module fre_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // held idle in test mode, so that scan shift cannot write the array
  logic ce_gated;

  assign ce_gated = ce & ~test_mode;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(ce_gated),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
