// Scan shift through every chain of a level's stitched netlist
`timescale 1ns / 10ps

module fre_scan_tb;

  // chain lengths and inversions, traced from the netlist by scan_chains.py
  `include "scan_chains.svh"

  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + MARGIN;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift clock, 10 ns
  always #5 clk = ~clk;

  `SCAN_DUT

  bit pattern [CHAINS][SHIFT_CYCLES];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // Bit t enters at the rising edge after falling edge t and reaches
    // scan_out CHAIN_LENGTH edges later. SDFH has only QN, so it comes out
    // inverted when the chain has an odd number of flops and inverters.
    // From the all-X start scan_out must stay unknown until then.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0) begin
        failed_chains++;
        $error("chain %0d: length %0d, first known bit at cycle %0d, %0d of %0d bits wrong",
               chain, CHAIN_LENGTH[chain], first_known[chain], mismatches[chain],
               SHIFT_CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits through, %s", chain, CHAIN_LENGTH[chain],
                 SHIFT_CYCLES - CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true");
      end
    end
    $display("scan shift: %0d of %0d chains pass", CHAINS - failed_chains, CHAINS);
    $finish;
  end

endmodule
