// Lane bench: a start that arrives during the last column pass of a period
module fre_lane_start_tb;

  localparam int PASS_BINS = 1024;
  localparam int PASS_DISTANCE = 2048;
  localparam int WATCHDOG_CYCLES = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic seq_start = 1'b0;
  logic seq_first = 1'b0;
  logic seq_set = 1'b0;
  logic [3:0] seq_headroom0;
  logic [3:0] seq_headroom1;
  logic [39:0] out_spec;
  logic out_valid;
  logic out_first;
  logic [2:0] out_elem;
  logic [2:0] out_norm;
  logic [fre_pkg::LANE_SCAN_CHAINS-1:0] scan_out;

  fre_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data('0),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_set(1'b0),
    .in_fresh(1'b0),
    .in_gain('0),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .seq_drain(1'b0),
    .seq_set(seq_set),
    .seq_norm(4'd0),
    .seq_headroom0(seq_headroom0),
    .seq_headroom1(seq_headroom1),
    .cfg_shift('0),
    .wt_valid(1'b0),
    .wt_addr('0),
    .wt_data('0),
    .out_spec(out_spec),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_elem(out_elem),
    .out_norm(out_norm),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.889;
  int half_high_ps;
  int half_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    half_high_ps = int'(period_ns * 500.0);
    half_low_ps = int'(period_ns * 1000.0) - half_high_ps;
    forever begin
      #(half_low_ps * 1ps) clk = 1'b1;
      #(half_high_ps * 1ps) clk = 1'b0;
    end
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  function automatic void fail(string text);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // column passes at the output, sampled at the falling edge
  int passes = 0;
  int pass_bins = 0;
  int pass_start = 0;

  always @(negedge clk) begin
    if (rst_n && out_valid === 1'b1) begin
      if (out_first === 1'b1) begin
        if (passes > 0 && pass_bins != PASS_BINS) begin
          fail($sformatf("column pass %0d sent %0d bins, not %0d", passes, pass_bins, PASS_BINS));
        end
        if (passes > 0 && cycle - pass_start != PASS_DISTANCE) begin
          fail($sformatf("column pass %0d began %0d cycles after pass %0d, not %0d", passes + 1, cycle - pass_start,
                         passes, PASS_DISTANCE));
        end
        passes = passes + 1;
        pass_bins = 0;
        pass_start = cycle;
      end
      pass_bins = pass_bins + 1;
    end
  end

  // A first period, whose seven column passes have data, then a start held
  // from 300 cycles into the seventh pass, which may begin only when the
  // period ends, so every pass of both periods stays whole and 2048 cycles
  // from the last.
  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    seq_start = 1'b1;
    seq_first = 1'b1;
    seq_set = 1'b0;
    @(negedge clk);
    seq_start = 1'b0;
    while (passes < 7) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    seq_start = 1'b1;
    seq_first = 1'b0;
    seq_set = 1'b1;
    @(negedge clk);
    seq_start = 1'b0;
    while (passes < 9 && cycle < WATCHDOG_CYCLES) begin
      @(negedge clk);
    end
    if (passes < 9) begin
      fail($sformatf("watchdog: %0d column passes after %0d cycles, 9 expected", passes, cycle));
    end
    if (errors == 0) begin
      $display("[start] checked: nine column passes of 1024 bins, 2048 cycles apart, across a start held from the last pass");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed check(s)", errors);
    end
    $finish;
  end

endmodule
