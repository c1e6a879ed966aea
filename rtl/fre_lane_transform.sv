// Forward transform of the lane. A row pass reads one element's sums from the
// tile banks and scales them by NORM, and a column pass reads one point a cycle
// from the corner turn and scales it by R. Both feed the shared 32-point
// transform, whose tag marks column outputs and the first output of every pass.
module fre_lane_transform (
  input  logic          clk,
  input  logic          rst_n,

  // row pass read issued this cycle
  input  logic          row_read,
  input  logic          row_first,
  input  logic          row_set,
  input  logic [1:0]    row_macro,
  input  logic [2:0]    row_element,
  input  logic [3:0]    row_norm,
  input  logic [1023:0] tile_data,

  // column pass read issued this cycle
  input  logic          column_read,
  input  logic          column_first,
  input  logic          column_bank,
  input  logic [1:0]    column_lane,
  input  logic [2:0]    column_norm,
  input  logic [255:0]  turn_data,

  // transform
  output logic [4:0]    phase,
  output logic          out_valid,
  output logic          out_column,
  output logic          out_first,
  output logic [4:0]    out_index,
  output logic [15:0]   out_re,
  output logic [15:0]   out_im
);

  // stage 1: macro outputs
  logic       select_valid;
  logic       select_column;
  logic       select_first;
  logic [2:0] select_macro;
  logic [2:0] select_element;
  logic       select_bank;
  logic [1:0] select_lane;
  logic [3:0] select_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= row_read || column_read;
    end
  end

  always_ff @(posedge clk) begin
    select_column <= column_read;
    select_first <= column_read ? column_first : row_first;
    select_macro <= {row_set, row_macro};
    select_element <= row_element;
    select_bank <= column_bank;
    select_lane <= column_lane;
    select_shift <= column_read ? {1'b0, column_norm} : row_norm;
  end

  logic [127:0] row_word;
  logic [15:0]  row_sum;
  logic [127:0] turn_word;
  logic [31:0]  turn_point;

  assign row_word = tile_data[128*select_macro +: 128];
  assign row_sum = row_word[16*select_element +: 16];
  assign turn_word = turn_data[128*select_bank +: 128];
  assign turn_point = turn_word[32*select_lane +: 32];

  // stage 2: selected sample
  logic        sample_valid;
  logic        sample_column;
  logic        sample_first;
  logic [15:0] sample_re;
  logic [15:0] sample_im;
  logic [3:0]  sample_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_column <= select_column;
    sample_first <= select_first;
    sample_re <= select_column ? turn_point[15:0] : row_sum;
    sample_im <= select_column ? turn_point[31:16] : 16'd0;
    sample_shift <= select_shift;
  end

  // NORM and R are headrooms, so neither shift can overflow. The shifted
  // sample goes straight into the transform's input register.
  logic [1:0] out_tag;

  fre_fft32 #(
    .INVERSE(1'b0),
    .TAG_BITS(2)
  ) u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .advance(1'b1),
    .in_phase(phase),
    .in_valid(sample_valid),
    .in_re(sample_re << sample_shift),
    .in_im(sample_im << sample_shift),
    .in_tag({sample_first, sample_column}),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_re(out_re),
    .out_im(out_im),
    .out_tag(out_tag)
  );

  assign out_column = out_tag[0];
  assign out_first = out_tag[1];

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_frame_aligned: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    sample_valid && sample_first |-> phase == 5'd0)
    else $error("pass started at frame position %0d", phase);

endmodule
