// One radix-2 single-delay feedback stage of the 32-point transform. The first
// half of every block of 2*HALF samples fills the delay line while the stored
// differences of the previous block leave through the twiddle multiplier; the
// second half forms sum and difference, sends the sum and stores the difference.
module fre_fft_stage #(
  parameter int HALF = 16,
  parameter bit INVERSE = 1'b0,
  parameter int TW_BITS = fre_pkg::TW_BITS,
  parameter int OFFSET = 1
) (
  input  logic               clk,
  input  logic               advance,
  input  logic [4:0]         count,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int T = TW_BITS;
  localparam int LEVEL = $clog2(HALF);
  localparam int PRODUCT_BITS = 16 + T;

  // twiddle tables for k = 0..15, sign applied after rounding
  function automatic logic [T-1:0] rounded_sine(input int n);
    int quadrant;
    int remainder;
    int magnitude;
    int value;
    quadrant = (n / 128) % 4;
    remainder = n % 128;
    if (quadrant == 0 || quadrant == 2) begin
      magnitude = int'(fre_sine_pkg::sine_q16(8'(remainder)));
    end else begin
      magnitude = int'(fre_sine_pkg::sine_q16(8'(128 - remainder)));
    end
    value = (magnitude + (1 << (15 - T))) >> (16 - T);
    if (value > (1 << (T - 1)) - 1) begin
      value = (1 << (T - 1)) - 1;
    end
    if (quadrant >= 2) begin
      value = -value;
    end
    rounded_sine = T'(value);
  endfunction

  function automatic logic [16*T-1:0] cosine_table();
    for (int k = 0; k < 16; k++) begin
      cosine_table[k*T +: T] = rounded_sine(16 * k + 128);
    end
  endfunction

  function automatic logic [16*T-1:0] sine_table();
    logic [T-1:0] value;
    for (int k = 0; k < 16; k++) begin
      value = rounded_sine(16 * k);
      sine_table[k*T +: T] = INVERSE ? T'(-value) : value;
    end
  endfunction

  localparam logic [16*T-1:0] COSINE = cosine_table();
  localparam logic [16*T-1:0] SINE = sine_table();

  // frame position of the sample in the input register
  logic [4:0] index;
  logic       upper;

  assign index = count - 5'(OFFSET);
  assign upper = index[LEVEL];

  // delay line
  logic signed [15:0] delay_re [HALF];
  logic signed [15:0] delay_im [HALF];
  logic signed [15:0] delay_in_re;
  logic signed [15:0] delay_in_im;
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;

  assign head_re = delay_re[HALF-1];
  assign head_im = delay_im[HALF-1];

  always_ff @(posedge clk) begin
    if (advance) begin
      delay_re[0] <= delay_in_re;
      delay_im[0] <= delay_in_im;
      for (int i = 1; i < HALF; i++) begin
        delay_re[i] <= delay_re[i-1];
        delay_im[i] <= delay_im[i-1];
      end
    end
  end

  // butterfly
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [15:0] half_difference_re;
  logic signed [15:0] half_difference_im;
  logic signed [15:0] raw_next_re;
  logic signed [15:0] raw_next_im;

  assign sum_re = 17'(head_re) + 17'(in_re) + 17'sd1;
  assign sum_im = 17'(head_im) + 17'(in_im) + 17'sd1;
  assign difference_re = 18'(head_re) - 18'(in_re) + 18'sd1;
  assign difference_im = 18'(head_im) - 18'(in_im) + 18'sd1;

  // only 32767 - (-32768) overflows, and it saturates
  assign half_difference_re = (!difference_re[17] && difference_re[16]) ? 16'sh7fff : difference_re[16:1];
  assign half_difference_im = (!difference_im[17] && difference_im[16]) ? 16'sh7fff : difference_im[16:1];

  always_comb begin
    if (upper) begin
      delay_in_re = half_difference_re;
      delay_in_im = half_difference_im;
      raw_next_re = sum_re[16:1];
      raw_next_im = sum_im[16:1];
    end else begin
      delay_in_re = in_re;
      delay_in_im = in_im;
      raw_next_re = head_re;
      raw_next_im = head_im;
    end
  end

  // stage output register
  logic signed [15:0] raw_re;
  logic signed [15:0] raw_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      raw_re <= raw_next_re;
      raw_im <= raw_next_im;
    end
  end

  if (HALF == 1) begin : g_plain

    assign out_re = raw_re;
    assign out_im = raw_im;

  end else begin : g_twiddle

    // twiddle index of the difference leaving the delay line
    logic [3:0] twiddle_index;
    logic       rotate_next;

    assign twiddle_index = 4'(index[LEVEL-1:0]) << (4 - LEVEL);
    assign rotate_next = !upper && twiddle_index != 4'd0;

    logic signed [T-1:0] cosine;
    logic signed [T-1:0] sine;
    logic                rotate;

    if (HALF == 2) begin : g_fixed
      assign cosine = COSINE[8*T +: T];
      assign sine = SINE[8*T +: T];
    end else begin : g_table
      always_ff @(posedge clk) begin
        if (advance) begin
          cosine <= COSINE[twiddle_index*T +: T];
          sine <= SINE[twiddle_index*T +: T];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        rotate <= rotate_next;
      end
    end

    // products
    logic signed [PRODUCT_BITS-1:0] re_cosine;
    logic signed [PRODUCT_BITS-1:0] im_sine;
    logic signed [PRODUCT_BITS-1:0] im_cosine;
    logic signed [PRODUCT_BITS-1:0] re_sine;
    logic signed [15:0]             bypass_re;
    logic signed [15:0]             bypass_im;
    logic                           rotate_product;

    always_ff @(posedge clk) begin
      if (advance) begin
        re_cosine <= raw_re * cosine;
        im_sine <= raw_im * sine;
        im_cosine <= raw_im * cosine;
        re_sine <= raw_re * sine;
        bypass_re <= raw_re;
        bypass_im <= raw_im;
        rotate_product <= rotate;
      end
    end

    // round, saturate
    localparam logic signed [PRODUCT_BITS:0] HALF_LSB = (PRODUCT_BITS+1)'(1) << (T - 2);

    logic signed [PRODUCT_BITS:0] total_re;
    logic signed [PRODUCT_BITS:0] total_im;
    logic signed [PRODUCT_BITS-T+1:0] scaled_re;
    logic signed [PRODUCT_BITS-T+1:0] scaled_im;
    logic signed [15:0] rotated_re;
    logic signed [15:0] rotated_im;

    assign total_re = (PRODUCT_BITS+1)'(re_cosine) + (PRODUCT_BITS+1)'(im_sine) + HALF_LSB;
    assign total_im = (PRODUCT_BITS+1)'(im_cosine) - (PRODUCT_BITS+1)'(re_sine) + HALF_LSB;
    assign scaled_re = total_re[PRODUCT_BITS:T-1];
    assign scaled_im = total_im[PRODUCT_BITS:T-1];

    always_comb begin
      if (scaled_re > 32767) begin
        rotated_re = 16'sh7fff;
      end else if (scaled_re < -32768) begin
        rotated_re = 16'sh8000;
      end else begin
        rotated_re = scaled_re[15:0];
      end
      if (scaled_im > 32767) begin
        rotated_im = 16'sh7fff;
      end else if (scaled_im < -32768) begin
        rotated_im = 16'sh8000;
      end else begin
        rotated_im = scaled_im[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        if (rotate_product) begin
          out_re <= rotated_re;
          out_im <= rotated_im;
        end else begin
          out_re <= bypass_re;
          out_im <= bypass_im;
        end
      end
    end

  end

endmodule
