// Output reorder of the combine. Pass 2 delivers each row in bit-reversed
// pixel order; one row buffer of eight four-pixel beats collects them, and a
// beat leaves in raster order once its four pixels are in. A pixel may enter a
// beat only after that beat's previous contents have been sent.
module fre_combine_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pixel_valid,
  input  logic [4:0]   pixel_x,
  input  logic [15:0]  pixel_value,
  output logic         pixel_ready,
  input  logic [6:0]   tile_exp,

  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [6:0]   out_exp,
  input  logic         out_ready
);

  // beats whose four pixels are in and not yet sent
  logic [7:0] full;
  logic       pixel_write;

  assign pixel_ready = !full[pixel_x[4:2]];
  assign pixel_write = pixel_valid && pixel_ready;

  // row buffer, one clock gate per pixel
  logic [15:0] row [32];

  for (genvar x = 0; x < 32; x++) begin : g_pixel
    logic pixel_clk;

    fre_clock_gate u_gate (
      .clk(clk),
      .enable(pixel_write && pixel_x == 5'(x)),
      .scan_en(scan_en),
      .gated_clk(pixel_clk)
    );

    logic [15:0] value;

    always_ff @(posedge pixel_clk) begin
      value <= pixel_value;
    end

    assign row[x] = value;
  end

  // output register, loaded when the next beat is complete
  logic       ready_q;
  logic       pending;
  logic       sent;
  logic       load;
  logic [7:0] beat;

  assign sent = pending && ready_q;
  assign load = full[beat[2:0]] && (!pending || sent);
  assign out_valid = sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pending <= 1'b0;
      full <= '0;
      beat <= '0;
    end else begin
      ready_q <= out_ready;
      if (load) begin
        pending <= 1'b1;
      end else if (sent) begin
        pending <= 1'b0;
      end
      for (int index = 0; index < 8; index++) begin
        // the fourth pixel of a beat, x mod 4 = 3, is always written last
        if (pixel_write && pixel_x[4:2] == 3'(index) && pixel_x[1:0] == 2'd3) begin
          full[index] <= 1'b1;
        end else if (load && beat[2:0] == 3'(index)) begin
          full[index] <= 1'b0;
        end
      end
      if (load) begin
        beat <= beat + 8'd1;
      end
    end
  end

  logic out_clk;

  fre_clock_gate u_out_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {row[4*beat[2:0]+3], row[4*beat[2:0]+2], row[4*beat[2:0]+1], row[4*beat[2:0]]};
    out_first <= beat == 8'd0;
    out_last <= beat == 8'd255;
    if (beat == 8'd0) begin
      out_exp <= tile_exp;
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

  // hazards
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!out_valid || ready_q)
        else $error("output beat sent without out_ready in the cycle before");
    end
  end

endmodule
