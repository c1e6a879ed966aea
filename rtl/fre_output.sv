// Output formatting. The combine's beats pass a station into an eight-entry
// skid buffer, and m_axis is driven from its own register. The combine may
// send in the cycle after one with out_ready high at its port, and a beat
// permitted by a decision taken in cycle k from the count of cycle k is
// counted in the buffer in cycle k + 5, so five beats can arrive on top of
// the count seen. Ready is therefore only given while at most three entries
// are taken.
module fre_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [63:0] out_data,
  input  logic        out_valid,
  input  logic        out_first,
  input  logic        out_last,
  input  logic [6:0]  out_exp,
  output logic        out_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,

  output logic        tile_sent,
  output logic        output_active
);

  localparam int DEPTH = 8;
  localparam int READY_LIMIT = 3;
  localparam int WIDTH = 64 + 1 + 1 + 7;

  logic             station_clk;
  logic             station_valid;
  logic [WIDTH-1:0] station_beat;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             read;
  logic [WIDTH-1:0] head;
  logic             ready_early;
  logic             stream_clk;
  logic             tile_in;
  logic             tile_out;
  logic [1:0]       tiles_in_path;
  logic [1:0]       tiles_in_path_next;

  // station
  fre_clock_gate u_station_gate (
    .clk       (clk),
    .enable    (out_valid),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_beat <= {out_exp, out_last, out_first, out_data};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= out_valid;
    end
  end

  // skid buffer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_beat;

    fre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (station_valid & (write_pointer == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= station_beat;
    end

    assign entries[entry] = entry_beat;
  end

  assign read = (count != 4'd0) & (~m_axis_tvalid | m_axis_tready);
  assign count_next = count + {3'd0, station_valid} - {3'd0, read};
  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      ready_early <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, station_valid};
      read_pointer <= read_pointer + {2'd0, read};
      count <= count_next;
      ready_early <= count <= 4'(READY_LIMIT);
      out_ready <= ready_early;
    end
  end

  // stream register
  // TLAST and TUSER are reset too, so that no control output is unknown
  // before the first beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 8'd0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (read) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      if (read) begin
        m_axis_tuser <= {head[72:66], head[64]};
        m_axis_tlast <= head[65];
      end
    end
  end

  fre_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    m_axis_tdata <= head[63:0];
  end

  // tile tracking
  // Tiles in the output path are counted from a first beat entering the buffer
  // to a last beat leaving m_axis. Two can be there at once: one leaving while
  // the next one's first beats come in behind it.
  assign tile_in = station_valid & station_beat[64];
  assign tile_out = m_axis_tvalid & m_axis_tready & m_axis_tlast;
  assign tiles_in_path_next = tiles_in_path + {1'b0, tile_in} - {1'b0, tile_out};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_sent <= 1'b0;
      tiles_in_path <= 2'd0;
      output_active <= 1'b0;
    end else begin
      tile_sent <= tile_out;
      tiles_in_path <= tiles_in_path_next;
      output_active <= tiles_in_path_next != 2'd0;
    end
  end

  // The checks start once the reset has acted, since a netlist simulation
  // starts from any state.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed || !reset_n) station_valid |-> count < 4'(DEPTH))
    else $error("skid buffer written while full");

endmodule
