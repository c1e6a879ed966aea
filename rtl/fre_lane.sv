// One lane of eight detector elements. Pixels are summed over the repeats into
// one of two tile sets, while a period takes every element of the other set
// through the row pass, the corner turn, the column pass and the rotator and
// sends the weighted spectrum east. The transform side is clocked only while a
// period or its pipeline tail runs.
module fre_lane (
  input  logic                                clk,
  input  logic                                rst_n,

  // pixels
  input  logic [63:0]                         in_data,
  input  logic                                in_valid,
  input  logic                                in_first,
  input  logic                                in_set,
  input  logic                                in_fresh,
  input  logic [2:0]                          in_gain,

  // sequencer
  input  logic                                seq_start,
  input  logic                                seq_first,
  input  logic                                seq_drain,
  input  logic                                seq_set,
  input  logic [3:0]                          seq_norm,
  output logic [3:0]                          seq_headroom0,
  output logic [3:0]                          seq_headroom1,
  input  logic [127:0]                        cfg_shift,

  // weight table
  input  logic                                wt_valid,
  input  logic [7:0]                          wt_addr,
  input  logic [127:0]                        wt_data,

  // spectrum
  output logic [39:0]                         out_spec,
  output logic                                out_valid,
  output logic                                out_first,
  output logic [2:0]                          out_elem,
  output logic [2:0]                          out_norm,

  // scan
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [fre_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [fre_pkg::LANE_SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // accumulation
  logic          acc_read_valid;
  logic          acc_read_set;
  logic [1:0]    acc_read_macro;
  logic [7:0]    acc_read_address;
  logic          acc_write_valid;
  logic          acc_write_set;
  logic [1:0]    acc_write_macro;
  logic [7:0]    acc_write_address;
  logic [127:0]  acc_write_data;
  logic [1023:0] tile_data;

  fre_lane_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_set(in_set),
    .in_fresh(in_fresh),
    .in_gain(in_gain),
    .read_valid(acc_read_valid),
    .read_set(acc_read_set),
    .read_macro(acc_read_macro),
    .read_address(acc_read_address),
    .write_valid(acc_write_valid),
    .write_set(acc_write_set),
    .write_macro(acc_write_macro),
    .write_address(acc_write_address),
    .write_data(acc_write_data),
    .bank_data(tile_data),
    .headroom0(seq_headroom0),
    .headroom1(seq_headroom1)
  );

  // schedule
  logic         busy;
  logic [4:0]   fft_phase;
  logic [5:0]   column_norms;
  logic         row_read;
  logic         row_first;
  logic         row_set;
  logic [2:0]   row_element;
  logic [9:0]   row_pixel;
  logic [3:0]   row_norm;
  logic         row_bank;
  logic         column_read;
  logic         column_first;
  logic         column_bank;
  logic [7:0]   column_address;
  logic [1:0]   column_lane;
  logic [2:0]   column_norm;
  logic [2:0]   pass_element;
  logic [2:0]   pass_norm;
  logic [7:0]   pass_sx;
  logic [7:0]   pass_sy;

  fre_lane_schedule u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .seq_drain(seq_drain),
    .seq_set(seq_set),
    .seq_norm(seq_norm),
    .cfg_shift(cfg_shift),
    .fft_phase(fft_phase),
    .column_norms(column_norms),
    .busy(busy),
    .row_read(row_read),
    .row_first(row_first),
    .row_set(row_set),
    .row_element(row_element),
    .row_pixel(row_pixel),
    .row_norm(row_norm),
    .row_bank(row_bank),
    .column_read(column_read),
    .column_first(column_first),
    .column_bank(column_bank),
    .column_address(column_address),
    .column_lane(column_lane),
    .column_norm(column_norm),
    .pass_element(pass_element),
    .pass_norm(pass_norm),
    .pass_sx(pass_sx),
    .pass_sy(pass_sy)
  );

  fre_lane_tile_banks u_tile_banks (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_valid(acc_read_valid),
    .read_set(acc_read_set),
    .read_macro(acc_read_macro),
    .read_address(acc_read_address),
    .write_valid(acc_write_valid),
    .write_set(acc_write_set),
    .write_macro(acc_write_macro),
    .write_address(acc_write_address),
    .write_data(acc_write_data),
    .row_read(row_read),
    .row_set(row_set),
    .row_pixel(row_pixel),
    .bank_data(tile_data)
  );

  // Reset must reach the gated registers, so it opens the gate as well. It
  // does so through a register, because the gate's clock arrives early and
  // left the path from the reset port 28 ps short; the gated registers then
  // take the reset from its second cycle on.
  logic transform_clk;
  logic reset_opens_gate;

  always_ff @(posedge clk) begin
    reset_opens_gate <= !rst_n;
  end

  fre_clock_gate u_transform_gate (
    .clk(clk),
    .enable(busy || reset_opens_gate),
    .scan_en(scan_en),
    .gated_clk(transform_clk)
  );

  // forward transform
  logic [255:0] turn_data;
  logic         fft_valid;
  logic         fft_column;
  logic         fft_first;
  logic [4:0]   fft_index;
  logic [15:0]  fft_re;
  logic [15:0]  fft_im;

  fre_lane_transform u_transform (
    .clk(transform_clk),
    .rst_n(rst_n),
    .row_read(row_read),
    .row_first(row_first),
    .row_set(row_set),
    .row_macro(row_pixel[1:0]),
    .row_element(row_element),
    .row_norm(row_norm),
    .tile_data(tile_data),
    .column_read(column_read),
    .column_first(column_first),
    .column_bank(column_bank),
    .column_lane(column_lane),
    .column_norm(column_norm),
    .turn_data(turn_data),
    .phase(fft_phase),
    .out_valid(fft_valid),
    .out_column(fft_column),
    .out_first(fft_first),
    .out_index(fft_index),
    .out_re(fft_re),
    .out_im(fft_im)
  );

  fre_lane_corner_turn u_corner_turn (
    .clk(clk),
    .transform_clk(transform_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .row_valid(fft_valid && !fft_column),
    .row_first(fft_first),
    .row_index(fft_index),
    .row_re(fft_re),
    .row_im(fft_im),
    .row_bank(row_bank),
    .column_read(column_read),
    .column_bank(column_bank),
    .column_address(column_address),
    .bank_data(turn_data),
    .column_norms(column_norms)
  );

  // rotation and weight
  fre_lane_rotator u_rotator (
    .clk(clk),
    .transform_clk(transform_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_valid(fft_valid && fft_column),
    .in_first(fft_first),
    .in_index(fft_index),
    .in_re(fft_re),
    .in_im(fft_im),
    .column_read(column_read),
    .pass_element(pass_element),
    .pass_norm(pass_norm),
    .pass_sx(pass_sx),
    .pass_sy(pass_sy),
    .wt_valid(wt_valid),
    .wt_addr(wt_addr),
    .wt_data(wt_data),
    .out_spec(out_spec),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_elem(out_elem),
    .out_norm(out_norm)
  );

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the gate may close only once the pipeline is empty
  a_tail_empty: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !busy |-> !fft_valid && !out_valid)
    else $error("transform clock stopped with data in flight");

endmodule
