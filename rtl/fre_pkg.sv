package fre_pkg;

  // twiddle, rotation and weight width (10 to 14)
  parameter int TW_BITS = 12;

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
