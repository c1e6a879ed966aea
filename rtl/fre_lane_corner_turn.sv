// Corner turn between the row and column passes. Four row outputs are gathered
// into one word of the element's bank (e mod 2), while the column pass reads the
// other bank. The OR of the row outputs' magnitudes sets the column shift R.
module fre_lane_corner_turn (
  input  logic         clk,
  input  logic         transform_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // row pass outputs
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [4:0]   row_index,
  input  logic [15:0]  row_re,
  input  logic [15:0]  row_im,
  input  logic         row_bank,

  // column pass reads
  input  logic         column_read,
  input  logic         column_bank,
  input  logic [7:0]   column_address,
  output logic [255:0] bank_data,

  // R of bank 1 in bits 5:3, of bank 0 in bits 2:0
  output logic [5:0]   column_norms
);

  // row position
  logic [9:0] row_count;
  logic [9:0] position;

  assign position = row_first ? 10'd0 : row_count;

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (row_valid) begin
      row_count <= position + 10'd1;
    end
  end

  // gather four outputs
  logic         gather_clk;
  logic [127:0] gather;

  fre_clock_gate u_gather_gate (
    .clk(clk),
    .enable(row_valid),
    .scan_en(scan_en),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather <= {row_im, row_re, gather[127:32]};
  end

  logic       write_pending;
  logic [7:0] write_address;
  logic       write_bank;

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= row_valid && row_index[1:0] == 2'd3;
    end
  end

  always_ff @(posedge transform_clk) begin
    if (row_valid) begin
      write_address <= {position[9:5], row_index[4:2]};
      write_bank <= row_bank;
    end
  end

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_hit;
    logic       read_hit;
    logic [7:0] address;

    assign write_hit = write_pending && write_bank == 1'(b);
    assign read_hit = column_read && column_bank == 1'(b);
    assign address = write_hit ? write_address : column_address;

    fre_sram_256x128 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .ce(write_hit || read_hit),
      .we(write_hit),
      .addr(address),
      .wdata(gather),
      .rdata(bank_data[128*b +: 128])
    );

    a_one_access: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(write_hit && read_hit))
      else $error("corner-turn bank %0d asked to read and write in one cycle", b);
  end

  // column shift
  logic [14:0] magnitude_or;
  logic        row_done;
  logic [2:0]  norm [2];

  always_ff @(posedge transform_clk) begin
    if (row_valid) begin
      magnitude_or <= (row_first ? 15'd0 : magnitude_or)
                      | (row_re[14:0] ^ {15{row_re[15]}})
                      | (row_im[14:0] ^ {15{row_im[15]}});
    end
  end

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= row_valid && position == 10'd1023;
    end
  end

  function automatic logic [2:0] limited_lzc(input logic [14:0] value);
    limited_lzc = 3'd7;
    for (int i = 8; i < 15; i++) begin
      if (value[i]) begin
        limited_lzc = 3'(14 - i);
      end
    end
  endfunction

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      norm[0] <= '0;
      norm[1] <= '0;
    end else if (row_done) begin
      norm[row_bank] <= limited_lzc(magnitude_or);
    end
  end

  assign column_norms = {norm[1], norm[0]};

  a_row_order: assert property (@(posedge transform_clk) disable iff (!checks_armed || rst_n !== 1'b1)
    row_valid |-> row_index == position[4:0])
    else $error("row output %0d arrived at frame position %0d", position, row_index);

endmodule
