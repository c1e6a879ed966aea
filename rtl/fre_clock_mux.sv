// Control clock select, the port clock in test mode
module fre_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  assign functional_select = ~test_mode;

  // A kit cell by name, so that synthesis can be told which clock passes it
  // in each mode; synthesis does not carry case analysis through logic.
  AO22x2_ASAP7_75t_R u_select (
    .A1(clk_functional),
    .A2(functional_select),
    .B1(clk_test),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
