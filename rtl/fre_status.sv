// Core-domain counters and status for the register file. The copies that the
// control domain reads are loaded in the core cycle after a control clock
// edge, and a DROPPED clear reaches the copy in the same cycle as the
// counter, so a read that follows the write's response already sees it.
module fre_status (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        ctrl_phase,

  input  logic [1:0]  drops,
  input  logic        clear_dropped,
  input  logic        tile_done,
  input  logic        tile_sent,
  input  logic        receiving,
  input  logic        period_active,
  input  logic        output_active,

  output logic [3:0]  status_copy,
  output logic [15:0] dropped_copy,
  output logic [15:0] tiles_copy
);

  logic [15:0] dropped;
  logic [15:0] dropped_next;
  logic [15:0] dropped_plus_one;
  logic [15:0] dropped_plus_two;
  logic        dropped_full;
  logic        dropped_nearly_full;
  logic [15:0] tiles;
  logic [2:0]  outstanding;
  logic        clear;
  logic        busy;
  logic        copy_clk;

  // counters
  assign clear = clear_dropped & ~ctrl_phase;
  assign dropped_plus_one = dropped + 16'd1;
  assign dropped_plus_two = {dropped[15:1] + 15'd1, dropped[0]};
  assign dropped_full = &dropped;
  assign dropped_nearly_full = &dropped[15:1];

  // saturating count of up to two drops a cycle
  always_comb begin
    if (clear) begin
      dropped_next = 16'd0;
    end else if (drops == 2'd2) begin
      dropped_next = dropped_nearly_full ? 16'hFFFF : dropped_plus_two;
    end else if (drops == 2'd1) begin
      dropped_next = dropped_full ? 16'hFFFF : dropped_plus_one;
    end else begin
      dropped_next = dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= 16'd0;
      tiles <= 16'd0;
      outstanding <= 3'd0;
    end else begin
      dropped <= dropped_next;
      tiles <= tiles + {15'd0, tile_sent};
      outstanding <= outstanding + {2'd0, tile_done} - {2'd0, tile_sent};
    end
  end

  // a tile counts as busy from its first beat until its output has left
  assign busy = receiving | (outstanding != 3'd0) | period_active;

  // copies for the control domain
  fre_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (~ctrl_phase),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    status_copy <= {output_active, period_active, receiving, busy};
    dropped_copy <= clear ? 16'd0 : dropped;
    tiles_copy <= tiles;
  end

endmodule
