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

    logic               rotate;
    logic               rotate_product;
    logic signed [15:0] bypass_re;
    logic signed [15:0] bypass_im;

    always_ff @(posedge clk) begin
      if (advance) begin
        rotate <= rotate_next;
        rotate_product <= rotate;
        bypass_re <= raw_re;
        bypass_im <= raw_im;
      end
    end

    localparam int TOTAL_BITS = PRODUCT_BITS + 2;
    localparam logic signed [TOTAL_BITS-1:0] HALF_LSB = TOTAL_BITS'(1) << (T - 2);

    logic signed [TOTAL_BITS-1:0] total_re;
    logic signed [TOTAL_BITS-1:0] total_im;

    if (HALF == 4) begin : g_quarter

      // Only k = 4, 8, 12 occur, whose table values are 0 and two magnitudes,
      // so four products by constants and a signed sum replace the multipliers.
      localparam logic signed [T-1:0] DIAGONAL = COSINE[4*T +: T];
      localparam logic signed [T-1:0] AXIS = SINE[8*T +: T];
      localparam bit SINE_NEGATIVE = SINE[5*T-1];

      logic [1:0] quadrant;
      logic [1:0] quadrant_product;

      always_ff @(posedge clk) begin
        if (advance) begin
          quadrant <= twiddle_index[3:2];
          quadrant_product <= quadrant;
        end
      end

      logic signed [PRODUCT_BITS-1:0] re_diagonal;
      logic signed [PRODUCT_BITS-1:0] im_diagonal;
      logic signed [PRODUCT_BITS-1:0] re_axis;
      logic signed [PRODUCT_BITS-1:0] im_axis;

      always_ff @(posedge clk) begin
        if (advance) begin
          re_diagonal <= raw_re * DIAGONAL;
          im_diagonal <= raw_im * DIAGONAL;
          re_axis <= raw_re * AXIS;
          im_axis <= raw_im * AXIS;
        end
      end

      // k = 4: C = D, S = +-D; k = 12: C = -D, S = +-D; k = 8: C = 0, S = A
      logic signed [TOTAL_BITS-1:0] cosine_re;
      logic signed [TOTAL_BITS-1:0] cosine_im;
      logic signed [TOTAL_BITS-1:0] sine_re;
      logic signed [TOTAL_BITS-1:0] sine_im;

      always_comb begin
        if (quadrant_product == 2'd1) begin
          cosine_re = TOTAL_BITS'(re_diagonal);
          cosine_im = TOTAL_BITS'(im_diagonal);
        end else if (quadrant_product == 2'd3) begin
          cosine_re = -TOTAL_BITS'(re_diagonal);
          cosine_im = -TOTAL_BITS'(im_diagonal);
        end else begin
          cosine_re = '0;
          cosine_im = '0;
        end
        if (quadrant_product == 2'd2) begin
          sine_re = TOTAL_BITS'(re_axis);
          sine_im = TOTAL_BITS'(im_axis);
        end else if (SINE_NEGATIVE) begin
          sine_re = -TOTAL_BITS'(re_diagonal);
          sine_im = -TOTAL_BITS'(im_diagonal);
        end else begin
          sine_re = TOTAL_BITS'(re_diagonal);
          sine_im = TOTAL_BITS'(im_diagonal);
        end
      end

      assign total_re = cosine_re + sine_im + HALF_LSB;
      assign total_im = cosine_im - sine_re + HALF_LSB;

    end else begin : g_general

      // Three products instead of four: with m = C*(dr+di), the real part is
      // m - di*(C-S) and the imaginary part m - dr*(C+S), exactly as the four.
      logic signed [T-1:0] cosine;
      logic signed [T:0]   cosine_minus_sine;
      logic signed [T:0]   cosine_plus_sine;
      logic signed [16:0]  raw_sum;

      if (HALF == 2) begin : g_fixed
        assign cosine = COSINE[8*T +: T];
        assign cosine_minus_sine = (T+1)'(signed'(COSINE[8*T +: T])) - (T+1)'(signed'(SINE[8*T +: T]));
        assign cosine_plus_sine = (T+1)'(signed'(COSINE[8*T +: T])) + (T+1)'(signed'(SINE[8*T +: T]));
      end else begin : g_table
        logic signed [T-1:0] table_cosine;
        logic signed [T-1:0] table_sine;

        assign table_cosine = COSINE[twiddle_index*T +: T];
        assign table_sine = SINE[twiddle_index*T +: T];

        always_ff @(posedge clk) begin
          if (advance) begin
            cosine <= table_cosine;
            cosine_minus_sine <= (T+1)'(table_cosine) - (T+1)'(table_sine);
            cosine_plus_sine <= (T+1)'(table_cosine) + (T+1)'(table_sine);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          raw_sum <= 17'(raw_next_re) + 17'(raw_next_im);
        end
      end

      logic signed [PRODUCT_BITS:0] common;
      logic signed [PRODUCT_BITS:0] im_difference;
      logic signed [PRODUCT_BITS:0] re_sum;

      always_ff @(posedge clk) begin
        if (advance) begin
          common <= raw_sum * cosine;
          im_difference <= raw_im * cosine_minus_sine;
          re_sum <= raw_re * cosine_plus_sine;
        end
      end

      assign total_re = TOTAL_BITS'(common) - TOTAL_BITS'(im_difference) + HALF_LSB;
      assign total_im = TOTAL_BITS'(common) - TOTAL_BITS'(re_sum) + HALF_LSB;

    end

    // round, saturate
    logic signed [TOTAL_BITS-T:0] scaled_re;
    logic signed [TOTAL_BITS-T:0] scaled_im;
    logic signed [15:0] rotated_re;
    logic signed [15:0] rotated_im;

    assign scaled_re = total_re[TOTAL_BITS-1:T-1];
    assign scaled_im = total_im[TOTAL_BITS-1:T-1];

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
