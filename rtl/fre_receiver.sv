// Input stream receiver. Framing is decided on the beat at the port, so the
// registered s_axis_tready already knows in the next cycle whether a tile has
// ended and whether a set is free for the next one, and it is formed from
// ENABLE as it will stand in the cycle it admits (enable_next), the same value
// that decides there whether a first beat starts a tile. The beat and its flags go
// into the input register, beat 0 of a pixel waits in the assembly register,
// and with beat 1 every lane station is loaded in the same cycle: four
// registers from the port to a lane's input register for beat 0, three for
// beat 1.
module fre_receiver (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 settled,

  input  logic [127:0]         s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tuser,

  input  logic                 enable,
  input  logic                 enable_next,
  input  logic [2:0]           gain,
  input  logic [2:0]           repeats_minus_one,

  output logic                 capture,
  output logic                 capture_set,
  output logic                 tile_done,
  output logic                 tile_done_set,
  input  logic                 set_free,
  input  logic                 set_free_index,
  output logic                 receiving,
  output logic [1:0]           drops,

  output logic [3:0][63:0]     lane_data,
  output logic [3:0]           lane_valid,
  output logic [3:0]           lane_first,
  output logic [3:0]           lane_set,
  output logic [3:0]           lane_fresh,
  output logic [3:0][2:0]      lane_gain
);

  // framing state
  logic        fill_set;
  logic [1:0]  held;
  logic [13:0] beat_count;
  logic        at_last;
  logic [2:0]  tile_repeats;
  logic [2:0]  tile_gain;

  // port stage
  logic        taken;
  logic        start;
  logic        cut;
  logic        continue_beat;
  logic        good_end;
  logic        receiving_next;
  logic        fill_set_next;
  logic [1:0]  held_after_free;
  logic [1:0]  held_next;
  logic        ready_same_set;
  logic        ready_other_set;
  logic        ready_idle;
  logic        ready_next;

  // input register
  logic         input_clk;
  logic [127:0] input_data;
  logic         input_start;
  logic         input_continue;
  logic         input_cut;
  logic         input_last;
  logic         input_at_last;
  logic         input_odd;
  logic         input_first;
  logic         input_fresh;
  logic         input_set;
  logic [2:0]   input_gain;
  logic         input_beat0;
  logic         input_beat1;
  logic         drop_end;

  // pixel assembly
  logic         assembly_clk;
  logic [127:0] assembly_data;

  // beat classification at the port
  assign taken = s_axis_tvalid & s_axis_tready;
  assign start = taken & s_axis_tuser & enable;
  assign cut = taken & s_axis_tuser & receiving;
  assign continue_beat = taken & ~s_axis_tuser & receiving;
  assign good_end = continue_beat & at_last & s_axis_tlast;

  always_comb begin
    if (start) begin
      receiving_next = ~s_axis_tlast;
    end else if (taken & s_axis_tuser) begin
      receiving_next = 1'b0;
    end else if (continue_beat & (at_last | s_axis_tlast)) begin
      receiving_next = 1'b0;
    end else begin
      receiving_next = receiving;
    end
  end

  // sets in use
  always_comb begin
    held_after_free = held;
    if (set_free) begin
      held_after_free[set_free_index] = 1'b0;
    end
    held_next = held_after_free;
    if (good_end) begin
      held_next[fill_set] = 1'b1;
    end
  end

  assign fill_set_next = fill_set ^ good_end;

  // Ready for the next cycle. The outcomes that the framing registers allow
  // are formed first, so that the beat at the port only selects one of them.

  assign ready_same_set = settled & enable_next & ~held_after_free[fill_set];
  assign ready_other_set = settled & enable_next & ~held_after_free[~fill_set];
  assign ready_idle = receiving ? settled : ready_same_set;

  always_comb begin
    if (!taken) begin
      ready_next = ready_idle;
    end else if (s_axis_tuser) begin
      ready_next = s_axis_tlast ? ready_same_set : settled & enable_next;
    end else if (!receiving) begin
      ready_next = ready_same_set;
    end else if (at_last & s_axis_tlast) begin
      ready_next = ready_other_set;
    end else if (at_last | s_axis_tlast) begin
      ready_next = ready_same_set;
    end else begin
      ready_next = settled;
    end
  end

  // framing registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      fill_set <= 1'b0;
      held <= 2'b00;
      s_axis_tready <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      receiving <= receiving_next;
      fill_set <= fill_set_next;
      held <= held_next;
      s_axis_tready <= ready_next;
      tile_done <= good_end;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_count <= 14'd1;
      at_last <= 1'b0;
    end else if (continue_beat) begin
      beat_count <= beat_count + 14'd1;
      at_last <= beat_count == {tile_repeats, 11'h7FE};
    end
    if (start) begin
      tile_repeats <= repeats_minus_one;
      tile_gain <= gain;
    end
    if (good_end) begin
      tile_done_set <= fill_set;
    end
  end

  assign capture = start;
  assign capture_set = fill_set;

  // input register
  fre_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= s_axis_tdata;
  end

  // The beat's place in the tile is decoded here rather than at the port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_start <= 1'b0;
      input_continue <= 1'b0;
      input_cut <= 1'b0;
    end else begin
      input_start <= start;
      input_continue <= continue_beat;
      input_cut <= cut;
    end
  end

  always_ff @(posedge clk) begin
    input_last <= s_axis_tlast;
    input_at_last <= at_last;
    input_odd <= beat_count[0];
    input_first <= beat_count[13:1] == 13'd0;
    input_fresh <= beat_count[13:11] == 3'd0;
    input_set <= fill_set;
    input_gain <= tile_gain;
  end

  assign input_beat0 = input_start | (input_continue & ~input_odd);
  assign input_beat1 = input_continue & input_odd;

  // drops, at most two with one beat
  assign drop_end = input_start ? input_last : input_continue & (input_at_last ^ input_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drops <= 2'd0;
    end else begin
      drops <= {1'b0, input_cut} + {1'b0, drop_end};
    end
  end

  // pixel assembly
  fre_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (input_beat0),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_data <= input_data;
  end

  // lane stations
  for (genvar lane = 0; lane < 4; lane++) begin : g_station
    logic        station_clk;
    logic [63:0] pixel_data;
    logic [63:0] station_data;
    logic        station_first;
    logic        station_set;
    logic        station_fresh;
    logic [2:0]  station_gain;

    // lanes 0 and 1 own beat 0, lanes 2 and 3 beat 1
    if (lane < 2) begin : g_beat0
      assign pixel_data = assembly_data[64 * lane +: 64];
    end else begin : g_beat1
      assign pixel_data = input_data[64 * (lane - 2) +: 64];
    end

    fre_clock_gate u_station_gate (
      .clk       (clk),
      .enable    (input_beat1),
      .scan_en   (scan_en),
      .gated_clk (station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_data <= pixel_data;
      station_first <= input_first;
      station_set <= input_set;
      station_fresh <= input_fresh;
      station_gain <= input_gain;
    end

    assign lane_data[lane] = station_data;
    assign lane_first[lane] = station_first;
    assign lane_set[lane] = station_set;
    assign lane_fresh[lane] = station_fresh;
    assign lane_gain[lane] = station_gain;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 4'h0;
    end else begin
      lane_valid <= {4{input_beat1}};
    end
  end

  // port to station latency: three registers for beat 0, two for beat 1
  logic port_beat0;
  logic port_beat1;

  assign port_beat0 = start | (continue_beat & ~beat_count[0]);
  assign port_beat1 = continue_beat & beat_count[0];

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed || !reset_n)
    $past(port_beat1, 2) |-> lane_valid == 4'hF
      && lane_data[2] == $past(s_axis_tdata[63:0], 2)
      && lane_data[3] == $past(s_axis_tdata[127:64], 2))
    else $error("beat 1 did not reach the lane stations two cycles after the port");

  assert property (@(posedge clk) disable iff (!checks_armed || !reset_n)
    $past(port_beat0, 3) && $past(port_beat1, 2) |-> lane_valid == 4'hF
      && lane_data[0] == $past(s_axis_tdata[63:0], 3)
      && lane_data[1] == $past(s_axis_tdata[127:64], 3))
    else $error("beat 0 did not reach the lane stations three cycles after the port");

endmodule
