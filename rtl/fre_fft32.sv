// 32-point decimation-in-frequency transform, one sample per advancing cycle,
// built from five single-delay feedback stages. Frames enter in natural order
// at in_phase 0..31 and leave in bit-reversed order, with valid and tag carried
// alongside by the fixed latency.
module fre_fft32 #(
  parameter bit INVERSE = 1'b0,
  parameter int TAG_BITS = 1,
  parameter int TW_BITS = fre_pkg::TW_BITS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                advance,
  output logic [4:0]          in_phase,
  input  logic                in_valid,
  input  logic signed [15:0]  in_re,
  input  logic signed [15:0]  in_im,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [4:0]          out_index,
  output logic signed [15:0]  out_re,
  output logic signed [15:0]  out_im,
  output logic [TAG_BITS-1:0] out_tag
);

  // input register, then stages of 16+3, 8+3, 4+3, 2+3 and 1+1 cycles
  localparam int OFFSET1 = 1;
  localparam int OFFSET2 = OFFSET1 + 19;
  localparam int OFFSET3 = OFFSET2 + 11;
  localparam int OFFSET4 = OFFSET3 + 7;
  localparam int OFFSET5 = OFFSET4 + 5;
  localparam int LATENCY = OFFSET5 + 2;

  // frame counter
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (advance) begin
      count <= count + 5'd1;
    end
  end

  assign in_phase = count;
  assign out_index = count - 5'(LATENCY);

  // input register
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_re <= in_re;
      sample_im <= in_im;
    end
  end

  // stages
  logic signed [15:0] stage_re [6];
  logic signed [15:0] stage_im [6];

  assign stage_re[0] = sample_re;
  assign stage_im[0] = sample_im;

  localparam int OFFSETS [5] = '{OFFSET1, OFFSET2, OFFSET3, OFFSET4, OFFSET5};

  for (genvar s = 0; s < 5; s++) begin : g_stage
    fre_fft_stage #(
      .HALF(16 >> s),
      .INVERSE(INVERSE),
      .TW_BITS(TW_BITS),
      .OFFSET(OFFSETS[s])
    ) u_stage (
      .clk(clk),
      .advance(advance),
      .count(count),
      .in_re(stage_re[s]),
      .in_im(stage_im[s]),
      .out_re(stage_re[s+1]),
      .out_im(stage_im[s+1])
    );
  end

  assign out_re = stage_re[5];
  assign out_im = stage_im[5];

  // valid and tag
  logic [LATENCY-1:0]  valid_pipe;
  logic [TAG_BITS-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (advance) begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_pipe[0] <= in_tag;
      for (int i = 1; i < LATENCY; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
