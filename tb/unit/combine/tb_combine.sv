// Unit testbench of fre_combine: column passes of synthetic lane bins in the
// order of the tile schedule, start pulses that honour seq_ready, drains, and
// output backpressure; every output beat is compared with the reference model.
module tb_combine;

  localparam int MAX_TILES = 16;
  localparam int CHAINS = fre_pkg::COMBINE_SCAN_CHAINS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [39:0] in_spec [4];
  logic [3:0] in_valid = '0;
  logic [2:0] in_norm [4];
  logic in_first = 1'b0;
  logic [2:0] in_elem = '0;
  logic seq_start = 1'b0;
  logic [2:0] seq_gain = '0;
  logic [3:0] seq_norm = '0;
  logic seq_drain = 1'b0;
  logic seq_ready;
  logic [63:0] out_data;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic [6:0] out_exp;
  logic out_ready = 1'b0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  fre_combine dut (
    .in0_spec(in_spec[0]),
    .in1_spec(in_spec[1]),
    .in2_spec(in_spec[2]),
    .in3_spec(in_spec[3]),
    .in0_valid(in_valid[0]),
    .in1_valid(in_valid[1]),
    .in2_valid(in_valid[2]),
    .in3_valid(in_valid[3]),
    .in0_norm(in_norm[0]),
    .in1_norm(in_norm[1]),
    .in2_norm(in_norm[2]),
    .in3_norm(in_norm[3]),
    .in_first(in_first),
    .in_elem(in_elem),
    .rst_n(rst_n),
    .clk(clk),
    .seq_start(seq_start),
    .seq_gain(seq_gain),
    .seq_norm(seq_norm),
    .seq_drain(seq_drain),
    .seq_ready(seq_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_exp(out_exp),
    .out_ready(out_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // vectors
  logic [7:0]   tile_words [3 * MAX_TILES];
  logic [15:0]  element_words [8 * MAX_TILES];
  logic [159:0] bin_words [8 * 1024 * MAX_TILES];
  logic [63:0]  beat_words [256 * MAX_TILES];
  int tiles;
  int stall_mode;
  int ignore_ready;
  int ready_waits;
  int odd_gap;

  // one column pass of element e of tile t
  task automatic column_pass(input int t, input int e);
    logic [15:0] word;
    word = element_words[8 * t + e];
    for (int b = 0; b < 1024; b++) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        in_valid[lane] = word[12 + lane];
        in_norm[lane] = word[3 * lane +: 3];
        // a lane without valid carries noise, which must add nothing
        in_spec[lane] = word[12 + lane] ? bin_words[(8 * t + e) * 1024 + b][40 * lane +: 40]
                                         : {$urandom, $urandom};
      end
      in_first = b == 0;
      in_elem = 3'(e);
    end
    @(negedge clk);
    in_valid = '0;
    in_first = 1'b0;
    in_elem = 3'($urandom);
    for (int lane = 0; lane < 4; lane++) begin
      in_spec[lane] = {$urandom, $urandom};
    end
  endtask

  task automatic gap();
    // even gaps keep the parity of the read-modify-write as in the schedule
    int cycles;
    if (odd_gap) begin
      return;
    end
    cycles = ($urandom_range(2) == 0) ? 2 * $urandom_range(1, 8) : 2 * $urandom_range(9, 600) + $urandom_range(1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start(input bit drain, input int t);
    if (!ignore_ready) begin
      @(negedge clk);
      while (!seq_ready) begin
        ready_waits++;
        @(negedge clk);
      end
    end else begin
      @(negedge clk);
    end
    seq_start = 1'b1;
    seq_drain = drain;
    seq_gain = drain ? 3'($urandom) : tile_words[3 * t][2:0];
    seq_norm = drain ? 4'($urandom) : tile_words[3 * t + 1][3:0];
    @(negedge clk);
    seq_start = 1'b0;
    seq_gain = 3'($urandom);
    seq_norm = 4'($urandom);
  endtask

  // sequencer
  initial begin
    string directory;
    bit last_pending;
    if (!$value$plusargs("DIR=%s", directory)) directory = ".";
    if (!$value$plusargs("TILES=%d", tiles)) tiles = 7;
    if (!$value$plusargs("STALL=%d", stall_mode)) stall_mode = 1;
    if (!$value$plusargs("IGNORE_READY=%d", ignore_ready)) ignore_ready = 0;
    if (!$value$plusargs("ODD_GAP=%d", odd_gap)) odd_gap = 0;
    $readmemh({directory, "/tiles.hex"}, tile_words, 0, 3 * tiles - 1);
    $readmemh({directory, "/elements.hex"}, element_words, 0, 8 * tiles - 1);
    $readmemh({directory, "/bins.hex"}, bin_words, 0, 8 * 1024 * tiles - 1);
    $readmemh({directory, "/beats.hex"}, beat_words, 0, 256 * tiles - 1);
    for (int lane = 0; lane < 4; lane++) begin
      in_spec[lane] = '0;
      in_norm[lane] = '0;
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    last_pending = 1'b0;
    for (int t = 0; t < tiles; t++) begin
      start(1'b0, t);
      gap();
      if (last_pending) begin
        column_pass(t - 1, 7);
      end
      for (int e = 0; e < 7; e++) begin
        gap();
        column_pass(t, e);
      end
      last_pending = 1'b1;
      // a drain now and then, and always after the last tile
      if (t == tiles - 1 || $urandom_range(3) == 0) begin
        gap();
        start(1'b1, t);
        gap();
        column_pass(t, 7);
        last_pending = 1'b0;
      end
    end
  end

  // output backpressure
  initial begin
    wait (rst_n);
    forever begin
      int length;
      int percent;
      length = $urandom_range(50, 3000);
      case (stall_mode == 0 ? 0 : stall_mode == 2 ? 5 * $urandom_range(1) : $urandom_range(5))
        0, 1: percent = 100;
        2: percent = 50;
        3: percent = 10;
        4: percent = 90;
        default: begin
          percent = 0;
          length = stall_mode == 2 ? $urandom_range(20000, 60000) : $urandom_range(100, 30000);
        end
      endcase
      repeat (length) begin
        @(negedge clk);
        out_ready = $urandom_range(99) < percent;
      end
    end
  end

  // output check
  int beats_seen;
  int errors;
  logic ready_before = 1'b0;

  // out_ready as the combine registers it
  always @(posedge clk) begin
    ready_before <= out_ready;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        automatic int t = beats_seen / 256;
        automatic int beat = beats_seen % 256;
        if (!ready_before) begin
          $error("beat sent without out_ready in the cycle before");
        end
        if (out_data !== beat_words[beats_seen] || out_first !== (beat == 0) || out_last !== (beat == 255) ||
            out_exp !== tile_words[3 * t + 2][6:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch tile %0d beat %0d: data %h first %b last %b exp %0d, want %h exp %0d",
                     t, beat, out_data, out_first, out_last, $signed(out_exp), beat_words[beats_seen],
                     $signed(tile_words[3 * t + 2][6:0]));
          end
        end
        beats_seen++;
      end
    end
  end

  initial begin
    wait (rst_n);
    fork
      wait (beats_seen == 256 * tiles);
      begin
        repeat (400000 + 60000 * tiles) @(negedge clk);
      end
    join_any
    repeat (100) @(negedge clk);
    $display("beats %0d of %0d, mismatches %0d, start held by seq_ready for %0d cycles",
             beats_seen, 256 * tiles, errors, ready_waits);
    if (beats_seen != 256 * tiles) begin
      $error("timeout or extra beats");
    end else if (errors != 0) begin
      $error("%0d mismatching beats", errors);
    end else begin
      $display("PASS fre_combine: %0d tiles bit-exact", tiles);
    end
    $finish;
  end

endmodule
