package fre_pkg;

  // Twiddle, rotation and weight width, accepted from 10 to 14. The first
  // synthesis gave lane 18,019 / 18,397 / 18,861 / 19,840 cells and combine
  // 15,318 / 15,805 / 15,918 / 16,670 at 11 / 12 / 13 / 14 bits, so 14 comes
  // nearest the planned 24,000 and 19,000.
  parameter int TW_BITS = 14;

  // scan chains: the first synthesis's flops (lane 3,628, combine 3,619,
  // top 5,220) over 400, so that a fifth of each 500-flop chain is spare
  parameter int LANE_SCAN_CHAINS = 10;
  parameter int COMBINE_SCAN_CHAINS = 10;
  parameter int TOP_OWN_SCAN_CHAINS = 14;
  parameter int TOP_SCAN_CHAINS = 4 * LANE_SCAN_CHAINS + COMBINE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // schedule
  parameter int TILE_PIXELS = 1024;
  parameter int SLOT_CYCLES = 2048;
  parameter int PERIOD_CYCLES = 16384;
  parameter int SET_FREE_CYCLE = 7 * SLOT_CYCLES + 1088;
  parameter int START_DELAY = 32;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

endpackage
