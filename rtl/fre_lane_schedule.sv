// Period sequencing of the lane. A start is held until the previous period has
// ended and the transform's frame counter is where the first read of the period
// reaches frame position 0. The period counter then walks eight slots of a row
// pass and a column pass. A drain is slot 0 alone with an idle row half, so that
// column passes always stay 1024 cycles apart.
module fre_lane_schedule (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sequencer
  input  logic         seq_start,
  input  logic         seq_first,
  input  logic         seq_drain,
  input  logic         seq_set,
  input  logic [3:0]   seq_norm,
  input  logic [127:0] cfg_shift,

  // transform state
  input  logic [4:0]   fft_phase,
  input  logic [5:0]   column_norms,
  output logic         busy,

  // row pass
  output logic         row_read,
  output logic         row_first,
  output logic         row_set,
  output logic [2:0]   row_element,
  output logic [9:0]   row_pixel,
  output logic [3:0]   row_norm,
  output logic         row_bank,

  // column pass
  output logic         column_read,
  output logic         column_first,
  output logic         column_bank,
  output logic [7:0]   column_address,
  output logic [1:0]   column_lane,
  output logic [2:0]   column_norm,

  // parameters of the running column pass
  output logic [2:0]   pass_element,
  output logic [2:0]   pass_norm,
  output logic [7:0]   pass_sx,
  output logic [7:0]   pass_sy
);

  // Two cycles of read pipeline separate a read from the transform input, so a
  // period begins in the cycle after the frame counter shows 29.
  localparam logic [4:0] BEGIN_PHASE = 5'd29;
  localparam int TAIL_BITS = 7;

  // held start
  logic       pending;
  logic       pending_first;
  logic       pending_drain;
  logic       pending_set;
  logic [3:0] pending_norm;

  // running period
  logic        running;
  logic [13:0] count;
  logic        period_first;
  logic        period_drain;
  logic        period_set;
  logic [3:0]  period_norm;
  logic [TAIL_BITS-1:0] tail;

  logic [2:0] slot;
  logic       column_half;
  logic       last_cycle;
  logic       last_half;
  logic       begin_period;

  assign slot = count[13:11];
  assign column_half = count[10];
  assign last_cycle = running && count[10:0] == 11'h7ff && (period_drain || slot == 3'd7);
  assign last_half = period_drain || (slot == 3'd7 && column_half);
  assign begin_period = pending && (!running || last_cycle) && fft_phase == BEGIN_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (seq_start) begin
      pending <= 1'b1;
    end else if (begin_period) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_start) begin
      pending_first <= seq_first;
      pending_drain <= seq_drain;
      pending_set <= seq_set;
      pending_norm <= seq_norm;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (begin_period) begin
      running <= 1'b1;
      count <= '0;
    end else if (last_cycle) begin
      running <= 1'b0;
    end else if (running) begin
      count <= count + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_period) begin
      period_first <= pending_first;
      period_drain <= pending_drain;
      period_set <= pending_set;
      period_norm <= pending_norm;
    end
  end

  // transform clock runs from a held start until the pipeline has emptied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (running) begin
      tail <= '1;
    end else if (tail != '0) begin
      tail <= tail - 1'b1;
    end
  end

  assign busy = pending || running || tail != '0;

  // row pass of element slot
  assign row_read = running && !column_half && !period_drain;
  assign row_first = count[9:0] == 10'd0;
  assign row_set = period_set;
  assign row_element = slot;
  assign row_pixel = count[9:0];
  assign row_norm = period_norm;

  // corner-turn bank of the row pass, kept until the next row pass begins
  always_ff @(posedge clk) begin
    if (row_read && row_first) begin
      row_bank <= count[11];
    end
  end

  // column pass of element slot - 1, element 7 of the older tile in slot 0
  logic [4:0] column_kx;
  logic [4:0] column_y;
  logic [4:0] column_bin;
  logic [2:0] column_element;
  logic       older_tile;

  assign column_read = running && column_half && !(slot == 3'd0 && period_first && !period_drain);
  assign column_first = count[9:0] == 10'd0;
  assign column_bank = !count[11];
  assign column_kx = count[9:5];
  assign column_y = count[4:0];
  assign column_bin = fre_pkg::bitrev5(column_kx);
  assign column_address = {column_y, column_bin[4:2]};
  assign column_lane = column_bin[1:0];
  assign column_norm = column_bank ? column_norms[5:3] : column_norms[2:0];
  assign column_element = slot - 3'd1;
  assign older_tile = slot == 3'd0 && !period_drain;

  // shift vector copies, loaded by a tile's start and not by a drain
  logic         shift_load;
  logic         shift_clk;
  logic [127:0] shift_current;
  logic [127:0] shift_previous;

  assign shift_load = seq_start && !seq_drain;

  fre_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_load),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_previous <= shift_current;
    shift_current <= cfg_shift;
  end

  // capture at the first read of a column pass
  logic [127:0] shift_copy;
  logic [15:0]  shift_vector;

  assign shift_copy = older_tile ? shift_previous : shift_current;
  assign shift_vector = shift_copy[16*column_element +: 16];

  always_ff @(posedge clk) begin
    if (column_read && column_first) begin
      pass_element <= column_element;
      pass_norm <= column_norm;
      pass_sx <= shift_vector[7:0];
      pass_sy <= shift_vector[15:8];
    end
  end

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A held start swaps the shift vectors at once, which is safe only after the
  // last column pass of the running period has taken its own.
  a_start_accepted: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    seq_start |-> !pending && (!running || last_half))
    else $error("start while a start is held or before the last column pass of the period");

endmodule
