// Inverse 2-D transform of the combine. Pass 1 reads a closed accumulator set
// column by column, scaled to 16 bits by the tile's peak, and writes the
// corner-turn banks; pass 2 reads them row by row, shifted by the headroom U
// found in pass 1, and hands the real parts to the output unit. Pass 2 stops
// whenever the output unit cannot take a pixel.
module fre_combine_inverse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // closed tiles
  input  logic [1:0]   tile_full,
  input  logic [5:0]   tile_gain,
  input  logic [7:0]   tile_norm,
  input  logic [9:0]   tile_peak,
  output logic [1:0]   tile_release,

  // accumulator read port
  output logic         read_request,
  output logic         read_set,
  output logic         read_parity,
  output logic         read_high,
  output logic [7:0]   read_address,
  input  logic [63:0]  read_data,

  // pixels to the output unit
  output logic         pixel_valid,
  output logic [4:0]   pixel_x,
  output logic [15:0]  pixel_value,
  input  logic         pixel_ready,
  output logic [6:0]   tile_exp
);

  typedef enum logic [2:0] {
    IDLE,
    ALIGN1,
    READ1,
    DRAIN1,
    ALIGN2,
    READ2,
    DRAIN2
  } state_t;

  state_t state;

  logic        fft_valid;
  logic [4:0]  fft_index;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;
  logic [4:0]  fft_phase;
  logic        pass2;
  logic        stall;
  logic        advance;
  logic [9:0]  read_count;
  logic [9:0]  out_count;
  logic        inverse_set;
  logic        last_read;
  logic        last_out;
  logic        out_step;

  assign pass2 = state == READ2 || state == DRAIN2;
  assign stall = pass2 && fft_valid && !pixel_ready;
  assign advance = state != IDLE && !stall;
  assign last_read = read_count == 10'd1023;
  assign last_out = out_count == 10'd1023;
  assign out_step = advance && fft_valid;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      inverse_set <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tile_full[inverse_set]) begin
            state <= ALIGN1;
          end
        end
        ALIGN1: begin
          if (fft_phase == 5'd29) begin
            state <= READ1;
          end
        end
        READ1: begin
          if (last_read) begin
            state <= DRAIN1;
            inverse_set <= ~inverse_set;
          end
        end
        DRAIN1: begin
          if (out_step && last_out) begin
            state <= ALIGN2;
          end
        end
        ALIGN2: begin
          if (fft_phase == 5'd30) begin
            state <= READ2;
          end
        end
        READ2: begin
          if (advance && last_read) begin
            state <= DRAIN2;
          end
        end
        DRAIN2: begin
          if (out_step && last_out) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign tile_release[0] = state == READ1 && last_read && !inverse_set;
  assign tile_release[1] = state == READ1 && last_read && inverse_set;

  logic read1;
  logic read2;

  assign read1 = state == READ1;
  assign read2 = state == READ2 && advance;

  always_ff @(posedge clk) begin
    if (state == ALIGN1 || state == ALIGN2) begin
      read_count <= '0;
    end else if (read1 || read2) begin
      read_count <= read_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALIGN1 || state == ALIGN2) begin
      out_count <= '0;
    end else if (out_step) begin
      out_count <= out_count + 10'd1;
    end
  end

  // datapath clock, running while a tile is in the inverse transform
  logic work_clk;

  fre_clock_gate u_work_gate (
    .clk(clk),
    .enable(state != IDLE),
    .scan_en(scan_en),
    .gated_clk(work_clk)
  );

  // tile parameters, taken when pass 1 begins
  logic [4:0] peak;
  logic [2:0] gain;
  logic [3:0] norm;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      peak <= tile_peak[5*inverse_set +: 5];
      gain <= tile_gain[3*inverse_set +: 3];
      norm <= tile_norm[4*inverse_set +: 4];
    end
  end

  // pass 1 read: bin 32*kx + bitrev5(ky) of the set
  logic [4:0] column;
  logic [4:0] column_bin;

  assign column = read_count[9:5];
  assign column_bin = fre_pkg::bitrev5(read_count[4:0]);

  assign read_request = read1;
  assign read_set = inverse_set;
  assign read_parity = column_bin[0];
  assign read_high = column[4];
  assign read_address = {column[3:0], column_bin[4:1]};

  // pass 1 scaling to 16 bits by the peak
  logic        p1_valid1;
  logic        p1_valid2;
  logic [63:0] accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid1 <= 1'b0;
      p1_valid2 <= 1'b0;
    end else begin
      p1_valid1 <= read1;
      p1_valid2 <= p1_valid1;
    end
  end

  always_ff @(posedge work_clk) begin
    if (p1_valid1) begin
      accumulator <= read_data;
    end
  end

  function automatic logic signed [15:0] scale(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [46:0] shifted;
    logic signed [46:0] rounded;
    shifted = signed'({value, 15'd0}) >>> shift;
    rounded = (shifted + 47'sd1) >>> 1;
    if (rounded > 47'sd32767) begin
      scale = 16'sh7fff;
    end else if (rounded < -47'sd32768) begin
      scale = 16'sh8000;
    end else begin
      scale = rounded[15:0];
    end
  endfunction

  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  assign scaled_re = scale(accumulator[31:0], peak);
  assign scaled_im = scale(accumulator[63:32], peak);

  // corner-turn banks, point (row y, bin kx) at word 16*kx + bitrev5(y)/2
  logic        turn_write;
  logic [7:0]  turn_write_address;
  logic        turn_write_bank;
  logic [31:0] pair;
  logic        turn_read;
  logic [7:0]  turn_read_address;
  logic        turn_read_bank;
  logic [63:0] turn_rdata [2];

  assign turn_write = (state == READ1 || state == DRAIN1) && out_step && fft_index[0];
  assign turn_write_bank = out_count[9];
  assign turn_write_address = {out_count[8:5], fft_index[4:1]};

  always_ff @(posedge work_clk) begin
    if (!pass2 && out_step && !fft_index[0]) begin
      pair <= {fft_im, fft_re};
    end
  end

  logic [4:0] row_bits;

  assign row_bits = fre_pkg::bitrev5(read_count[9:5]);
  assign turn_read = read2;
  assign turn_read_bank = read_count[4];
  assign turn_read_address = {read_count[3:0], row_bits[4:1]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_turn
    logic ce;
    logic we;
    logic [7:0] address;

    assign we = turn_write && turn_write_bank == 1'(bank);
    assign ce = we || (turn_read && turn_read_bank == 1'(bank));
    assign address = we ? turn_write_address : turn_read_address;

    fre_sram_256x64 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .ce(ce),
      .we(we),
      .addr(address),
      .wdata({fft_im, fft_re, pair}),
      .rdata(turn_rdata[bank])
    );
  end

  // pass 2 read data, held in a register while the transform is stopped
  logic        p2_arrive;
  logic        p2_held;
  logic        p2_bank_q;
  logic        p2_high_q;
  logic [31:0] p2_word;
  logic [31:0] p2_hold;
  logic [31:0] p2_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_arrive <= 1'b0;
      p2_held <= 1'b0;
    end else begin
      p2_arrive <= read2;
      if (p2_arrive && !advance) begin
        p2_held <= 1'b1;
      end else if (advance) begin
        p2_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (read2) begin
      p2_bank_q <= turn_read_bank;
      p2_high_q <= read_count[9];
    end
  end

  assign p2_word = p2_high_q ? turn_rdata[p2_bank_q][63:32] : turn_rdata[p2_bank_q][31:0];

  always_ff @(posedge work_clk) begin
    if (p2_arrive && !advance) begin
      p2_hold <= p2_word;
    end
  end

  assign p2_point = p2_held ? p2_hold : p2_word;

  // headroom of pass 1
  logic [14:0] headroom_or;
  logic [3:0]  headroom;

  always_ff @(posedge work_clk) begin
    if (state == ALIGN1) begin
      headroom_or <= '0;
    end else if (!pass2 && out_step) begin
      headroom_or <= headroom_or | (fft_re[14:0] ^ {15{fft_re[15]}}) | (fft_im[14:0] ^ {15{fft_im[15]}});
    end
  end

  always_comb begin
    headroom = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (headroom_or[bit_index]) begin
        headroom = 4'(14 - bit_index);
      end
    end
  end

  // exponent and pass 2 shift, fixed once pass 1 has ended
  logic [3:0] shift;

  always_ff @(posedge work_clk) begin
    if (state == ALIGN2 && fft_phase == 5'd30) begin
      shift <= headroom;
      tile_exp <= 7'(peak) - 7'd12 - 7'(gain) - 7'(norm) - 7'(headroom);
    end
  end

  // transform input
  logic               fft_in_valid;
  logic signed [15:0] fft_in_re;
  logic signed [15:0] fft_in_im;

  assign fft_in_valid = p1_valid2 || p2_arrive || p2_held;
  assign fft_in_re = pass2 ? signed'(p2_point[15:0]) <<< shift : scaled_re;
  assign fft_in_im = pass2 ? signed'(p2_point[31:16]) <<< shift : scaled_im;

  logic fft_clk;

  fre_clock_gate u_fft_gate (
    .clk(clk),
    .enable(advance || !rst_n),
    .scan_en(scan_en),
    .gated_clk(fft_clk)
  );

  fre_fft32 #(
    .INVERSE(1'b1),
    .TAG_BITS(1)
  ) u_fft (
    .clk(fft_clk),
    .rst_n(rst_n),
    .advance(1'b1),
    .in_phase(fft_phase),
    .in_valid(fft_in_valid),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .in_tag(1'b0),
    .out_valid(fft_valid),
    .out_index(fft_index),
    .out_re(fft_re),
    .out_im(fft_im),
    .out_tag()
  );

  // pixels of pass 2, pixel x = bitrev5(j)
  assign pixel_valid = pass2 && fft_valid;
  assign pixel_x = fre_pkg::bitrev5(fft_index);
  assign pixel_value = fft_re;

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
      assert (!(turn_write && turn_read))
        else $error("corner-turn bank read and written in one cycle");
    end
  end

endmodule
