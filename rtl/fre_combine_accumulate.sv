// Spectrum accumulation of the combine. Each cycle's four lane bins are aligned
// to a common scale, added, and read-modify-written into the tile's set of two
// accumulator macros with a depth of three cycles, so the read of one bin and
// the write of another never meet in a macro. Element 0 of a tile opens the
// next set, element 7 closes it and yields the tile's peak for the inverse.
module fre_combine_accumulate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [39:0]  in0_spec,
  input  logic [39:0]  in1_spec,
  input  logic [39:0]  in2_spec,
  input  logic [39:0]  in3_spec,
  input  logic         in0_valid,
  input  logic         in1_valid,
  input  logic         in2_valid,
  input  logic         in3_valid,
  input  logic [2:0]   in0_norm,
  input  logic [2:0]   in1_norm,
  input  logic [2:0]   in2_norm,
  input  logic [2:0]   in3_norm,
  input  logic         in_first,
  input  logic [2:0]   in_elem,

  input  logic         seq_start,
  input  logic         seq_drain,
  input  logic [2:0]   seq_gain,
  input  logic [3:0]   seq_norm,
  output logic         seq_ready,

  // tiles for the inverse transform
  output logic [1:0]   tile_full,
  output logic [5:0]   tile_gain,
  output logic [7:0]   tile_norm,
  output logic [9:0]   tile_peak,
  input  logic [1:0]   tile_release,

  // inverse transform read port
  input  logic         read_request,
  input  logic         read_set,
  input  logic         read_parity,
  input  logic         read_high,
  input  logic [7:0]   read_address,
  output logic [63:0]  read_data
);

  // datapath clock, running while bins are in flight
  logic any_port_valid;
  logic pipe_busy;
  logic data_clk;

  assign any_port_valid = in0_valid | in1_valid | in2_valid | in3_valid;

  fre_clock_gate u_data_gate (
    .clk(clk),
    .enable(any_port_valid | pipe_busy),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // input register
  logic [39:0] spec_q [4];
  logic [2:0]  norm_q [4];
  logic        first_q;
  logic [2:0]  elem_q;
  logic [3:0]  valid_q;

  always_ff @(posedge data_clk) begin
    spec_q[0] <= in0_spec;
    spec_q[1] <= in1_spec;
    spec_q[2] <= in2_spec;
    spec_q[3] <= in3_spec;
    norm_q[0] <= in0_norm;
    norm_q[1] <= in1_norm;
    norm_q[2] <= in2_norm;
    norm_q[3] <= in3_norm;
    first_q <= in_first;
    elem_q <= in_elem;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {in3_valid, in2_valid, in1_valid, in0_valid};
    end
  end

  // bin numbering
  logic       valid1;
  logic       first1;
  logic       open1;
  logic [9:0] bin1;
  logic [9:0] bin_next;
  logic [2:0] elem1;
  logic [2:0] elem_hold;
  logic       set1;
  logic       acc_set;

  assign valid1 = |valid_q;
  assign first1 = valid1 & first_q;
  assign open1 = first1 & (elem_q == 3'd0);
  assign bin1 = first1 ? 10'd0 : bin_next;
  assign elem1 = first1 ? elem_q : elem_hold;
  assign set1 = open1 ? ~acc_set : acc_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_set <= 1'b1;
    end else if (valid1) begin
      acc_set <= set1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      bin_next <= bin1 + 10'd1;
      elem_hold <= elem1;
    end
  end

  // alignment
  logic signed [26:0] aligned_re [4];
  logic signed [26:0] aligned_im [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (valid_q[lane]) begin
        aligned_re[lane] = 27'(signed'(spec_q[lane][19:0])) <<< (3'd7 - norm_q[lane]);
        aligned_im[lane] = 27'(signed'(spec_q[lane][39:20])) <<< (3'd7 - norm_q[lane]);
      end else begin
        aligned_re[lane] = '0;
        aligned_im[lane] = '0;
      end
    end
  end

  // transport register
  logic signed [26:0] transport_re [4];
  logic signed [26:0] transport_im [4];
  logic               valid2;
  logic [9:0]         bin2;
  logic [2:0]         elem2;
  logic               set2;

  always_ff @(posedge data_clk) begin
    transport_re <= aligned_re;
    transport_im <= aligned_im;
    bin2 <= bin1;
    elem2 <= elem1;
    set2 <= set1;
  end

  // adder register, read register
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic [127:0]       old_word;
  logic               valid3;
  logic [9:0]         bin3;
  logic [2:0]         elem3;
  logic               set3;
  logic [127:0]       bank_rdata [4];

  always_ff @(posedge data_clk) begin
    sum_re <= 29'(transport_re[0]) + 29'(transport_re[1]) + 29'(transport_re[2]) + 29'(transport_re[3]);
    sum_im <= 29'(transport_im[0]) + 29'(transport_im[1]) + 29'(transport_im[2]) + 29'(transport_im[3]);
    old_word <= bank_rdata[{set2, bin2[0]}];
    bin3 <= bin2;
    elem3 <= elem2;
    set3 <= set2;
  end

  // accumulate
  logic [63:0]        old_half;
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;
  logic signed [31:0] new_re;
  logic signed [31:0] new_im;
  logic [127:0]       write_word;

  assign old_half = bin3[9] ? old_word[127:64] : old_word[63:0];
  assign base_re = (elem3 == 3'd0) ? 32'sd0 : signed'(old_half[31:0]);
  assign base_im = (elem3 == 3'd0) ? 32'sd0 : signed'(old_half[63:32]);
  assign new_re = base_re + 32'(sum_re);
  assign new_im = base_im + 32'(sum_im);
  assign write_word = bin3[9] ? {new_im, new_re, old_word[63:0]} : {old_word[127:64], new_im, new_re};

  // write register
  logic [127:0] write_data;
  logic         valid4;
  logic [9:0]   bin4;
  logic [2:0]   elem4;
  logic         set4;

  always_ff @(posedge data_clk) begin
    write_data <= write_word;
    bin4 <= bin3;
    elem4 <= elem3;
    set4 <= set3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  assign pipe_busy = valid1 | valid2 | valid3;

  // accumulator macros, bin b in macro {set, b mod 2} at address (b mod 512) / 2
  logic [3:0] accumulate_read;
  logic [3:0] accumulate_write;
  logic [3:0] inverse_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       ce;
    logic [7:0] address;

    assign accumulate_read[bank] = valid1 && {set1, bin1[0]} == 2'(bank);
    assign accumulate_write[bank] = valid4 && {set4, bin4[0]} == 2'(bank);
    assign inverse_read[bank] = read_request && {read_set, read_parity} == 2'(bank);
    assign ce = accumulate_read[bank] | accumulate_write[bank] | inverse_read[bank];

    always_comb begin
      if (accumulate_write[bank]) begin
        address = bin4[8:1];
      end else if (accumulate_read[bank]) begin
        address = bin1[8:1];
      end else begin
        address = read_address;
      end
    end

    fre_sram_256x128 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .ce(ce),
      .we(accumulate_write[bank]),
      .addr(address),
      .wdata(write_data),
      .rdata(bank_rdata[bank])
    );
  end

  // inverse read data, selected by the request of the previous cycle
  logic [1:0] read_bank_q;
  logic       read_high_q;

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bank_q <= {read_set, read_parity};
      read_high_q <= read_high;
    end
  end

  assign read_data = read_high_q ? bank_rdata[read_bank_q][127:64] : bank_rdata[read_bank_q][63:0];

  // peak of the last element
  logic [63:0] written;
  logic [30:0] written_magnitude;
  logic [30:0] peak_or;
  logic        close5;
  logic        set5;

  assign written = bin4[9] ? write_data[127:64] : write_data[63:0];
  assign written_magnitude = (written[30:0] ^ {31{written[31]}}) | (written[62:32] ^ {31{written[63]}});

  always_ff @(posedge clk) begin
    if (valid4 && elem4 == 3'd7) begin
      if (bin4 == 10'd0) begin
        peak_or <= written_magnitude;
      end else begin
        peak_or <= peak_or | written_magnitude;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close5 <= 1'b0;
    end else begin
      close5 <= valid4 && elem4 == 3'd7 && bin4 == 10'd1023;
    end
    set5 <= set4;
  end

  logic [4:0] peak_index;

  always_comb begin
    peak_index = '0;
    for (int bit_index = 1; bit_index < 31; bit_index++) begin
      if (peak_or[bit_index]) begin
        peak_index = 5'(bit_index);
      end
    end
  end

  // tile parameters, taken at the start pulse and kept with the set
  logic [2:0] pending_gain;
  logic [3:0] pending_norm;

  always_ff @(posedge clk) begin
    if (seq_start && !seq_drain) begin
      pending_gain <= seq_gain;
      pending_norm <= seq_norm;
    end
  end

  logic [1:0] busy;

  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (open1 && set1 == 1'(set)) begin
        tile_gain[3*set +: 3] <= pending_gain;
        tile_norm[4*set +: 4] <= pending_norm;
      end
      if (close5 && set5 == 1'(set)) begin
        tile_peak[5*set +: 5] <= peak_index;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[set] <= 1'b0;
        tile_full[set] <= 1'b0;
      end else begin
        if (tile_release[set]) begin
          busy[set] <= 1'b0;
          tile_full[set] <= 1'b0;
        end
        if (open1 && set1 == 1'(set)) begin
          busy[set] <= 1'b1;
        end
        if (close5 && set5 == 1'(set)) begin
          tile_full[set] <= 1'b1;
        end
      end
    end
  end

  assign seq_ready = !busy[~acc_set];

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
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(accumulate_read[bank] && accumulate_write[bank]))
          else $error("accumulator macro %0d read and written in one cycle", bank);
        assert (!(inverse_read[bank] && (accumulate_read[bank] || accumulate_write[bank])))
          else $error("accumulator macro %0d accessed by the inverse transform during accumulation", bank);
      end
      assert (!(open1 && busy[set1]))
        else $error("tile opened in accumulator set %0d before its inverse pass 1 has read it", set1);
    end
  end

endmodule
