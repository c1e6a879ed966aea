// Tile period and drain control. A period starts when a complete tile has
// waited long enough for the lanes' last writes and headroom reports, the
// previous period has ended and the combine has a free accumulator set. A
// tile period that ends with no start possible is followed by a drain, which
// brings out the last tile. The start and its parameters reach every
// partition through two stations, so all see it in the same cycle.
module fre_sequencer (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  tile_done,
  input  logic                  tile_done_set,
  output logic                  set_free,
  output logic                  set_free_index,
  output logic                  period_active,

  input  logic [1:0][511:0]     set_shift_vectors,
  input  logic [1:0][2:0]       set_gain,
  input  logic [3:0][1:0][3:0]  lane_headroom,
  input  logic                  combine_ready,

  output logic [3:0]            lane_start,
  output logic [3:0]            lane_first,
  output logic [3:0]            lane_drain,
  output logic [3:0]            lane_set,
  output logic [3:0][3:0]       lane_norm,
  output logic [3:0][127:0]     lane_shift,

  output logic                  combine_start,
  output logic [2:0]            combine_gain,
  output logic [3:0]            combine_norm,
  output logic                  combine_drain
);

  localparam int DRAIN_CYCLES = fre_pkg::SLOT_CYCLES;
  // the headroom passes a station and the minimum register before the start
  localparam int WAIT_CYCLES = fre_pkg::START_DELAY + 2;

  // tiles waiting for a start
  logic [5:0]      wait_count;
  logic            wait_active;
  logic            wait_set;
  logic [1:0]      ready;
  logic            next_set;

  // headroom and readiness
  logic [3:0][1:0][3:0] headroom;
  logic [1:0][3:0] set_norm;
  logic [3:0]      norm_minimum;
  logic            combine_ready_station;

  // period state
  logic            drain;
  logic [13:0]     period_count;
  logic            period_set;
  logic            first_pending;
  logic            period_last;
  logic            start_possible;
  logic            start_tile;
  logic            start_drain;

  // decision register
  logic            start;
  logic            start_first;
  logic            start_is_drain;
  logic            start_set;
  logic [3:0]      start_norm;
  logic [2:0]      start_gain;

  // start delay
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_active <= 1'b0;
      ready <= 2'b00;
    end else begin
      if (tile_done) begin
        wait_active <= 1'b1;
        wait_count <= 6'(WAIT_CYCLES - 1);
        wait_set <= tile_done_set;
      end else if (wait_active) begin
        if (wait_count == 6'd0) begin
          wait_active <= 1'b0;
          ready[wait_set] <= 1'b1;
        end else begin
          wait_count <= wait_count - 6'd1;
        end
      end
      if (start_tile) begin
        ready[next_set] <= 1'b0;
      end
    end
  end

  // input shift of the next tile
  always_ff @(posedge clk) begin
    headroom <= lane_headroom;
    combine_ready_station <= combine_ready;
  end

  // A start can only follow the previous one after a drain or a period, so
  // readiness may be a cycle old.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_possible <= 1'b0;
    end else begin
      start_possible <= ready[next_set] & combine_ready_station & ~(start_tile | start_drain);
    end
  end

  function automatic logic [3:0] minimum(input logic [3:0] a, input logic [3:0] b);
    minimum = a < b ? a : b;
  endfunction

  for (genvar set = 0; set < 2; set++) begin : g_set_norm
    assign set_norm[set] = minimum(minimum(headroom[0][set], headroom[1][set]), minimum(headroom[2][set], headroom[3][set]));
  end

  always_ff @(posedge clk) begin
    norm_minimum <= set_norm[next_set];
  end

  // periods and drains
  assign start_tile = (~period_active | period_last) & start_possible;
  assign start_drain = period_last & ~drain & ~start_possible;

  // the last cycle of a period or drain is known one cycle ahead
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period_last <= 1'b0;
    end else if (start_tile | start_drain | period_last) begin
      period_last <= 1'b0;
    end else begin
      period_last <= period_active & (period_count == (drain ? 14'(DRAIN_CYCLES - 2) : 14'(fre_pkg::PERIOD_CYCLES - 2)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period_active <= 1'b0;
      drain <= 1'b0;
      next_set <= 1'b0;
      first_pending <= 1'b1;
      set_free <= 1'b0;
    end else begin
      if (start_tile) begin
        period_active <= 1'b1;
        drain <= 1'b0;
        period_count <= 14'd0;
        period_set <= next_set;
        next_set <= ~next_set;
        first_pending <= 1'b0;
      end else if (start_drain) begin
        period_active <= 1'b1;
        drain <= 1'b1;
        period_count <= 14'd0;
        first_pending <= 1'b1;
      end else if (period_last) begin
        period_active <= 1'b0;
      end else if (period_active) begin
        period_count <= period_count + 14'd1;
      end
      set_free <= period_active & ~drain & (period_count == 14'(fre_pkg::SET_FREE_CYCLE - 1));
    end
  end

  always_ff @(posedge clk) begin
    set_free_index <= period_set;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= start_tile | start_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (start_tile | start_drain) begin
      start_first <= start_tile & first_pending;
      start_is_drain <= start_drain;
      start_set <= next_set;
      start_norm <= norm_minimum;
      start_gain <= set_gain[next_set];
    end
  end

  // lane stations
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         station_start;
    logic         station_first;
    logic         station_drain;
    logic         station_set;
    logic [3:0]   station_norm;
    logic [127:0] station_shift;
    logic [127:0] port_shift;
    logic         shift_clk;
    logic         lane_shift_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        station_start <= 1'b0;
        lane_start[lane] <= 1'b0;
      end else begin
        station_start <= start;
        lane_start[lane] <= station_start;
      end
    end

    always_ff @(posedge clk) begin
      station_first <= start_first;
      station_drain <= start_is_drain;
      station_set <= start_set;
      station_norm <= start_norm;
      lane_first[lane] <= station_first;
      lane_drain[lane] <= station_drain;
      lane_set[lane] <= station_set;
      lane_norm[lane] <= station_norm;
    end

    // a drain keeps the shift vectors of the tile before it
    fre_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (start & ~start_is_drain),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      station_shift <= set_shift_vectors[start_set][128 * lane +: 128];
    end

    fre_clock_gate u_lane_shift_gate (
      .clk       (clk),
      .enable    (station_start),
      .scan_en   (scan_en),
      .gated_clk (lane_shift_clk)
    );

    always_ff @(posedge lane_shift_clk) begin
      port_shift <= station_shift;
    end

    assign lane_shift[lane] = port_shift;
  end

  // combine stations
  logic       combine_station_start;
  logic [2:0] combine_station_gain;
  logic [3:0] combine_station_norm;
  logic       combine_station_drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      combine_station_start <= 1'b0;
      combine_start <= 1'b0;
    end else begin
      combine_station_start <= start;
      combine_start <= combine_station_start;
    end
  end

  always_ff @(posedge clk) begin
    combine_station_gain <= start_gain;
    combine_station_norm <= start_norm;
    combine_station_drain <= start_is_drain;
    combine_gain <= combine_station_gain;
    combine_norm <= combine_station_norm;
    combine_drain <= combine_station_drain;
  end

endmodule
