// Unit testbench of fre_lane. It plays the top's part: weight writes, tiles of
// pixels into alternating sets, starts one period apart with some jitter, and
// drains. Every bin is compared with the reference model's lane_forward.
module tb_fre_lane;

  localparam int TILES = 4;
  localparam int PASSES = 24;
  localparam int BINS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [63:0]  in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_set = 1'b0;
  logic         in_fresh = 1'b0;
  logic [2:0]   in_gain = '0;
  logic         seq_start = 1'b0;
  logic         seq_first = 1'b0;
  logic         seq_drain = 1'b0;
  logic         seq_set = 1'b0;
  logic [3:0]   seq_norm = '0;
  logic [3:0]   seq_headroom0;
  logic [3:0]   seq_headroom1;
  logic [127:0] cfg_shift = '0;
  logic         wt_valid = 1'b0;
  logic [7:0]   wt_addr = '0;
  logic [127:0] wt_data = '0;
  logic [39:0]  out_spec;
  logic         out_valid;
  logic         out_first;
  logic [2:0]   out_elem;
  logic [2:0]   out_norm;
  logic [fre_pkg::LANE_SCAN_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  fre_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_set(in_set),
    .in_fresh(in_fresh),
    .in_gain(in_gain),
    .seq_start(seq_start),
    .seq_first(seq_first),
    .seq_drain(seq_drain),
    .seq_set(seq_set),
    .seq_norm(seq_norm),
    .seq_headroom0(seq_headroom0),
    .seq_headroom1(seq_headroom1),
    .cfg_shift(cfg_shift),
    .wt_valid(wt_valid),
    .wt_addr(wt_addr),
    .wt_data(wt_data),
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

  // vectors
  logic [63:0]  pixels [1 << 16];
  logic [127:0] weights [256];
  logic [47:0]  expected [PASSES * BINS];
  int           plan_set [TILES];
  int           plan_gain [TILES];
  int           plan_pixels [TILES];
  int           plan_norm [TILES];
  int           plan_headroom [TILES];
  logic [127:0] plan_shift [TILES];
  int           errors = 0;
  int           misuse = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  initial begin
    string directory;
    int handle;
    if (!$value$plusargs("DIR=%s", directory)) directory = ".";
    if (!$value$plusargs("MISUSE=%d", misuse)) misuse = 0;
    $readmemh({directory, "/pixels.hex"}, pixels);
    $readmemh({directory, "/weights.hex"}, weights);
    $readmemh({directory, "/expect.hex"}, expected);
    handle = $fopen({directory, "/plan.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "no plan.hex in %s", directory);
    end
    for (int t = 0; t < TILES; t++) begin
      if ($fscanf(handle, "%h %h %h %h %h %h", plan_set[t], plan_gain[t], plan_pixels[t],
                  plan_norm[t], plan_headroom[t], plan_shift[t]) != 6) begin
        $fatal(1, "plan.hex line %0d unreadable", t);
      end
    end
    $fclose(handle);
  end

  // pixels
  int   pixel_base [TILES];
  bit   sent [TILES];

  task automatic send_tile(input int t);
    for (int i = 0; i < plan_pixels[t]; i++) begin
      in_valid = 1'b1;
      in_data = pixels[pixel_base[t] + i];
      in_first = i == 0;
      in_fresh = i < BINS;
      in_set = plan_set[t][0] ^ (misuse == 3 && t == 2);
      in_gain = plan_gain[t][2:0];
      @(negedge clk);
      in_valid = 1'b0;
      in_data = 'x;
      repeat ($urandom_range(3, 1) == 3 ? 2 : 1) @(negedge clk);
    end
    sent[t] = 1'b1;
  endtask

  // starts
  int last_start;
  int starts = 0;
  int cycle = 0;

  always @(negedge clk) cycle = cycle + 1;

  task automatic start(input bit first, input bit drain, input int t);
    if (!drain) begin
      automatic logic [3:0] headroom = plan_set[t] == 1 ? seq_headroom1 : seq_headroom0;
      if (headroom != 4'(plan_headroom[t])) begin
        fail($sformatf("tile %0d headroom %0d, expected %0d", t, headroom, plan_headroom[t]));
      end
    end
    seq_start = 1'b1;
    seq_first = first;
    seq_drain = drain;
    seq_set = drain ? 1'bx : plan_set[t][0];
    seq_norm = drain ? 4'bx : 4'(plan_norm[t]);
    cfg_shift = drain ? 'x : plan_shift[t];
    last_start = cycle;
    starts++;
    @(negedge clk);
    seq_start = 1'b0;
    seq_first = 1'bx;
    seq_drain = 1'bx;
    seq_set = 1'bx;
    seq_norm = 'x;
    cfg_shift = 'x;
  endtask

  task automatic wait_period(input int cycles);
    while (cycle < last_start + cycles) @(negedge clk);
    repeat ($urandom_range(40)) @(negedge clk);
  endtask

  task automatic wait_tile(input int t);
    while (!sent[t]) @(negedge clk);
    repeat (32) @(negedge clk);
  endtask

  // internal faults that no port can cause
  initial begin
    #1;
    if (misuse == 4) force dut.u_corner_turn.row_bank = 1'b0;
    if (misuse == 5) force dut.u_schedule.fft_phase = 5'd29;
    if (misuse == 6) begin
      wait (out_valid);
      @(negedge clk);
      force dut.busy = 1'b0;
    end
  end

  // latency from the first read of a column pass to its first bin
  int column_start = -1;

  always @(posedge clk) begin
    if (dut.column_read && dut.column_first) begin
      column_start = cycle;
    end
    if (out_valid && out_first && column_start >= 0) begin
      $display("column pass of element %0d: first read to first bin %0d cycles", out_elem, cycle - column_start);
      column_start = -1;
    end
  end

  // outputs
  int received = 0;
  int run = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        automatic logic [47:0] want = received < PASSES * BINS ? expected[received] : 'x;
        if (received >= PASSES * BINS) begin
          fail("bin beyond the expected passes");
        end else if (out_spec !== want[39:0] || out_elem !== want[42:40] || out_norm !== want[46:44]
                     || out_first !== (received % BINS == 0)) begin
          fail($sformatf("pass %0d bin %0d: got z %0d %0d elem %0d R %0d first %0d, want z %0d %0d elem %0d R %0d",
                         received / BINS, received % BINS,
                         $signed(out_spec[19:0]), $signed(out_spec[39:20]), out_elem, out_norm, out_first,
                         $signed(want[19:0]), $signed(want[39:20]), want[42:40], want[46:44]));
        end
        received++;
        run++;
      end else begin
        if (run != 0 && run != BINS) begin
          fail($sformatf("run of %0d bins", run));
        end
        run = 0;
      end
    end
  end

  initial begin
    static int base = 0;
    #1;
    for (int t = 0; t < TILES; t++) begin
      pixel_base[t] = base;
      base += plan_pixels[t];
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int r = 0; r < 256; r++) begin
      wt_valid = 1'b1;
      wt_addr = 8'(r);
      wt_data = weights[r];
      @(negedge clk);
    end
    wt_valid = 1'b0;

    fork
      begin
        // a cut-off tile and A into set 0, B during the first period, C during the second
        send_tile(0);
        send_tile(1);
        wait (starts == 1 && cycle > last_start + 2000);
        send_tile(2);
        wait (starts == 2);
        send_tile(3);
      end
      begin
        wait_tile(1);
        start(1'b1, 1'b0, 1);
        if (misuse == 1) begin
          repeat (3) @(negedge clk);
          start(1'b1, 1'b0, 1);
        end
        if (misuse == 2) begin
          repeat (3400) @(negedge clk);
          wt_valid = 1'b1;
          @(negedge clk);
          wt_valid = 1'b0;
        end
        wait_period(16384);
        wait_tile(2);
        start(1'b0, 1'b0, 2);
        wait_period(16384);
        start(1'b0, 1'b1, 0);
        wait_period(2048);
        wait_tile(3);
        start(1'b1, 1'b0, 3);
        wait_period(16384);
        start(1'b0, 1'b1, 0);
      end
    join

    fork
      wait (received == PASSES * BINS);
      repeat (20000) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);

    if (received != PASSES * BINS) begin
      fail($sformatf("%0d of %0d bins received", received, PASSES * BINS));
    end
    if (misuse != 0) begin
      $display("FAIL fre_lane: misuse %0d was not detected", misuse);
    end else if (errors == 0) begin
      $display("PASS fre_lane: %0d bins in %0d passes bit-exact against lane_forward", received, received / BINS);
    end else begin
      $display("FAIL fre_lane: %0d errors, %0d bins received", errors, received);
    end
    $finish;
  end

endmodule
