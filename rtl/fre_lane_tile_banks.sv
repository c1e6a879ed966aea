// The two tile sets, four macros each. Pixel p of a set lives in macro p mod 4,
// so the accumulator's read and write of one cycle always meet different
// macros, and the row pass reads only the set that the accumulator leaves alone.
module fre_lane_tile_banks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // accumulator
  input  logic          read_valid,
  input  logic          read_set,
  input  logic [1:0]    read_macro,
  input  logic [7:0]    read_address,
  input  logic          write_valid,
  input  logic          write_set,
  input  logic [1:0]    write_macro,
  input  logic [7:0]    write_address,
  input  logic [127:0]  write_data,

  // row pass
  input  logic          row_read,
  input  logic          row_set,
  input  logic [9:0]    row_pixel,

  output logic [1023:0] bank_data
);

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       write_hit;
    logic       read_hit;
    logic       row_hit;
    logic       enable;
    logic [7:0] address;

    assign write_hit = write_valid && {write_set, write_macro} == 3'(b);
    assign read_hit = read_valid && {read_set, read_macro} == 3'(b);
    assign row_hit = row_read && {row_set, row_pixel[1:0]} == 3'(b);
    assign enable = write_hit || read_hit || row_hit;

    always_comb begin
      if (write_hit) begin
        address = write_address;
      end else if (read_hit) begin
        address = read_address;
      end else begin
        address = row_pixel[9:2];
      end
    end

    fre_sram_256x128 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .ce(enable),
      .we(write_hit),
      .addr(address),
      .wdata(write_data),
      .rdata(bank_data[128*b +: 128])
    );

    a_one_access: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      $onehot0({write_hit, read_hit, row_hit}))
      else $error("tile bank %0d read and written in one cycle", b);
  end

endmodule
