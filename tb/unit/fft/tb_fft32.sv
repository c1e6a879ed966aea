// Unit testbench of fre_fft32: frames from in.hex, expected outputs from
// out.hex in output order, with random idle gaps and advance stalls.
module tb_fft32 #(
  parameter bit INVERSE = 1'b0,
  parameter int TW_BITS = fre_pkg::TW_BITS
);

  localparam int MAX_WORDS = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic [7:0] in_tag = '0;
  logic [4:0] in_phase;
  logic out_valid;
  logic [4:0] out_index;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic [7:0] out_tag;

  always #5 clk = ~clk;

  fre_fft32 #(
    .INVERSE(INVERSE),
    .TAG_BITS(8),
    .TW_BITS(TW_BITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .in_phase(in_phase),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_re(out_re),
    .out_im(out_im),
    .out_tag(out_tag)
  );

  logic [31:0] stimulus [MAX_WORDS];
  logic [31:0] expected [MAX_WORDS];
  int frames;
  int stall_percent;
  int gap_percent;
  int sent;
  int received;
  int errors;
  int sending;

  initial begin
    string directory;
    if (!$value$plusargs("DIR=%s", directory)) directory = ".";
    if (!$value$plusargs("FRAMES=%d", frames)) frames = 64;
    if (!$value$plusargs("STALL=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("GAP=%d", gap_percent)) gap_percent = 30;
    $readmemh({directory, "/in.hex"}, stimulus, 0, 32 * frames - 1);
    $readmemh({directory, "/out.hex"}, expected, 0, 32 * frames - 1);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // drive and check
  always @(posedge clk) begin
    if (rst_n) begin
      if (advance && out_valid) begin
        automatic logic [31:0] want = expected[received];
        if (out_index != 5'(received % 32) || out_tag != 8'(received / 32) ||
            out_re != want[15:0] || out_im != want[31:16]) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch frame %0d index %0d: got %0d %0d tag %0d, want %0d %0d",
                     received / 32, out_index, out_re, out_im, out_tag,
                     $signed(want[15:0]), $signed(want[31:16]));
          end
        end
        received++;
      end

      if (advance && in_valid) begin
        if (in_phase != 5'(sent % 32)) begin
          $error("sample %0d entered at phase %0d", sent, in_phase);
        end
        sent++;
      end

      advance <= ($urandom_range(99) >= stall_percent);
      in_valid <= 1'b0;
      if (sent < 32 * frames) begin
        // a frame starts only at phase 0 and then runs without gaps
        automatic logic [4:0] next_phase = in_phase + 5'(advance);
        if (sent % 32 != 0 || (next_phase == 5'd0 && $urandom_range(99) >= gap_percent)) begin
          in_valid <= 1'b1;
          in_re <= stimulus[sent][15:0];
          in_im <= stimulus[sent][31:16];
          in_tag <= 8'(sent / 32);
        end
      end
    end
  end

  initial begin
    wait (rst_n);
    fork
      wait (received == 32 * frames);
      begin
        repeat (200 * frames + 2000) @(posedge clk);
      end
    join_any
    $display("received %0d frames %0d errors %0d", received, frames, errors);
    if (received != 32 * frames) begin
      $error("timeout: %0d of %0d outputs", received, 32 * frames);
    end else if (errors != 0) begin
      $error("%0d mismatches in %0d outputs", errors, received);
    end else begin
      $display("PASS fre_fft32 INVERSE=%0d TW_BITS=%0d: %0d frames bit-exact", INVERSE, TW_BITS, frames);
    end
    $finish;
  end

endmodule
