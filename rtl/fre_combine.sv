// Combine partition: adds the four lanes' spectra over the eight elements of
// a tile into one of two accumulator sets, transforms each closed tile back to
// a real 32x32 tile and sends it in raster order, four pixels a beat.
module fre_combine (
  input  logic [39:0] in0_spec,
  input  logic [39:0] in1_spec,
  input  logic [39:0] in2_spec,
  input  logic [39:0] in3_spec,
  input  logic        in0_valid,
  input  logic        in1_valid,
  input  logic        in2_valid,
  input  logic        in3_valid,
  input  logic [2:0]  in0_norm,
  input  logic [2:0]  in1_norm,
  input  logic [2:0]  in2_norm,
  input  logic [2:0]  in3_norm,
  input  logic        in_first,
  input  logic [2:0]  in_elem,
  input  logic        rst_n,

  input  logic        clk,
  input  logic        seq_start,
  input  logic [2:0]  seq_gain,
  input  logic [3:0]  seq_norm,
  input  logic        seq_drain,
  output logic        seq_ready,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [6:0]  out_exp,
  input  logic        out_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [fre_pkg::COMBINE_SCAN_CHAINS-1:0] scan_in,
  output logic [fre_pkg::COMBINE_SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic [1:0]  tile_full;
  logic [5:0]  tile_gain;
  logic [7:0]  tile_norm;
  logic [9:0]  tile_peak;
  logic [1:0]  tile_release;
  logic        read_request;
  logic        read_set;
  logic        read_parity;
  logic        read_high;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        pixel_valid;
  logic [4:0]  pixel_x;
  logic [15:0] pixel_value;
  logic        pixel_ready;
  logic [6:0]  tile_exp;

  fre_combine_accumulate u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in0_spec(in0_spec),
    .in1_spec(in1_spec),
    .in2_spec(in2_spec),
    .in3_spec(in3_spec),
    .in0_valid(in0_valid),
    .in1_valid(in1_valid),
    .in2_valid(in2_valid),
    .in3_valid(in3_valid),
    .in0_norm(in0_norm),
    .in1_norm(in1_norm),
    .in2_norm(in2_norm),
    .in3_norm(in3_norm),
    .in_first(in_first),
    .in_elem(in_elem),
    .seq_start(seq_start),
    .seq_drain(seq_drain),
    .seq_gain(seq_gain),
    .seq_norm(seq_norm),
    .seq_ready(seq_ready),
    .tile_full(tile_full),
    .tile_gain(tile_gain),
    .tile_norm(tile_norm),
    .tile_peak(tile_peak),
    .tile_release(tile_release),
    .read_request(read_request),
    .read_set(read_set),
    .read_parity(read_parity),
    .read_high(read_high),
    .read_address(read_address),
    .read_data(read_data)
  );

  fre_combine_inverse u_inverse (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tile_full(tile_full),
    .tile_gain(tile_gain),
    .tile_norm(tile_norm),
    .tile_peak(tile_peak),
    .tile_release(tile_release),
    .read_request(read_request),
    .read_set(read_set),
    .read_parity(read_parity),
    .read_high(read_high),
    .read_address(read_address),
    .read_data(read_data),
    .pixel_valid(pixel_valid),
    .pixel_x(pixel_x),
    .pixel_value(pixel_value),
    .pixel_ready(pixel_ready),
    .tile_exp(tile_exp)
  );

  fre_combine_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_x(pixel_x),
    .pixel_value(pixel_value),
    .pixel_ready(pixel_ready),
    .tile_exp(tile_exp),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_exp(out_exp),
    .out_ready(out_ready)
  );

endmodule
