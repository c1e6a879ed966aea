// The top-level testbench with checks bound to the SRAM macros and clock gates
package fre_check_pkg;

  bit armed = 1'b0;
  bit engine_idle = 1'b0;
  bit test_mode = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module fre_checked_tb;

  fre_tb bench ();

  // Checks start once the first reset has ended, as a netlist starts from any state.
  always_comb begin
    fre_check_pkg::armed = bench.resets_applied != 0;
    fre_check_pkg::engine_idle = bench.engine_idle;
    fre_check_pkg::test_mode = bench.test_mode;
  end

endmodule

// The macro must see no access in test mode or while the engine is idle. A
// corner-turn bank of a lane gathers four row outputs into each word, so it
// is written at most once in any four cycles.
module fre_macro_check (
  input logic clock,
  input logic chip_enable,
  input logic write_enable
);

  string path = $sformatf("%m");
  bit corner_turn = fre_check_pkg::contains(path, "u_lane") && fre_check_pkg::contains(path, "u_corner_turn");
  int since_write = 4;

  always @(posedge clock) begin
    if (fre_check_pkg::armed) begin
      if (fre_check_pkg::test_mode && chip_enable !== 1'b0) begin
        $error("%s: chip enable %b in test mode", path, chip_enable);
      end
      if (fre_check_pkg::engine_idle && chip_enable !== 1'b0) begin
        $error("%s: chip enable %b while the engine is idle", path, chip_enable);
      end
      if (corner_turn && chip_enable === 1'b1 && write_enable === 1'b1) begin
        if (since_write < 4) begin
          $error("%s: corner-turn bank written again %0d cycles after a write", path, since_write);
        end
        since_write = 1;
      end else if (since_write < 4) begin
        since_write = since_write + 1;
      end
    end
  end

endmodule

// Every clock gate is closed while the engine is idle, except the status
// copy gate, which opens in every other cycle by design.
module fre_gate_check (
  input logic clock,
  input logic enable
);

  string path = $sformatf("%m");
  bit free_running = fre_check_pkg::contains(path, "u_copy_gate");

  always @(posedge clock) begin
    if (fre_check_pkg::armed && fre_check_pkg::engine_idle && !free_running && enable !== 1'b0) begin
      $error("%s: clock gate enable %b while the engine is idle", path, enable);
    end
  end

endmodule

bind fakeram_256x128 fre_macro_check u_check (.clock(clk), .chip_enable(ce_in), .write_enable(we_in));
bind fakeram_256x64 fre_macro_check u_check (.clock(clk), .chip_enable(ce_in), .write_enable(we_in));
bind ICGx1_ASAP7_75t_R fre_gate_check u_check (.clock(CLK), .enable(ENA));
