// Repeat accumulation into the tile banks. Every pixel is a read-modify-write of
// its word, read in the cycle after the input register and written back three
// cycles later, and a first repeat writes c << gain without reading. The OR of
// all sums written to a set since its tile's first pixel gives its headroom.
module fre_lane_accumulator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // pixels
  input  logic [63:0]   in_data,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_set,
  input  logic          in_fresh,
  input  logic [2:0]    in_gain,

  // tile banks
  output logic          read_valid,
  output logic          read_set,
  output logic [1:0]    read_macro,
  output logic [7:0]    read_address,
  output logic          write_valid,
  output logic          write_set,
  output logic [1:0]    write_macro,
  output logic [7:0]    write_address,
  output logic [127:0]  write_data,
  input  logic [1023:0] bank_data,

  // headroom of the sums written to each set
  output logic [3:0]    headroom0,
  output logic [3:0]    headroom1
);

  // input register
  logic        input_clk;
  logic        pixel_valid;
  logic [63:0] pixel_data;
  logic        pixel_first;
  logic        pixel_set;
  logic        pixel_fresh;
  logic [2:0]  pixel_gain;

  fre_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= in_valid;
    end
  end

  // Pixels come at most every second cycle, so these hold for the read cycle
  // and the one after it.
  always_ff @(posedge input_clk) begin
    pixel_data <= in_data;
    pixel_first <= in_first;
    pixel_set <= in_set;
    pixel_fresh <= in_fresh;
    pixel_gain <= in_gain;
  end

  // pixel count
  logic [9:0] pixel_count;
  logic [9:0] pixel;

  assign pixel = pixel_first ? 10'd0 : pixel_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else if (pixel_valid) begin
      pixel_count <= pixel + 10'd1;
    end
  end

  // read
  assign read_valid = pixel_valid && !pixel_fresh;
  assign read_set = pixel_set;
  assign read_macro = pixel[1:0];
  assign read_address = pixel[9:2];

  // stage 1: read data on the macro outputs
  logic       stage1_valid;
  logic       stage1_read;
  logic       stage1_first;
  logic       stage1_set;
  logic [1:0] stage1_macro;
  logic [7:0] stage1_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_read <= read_valid;
    stage1_first <= pixel_first;
    stage1_set <= pixel_set;
    stage1_macro <= pixel[1:0];
    stage1_address <= pixel[9:2];
  end

  // stage 2: old word and counts registered
  logic         stage2_clk;
  logic         stage2_valid;
  logic         stage2_read;
  logic         stage2_first;
  logic         stage2_set;
  logic [1:0]   stage2_macro;
  logic [7:0]   stage2_address;
  logic [2:0]   stage2_gain;
  logic [63:0]  stage2_counts;
  logic [127:0] stage2_old;

  fre_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_read <= stage1_read;
    stage2_first <= stage1_first;
    stage2_set <= stage1_set;
    stage2_macro <= stage1_macro;
    stage2_address <= stage1_address;
    stage2_gain <= pixel_gain;
    stage2_counts <= pixel_data;
    stage2_old <= bank_data[128*{stage1_set, stage1_macro} +: 128];
  end

  // saturating sums
  logic [127:0] sums;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] addend;
      logic [15:0] old;
      logic [15:0] total;
      addend = {1'b0, 15'(stage2_counts[8*k +: 8]) << stage2_gain};
      old = stage2_read ? {1'b0, stage2_old[16*k +: 15]} : 16'd0;
      total = old + addend;
      sums[16*k +: 16] = total[15] ? 16'h7fff : total;
    end
  end

  // stage 3: write back
  logic         stage3_clk;
  logic         stage3_valid;
  logic         stage3_first;
  logic         stage3_set;
  logic [1:0]   stage3_macro;
  logic [7:0]   stage3_address;
  logic [127:0] stage3_sums;

  fre_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_first <= stage2_first;
    stage3_set <= stage2_set;
    stage3_macro <= stage2_macro;
    stage3_address <= stage2_address;
    stage3_sums <= sums;
  end

  assign write_valid = stage3_valid;
  assign write_set = stage3_set;
  assign write_macro = stage3_macro;
  assign write_address = stage3_address;
  assign write_data = stage3_sums;

  // headroom
  logic [14:0] word_or;
  logic [14:0] set_or [2];

  always_comb begin
    word_or = '0;
    for (int k = 0; k < 8; k++) begin
      word_or |= stage3_sums[16*k +: 15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_or[0] <= '0;
      set_or[1] <= '0;
    end else if (stage3_valid) begin
      if (stage3_first) begin
        set_or[stage3_set] <= word_or;
      end else begin
        set_or[stage3_set] <= set_or[stage3_set] | word_or;
      end
    end
  end

  function automatic logic [3:0] headroom(input logic [14:0] value);
    headroom = 4'd14;
    for (int i = 1; i < 15; i++) begin
      if (value[i]) begin
        headroom = 4'(14 - i);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom0 <= 4'd14;
      headroom1 <= 4'd14;
    end else begin
      headroom0 <= headroom(set_or[0]);
      headroom1 <= headroom(set_or[1]);
    end
  end

endmodule
