// Rotation and weight of the column pass outputs. Each bin's phase and radial
// index follow from its position in the pass. The phase selects the sine and
// cosine by quarter-wave symmetry, and the radius reads the element's weight
// from the weight table. Bins leave eight cycles after the transform output.
// The pass parameters are held from the pass's first read, which is safe
// because column passes start at least 1024 cycles apart.
module fre_lane_rotator #(
  parameter int TW_BITS = fre_pkg::TW_BITS
) (
  input  logic         clk,
  input  logic         transform_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // column pass outputs of the transform
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [4:0]   in_index,
  input  logic [15:0]  in_re,
  input  logic [15:0]  in_im,
  input  logic         column_read,

  // parameters of the pass
  input  logic [2:0]   pass_element,
  input  logic [2:0]   pass_norm,
  input  logic [7:0]   pass_sx,
  input  logic [7:0]   pass_sy,

  // weight table writes
  input  logic         wt_valid,
  input  logic [7:0]   wt_addr,
  input  logic [127:0] wt_data,

  output logic [39:0]  out_spec,
  output logic         out_valid,
  output logic         out_first,
  output logic [2:0]   out_elem,
  output logic [2:0]   out_norm
);

  localparam int T = TW_BITS;
  localparam int MAGNITUDE_BITS = T - 1;
  localparam int PRODUCT_BITS = 16 + T;
  localparam int SUM_BITS = PRODUCT_BITS + 1;
  localparam int WEIGHTED_BITS = 17 + T;

  // quarter-wave magnitudes rounded to T bits: LOW[m] = |sin(m)|, HIGH[m] = |sin(128 - m)|
  function automatic logic [MAGNITUDE_BITS-1:0] rounded_sine(input int index);
    int value;
    value = (int'(fre_sine_pkg::sine_q16(8'(index))) + (1 << (15 - T))) >> (16 - T);
    if (value > (1 << (T - 1)) - 1) begin
      value = (1 << (T - 1)) - 1;
    end
    rounded_sine = MAGNITUDE_BITS'(value);
  endfunction

  function automatic logic [128*MAGNITUDE_BITS-1:0] quarter_table(input bit descending);
    for (int m = 0; m < 128; m++) begin
      quarter_table[m*MAGNITUDE_BITS +: MAGNITUDE_BITS] = rounded_sine(descending ? 128 - m : m);
    end
  endfunction

  localparam logic [128*MAGNITUDE_BITS-1:0] LOW = quarter_table(1'b0);
  localparam logic [128*MAGNITUDE_BITS-1:0] HIGH = quarter_table(1'b1);

  // bin position
  logic [9:0] bin_count;
  logic [9:0] position;
  logic signed [4:0] kx;
  logic signed [4:0] ky;

  assign position = in_first ? 10'd0 : bin_count;
  assign kx = position[9:5];
  assign ky = fre_pkg::bitrev5(in_index);

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (in_valid) begin
      bin_count <= position + 10'd1;
    end
  end

  // stage A: phase terms and squares
  logic              a_valid;
  logic              a_first;
  logic [8:0]        a_phase_x;
  logic [8:0]        a_phase_y;
  logic [8:0]        a_square_x;
  logic [8:0]        a_square_y;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;

  logic signed [12:0] product_x;
  logic signed [12:0] product_y;
  logic signed [9:0]  square_x;
  logic signed [9:0]  square_y;

  assign product_x = kx * $signed(pass_sx);
  assign product_y = ky * $signed(pass_sy);
  assign square_x = kx * kx;
  assign square_y = ky * ky;

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge transform_clk) begin
    a_first <= in_first;
    a_phase_x <= product_x[8:0];
    a_phase_y <= product_y[8:0];
    a_square_x <= square_x[8:0];
    a_square_y <= square_y[8:0];
    a_re <= in_re;
    a_im <= in_im;
  end

  // stage B: phase n and radius r
  logic              b_valid;
  logic              b_first;
  logic [8:0]        b_phase;
  logic [7:0]        b_radius;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [9:0]        square_sum;

  assign square_sum = 10'(a_square_x) + 10'(a_square_y);

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge transform_clk) begin
    b_first <= a_first;
    b_phase <= a_phase_x + a_phase_y;
    b_radius <= square_sum[9] ? 8'd255 : square_sum[8:1];
    b_re <= a_re;
    b_im <= a_im;
  end

  // weight table
  logic         weight_clk;
  logic         weight_write;
  logic [7:0]   weight_address;
  logic [127:0] weight_word;
  logic [127:0] weight_data;

  fre_clock_gate u_weight_gate (
    .clk(clk),
    .enable(wt_valid),
    .scan_en(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= wt_valid;
    end
  end

  always_ff @(posedge weight_clk) begin
    weight_address <= wt_addr;
    weight_word <= wt_data;
  end

  fre_sram_256x128 u_weight_table (
    .clk(clk),
    .test_mode(test_mode),
    .ce(weight_write || b_valid),
    .we(weight_write),
    .addr(weight_write ? weight_address : b_radius),
    .wdata(weight_word),
    .rdata(weight_data)
  );

  // stage C: table magnitudes
  logic                      c_valid;
  logic                      c_first;
  logic [MAGNITUDE_BITS-1:0] c_sine;
  logic [MAGNITUDE_BITS-1:0] c_cosine;
  logic                      c_sine_negative;
  logic                      c_cosine_negative;
  logic signed [15:0]        c_re;
  logic signed [15:0]        c_im;

  logic [1:0]                quadrant;
  logic [6:0]                step;
  logic [MAGNITUDE_BITS-1:0] low;
  logic [MAGNITUDE_BITS-1:0] high;

  assign quadrant = b_phase[8:7];
  assign step = b_phase[6:0];
  assign low = LOW[step*MAGNITUDE_BITS +: MAGNITUDE_BITS];
  assign high = HIGH[step*MAGNITUDE_BITS +: MAGNITUDE_BITS];

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge transform_clk) begin
    c_first <= b_first;
    c_sine <= quadrant[0] ? high : low;
    c_cosine <= quadrant[0] ? low : high;
    c_sine_negative <= quadrant[1];
    c_cosine_negative <= quadrant[1] ^ quadrant[0];
    c_re <= b_re;
    c_im <= b_im;
  end

  // stage D: signed sine, cosine and weight
  logic               d_valid;
  logic               d_first;
  logic signed [T-1:0] d_sine;
  logic signed [T-1:0] d_cosine;
  logic [T-1:0]       d_weight;
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;
  logic [15:0]        weight_slot;

  assign weight_slot = weight_data[16*pass_element +: 16];

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge transform_clk) begin
    d_first <= c_first;
    d_sine <= c_sine_negative ? -$signed({1'b0, c_sine}) : $signed({1'b0, c_sine});
    d_cosine <= c_cosine_negative ? -$signed({1'b0, c_cosine}) : $signed({1'b0, c_cosine});
    d_weight <= weight_slot[T-1:0];
    d_re <= c_re;
    d_im <= c_im;
  end

  // stage E: rotation products
  logic                          e_valid;
  logic                          e_first;
  logic signed [PRODUCT_BITS-1:0] e_re_cosine;
  logic signed [PRODUCT_BITS-1:0] e_im_sine;
  logic signed [PRODUCT_BITS-1:0] e_im_cosine;
  logic signed [PRODUCT_BITS-1:0] e_re_sine;
  logic [T-1:0]                  e_weight;

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge transform_clk) begin
    e_first <= d_first;
    e_re_cosine <= d_re * d_cosine;
    e_im_sine <= d_im * d_sine;
    e_im_cosine <= d_im * d_cosine;
    e_re_sine <= d_re * d_sine;
    e_weight <= d_weight;
  end

  // stage F: rounded rotation, 17 bits
  localparam logic signed [SUM_BITS-1:0] ROTATION_HALF = SUM_BITS'(1) << (T - 2);

  logic               f_valid;
  logic               f_first;
  logic signed [16:0] f_re;
  logic signed [16:0] f_im;
  logic [T-1:0]       f_weight;

  logic signed [SUM_BITS-1:0] rotated_re;
  logic signed [SUM_BITS-1:0] rotated_im;

  assign rotated_re = SUM_BITS'(e_re_cosine) + SUM_BITS'(e_im_sine) + ROTATION_HALF;
  assign rotated_im = SUM_BITS'(e_im_cosine) - SUM_BITS'(e_re_sine) + ROTATION_HALF;

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge transform_clk) begin
    f_first <= e_first;
    f_re <= rotated_re[T-1 +: 17];
    f_im <= rotated_im[T-1 +: 17];
    f_weight <= e_weight;
  end

  // stage G: weight products
  logic                            g_valid;
  logic                            g_first;
  logic signed [WEIGHTED_BITS-1:0] g_re;
  logic signed [WEIGHTED_BITS-1:0] g_im;

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge transform_clk) begin
    g_first <= f_first;
    g_re <= f_re * $signed({1'b0, f_weight});
    g_im <= f_im * $signed({1'b0, f_weight});
  end

  // output register, 20 bits a part
  localparam logic signed [WEIGHTED_BITS-1:0] WEIGHT_HALF = WEIGHTED_BITS'(1) << (T - 4);

  logic signed [WEIGHTED_BITS-1:0] weighted_re;
  logic signed [WEIGHTED_BITS-1:0] weighted_im;

  assign weighted_re = g_re + WEIGHT_HALF;
  assign weighted_im = g_im + WEIGHT_HALF;

  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= g_valid;
      out_first <= g_valid && g_first;
    end
  end

  always_ff @(posedge transform_clk) begin
    out_spec <= {weighted_im[T-3 +: 20], weighted_re[T-3 +: 20]};
    out_elem <= pass_element;
    out_norm <= pass_norm;
  end

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_weight_write: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !((wt_valid || weight_write) && (column_read || b_valid)))
    else $error("weight write during a column pass");

endmodule
