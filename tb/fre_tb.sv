// Top-level testbench of the Antwren-FRE, one run per +test=NAME
module fre_tb;

  import fre_pkg::*;

  // sizes and limits
  localparam int MAX_TILES = 64;
  localparam int MAX_GOOD = 32;
  localparam int TILE_WORDS = 40;
  localparam int OUT_BEATS = 256;
  localparam int AXI_TIMEOUT_EDGES = 64;
  localparam int REGISTER_SETTLE = 32;
  localparam int FIRST_BEAT_GUARD = 16;
  localparam int BEAT_TIMEOUT = 60000;
  localparam int OUTPUT_SILENCE_LIMIT = 3 * PERIOD_CYCLES;
  localparam int SHIFT_MODE_CYCLES = 24000;
  localparam logic [71:0] EXPECT_EMPTY = {8'hA5, 64'hDEAD_BEEF_0BAD_F00D};

  // register map
  localparam logic [31:0] ID_VALUE = 32'h4652_4530;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PARAM = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_DROPPED = 12'h010;
  localparam logic [11:0] REG_TILES = 12'h014;
  localparam logic [11:0] REG_WT_DATA = 12'h020;
  localparam logic [11:0] REG_WT_COMMIT = 12'h030;
  localparam logic [11:0] REG_SHIFT = 12'h100;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_INPUT = 32'h2;
  localparam logic [31:0] STATUS_PERIOD = 32'h4;
  localparam logic [31:0] STATUS_OUTPUT = 32'h8;

  // design ports
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ctrl_phase;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [7:0] m_axis_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  // windows in which every clock gate and macro must be idle, for checks bound in by another bench
  bit engine_idle = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  fre_top dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .ctrl_phase     (ctrl_phase),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clock
  real period_ns = 0.889;
  int half_high_ps = 445;
  int half_low_ps = 444;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    half_high_ps = int'(period_ns * 500.0);
    half_low_ps = int'(period_ns * 1000.0) - half_high_ps;
    /* verilator lint_off ZERODLY */
    forever begin
      #(half_low_ps * 1ps) clk = 1'b1;
      #(half_high_ps * 1ps) clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // Every bench action happens at a falling edge of clk, half a cycle away
  // from the edges on which the design samples, including the clk_ctrl edges
  // that the design derives from clk.
  int cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // results
  string run_name = "";
  int errors = 0;
  string checked_items[$];

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("BENCH FAIL [%s] cycle %0d: %s", run_name, cycle, text);
    end else if (errors == 41) begin
      $display("BENCH FAIL [%s] further failures are counted only", run_name);
    end
  endfunction

  function automatic void info(string text);
    $display("[%s] cycle %0d: %s", run_name, cycle, text);
  endfunction

  function automatic void checked(string text);
    checked_items.push_back(text);
  endfunction

  // A run ends through this one process, which prints the summary.
  event finish_event;

  initial begin : finisher
    @(finish_event);
    foreach (checked_items[i]) begin
      $display("[%s] checked: %s", run_name, checked_items[i]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d failed check(s)", run_name, errors);
    end
    $finish;
  end

  task automatic finish_run();
    -> finish_event;
    forever begin
      @(negedge clk);
    end
  endtask

  // watchdog
  int watchdog_cycles = 2000000;

  always @(negedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      -> finish_event;
    end
  end

  // random numbers
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // case data
  logic [31:0] tile_mem [0:MAX_TILES*TILE_WORDS-1];
  logic [71:0] expect_mem [0:MAX_GOOD*OUT_BEATS-1];
  logic [127:0] weight_mem [0:1023];
  int good_index [0:MAX_TILES-1];
  bit radial_used [0:255];
  int case_tiles = 0;
  int tile_count = 0;
  int good_tiles = 0;

  function automatic int field(int tile, int word);
    return int'(tile_mem[tile*TILE_WORDS+word]);
  endfunction

  function automatic int tile_repeats(int tile);
    return field(tile, 4);
  endfunction

  function automatic int tile_framing(int tile);
    return field(tile, 6);
  endfunction

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases(string name);
    string tiles_file;
    string expect_file;
    string weights_file;
    tiles_file = {"tests/cases/", name, ".tiles.hex"};
    expect_file = {"tests/cases/", name, ".expect.hex"};
    weights_file = "tests/cases/weights.hex";
    foreach (tile_mem[i]) begin
      tile_mem[i] = 32'hFFFF_FFFF;
    end
    foreach (expect_mem[i]) begin
      expect_mem[i] = EXPECT_EMPTY;
    end
    foreach (weight_mem[i]) begin
      weight_mem[i] = '1;
    end
    if (!file_exists(tiles_file) || !file_exists(expect_file) || !file_exists(weights_file)) begin
      fail($sformatf("case files of set %s or the weights are missing (run from the project root)", name));
      finish_run();
    end
    $readmemh(tiles_file, tile_mem);
    $readmemh(expect_file, expect_mem);
    $readmemh(weights_file, weight_mem);

    case_tiles = 0;
    good_tiles = 0;
    while (case_tiles < MAX_TILES && tile_mem[case_tiles*TILE_WORDS] != 32'hFFFF_FFFF) begin
      if (tile_framing(case_tiles) == 0) begin
        good_index[case_tiles] = good_tiles;
        good_tiles = good_tiles + 1;
      end else begin
        good_index[case_tiles] = -1;
      end
      if (tile_repeats(case_tiles) < 1 || tile_repeats(case_tiles) > 8 || field(case_tiles, 5) > 7) begin
        fail($sformatf("tile %0d of set %s has REPEATS %0d and GAIN %0d", case_tiles, name,
                       tile_repeats(case_tiles), field(case_tiles, 5)));
      end
      case_tiles = case_tiles + 1;
    end
    tile_count = case_tiles;
    if (case_tiles == 0 || good_tiles > MAX_GOOD) begin
      fail($sformatf("set %s has %0d tiles, %0d good", name, case_tiles, good_tiles));
      finish_run();
    end
    if (expect_mem[good_tiles*OUT_BEATS-1] == EXPECT_EMPTY
        || (good_tiles < MAX_GOOD && expect_mem[good_tiles*OUT_BEATS] != EXPECT_EMPTY)) begin
      fail($sformatf("%s.expect.hex does not hold exactly %0d tiles of 256 beats", name, good_tiles));
      finish_run();
    end
    if (weight_mem[1023] == '1 && weight_mem[0] == '1) begin
      fail("weights.hex does not hold 1024 words");
      finish_run();
    end

    foreach (radial_used[r]) begin
      radial_used[r] = 1'b0;
    end
    for (int kx = -16; kx < 16; kx++) begin
      for (int ky = -16; ky < 16; ky++) begin
        int radius;
        radius = (kx * kx + ky * ky) >> 1;
        radial_used[radius > 255 ? 255 : radius] = 1'b1;
      end
    end
    info($sformatf("set %s: %0d tiles, %0d good", name, case_tiles, good_tiles));
  endtask

  // Tiles that the bench makes itself are only ever sent with bad framing, so
  // no expected output is needed for them.
  function automatic int make_tile(int template_tile, int seed, int repeats, int framing, int n);
    int tile;
    tile = tile_count;
    if (tile >= MAX_TILES) begin
      fail("too many tiles");
      return template_tile;
    end
    for (int word = 0; word < TILE_WORDS; word++) begin
      tile_mem[tile*TILE_WORDS+word] = tile_mem[template_tile*TILE_WORDS+word];
    end
    tile_mem[tile*TILE_WORDS+0] = 32'(seed);
    tile_mem[tile*TILE_WORDS+1] = 32'd0;
    tile_mem[tile*TILE_WORDS+2] = 32'hFF;
    tile_mem[tile*TILE_WORDS+4] = 32'(repeats);
    tile_mem[tile*TILE_WORDS+6] = 32'(framing);
    tile_mem[tile*TILE_WORDS+7] = 32'(n);
    good_index[tile] = -1;
    tile_count = tile_count + 1;
    return tile;
  endfunction

  // photon counts
  function automatic logic [7:0] photon_count(int tile, int repeat_index, int pixel, int element);
    logic [31:0] key;
    logic [31:0] x;
    logic [31:0] count;
    logic [31:0] kind;
    logic [31:0] value;
    key = (32'(repeat_index) << 15) | (32'(pixel) << 5) | 32'(element);
    x = tile_mem[tile*TILE_WORDS] ^ (key * 32'h9E37_79B1);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    kind = tile_mem[tile*TILE_WORDS+1];
    value = tile_mem[tile*TILE_WORDS+2];
    if (kind == 0) begin
      count = x & value;
    end else if (kind == 3) begin
      count = (x & value) >> (2 * (element >> 3));
    end else begin
      count = (32'(pixel) == tile_mem[tile*TILE_WORDS+3]) ? value : 32'd0;
      if (kind == 2) begin
        count = count + (x & 32'd1);
      end
      if (count > 255) begin
        count = 255;
      end
    end
    return count[7:0];
  endfunction

  function automatic logic [127:0] tile_beat(int tile, int beat);
    logic [127:0] data;
    int repeat_index;
    int pixel;
    int half;
    repeat_index = beat / 2048;
    pixel = (beat % 2048) / 2;
    half = beat % 2;
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = photon_count(tile, repeat_index, pixel, 16 * half + i);
    end
    return data;
  endfunction

  // reset state shared by the drivers
  int ctrl_epoch = 0;
  int core_epoch = 0;
  int axi_allowed_cycle = 0;
  int stream_allowed_cycle = 0;
  bit axi_hold = 1'b1;
  bit stream_hold = 1'b1;
  bit reset_pending = 1'b0;
  int quiet_from = 0;
  int quiet_to = -1;
  bit quiet_core = 1'b0;
  bit quiet_reported = 1'b0;
  int core_quiet_to = -1;
  int resets_applied = 0;
  string reset_label = "";

  // AXI4-Lite master
  logic [11:0] axi_awaddr = '0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_awvalid = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b1;
  bit axi_busy = 1'b0;
  bit axi_random_ready = 1'b0;
  bit pre_edge_seen = 1'b0;
  // realtime, since $time rounds to the time unit, which may exceed the clock period
  realtime pre_edge_time = 0;
  int access_count = 0;
  int access_start_cycle = 0;

  assign s_axil_awaddr = axi_awaddr;
  assign s_axil_wdata = axi_wdata;
  assign s_axil_wstrb = axi_wstrb;
  assign s_axil_araddr = axi_araddr;
  assign s_axil_awvalid = axi_awvalid & ~axi_hold;
  assign s_axil_wvalid = axi_wvalid & ~axi_hold;
  assign s_axil_arvalid = axi_arvalid & ~axi_hold;
  assign s_axil_bready = axi_bready & ~axi_hold;
  assign s_axil_rready = axi_rready & ~axi_hold;

  // The falling clk edge in a cycle with ctrl_phase high comes half a cycle
  // before a clk_ctrl edge: AXI4-Lite inputs are driven and outputs sampled there.
  task automatic wait_pre_edge();
    @(negedge clk);
    while (ctrl_phase !== 1'b1) begin
      @(negedge clk);
    end
    pre_edge_seen = 1'b1;
    pre_edge_time = $realtime;
  endtask

  function automatic bit axi_may_start();
    return core_rst_n === 1'b1 && ctrl_rst_n === 1'b1 && !axi_hold && cycle >= axi_allowed_cycle;
  endfunction

  // A request made before a reset that has not started when the reset
  // begins is dropped, as the master itself is reset.
  task automatic axi_begin(output bit started);
    if (!(pre_edge_seen && pre_edge_time == $realtime) || !axi_may_start()) begin
      do begin
        wait_pre_edge();
      end while (!axi_may_start());
    end
    started = ctrl_epoch == request_epoch;
    if (started) begin
      access_count = access_count + 1;
      access_start_cycle = cycle;
    end
  endtask

  task automatic axi_end();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
  endtask

  // control cycles by which AW trails W in a write (negative: W trails AW)
  int axi_address_lag = 0;

  task automatic engine_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              output logic [1:0] response, output bit completed);
    int epoch;
    int edges;
    bit address_taken;
    bit data_taken;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit response_waiting;
    logic [1:0] response_held;
    bit started;
    completed = 1'b0;
    response = 2'b11;
    axi_begin(started);
    if (!started) begin
      return;
    end
    epoch = ctrl_epoch;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobes;
    axi_awvalid = axi_address_lag <= 0;
    axi_wvalid = axi_address_lag >= 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_waiting = 1'b0;
    response_held = 2'b00;
    completed = 1'b0;
    response = 2'b11;
    edges = 0;
    forever begin
      axi_bready = axi_random_ready ? random32() % 3 != 0 : 1'b1;
      address_fire = axi_awvalid && s_axil_awready === 1'b1;
      data_fire = axi_wvalid && s_axil_wready === 1'b1;
      response_fire = axi_bready && s_axil_bvalid === 1'b1;
      if (s_axil_bvalid === 1'b1 && !(address_taken && data_taken)) begin
        fail($sformatf("write response to 0x%03h before its address and data were taken", address));
      end
      if (response_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== response_held)) begin
        fail("write response changed while bready was low");
      end
      response_waiting = s_axil_bvalid === 1'b1 && !axi_bready;
      response_held = s_axil_bresp;
      if (response_fire) begin
        response = s_axil_bresp;
      end
      wait_pre_edge();
      if (ctrl_epoch != epoch) begin
        break;
      end
      if (address_fire) begin
        axi_awvalid = 1'b0;
        address_taken = 1'b1;
      end
      if (data_fire) begin
        axi_wvalid = 1'b0;
        data_taken = 1'b1;
      end
      if (response_fire) begin
        completed = 1'b1;
        break;
      end
      edges = edges + 1;
      if (!address_taken && !axi_awvalid && edges >= axi_address_lag) begin
        axi_awvalid = 1'b1;
      end
      if (!data_taken && !axi_wvalid && edges >= -axi_address_lag) begin
        axi_wvalid = 1'b1;
      end
      if (edges > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("write to 0x%03h not completed after %0d control cycles", address, edges));
        break;
      end
    end
    axi_end();
  endtask

  task automatic engine_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit completed);
    int epoch;
    int edges;
    bit address_taken;
    bit address_fire;
    bit data_fire;
    bit data_waiting;
    logic [33:0] data_held;
    bit started;
    completed = 1'b0;
    response = 2'b11;
    data = '0;
    axi_begin(started);
    if (!started) begin
      return;
    end
    epoch = ctrl_epoch;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    address_taken = 1'b0;
    data_waiting = 1'b0;
    data_held = '0;
    completed = 1'b0;
    response = 2'b11;
    data = '0;
    edges = 0;
    forever begin
      axi_rready = axi_random_ready ? random32() % 3 != 0 : 1'b1;
      address_fire = axi_arvalid && s_axil_arready === 1'b1;
      data_fire = axi_rready && s_axil_rvalid === 1'b1;
      if (s_axil_rvalid === 1'b1 && !address_taken) begin
        fail($sformatf("read data for 0x%03h before its address was taken", address));
      end
      if (data_waiting && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== data_held)) begin
        fail("read data changed while rready was low");
      end
      data_waiting = s_axil_rvalid === 1'b1 && !axi_rready;
      data_held = {s_axil_rresp, s_axil_rdata};
      if (data_fire) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      wait_pre_edge();
      if (ctrl_epoch != epoch) begin
        break;
      end
      if (address_fire) begin
        axi_arvalid = 1'b0;
        address_taken = 1'b1;
      end
      if (data_fire) begin
        completed = 1'b1;
        break;
      end
      edges = edges + 1;
      if (edges > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("read of 0x%03h not completed after %0d control cycles", address, edges));
        break;
      end
    end
    axi_end();
  endtask

  // A write and a read of one address, each started after its own delay in
  // control cycles. The edge numbers tell when each was taken.
  task automatic engine_write_read(input logic [11:0] address, input logic [31:0] data,
                                   input int write_delay, input int read_delay,
                                   output logic [31:0] read_data, output int write_edge, output int read_edge,
                                   output bit completed);
    int epoch;
    int edge_index;
    int address_edge;
    int data_edge;
    bit address_fire;
    bit data_fire;
    bit read_address_fire;
    bit write_done;
    bit read_done;
    bit started;
    completed = 1'b0;
    read_data = '0;
    write_edge = -1;
    read_edge = -1;
    axi_begin(started);
    if (!started) begin
      return;
    end
    epoch = ctrl_epoch;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    edge_index = 0;
    address_edge = -1;
    data_edge = -1;
    read_edge = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    completed = 1'b0;
    read_data = '0;
    forever begin
      if (edge_index == write_delay) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end
      if (edge_index == read_delay) begin
        axi_arvalid = 1'b1;
      end
      address_fire = axi_awvalid && s_axil_awready === 1'b1;
      data_fire = axi_wvalid && s_axil_wready === 1'b1;
      read_address_fire = axi_arvalid && s_axil_arready === 1'b1;
      if (s_axil_bvalid === 1'b1) begin
        write_done = 1'b1;
      end
      if (s_axil_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_data = s_axil_rdata;
      end
      wait_pre_edge();
      if (ctrl_epoch != epoch) begin
        break;
      end
      if (address_fire) begin
        axi_awvalid = 1'b0;
        address_edge = edge_index;
      end
      if (data_fire) begin
        axi_wvalid = 1'b0;
        data_edge = edge_index;
      end
      if (read_address_fire) begin
        axi_arvalid = 1'b0;
        read_edge = edge_index;
      end
      if (write_done && read_done) begin
        completed = 1'b1;
        break;
      end
      edge_index = edge_index + 1;
      if (edge_index > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("write and read of 0x%03h not completed", address));
        break;
      end
    end
    write_edge = address_edge > data_edge ? address_edge : data_edge;
    axi_end();
  endtask

  // Transfers are served one at a time by a single process, so that the
  // handshake code exists once however many places ask for a transfer.
  event axi_request_event;
  event axi_served_event;
  int request_kind = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobes = '0;
  int request_write_delay = 0;
  int request_read_delay = 0;
  logic [1:0] result_response = '0;
  logic [31:0] result_data = '0;
  bit result_completed = 1'b0;
  int result_write_edge = 0;
  int result_read_edge = 0;
  int request_epoch = 0;
  bit last_abandoned = 1'b0;
  bit trace_axi = 1'b0;

  initial begin : axi_engine
    forever begin
      @(axi_request_event);
      if (request_kind == 1) begin
        engine_write(request_address, request_data, request_strobes, result_response, result_completed);
      end else if (request_kind == 2) begin
        engine_read(request_address, result_data, result_response, result_completed);
      end else begin
        engine_write_read(request_address, request_data, request_write_delay, request_read_delay, result_data,
                          result_write_edge, result_read_edge, result_completed);
      end
      if (trace_axi) begin
        info($sformatf("axi %s 0x%03h data 0x%08h strobes %b: completed %0d response %0d, started at cycle %0d",
                       request_kind == 1 ? "write" : request_kind == 2 ? "read" : "write+read", request_address,
                       request_kind == 2 ? result_data : request_data, request_strobes, result_completed,
                       result_response, access_start_cycle));
      end
      -> axi_served_event;
    end
  end

  task automatic axi_submit(input int kind, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobes);
    int epoch;
    epoch = ctrl_epoch;
    while (axi_busy) begin
      @(negedge clk);
    end
    axi_busy = 1'b1;
    request_epoch = epoch;
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    -> axi_request_event;
    @(axi_served_event);
    last_abandoned = !result_completed && ctrl_epoch != epoch;
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit completed);
    axi_submit(1, address, data, strobes);
    response = result_response;
    completed = result_completed;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    axi_submit(2, address, 32'h0, 4'h0);
    data = result_data;
    response = result_response;
    completed = result_completed;
  endtask

  task automatic axi_write_read(input logic [11:0] address, input logic [31:0] data,
                                input int write_delay, input int read_delay,
                                output logic [31:0] read_data, output int write_edge, output int read_edge,
                                output bit completed);
    request_write_delay = write_delay;
    request_read_delay = read_delay;
    axi_submit(3, address, data, 4'hF);
    read_data = result_data;
    write_edge = result_write_edge;
    read_edge = result_read_edge;
    completed = result_completed;
  endtask

  // register values as the bench last wrote them
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_param = '0;
  logic [31:0] shadow_wt [0:3];
  logic [15:0] shadow_shift [0:31];

  function automatic void shadow_reset();
    shadow_ctrl = '0;
    shadow_param = '0;
    foreach (shadow_wt[k]) begin
      shadow_wt[k] = '0;
    end
    foreach (shadow_shift[e]) begin
      shadow_shift[e] = '0;
    end
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
    return (old_value & ~strobe_mask(strobes)) | (data & strobe_mask(strobes));
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [11:0] word;
    int index;
    word = {address[11:2], 2'b00};
    index = int'(word[6:2]);
    if (word == REG_CTRL) begin
      shadow_ctrl = merge(shadow_ctrl, data, strobes) & 32'h1;
    end else if (word == REG_PARAM) begin
      shadow_param = merge(shadow_param, data, strobes) & 32'h707;
    end else if (word >= REG_WT_DATA && word < REG_WT_COMMIT) begin
      shadow_wt[index%4] = merge(shadow_wt[index%4], data, strobes);
    end else if (word >= REG_SHIFT && word < REG_SHIFT + 12'h080) begin
      shadow_shift[index] = 16'(merge({16'd0, shadow_shift[index]}, data, strobes));
    end
  endfunction

  // value that a read must return, from the shadows, for the read-write registers
  function automatic logic [31:0] shadow_value(logic [11:0] address);
    logic [11:0] word;
    int index;
    word = {address[11:2], 2'b00};
    index = int'(word[6:2]);
    if (word == REG_ID) return ID_VALUE;
    if (word == REG_CTRL) return shadow_ctrl;
    if (word == REG_PARAM) return shadow_param;
    if (word >= REG_WT_DATA && word < REG_WT_COMMIT) return shadow_wt[index%4];
    if (word >= REG_SHIFT && word < REG_SHIFT + 12'h080) return {16'd0, shadow_shift[index]};
    return '0;
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, output bit completed);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response, completed);
    if (completed) begin
      if (response !== RESP_OKAY) begin
        fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
      end
      shadow_write(address, data, 4'hF);
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output bit completed);
    logic [1:0] response;
    axi_read(address, data, response, completed);
    if (completed && response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit completed;
    read_reg(address, data, completed);
    if (!completed) begin
      if (!last_abandoned) begin
        fail($sformatf("read of %s (0x%03h) not completed", what, address));
      end
    end else if (data !== value) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, value));
    end
  endtask

  // The expected value is taken when the read has been answered, since other
  // processes may write the register while this one waits for the bus.
  task automatic expect_shadow(input logic [11:0] address, input string what);
    logic [31:0] data;
    bit completed;
    read_reg(address, data, completed);
    if (completed && data !== shadow_value(address)) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, shadow_value(address)));
    end
  endtask

  task automatic expect_reset_values(input bit core_counters, input string when);
    expect_reg(REG_ID, ID_VALUE, {"ID ", when});
    expect_reg(REG_CTRL, 32'h0, {"CTRL ", when});
    expect_reg(REG_PARAM, 32'h0, {"PARAM ", when});
    for (int k = 0; k < 4; k++) begin
      expect_reg(REG_WT_DATA + 12'(4 * k), 32'h0, $sformatf("WT_DATA%0d %s", k, when));
    end
    expect_reg(REG_WT_COMMIT, 32'h0, {"WT_COMMIT ", when});
    for (int e = 0; e < 32; e++) begin
      expect_reg(REG_SHIFT + 12'(4 * e), 32'h0, $sformatf("SHIFT%0d %s", e, when));
    end
    if (core_counters) begin
      expect_reg(REG_STATUS, 32'h0, {"STATUS ", when});
      expect_reg(REG_DROPPED, 32'h0, {"DROPPED ", when});
      expect_reg(REG_TILES, 32'h0, {"TILES ", when});
    end
  endtask

  // weights
  task automatic commit_weight(input int lane, input int radial, input logic [127:0] word,
                               output logic [1:0] response, output bit completed);
    bit done;
    completed = 1'b0;
    response = 2'b11;
    for (int k = 0; k < 4; k++) begin
      if (shadow_wt[k] !== word[32*k +: 32]) begin
        write_reg(REG_WT_DATA + 12'(4 * k), word[32*k +: 32], done);
        if (!done) begin
          return;
        end
      end
    end
    axi_write(REG_WT_COMMIT, {22'd0, 2'(lane), 8'(radial)}, 4'hF, response, completed);
  endtask

  task automatic load_weights();
    logic [1:0] response;
    bit done;
    int words;
    int start;
    words = 0;
    start = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      for (int radial = 0; radial < 256; radial++) begin
        if (radial_used[radial]) begin
          commit_weight(lane, radial, weight_mem[lane*256+radial], response, done);
          if (!done || response !== RESP_OKAY) begin
            fail($sformatf("weight commit of lane %0d word %0d while idle: completed %0d, response %0d",
                           lane, radial, done, response));
          end
          words = words + 1;
        end
      end
    end
    info($sformatf("%0d weight words loaded in %0d cycles", words, cycle - start));
  endtask

  // tile parameters
  int programmed_tile = -1;
  int programmed_epoch = -1;
  int programmed_cycle = 0;

  function automatic logic [31:0] param_value(int tile);
    return {21'd0, 3'(tile_repeats(tile) - 1), 5'd0, 3'(field(tile, 5))};
  endfunction

  task automatic program_tile(input int tile, input bit enable);
    bit done;
    int epoch;
    epoch = ctrl_epoch;
    programmed_tile = -1;
    if (shadow_param !== param_value(tile)) begin
      write_reg(REG_PARAM, param_value(tile), done);
    end
    for (int e = 0; e < 32 && epoch == ctrl_epoch; e++) begin
      if (shadow_shift[e] !== 16'(field(tile, 8 + e))) begin
        write_reg(REG_SHIFT + 12'(4 * e), 32'(field(tile, 8 + e)) & 32'hFFFF, done);
      end
    end
    if (enable && shadow_ctrl !== 32'h1 && epoch == ctrl_epoch) begin
      write_reg(REG_CTRL, 32'h1, done);
    end
    if (epoch == ctrl_epoch) begin
      programmed_tile = tile;
      programmed_epoch = epoch;
      programmed_cycle = cycle;
    end
  endtask

  task automatic ensure_programmed(input int tile);
    while (programmed_tile != tile || programmed_epoch != ctrl_epoch || shadow_ctrl !== 32'h1) begin
      program_tile(tile, 1'b1);
    end
    while (cycle < programmed_cycle + REGISTER_SETTLE) begin
      @(negedge clk);
    end
  endtask

  // Random values in PARAM and every shift vector while a tile is under way:
  // the tile must keep the values captured at its first beat.
  task automatic scramble_registers();
    bit done;
    int epoch;
    epoch = ctrl_epoch;
    programmed_tile = -1;
    write_reg(REG_PARAM, random32() & 32'h707, done);
    for (int e = 0; e < 32 && epoch == ctrl_epoch; e++) begin
      write_reg(REG_SHIFT + 12'(4 * e), random32() & 32'hFFFF, done);
    end
  endtask

  // input stream source
  logic [127:0] stream_data = '0;
  logic stream_valid = 1'b0;
  logic stream_last = 1'b0;
  logic stream_user = 1'b0;
  int gap_percent = 0;
  int beats_taken = 0;
  int stall_cycles = 0;
  bit count_stalls = 1'b0;
  bit first_pending = 1'b0;
  bit stream_cancel = 1'b0;
  int last_first_cycle = -100000;
  int first_present_cycle = -1;
  int tiles_started = 0;
  int tile_end_cycles[$];
  int drops_expected = 0;
  int exp_queue[$];

  assign s_axis_tdata = stream_data;
  assign s_axis_tlast = stream_last;
  assign s_axis_tuser = stream_user;
  assign s_axis_tvalid = stream_valid & ~stream_hold;

  // A beat is offered at a falling edge and taken at the next rising edge
  // when s_axis_tready is high. A core reset abandons it.
  task automatic put_beat(input logic [127:0] data, input bit user, input bit last, output bit taken);
    int epoch;
    int waited;
    bit fire;
    epoch = core_epoch;
    taken = 1'b0;
    while (stream_hold || cycle < stream_allowed_cycle
           || (gap_percent > 0 && random_range(0, 99) < gap_percent)) begin
      stream_valid = 1'b0;
      @(negedge clk);
      if (core_epoch != epoch) begin
        return;
      end
    end
    stream_data = data;
    stream_user = user;
    stream_last = last;
    stream_valid = 1'b1;
    if (first_present_cycle < 0) begin
      first_present_cycle = cycle;
    end
    waited = 0;
    forever begin
      fire = s_axis_tready === 1'b1 && !stream_hold;
      if (!fire && count_stalls) begin
        stall_cycles = stall_cycles + 1;
      end
      @(negedge clk);
      if (core_epoch != epoch) begin
        stream_valid = 1'b0;
        return;
      end
      if (fire) begin
        beats_taken = beats_taken + 1;
        stream_valid = 1'b0;
        taken = 1'b1;
        return;
      end
      waited = waited + 1;
      if (waited == BEAT_TIMEOUT) begin
        fail($sformatf("input beat not taken for %0d cycles", waited));
      end
    end
  endtask

  function automatic void count_drop();
    if (drops_expected < 16'hFFFF) begin
      drops_expected = drops_expected + 1;
    end
  endfunction

  // Sends a tile with its framing code. Bad tiles that end early or without
  // TLAST are followed by a few loose beats, which the receiver must discard.
  task automatic send_tile(input int tile, input bit expect_output, output bit completed);
    int repeats;
    int framing;
    int n;
    int total;
    int final_beat;
    bit taken;
    repeats = tile_repeats(tile);
    framing = tile_framing(tile);
    n = field(tile, 7);
    total = 2048 * repeats;
    final_beat = framing == 1 ? n : framing == 3 ? n - 1 : total - 1;
    completed = 1'b0;
    while (reset_pending) begin
      @(negedge clk);
    end
    if (stream_cancel) begin
      return;
    end
    for (int beat = 0; beat <= final_beat; beat++) begin
      if (beat == 0) begin
        first_pending = 1'b1;
      end
      put_beat(tile_beat(tile, beat), beat == 0, (framing == 0 && beat == total - 1) || (framing == 1 && beat == n),
               taken);
      if (beat == 0) begin
        first_pending = 1'b0;
        if (taken) begin
          last_first_cycle = cycle;
          tiles_started = tiles_started + 1;
        end
      end
      if (!taken) begin
        return;
      end
    end
    if (framing == 0) begin
      tile_end_cycles.push_back(cycle);
      if (expect_output) begin
        exp_queue.push_back(good_index[tile]);
      end
    end else begin
      count_drop();
    end
    if (framing == 1 || framing == 2) begin
      for (int loose = 0; loose < 3; loose++) begin
        put_beat(random128(), 1'b0, loose == 1, taken);
        if (!taken) begin
          return;
        end
      end
    end
    completed = 1'b1;
  endtask

  // Tiles back to back. The registers of the next tile are written while the
  // current one streams, after its first beat has been taken.
  task automatic stream_tiles_body(input int tiles[$], input bit scramble);
    int count;
    count = tiles.size();
    for (int i = 0; i < count; i++) begin
      bit sent;
      bit sending_done;
      int started_before;
      sent = 1'b0;
      sending_done = 1'b0;
      ensure_programmed(tiles[i]);
      started_before = tiles_started;
      fork
        begin
          send_tile(tiles[i], 1'b1, sent);
          sending_done = 1'b1;
        end
        begin
          while (tiles_started == started_before && !sending_done) begin
            @(negedge clk);
          end
          if (tiles_started != started_before) begin
            repeat (FIRST_BEAT_GUARD) @(negedge clk);
            if (scramble) begin
              scramble_registers();
            end
            if (i + 1 < count) begin
              program_tile(tiles[i+1], 1'b1);
            end
          end
        end
      join
      if (!sent) begin
        return;
      end
    end
  endtask

  event stream_request_event;
  event stream_served_event;
  int stream_request_tiles[$];
  bit stream_request_scramble = 1'b0;

  initial begin : stream_engine
    forever begin
      @(stream_request_event);
      stream_tiles_body(stream_request_tiles, stream_request_scramble);
      -> stream_served_event;
    end
  end

  task automatic stream_tiles(input int tiles[$], input bit scramble);
    stream_request_tiles = tiles;
    stream_request_scramble = scramble;
    -> stream_request_event;
    @(stream_served_event);
  endtask

  // output stream monitor
  int m_mode = 0;
  int m_percent = 50;
  int m_max_run = 32;
  int m_long_percent = 0;
  int m_long_run = 0;
  int m_run_left = 0;
  bit m_state = 1'b1;
  bit m_alternate = 1'b0;
  int m_low_cycles = 0;
  // mode 4: ready until a beat with TLAST is on m_axis, then low for
  // m_long_run cycles once, then ready again
  int m_stall_left = 0;
  bit m_stall_done = 1'b0;
  int m_stall_start = -1;
  int m_stall_end = -1;
  int out_beat = 0;
  int out_tile = -1;
  int out_tiles = 0;
  int out_last_cycle = 0;
  int out_beats_total = 0;
  logic [6:0] out_exponent = '0;
  int out_mismatches = 0;
  int first_out_cycles[$];
  real first_out_ns[$];
  bit hold_pending = 1'b0;
  logic [72:0] hold_payload = '0;
  // A netlist run starts from any state, so m_axis is judged only once the
  // first core reset has ended.
  bit outputs_judged = 1'b0;

  function automatic void flush_outputs();
    exp_queue.delete();
    out_beat = 0;
    out_tile = -1;
    out_tiles = 0;
    out_mismatches = 0;
    drops_expected = 0;
    hold_pending = 1'b0;
  endfunction

  function automatic void take_output_beat();
    logic [71:0] expected;
    logic [71:0] actual;
    actual = {m_axis_tuser, m_axis_tdata};
    if (out_beat == 0) begin
      if (m_axis_tuser[0] !== 1'b1) begin
        fail("m_axis beat 0 of a tile without tuser[0]");
      end
      if (exp_queue.size() == 0) begin
        fail("m_axis sends a tile that no good input tile accounts for");
        out_tile = -1;
      end else begin
        out_tile = exp_queue.pop_front();
      end
      out_exponent = m_axis_tuser[7:1];
      out_mismatches = 0;
      first_out_cycles.push_back(cycle + 1);
      first_out_ns.push_back($realtime / 1ns);
    end else begin
      if (m_axis_tuser[0] !== 1'b0) begin
        fail($sformatf("m_axis tuser[0] on beat %0d of a tile", out_beat));
      end
      if (m_axis_tuser[7:1] !== out_exponent) begin
        fail($sformatf("tile exponent changes on beat %0d: %0d after %0d", out_beat, $signed(m_axis_tuser[7:1]),
                       $signed(out_exponent)));
      end
    end
    if (m_axis_tlast !== (out_beat == OUT_BEATS - 1)) begin
      fail($sformatf("m_axis tlast is %b on beat %0d", m_axis_tlast, out_beat));
    end
    if (out_tile >= 0) begin
      expected = expect_mem[out_tile*OUT_BEATS+out_beat];
      if (actual !== expected) begin
        out_mismatches = out_mismatches + 1;
        if (out_mismatches <= 3) begin
          info($sformatf("tile %0d beat %0d: got tuser %02h tdata %016h, expected tuser %02h tdata %016h",
                         out_tile, out_beat, actual[71:64], actual[63:0], expected[71:64], expected[63:0]));
        end
      end
    end
    out_beats_total = out_beats_total + 1;
    out_last_cycle = cycle;
    out_beat = out_beat + 1;
    if (out_beat == OUT_BEATS) begin
      if (out_mismatches != 0) begin
        fail($sformatf("output tile %0d differs from the model in %0d of 256 beats", out_tile, out_mismatches));
      end
      out_beat = 0;
      out_tiles = out_tiles + 1;
    end
  endfunction

  always @(negedge clk) begin
    logic ready;
    case (m_mode)
      0: ready = 1'b1;
      1: begin
        if (m_run_left <= 0) begin
          m_state = random_range(0, 99) < m_percent;
          m_run_left = random_range(0, 99) < m_long_percent ? m_long_run : random_range(1, m_max_run);
        end
        m_run_left = m_run_left - 1;
        ready = m_state;
      end
      2: ready = 1'b0;
      4: begin
        if (m_stall_left > 0) begin
          m_stall_left = m_stall_left - 1;
          ready = 1'b0;
          if (m_stall_left == 0) begin
            m_stall_end = cycle;
          end
        end else if (!m_stall_done && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
          m_stall_done = 1'b1;
          m_stall_start = cycle;
          m_stall_left = m_long_run - 1;
          ready = 1'b0;
        end else begin
          ready = 1'b1;
        end
      end
      default: begin
        m_alternate = !m_alternate;
        ready = m_alternate;
      end
    endcase
    m_axis_tready = ready;
    if (!ready) begin
      m_low_cycles = m_low_cycles + 1;
    end

    if (hold_pending && cycle > core_quiet_to && core_rst_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== hold_payload) begin
        fail("m_axis withdrew or changed a beat while tready was low");
      end
    end
    hold_pending = outputs_judged && m_axis_tvalid === 1'b1 && !ready;
    hold_payload = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (outputs_judged && m_axis_tvalid === 1'b1 && ready) begin
      take_output_beat();
    end
  end

  // ports that must be quiet in and after a reset
  int quiet_last_active = 0;

  always @(negedge clk) begin
    if (cycle >= quiet_from - 8 && cycle <= quiet_to) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0
          || (quiet_core && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))) begin
        quiet_last_active = cycle;
      end
      if (cycle == quiet_to && quiet_reported) begin
        info($sformatf("ports last active in cycle %0d of %s", quiet_last_active - quiet_from + 8, reset_label));
      end
    end
    if (cycle >= quiet_from && cycle <= quiet_to && !quiet_reported) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite ready or valid high %0d cycles after %s began (awready %b wready %b bvalid %b arready %b rvalid %b)",
                       cycle - quiet_from + 8, reset_label, s_axil_awready, s_axil_wready, s_axil_bvalid,
                       s_axil_arready, s_axil_rvalid));
        quiet_reported = 1'b1;
      end
      if (quiet_core && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail($sformatf("s_axis_tready %b or m_axis_tvalid %b high %0d cycles after %s began",
                       s_axis_tready, m_axis_tvalid, cycle - quiet_from + 8, reset_label));
        quiet_reported = 1'b1;
      end
    end
  end

  // Resets are applied at a falling edge and held for length rising edges.
  // Ports must be quiet from the eighth cycle of the reset until 8 (core) or
  // 4 (control) cycles after the release, and the bench starts its first
  // access and beat in the cycle after that.
  task automatic apply_reset(input bit core, input bit control, input int length);
    int start;
    if (core) begin
      core_rst_n = 1'b0;
      core_epoch = core_epoch + 1;
      stream_hold = 1'b1;
    end
    if (control) begin
      ctrl_rst_n = 1'b0;
    end
    ctrl_epoch = ctrl_epoch + 1;
    axi_hold = 1'b1;
    start = cycle;
    reset_label = core && control ? "core and control" : core ? "core" : "control";
    reset_label = $sformatf("the %s reset of %0d cycles at cycle %0d", reset_label, length, start);
    quiet_from = start + 8;
    quiet_to = 32'h7FFF_FFFF;
    quiet_core = core;
    quiet_reported = 1'b0;
    if (core) begin
      core_quiet_to = 32'h7FFF_FFFF;
    end
    shadow_reset();
    programmed_tile = -1;
    for (int i = 1; i <= length; i++) begin
      @(negedge clk);
      if (core && i == 8) begin
        flush_outputs();
      end
    end
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    if (core) begin
      outputs_judged = 1'b1;
    end
    quiet_to = cycle + (core ? 8 : 4);
    axi_allowed_cycle = quiet_to + 1;
    if (core) begin
      core_quiet_to = quiet_to;
      stream_allowed_cycle = quiet_to + 1;
    end
    axi_hold = 1'b0;
    stream_hold = 1'b0;
    resets_applied = resets_applied + 1;
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_outputs(input string what);
    int start;
    start = cycle;
    while ((exp_queue.size() > 0 || out_beat != 0)
           && cycle - (out_last_cycle > start ? out_last_cycle : start) < OUTPUT_SILENCE_LIMIT) begin
      @(negedge clk);
    end
    if (exp_queue.size() > 0 || out_beat != 0) begin
      fail($sformatf("%0d tile(s) missing on m_axis (%s), %0d beats into the current one", exp_queue.size(), what,
                     out_beat));
      exp_queue.delete();
      out_beat = 0;
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    bit done;
    int start;
    start = cycle;
    status = STATUS_BUSY;
    while (cycle - start < 8192) begin
      read_reg(REG_STATUS, status, done);
      if (done && status == 32'h0) begin
        break;
      end
      wait_cycles(64);
    end
    if (status !== 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h and not 0 when idle (%s)", status, what));
    end
  endtask

  // End of a run: every tile out, the engine idle, the counters right and no
  // further tile on m_axis.
  task automatic final_checks(input bit drops_known);
    wait_outputs("end of run");
    wait_idle("end of run");
    expect_reg(REG_TILES, 32'(out_tiles & 16'hFFFF), "TILES at the end");
    if (drops_known) begin
      expect_reg(REG_DROPPED, 32'(drops_expected), "DROPPED at the end");
    end
    wait_cycles(1024);
    if (out_beat != 0 || exp_queue.size() != 0) begin
      fail("output activity after the end of the run");
    end
    checked($sformatf("%0d output tiles compared beat by beat with the model, framing and exponent of every beat",
                      out_tiles));
    checked("STATUS 0 when idle, TILES and DROPPED agree with the bench");
  endtask

  task automatic start_run(input string cases, input bit weights);
    load_cases(cases);
    apply_reset(1'b1, 1'b1, 16);
    phase_watch = 1'b1;
    phase_watch_from = cycle + 8;
    expect_reg(REG_ID, ID_VALUE, "ID after reset");
    if (weights) begin
      load_weights();
    end
  endtask

  task automatic require_tiles(input int count);
    if (case_tiles < count) begin
      fail($sformatf("the run needs %0d case tiles, the set has %0d", count, case_tiles));
      finish_run();
    end
  endtask

  // runs

  task automatic run_workload();
    int tiles[$];
    int tile_cycles;
    start_run("workload", 1'b1);
    require_tiles(4);
    for (int t = 0; t < 4; t++) begin
      tiles.push_back(t);
      if (tile_repeats(t) != 8) begin
        fail($sformatf("workload tile %0d has REPEATS %0d, not 8", t, tile_repeats(t)));
      end
    end
    stall_cycles = 0;
    count_stalls = 1'b1;
    stream_tiles(tiles, 1'b0);
    count_stalls = 1'b0;
    final_checks(1'b1);

    tile_cycles = 0;
    for (int i = 1; i < first_out_cycles.size(); i++) begin
      int gap;
      gap = first_out_cycles[i] - first_out_cycles[i-1];
      info($sformatf("tiles %0d and %0d: first output beats %0d cycles apart", i - 1, i, gap));
      if (gap > tile_cycles) begin
        tile_cycles = gap;
      end
    end
    if (first_out_cycles.size() != 4) begin
      fail($sformatf("%0d tiles came out, 4 expected", first_out_cycles.size()));
    end
    $display("FIGURE tile_cycles %0d", tile_cycles);
    if (first_out_ns.size() == 4) begin
      $display("FIGURE steady_from_ns %0d", longint'(first_out_ns[0]));
      $display("FIGURE steady_to_ns %0d", longint'(first_out_ns[3]));
    end
    if (tile_cycles > PERIOD_CYCLES) begin
      fail($sformatf("tile_cycles %0d exceeds %0d", tile_cycles, PERIOD_CYCLES));
    end
    if (stall_cycles != 0) begin
      fail($sformatf("s_axis_tready was low for %0d cycles of the back-to-back input at eight repeats",
                     stall_cycles));
    end
    checked($sformatf("four tiles at REPEATS 8 back to back, tile_cycles %0d (at most %0d)", tile_cycles,
                      PERIOD_CYCLES));
    checked("s_axis_tready high in every cycle of the 65,536 input beats");
  endtask

  task automatic run_single();
    int tiles[$];
    start_run("single", 1'b1);
    for (int t = 0; t < case_tiles; t++) begin
      tiles.push_back(t);
    end
    stream_tiles(tiles, 1'b0);
    final_checks(1'b1);
    checked($sformatf("%0d tiles at REPEATS 1 back to back, GAIN 0 to 7", case_tiles));
  endtask

  // The full-scale spot tile goes alone, with the engine drained before and after.
  task automatic run_sparse();
    int group[$];
    start_run("sparse", 1'b1);
    for (int t = 0; t < case_tiles; t++) begin
      if (field(t, 1) == 1 && field(t, 2) == 255) begin
        stream_tiles(group, 1'b0);
        group.delete();
        wait_outputs("before the full-scale tile");
        group.push_back(t);
        stream_tiles(group, 1'b0);
        group.delete();
        wait_outputs("full-scale tile");
        checked($sformatf("full-scale spot tile %0d alone", t));
      end else begin
        group.push_back(t);
      end
    end
    stream_tiles(group, 1'b0);
    final_checks(1'b1);
    checked($sformatf("%0d sparse tiles at GAIN 7 exact to the bit", case_tiles));
  endtask

  task automatic run_params();
    int tiles[$];
    start_run("params", 1'b1);
    for (int t = 0; t < case_tiles; t++) begin
      tiles.push_back(t);
    end
    stream_tiles(tiles, 1'b1);
    final_checks(1'b1);
    checked("PARAM and all 32 shift vectors rewritten with random values during every tile, then set for the next");
    checked("tiles waiting for a free period keep the values captured at their first beat");
  endtask

  // Tile 2 is timed so that its last beat arrives during the drain that
  // follows tile 1.
  task automatic run_drain();
    int tiles[$];
    int first_end;
    int target;
    start_run("reset", 1'b1);
    require_tiles(3);
    tiles = '{0, 1};
    stream_tiles(tiles, 1'b0);
    first_end = tile_end_cycles[0];
    target = first_end + 2 * PERIOD_CYCLES + 1000 - 2 * TILE_PIXELS * tile_repeats(2);
    ensure_programmed(2);
    while (cycle < target) begin
      @(negedge clk);
    end
    tiles = '{2};
    fork
      stream_tiles(tiles, 1'b0);
      begin
        logic [31:0] status;
        bit done;
        while (tile_end_cycles.size() < 3) begin
          @(negedge clk);
        end
        read_reg(REG_STATUS, status, done);
        if (out_tiles != 1 || out_beat != 0 || (status & STATUS_PERIOD) == 0) begin
          fail($sformatf("tile 2 did not arrive during the drain: %0d tiles out, STATUS 0x%08h", out_tiles, status));
        end
      end
    join
    info($sformatf("tile 2 ended %0d cycles after tile 0", tile_end_cycles[2] - first_end));
    final_checks(1'b1);
    checked("input stopped after two tiles: both came out, the last one through a drain");
    checked("a tile whose last beat arrives during a drain comes out after it");
  endtask

  // The engine has been idle for a while: no stream, no register traffic.
  task automatic idle_window(input string when);
    wait_idle(when);
    wait_cycles(256);
    engine_idle = 1'b1;
    wait_cycles(512);
    engine_idle = 1'b0;
    checked($sformatf("idle window of 512 cycles %s", when));
  endtask

  // A core reset of the shortest length in a column pass, then shift mode
  // with a tile in the lanes and the combine. What the design sends in shift
  // mode is not judged, and a reset follows it. The weights are not loaded
  // again, as neither reset nor shift mode may change an SRAM.
  task automatic run_shift_mode();
    int tiles[$];
    start_run("reset", 1'b1);
    require_tiles(3);
    idle_window("after reset and weight loading");

    tiles = '{0};
    stream_tiles(tiles, 1'b0);
    wait_cycles(4000);
    apply_reset(1'b1, 1'b0, 8);
    idle_window("after a core reset of 8 cycles in the first column pass of a tile");

    tiles = '{1};
    stream_tiles(tiles, 1'b0);
    wait_cycles(1000);
    outputs_judged = 1'b0;
    phase_watch = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < SHIFT_MODE_CYCLES; i++) begin
      scan_in = {random32(), random32()};
      @(negedge clk);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apply_reset(1'b1, 1'b1, 16);
    phase_watch = 1'b1;
    phase_watch_from = cycle + 8;
    checked($sformatf("%0d cycles of shift mode from 1,000 cycles after a tile's last beat", SHIFT_MODE_CYCLES));

    tiles = '{2};
    stream_tiles(tiles, 1'b0);
    final_checks(1'b1);
    checked("the tile after shift mode and a reset is correct with the weights loaded before them");
    idle_window("after a tile");
  endtask

  task automatic run_backpressure();
    int tiles[$];
    start_run("reset", 1'b1);
    require_tiles(4);
    tiles = '{0, 1, 2, 3};
    m_mode = 1;
    m_percent = 50;
    m_max_run = 40;
    m_long_percent = 2;
    m_long_run = 1500;
    stall_cycles = 0;
    count_stalls = 1'b1;
    fork
      stream_tiles(tiles, 1'b0);
      begin
        while (!(out_tiles == 0 && out_beat >= 10)) begin
          @(negedge clk);
        end
        m_mode = 2;
        wait_cycles(20000);
        m_mode = 3;
        while (out_tiles < 2) begin
          @(negedge clk);
        end
        m_mode = 1;
      end
    join
    count_stalls = 1'b0;
    final_checks(1'b1);
    m_mode = 0;
    info($sformatf("s_axis_tready low for %0d cycles, m_axis_tready low for %0d cycles", stall_cycles,
                   m_low_cycles));
    if (stall_cycles == 0) begin
      fail("input never stalled although output was held for 20,000 cycles");
    end
    checked("m_axis_tready random, low for 20,000 cycles in the first tile and toggling every cycle in the second");
    checked("no output beat lost, repeated or changed while held; input stalls while both tile sets are taken");
    output_active_stall();
    final_checks(1'b1);
  endtask

  task automatic check_strobes(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [1:0] response;
    bit done;
    logic [31:0] value;
    write_reg(address, 32'hFFFF_FFFF, done);
    expect_reg(address, mask, {name, " after writing all ones"});
    value = mask;
    for (int b = 0; b < 4; b++) begin
      axi_write(address, 32'h0, 4'(1 << b), response, done);
      if (response !== RESP_OKAY) begin
        fail($sformatf("%s write with strobe %b answered %0d", name, 4'(1 << b), response));
      end
      shadow_write(address, 32'h0, 4'(1 << b));
      value = value & ~strobe_mask(4'(1 << b));
      expect_reg(address, value, $sformatf("%s after clearing byte %0d", name, b));
    end
    axi_write(address, 32'hA5C3_5A3C, 4'b0101, response, done);
    shadow_write(address, 32'hA5C3_5A3C, 4'b0101);
    expect_reg(address, 32'hA5C3_5A3C & 32'h00FF_00FF & mask, {name, " after strobes 0101"});
  endtask

  task automatic run_registers();
    logic [11:0] unmapped[$];
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] read_data;
    bit done;
    int write_edge;
    int read_edge;
    int same_edge;
    int tiles[$];
    logic [127:0] garbage;
    start_run("reset", 1'b0);
    require_tiles(2);

    // reset values
    expect_reset_values(1'b1, "after reset");
    checked("reset value of every register");

    // read-write fields, strobes and reserved bits
    check_strobes(REG_CTRL, 32'h1, "CTRL");
    check_strobes(REG_PARAM, 32'h707, "PARAM");
    for (int k = 0; k < 4; k++) begin
      check_strobes(REG_WT_DATA + 12'(4 * k), 32'hFFFF_FFFF, $sformatf("WT_DATA%0d", k));
    end
    check_strobes(REG_SHIFT, 32'hFFFF, "SHIFT0");
    check_strobes(REG_SHIFT + 12'h07C, 32'hFFFF, "SHIFT31");
    for (int e = 0; e < 32; e++) begin
      write_reg(REG_SHIFT + 12'(4 * e), 32'(16'h5A00 ^ 16'(e * 16'h0107)), done);
    end
    for (int e = 0; e < 32; e++) begin
      expect_reg(REG_SHIFT + 12'(4 * e), shadow_value(REG_SHIFT + 12'(4 * e)), $sformatf("SHIFT%0d", e));
    end
    write_reg(REG_PARAM + 12'h3, 32'h0000_0502, done);
    expect_reg(REG_PARAM + 12'h2, 32'h0000_0502, "PARAM through byte address 0x00A after a write to 0x00B");
    checked("strobes on every byte of CTRL, PARAM, WT_DATA0..3 and SHIFT0/31, reserved bits read 0");
    checked("32 distinct shift vectors read back, address bits 1:0 ignored");

    // AW and W apart: each write must land at its own address, and none at
    // the address of the write before it
    for (int lag = -3; lag <= 3; lag++) begin
      axi_address_lag = lag;
      write_reg(REG_SHIFT + 12'(4 * (lag + 3)), 32'(16'hC300 + 16'(lag + 3)), done);
    end
    axi_address_lag = 0;
    for (int e = 0; e < 8; e++) begin
      expect_reg(REG_SHIFT + 12'(4 * e), shadow_value(REG_SHIFT + 12'(4 * e)), $sformatf("SHIFT%0d after writes with AW and W apart", e));
    end
    checked("writes with W up to three control cycles ahead of AW and behind it, each at its own address");

    // read-only registers
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address;
      address = i == 0 ? REG_ID : i == 1 ? REG_STATUS : REG_TILES;
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response, done);
      if (!done) begin
        fail($sformatf("write to read-only 0x%03h not completed", address));
      end
    end
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
    expect_reg(REG_TILES, 32'h0, "TILES after a write");
    axi_write(REG_WT_COMMIT, 32'h0, 4'h0, response, done);
    expect_reg(REG_WT_COMMIT, 32'h0, "WT_COMMIT");
    checked("writes leave ID, STATUS and TILES unchanged, WT_COMMIT reads 0");

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h040, 12'h0FC, 12'h180, 12'h184, 12'h1FC, 12'h200,
                 12'h204, 12'h400, 12'h800, 12'h904, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response, done);
      if (!done || response !== RESP_SLVERR || data !== 32'h0) begin
        fail($sformatf("read of unmapped 0x%03h: completed %0d, response %0d, data 0x%08h", unmapped[i], done,
                       response, data));
      end
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, done);
      if (!done || response !== RESP_SLVERR) begin
        fail($sformatf("write to unmapped 0x%03h: completed %0d, response %0d", unmapped[i], done, response));
      end
    end
    expect_reg(REG_CTRL, shadow_ctrl, "CTRL after unmapped writes");
    expect_reg(REG_PARAM, shadow_param, "PARAM after unmapped writes");
    for (int k = 0; k < 4; k++) begin
      expect_reg(REG_WT_DATA + 12'(4 * k), shadow_wt[k], $sformatf("WT_DATA%0d after unmapped writes", k));
    end
    for (int e = 0; e < 32; e++) begin
      expect_reg(REG_SHIFT + 12'(4 * e), shadow_value(REG_SHIFT + 12'(4 * e)),
                 $sformatf("SHIFT%0d after unmapped writes", e));
    end
    expect_reg(REG_DROPPED, 32'h0, "DROPPED after unmapped writes");
    checked($sformatf("%0d unmapped addresses read 0 with SLVERR, writes answer SLVERR and change nothing",
                      unmapped.size()));

    // writes to other words leave the shift vectors alone, whichever element
    // the low five bits of their word address name
    for (int e = 0; e < 32; e++) begin
      write_reg(REG_SHIFT + 12'(4 * e), 32'(16'h3C00 ^ 16'(e * 16'h0211)), done);
    end
    for (int e = 0; e < 32; e++) begin
      axi_write(12'h180 + 12'(4 * e), ~shadow_value(REG_SHIFT + 12'(4 * e)), 4'hF, response, done);
      if (!done || response !== RESP_SLVERR) begin
        fail($sformatf("write to unmapped 0x%03h: completed %0d, response %0d", 12'h180 + 12'(4 * e), done,
                       response));
      end
    end
    write_reg(REG_CTRL, 32'h0, done);
    write_reg(REG_PARAM, 32'h0000_0305, done);
    for (int k = 0; k < 4; k++) begin
      write_reg(REG_WT_DATA + 12'(4 * k), random32(), done);
    end
    for (int e = 0; e < 32; e++) begin
      expect_reg(REG_SHIFT + 12'(4 * e), shadow_value(REG_SHIFT + 12'(4 * e)),
                 $sformatf("SHIFT%0d after writes to other words", e));
    end
    checked("writes to CTRL, PARAM, WT_DATA0..3 and to unmapped words 0x180 to 0x1FC leave every shift vector unchanged");

    // a read and a write of one register taken in the same cycle
    same_edge = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int write_delay;
      int read_delay;
      address = trial % 4 == 0 ? REG_PARAM : trial % 4 == 1 ? REG_SHIFT + 12'h01C
                : trial % 4 == 2 ? REG_WT_DATA + 12'h8 : REG_CTRL;
      old_value = shadow_value(address);
      new_value = ~old_value & (address == REG_PARAM ? 32'h707 : address == REG_CTRL ? 32'h1
                                : address == REG_WT_DATA + 12'h8 ? 32'hFFFF_FFFF : 32'hFFFF);
      write_delay = trial < 4 ? 0 : (trial - 4) % 2;
      read_delay = trial < 4 ? 0 : 1 - (trial - 4) % 2;
      axi_write_read(address, new_value, write_delay, read_delay, read_data, write_edge, read_edge, done);
      if (!done) begin
        fail($sformatf("write and read of 0x%03h not completed", address));
        continue;
      end
      shadow_write(address, new_value, 4'hF);
      if (write_edge == read_edge) begin
        same_edge = same_edge + 1;
        if (read_data !== old_value) begin
          fail($sformatf("read of 0x%03h taken with a write returns 0x%08h, not the old 0x%08h", address, read_data,
                         old_value));
        end
      end else if (read_edge < write_edge && read_data !== old_value) begin
        fail($sformatf("read of 0x%03h taken before a write returns 0x%08h", address, read_data));
      end else if (read_edge > write_edge && read_data !== new_value) begin
        fail($sformatf("read of 0x%03h taken after a write returns 0x%08h", address, read_data));
      end
      expect_reg(address, new_value, "register after a write taken with a read");
    end
    if (same_edge == 0) begin
      fail("no read and write of one register were taken in the same cycle in 8 tries");
    end
    checked($sformatf("read and write of one register in one cycle: old value returned (%0d of 8 tries met)",
                      same_edge));

    // weights: every used word, then a few words spoilt and written again
    load_weights();
    for (int lane = 0; lane < 4; lane++) begin
      for (int radial = 0; radial < 3; radial++) begin
        garbage = random128();
        commit_weight(lane, radial, garbage, response, done);
        if (!done || response !== RESP_OKAY) begin
          fail($sformatf("weight commit while idle answered %0d", response));
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      expect_reg(REG_WT_DATA + 12'(4 * k), garbage[32*k +: 32], $sformatf("WT_DATA%0d staging word", k));
    end
    program_tile(0, 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      for (int radial = 0; radial < 3; radial++) begin
        commit_weight(lane, radial, weight_mem[lane*256+radial], response, done);
        if (!done || response !== RESP_OKAY) begin
          fail($sformatf("weight commit while idle answered %0d", response));
        end
      end
    end

    // Tile 0 starts in the cycle after the last commit's response, while the
    // bench reads STATUS and tries commits during the tile.
    m_mode = 0;
    fork
      begin
        bit sent;
        send_tile(0, 1'b1, sent);
      end
      begin
        logic [31:0] status;
        while (tiles_started == 0) begin
          @(negedge clk);
        end
        wait_cycles(200);
        read_reg(REG_STATUS, status, done);
        if ((status & (STATUS_BUSY | STATUS_INPUT)) !== (STATUS_BUSY | STATUS_INPUT)) begin
          fail($sformatf("STATUS 0x%08h during tile input, BUSY and INPUT_ACTIVE expected", status));
        end
        commit_weight(1, 0, random128(), response, done);
        if (!done || response !== RESP_SLVERR) begin
          fail($sformatf("weight commit during tile input: completed %0d, response %0d", done, response));
        end
        while (tile_end_cycles.size() == 0) begin
          @(negedge clk);
        end
        wait_cycles(500);
        read_reg(REG_STATUS, status, done);
        if ((status & (STATUS_BUSY | STATUS_INPUT | STATUS_PERIOD)) !== (STATUS_BUSY | STATUS_PERIOD)) begin
          fail($sformatf("STATUS 0x%08h during a period, BUSY and PERIOD_ACTIVE only expected", status));
        end
        commit_weight(2, 0, random128(), response, done);
        if (!done || response !== RESP_SLVERR) begin
          fail($sformatf("weight commit during a period: completed %0d, response %0d", done, response));
        end
        m_mode = 2;
        while (m_axis_tvalid !== 1'b1) begin
          @(negedge clk);
        end
        wait_cycles(100);
        read_reg(REG_STATUS, status, done);
        if ((status & (STATUS_BUSY | STATUS_OUTPUT)) !== (STATUS_BUSY | STATUS_OUTPUT)) begin
          fail($sformatf("STATUS 0x%08h while output is held, BUSY and OUTPUT_ACTIVE expected", status));
        end
        commit_weight(3, 0, random128(), response, done);
        if (!done || response !== RESP_SLVERR) begin
          fail($sformatf("weight commit while output is held: completed %0d, response %0d", done, response));
        end
        m_mode = 0;
      end
    join
    wait_outputs("tile 0");

    // DROPPED: two one-beat tiles dropped, the count cleared by a write with no strobes
    write_reg(REG_PARAM, 32'h0, done);
    wait_cycles(REGISTER_SETTLE);
    for (int i = 0; i < 3; i++) begin
      bit taken;
      put_beat(random128(), 1'b1, 1'b0, taken);
    end
    wait_cycles(64);
    expect_reg(REG_DROPPED, 32'h2, "DROPPED after three first beats in a row");
    axi_write(REG_DROPPED, 32'h0, 4'h0, response, done);
    if (response !== RESP_OKAY) begin
      fail($sformatf("DROPPED write answered %0d", response));
    end
    expect_reg(REG_DROPPED, 32'h0, "DROPPED after a write with no strobes");
    // the third one-beat tile is dropped when tile 1 starts
    drops_expected = 1;
    checked("DROPPED counts tiles cut by a new first beat and is cleared by any write");

    tiles = '{1};
    stream_tiles(tiles, 1'b0);
    final_checks(1'b1);
    checked("weight words spoilt and rewritten while idle are used by the next tile, which starts in the cycle after the commit");
    checked("WT_COMMIT answers SLVERR and writes nothing during input, period and held output");
    checked("STATUS shows BUSY with INPUT_ACTIVE, PERIOD_ACTIVE and OUTPUT_ACTIVE in turn");
  endtask

  // Loose beats offered from the first cycle that the stream may run after a
  // core reset, until the bench sets junk_stop.
  bit junk_stop = 1'b0;
  int junk_taken = 0;

  task automatic send_junk();
    bit taken;
    junk_taken = 0;
    while (!junk_stop) begin
      put_beat(random128(), 1'b0, random_range(0, 7) == 0, taken);
      if (!taken) begin
        break;
      end
      junk_taken = junk_taken + 1;
    end
  endtask

  task automatic wait_access_start(input int count_before);
    while (access_count == count_before) begin
      @(negedge clk);
    end
  endtask

  task automatic check_first_access(input string what);
    if (access_start_cycle > axi_allowed_cycle + 1) begin
      fail($sformatf("first access after %s started at cycle %0d, allowed from %0d", what, access_start_cycle,
                     axi_allowed_cycle));
    end
  endtask

  task automatic run_core_reset();
    int tiles[$];
    bit stop_reads;
    bit done;
    start_run("reset", 1'b1);
    require_tiles(5);
    tiles = '{0, 1, 2, 3};
    m_mode = 1;
    m_percent = 75;
    m_max_run = 16;
    stop_reads = 1'b0;
    fork
      stream_tiles(tiles, 1'b0);
      begin
        logic [31:0] status;
        while (!(out_tiles == 0 && out_beat >= 100)) begin
          @(negedge clk);
        end
        while (!stop_reads) begin
          read_reg(REG_STATUS, status, done);
        end
      end
      begin
        while (!(out_tiles == 0 && out_beat >= 100)) begin
          @(negedge clk);
        end
        wait_cycles(3);
        info($sformatf("core reset with tile 0 at output beat %0d, %0d tiles started", out_beat, tiles_started));
        if (!first_pending) begin
          fail("the fourth tile is not waiting at the input when the core reset begins");
        end
        stop_reads = 1'b1;
        apply_reset(1'b1, 1'b0, 24);
        m_mode = 0;

        // first access and first beat in the first cycle allowed
        junk_stop = 1'b0;
        first_present_cycle = -1;
        fork
          send_junk();
          begin
            expect_reg(REG_ID, ID_VALUE, "ID in the first access after a core reset");
            check_first_access("a core reset");
            expect_reset_values(1'b1, "after a core reset");
            write_reg(REG_CTRL, 32'h1, done);
            wait_cycles(64);
            junk_stop = 1'b1;
          end
        join
      end
    join
    if (first_present_cycle != stream_allowed_cycle) begin
      fail($sformatf("first beat after the core reset offered at cycle %0d, allowed from %0d", first_present_cycle,
                     stream_allowed_cycle));
    end
    info($sformatf("%0d loose beats taken after the core reset", junk_taken));
    expect_reg(REG_DROPPED, 32'h0, "DROPPED after loose beats");
    expect_reg(REG_TILES, 32'h0, "TILES after the core reset");
    load_weights();
    tiles = '{3, 4};
    stream_tiles(tiles, 1'b0);
    final_checks(1'b1);
    checked("core reset during output of tile 0 with three tiles held and a fourth waiting, AXI4-Lite reads in flight");
    checked("s_axis_tready, m_axis_tvalid and AXI4-Lite readies and valids low from the reset's eighth cycle to 8 cycles after it");
    checked("first AXI4-Lite access and first input beat in the first cycle allowed after the reset");
    checked("registers and counters at reset values, loose beats discarded and not counted, next tiles correct");
  endtask

  task automatic check_ctrl_reset_registers(input string when);
    expect_reg(REG_PARAM, 32'h0, {"PARAM in the first access ", when});
    check_first_access(when);
    expect_reset_values(1'b0, when);
  endtask

  // With ENABLE 0 a tile must be held at its first beat, or taken and
  // discarded without output. A held tile goes on once ENABLE is set.
  task automatic check_enable_zero(input int tile);
    bit sent;
    bit send_done;
    int taken_before;
    int start;
    logic [31:0] status;
    bit done;
    program_tile(tile, 1'b0);
    wait_cycles(REGISTER_SETTLE);
    taken_before = beats_taken;
    send_done = 1'b0;
    start = cycle;
    fork
      begin
        send_tile(tile, 1'b0, sent);
        send_done = 1'b1;
      end
      begin
        while (!send_done && cycle - start < 3 * 2048 * tile_repeats(tile)) begin
          @(negedge clk);
        end
        if (send_done) begin
          wait_cycles(200);
          read_reg(REG_STATUS, status, done);
          if (status !== 32'h0) begin
            fail($sformatf("STATUS 0x%08h after a tile offered with ENABLE 0", status));
          end
          checked("a tile offered with ENABLE 0 is taken and discarded, the engine stays idle");
          ensure_programmed(tile);
        end else begin
          if (beats_taken != taken_before) begin
            fail($sformatf("%0d beats of a tile taken with ENABLE 0, then the input stalled",
                           beats_taken - taken_before));
          end
          checked("a tile offered with ENABLE 0 is held at its first beat");
          write_reg(REG_CTRL, 32'h1, done);
          while (!send_done) begin
            @(negedge clk);
          end
          exp_queue.push_back(good_index[tile]);
        end
      end
    join
  endtask

  task automatic run_ctrl_reset();
    int tiles[$];
    int accesses;
    start_run("reset", 1'b1);
    require_tiles(4);
    tiles = '{0, 1};
    fork
      stream_tiles(tiles, 1'b1);
      begin
        while (!(tiles_started == 2 && cycle > last_first_cycle + 700)) begin
          @(negedge clk);
        end
        accesses = access_count;
        fork
          begin
            logic [31:0] status;
            bit done;
            read_reg(REG_STATUS, status, done);
          end
          begin
            wait_access_start(accesses);
            wait_cycles(3);
            apply_reset(1'b0, 1'b1, 12);
          end
        join
        check_ctrl_reset_registers("after a control reset during tile input");

        while (tile_end_cycles.size() < 2) begin
          @(negedge clk);
        end
        wait_cycles(300);
        accesses = access_count;
        fork
          begin
            logic [1:0] response;
            bit done;
            axi_write(REG_SHIFT + 12'h014, 32'h1234, 4'hF, response, done);
          end
          begin
            wait_access_start(accesses);
            wait_cycles(2);
            apply_reset(1'b0, 1'b1, 8);
          end
        join
        check_ctrl_reset_registers("after a control reset while a tile waits");
      end
    join
    wait_outputs("tiles in flight through the control resets");
    expect_reg(REG_TILES, 32'h2, "TILES after two control resets");
    expect_reg(REG_DROPPED, 32'h0, "DROPPED after two control resets");
    checked("control reset during the input of tile 1 and while it waited: both tiles correct with their captured values");
    checked("AXI4-Lite quiet from the reset's eighth cycle to 4 cycles after it, first access in the first allowed cycle");
    checked("every register back to its reset value, TILES and DROPPED kept");

    check_enable_zero(2);
    tiles = '{2, 3};
    stream_tiles(tiles, 1'b0);
    enable_race(0);
    final_checks(1'b1);
  endtask

  // random traffic for the reset_length and random runs
  bit traffic_stop = 1'b0;
  int traffic_good = 0;
  int traffic_bad = 0;

  function automatic int random_bad_tile(int template_tile);
    int repeats;
    int framing;
    int n;
    repeats = random_range(1, 2);
    framing = random_range(1, 3);
    n = framing == 1 ? random_range(0, 2048 * repeats - 2) : framing == 3 ? random_range(1, 2048 * repeats - 1) : 0;
    if (random_range(0, 3) == 0) begin
      n = framing == 3 ? random_range(1, 4) : framing == 1 ? random_range(0, 3) : 0;
    end
    return make_tile(template_tile, int'(random32()), repeats, framing, n);
  endfunction

  task automatic random_traffic(input int good_limit, input int idle_long_percent);
    int base_tiles;
    base_tiles = tile_count;
    traffic_good = 0;
    traffic_bad = 0;
    while (!traffic_stop && traffic_good < good_limit) begin
      int tile;
      bit sent;
      tile = random_range(0, case_tiles - 1);
      if (random_range(0, 99) < 30) begin
        if (tile_count >= MAX_TILES) begin
          tile_count = base_tiles;
        end
        tile = random_bad_tile(tile);
      end
      ensure_programmed(tile);
      if (traffic_stop) begin
        break;
      end
      gap_percent = random_range(0, 3) == 0 ? random_range(1, 30) : 0;
      send_tile(tile, 1'b1, sent);
      gap_percent = 0;
      if (!sent) begin
        break;
      end
      if (tile_framing(tile) == 0) begin
        traffic_good = traffic_good + 1;
      end else begin
        traffic_bad = traffic_bad + 1;
      end
      if (random_range(0, 99) < idle_long_percent) begin
        wait_cycles(random_range(PERIOD_CYCLES, PERIOD_CYCLES + 6000));
      end else if (random_range(0, 1) == 0) begin
        wait_cycles(random_range(0, 1500));
      end
    end
  endtask

  // reads and read-backs that leave the engine's behaviour alone
  task automatic random_register_traffic();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    while (!traffic_stop) begin
      int choice;
      choice = random_range(0, 9);
      if (choice < 2) begin
        expect_reg(REG_ID, ID_VALUE, "ID under traffic");
      end else if (choice < 4) begin
        read_reg(REG_STATUS, data, done);
        if (done && (data & ~32'hF) !== 32'h0) begin
          fail($sformatf("STATUS reserved bits set: 0x%08h", data));
        end
      end else if (choice < 5) begin
        read_reg(REG_TILES, data, done);
        if (done && data[31:16] !== 16'h0) begin
          fail($sformatf("TILES reserved bits set: 0x%08h", data));
        end
      end else if (choice < 6) begin
        read_reg(REG_DROPPED, data, done);
        if (done && data > 32'(drops_expected)) begin
          fail($sformatf("DROPPED reads %0d, more than the %0d bad tiles sent", data, drops_expected));
        end
      end else if (choice < 8) begin
        logic [11:0] address;
        address = random_range(0, 1) == 0 ? REG_PARAM : REG_SHIFT + 12'(4 * random_range(0, 31));
        expect_shadow(address, "register read-back under traffic");
      end else begin
        logic [11:0] address;
        logic [3:0] strobes;
        logic [31:0] value;
        address = REG_WT_DATA + 12'(4 * random_range(0, 3));
        strobes = 4'(random_range(0, 15));
        value = random32();
        axi_write(address, value, strobes, response, done);
        if (done) begin
          if (response !== RESP_OKAY) begin
            fail($sformatf("WT_DATA write answered %0d", response));
          end
          shadow_write(address, value, strobes);
          expect_shadow(address, "WT_DATA after a write with random strobes");
        end
      end
      wait_cycles(random_range(0, 200));
    end
  endtask

  // one reset of minimum length in the middle of a register transfer
  task automatic reset_in_transfer(input int kind, input bit write, input int offset);
    bit core;
    bit control;
    int accesses;
    core = kind != 1;
    control = kind != 0;
    accesses = access_count;
    fork
      begin
        logic [31:0] data;
        logic [1:0] response;
        bit done;
        if (write) begin
          axi_write(REG_PARAM, 32'h0000_0305, 4'hF, response, done);
        end else begin
          axi_read(REG_TILES, data, response, done);
        end
      end
      begin
        wait_access_start(accesses);
        while (cycle < access_start_cycle + offset) begin
          @(negedge clk);
        end
        apply_reset(core, control, 8);
      end
    join
    if (offset % 2 == 0) begin
      expect_reg(REG_ID, ID_VALUE, "ID in the first access after a minimum reset");
      check_first_access("a minimum reset");
      expect_reg(REG_PARAM, 32'h0, "PARAM after a minimum reset");
    end else begin
      bit done;
      write_reg(REG_PARAM, 32'h0000_0602, done);
      check_first_access("a minimum reset");
      if (!done) begin
        fail("first write after a minimum reset not completed");
      end
      expect_reg(REG_PARAM, 32'h0000_0602, "PARAM written in the first access after a minimum reset");
    end
    if (core) begin
      expect_reg(REG_TILES, 32'h0, "TILES after a minimum core reset");
      expect_reg(REG_STATUS, 32'h0, "STATUS after a minimum core reset");
    end
  endtask

  task automatic random_state_reset(input int kind);
    bit core;
    bit control;
    int duration;
    int tiles[$];
    core = kind != 1;
    control = kind != 0;
    duration = random_range(2000, 14000);
    traffic_stop = 1'b0;
    stream_cancel = 1'b0;
    m_mode = 1;
    m_percent = 70;
    m_max_run = 32;
    fork
      random_traffic(1000, 0);
      random_register_traffic();
      begin
        wait_cycles(duration);
        reset_pending = 1'b1;
        wait_cycles(1);
        while (first_pending || cycle < last_first_cycle + 32) begin
          @(negedge clk);
        end
        traffic_stop = 1'b1;
        stream_cancel = 1'b1;
        info($sformatf("%s reset from random traffic: %0d tiles started, %0d outputs, output beat %0d",
                       kind == 0 ? "core" : kind == 1 ? "control" : "core and control", tiles_started, out_tiles,
                       out_beat));
        apply_reset(core, control, 8);
        reset_pending = 1'b0;
      end
    join
    stream_cancel = 1'b0;
    traffic_stop = 1'b0;
    m_mode = 0;
    if (core) begin
      load_weights();
    end
    tiles = '{random_range(0, case_tiles - 1)};
    stream_tiles(tiles, 1'b0);
    wait_outputs("after a reset from random traffic");
  endtask

  task automatic run_reset_length();
    int tiles[$];
    int duration;
    start_run("reset", 1'b1);
    require_tiles(2);

    // duration of an undisturbed transfer of each kind
    for (int write = 0; write < 2; write++) begin
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int start;
      if (write == 1) begin
        axi_write(REG_PARAM, 32'h0000_0305, 4'hF, response, done);
      end else begin
        axi_read(REG_TILES, data, response, done);
      end
      start = access_start_cycle;
      duration = cycle - start;
      info($sformatf("%s takes %0d cycles from valid to response", write == 1 ? "PARAM write" : "TILES read",
                     duration));
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= duration + 2; offset++) begin
          reset_in_transfer(kind, write == 1, offset);
        end
      end
    end
    checked($sformatf("%0d resets of 8 cycles (core, control, both) at every cycle of a TILES read and a PARAM write",
                      resets_applied - 1));
    checked("readies and valids quiet, first access in the first allowed cycle after each");
    if (phase_stretches == 0) begin
      fail("no core reset release met the divider in the phase that stretches a low phase");
    end
    checked($sformatf("ctrl_phase at every release: never high in two cycles running, low in two only at a release (%0d stretched low phases), AXI4-Lite outputs changed only after a cycle with ctrl_phase high",
                      phase_stretches));

    load_weights();
    tiles = '{0};
    stream_tiles(tiles, 1'b0);
    wait_outputs("after the minimum resets");
    checked("the next tile after the minimum resets is correct");

    for (int kind = 0; kind < 3; kind++) begin
      random_state_reset(kind);
    end
    final_checks(1'b1);
    checked("core, control and both resets of 8 cycles from random traffic with framing errors, backpressure and register reads; next tile correct");
  endtask

  task automatic run_framing();
    int tiles[$];
    int cut_long;
    int cut_odd;
    int last_zero;
    int no_last;
    int cut_at_end;
    int one_beat;
    bit taken;
    bit done;
    logic [1:0] response;
    start_run("framing", 1'b1);
    require_tiles(2);
    cut_long = make_tile(0, 32'h7000, 1, 3, 1000);
    cut_odd = make_tile(0, 32'h7001, 1, 3, 777);
    last_zero = make_tile(0, 32'h7002, 1, 1, 0);
    no_last = make_tile(0, 32'h7003, 2, 2, 0);
    cut_at_end = make_tile(0, 32'h7004, 1, 3, 2047);
    one_beat = make_tile(0, 32'h7005, 1, 1, 0);
    for (int t = 0; t < case_tiles; t++) begin
      tiles.push_back(t);
      if (t == 0) begin
        tiles.push_back(cut_long);
      end
      if (t == 1) begin
        tiles.push_back(cut_at_end);
        tiles.push_back(one_beat);
      end
      if (t == 4) begin
        tiles.push_back(last_zero);
      end
      if (t == case_tiles - 3) begin
        tiles.push_back(no_last);
      end
    end
    if (tile_framing(case_tiles - 1) != 0) begin
      fail("the framing set does not end with a good tile");
    end
    stream_tiles(tiles, 1'b0);
    wait_cycles(64);
    expect_reg(REG_DROPPED, 32'(drops_expected), "DROPPED after the framing cases");
    checked($sformatf("%0d bad tiles (TLAST early, TLAST missing, cut by a first beat; N from 0 to 4094) dropped and counted",
                      drops_expected));
    checked("a tile cut after 500 pixels at REPEATS 1, and one cut in the middle of a pixel; later tiles correct");
    checked("a tile cut in place of its last beat by a one-beat tile with TUSER and TLAST: both dropped, nothing sent");

    // DROPPED stops at 0xFFFF: a tile cut after 777 beats, then 65,540 first beats in a row
    tiles = '{cut_odd};
    stream_tiles(tiles, 1'b0);
    for (int i = 0; i < 65540; i++) begin
      put_beat(128'(i), 1'b1, 1'b0, taken);
    end
    drops_expected = 32'hFFFF;
    wait_cycles(64);
    expect_reg(REG_DROPPED, 32'h0000_FFFF, "DROPPED after 65,540 drops");
    axi_write(REG_DROPPED, 32'hFFFF_FFFF, 4'h0, response, done);
    expect_reg(REG_DROPPED, 32'h0, "DROPPED after a write");
    drops_expected = 1;
    tiles = '{0};
    stream_tiles(tiles, 1'b0);
    final_checks(1'b1);
    checked("DROPPED stops at 0xFFFF and a write with no strobes clears it; the last one-beat tile dropped by the next tile");
  endtask

  task automatic run_random();
    start_run("params", 1'b1);
    m_mode = 1;
    m_percent = 70;
    m_max_run = 64;
    m_long_percent = 1;
    m_long_run = 4000;
    axi_random_ready = 1'b1;
    traffic_stop = 1'b0;
    fork
      begin
        random_traffic(6, 15);
        traffic_stop = 1'b1;
      end
      random_register_traffic();
    join
    traffic_stop = 1'b0;
    final_checks(1'b1);
    m_mode = 0;
    axi_random_ready = 1'b0;
    info($sformatf("random traffic: %0d good and %0d bad tiles", traffic_good, traffic_bad));
    checked($sformatf("%0d good and %0d bad tiles in random order with random input gaps, idle stretches and drains",
                      traffic_good, traffic_bad));
    checked("random m_axis_tready, bready and rready; register read-backs and WT_DATA strobes under traffic");
  endtask

  // ---------------------------------------------------------------------------
  // A first beat that meets ENABLE falling, by a CTRL write of 0 or by a
  // control reset, is either held with TREADY low until ENABLE is set again or
  // taken as the start of a tile that is received, transformed and sent; it is
  // never taken and thrown away (interface, Where requests meet; specification,
  // Schedule and Resets).
  int enable_race_trials = 0;

  task automatic enable_race_trial(input int tile, input int kind, input int offset);
    bit sent;
    bit done;
    int accesses;
    ensure_programmed(tile);
    // the receiver waits for a first beat with TREADY high
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
    end
    if (kind != 0) begin
      // the reset starts at a falling edge before a control edge (kind 1) or
      // one cycle later (kind 2), so that both phases of clk_ctrl are met
      wait_pre_edge();
      if (kind == 2) begin
        @(negedge clk);
      end
    end
    accesses = access_count;
    fork
      begin
        if (kind == 0) begin
          write_reg(REG_CTRL, 32'h0, done);
        end else begin
          apply_reset(1'b0, 1'b1, 8);
        end
        wait_cycles(64);
        if (first_pending && s_axis_tready === 1'b1) begin
          fail($sformatf("s_axis_tready high with ENABLE 0 and a first beat waiting (%s, first beat %0d cycles in)",
                         kind == 0 ? "CTRL write of 0" : "control reset", offset));
        end
        ensure_programmed(tile);
      end
      begin
        if (kind == 0) begin
          wait_access_start(accesses);
        end
        wait_cycles(offset);
        send_tile(tile, 1'b1, sent);
        if (!sent) begin
          fail($sformatf("tile not sent whole (%s, first beat %0d cycles in)",
                         kind == 0 ? "CTRL write of 0" : "control reset", offset));
        end
      end
    join
    enable_race_trials = enable_race_trials + 1;
  endtask

  task automatic enable_race(input int tile);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        enable_race_trial(tile, kind, offset);
      end
    end
    wait_outputs("first beats around ENABLE falling");
    expect_reg(REG_DROPPED, 32'h0, "DROPPED after first beats around ENABLE falling");
    checked($sformatf("%0d first beats offered 0 to 7 cycles after a CTRL write of 0 starts and after a control reset of 8 cycles starts at both control phases: each tile held or taken whole and sent, none lost or dropped",
                      enable_race_trials));
  endtask

  // ---------------------------------------------------------------------------
  // ctrl_phase is high in each clk cycle that ends with a rising clk_ctrl edge
  // (clocking document, Divider and control phase). Seen from the ports:
  // it is never high in two cycles running, it is low in two cycles running
  // only where a core reset release stretches a low phase, and the AXI4-Lite
  // outputs change only at an edge that ends a cycle with ctrl_phase high.
  // Watched in every run from 8 cycles after its first reset, except in shift
  // mode; the reset_length run's core resets meet both divider phases.
  bit phase_watch = 1'b0;
  int phase_watch_from = 32'h7FFF_FFFF;
  logic phase_previous = 1'b0;
  logic phase_before = 1'b0;
  logic [37:0] axil_previous = '0;
  int phase_release_cycle = -100;
  int phase_stretches = 0;
  int phase_cycles = 0;

  always @(negedge clk) begin
    logic [37:0] axil_now;
    axil_now = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                s_axil_rresp, s_axil_rdata};
    if (core_rst_n === 1'b0) begin
      phase_release_cycle = cycle;
    end
    if (phase_watch && cycle >= phase_watch_from) begin
      phase_cycles = phase_cycles + 1;
      if (ctrl_phase !== 1'b0 && ctrl_phase !== 1'b1) begin
        fail("ctrl_phase unknown");
      end else if (ctrl_phase === 1'b1 && phase_previous === 1'b1) begin
        fail($sformatf("ctrl_phase high in two cycles running, %0d cycles after a core reset release",
                       cycle - phase_release_cycle));
      end else if (ctrl_phase === 1'b0 && phase_previous === 1'b0 && phase_before === 1'b0) begin
        fail("ctrl_phase low in three cycles running");
      end else if (ctrl_phase === 1'b0 && phase_previous === 1'b0) begin
        if (cycle - phase_release_cycle > 8) begin
          fail($sformatf("ctrl_phase low in two cycles running, %0d cycles after a core reset release",
                         cycle - phase_release_cycle));
        end
        phase_stretches = phase_stretches + 1;
      end
      if (axil_now !== axil_previous && phase_previous !== 1'b1) begin
        fail("an AXI4-Lite output changed at a clk edge after a cycle with ctrl_phase low");
      end
    end
    phase_before = phase_previous;
    phase_previous = ctrl_phase;
    axil_previous = axil_now;
  end


  // ---------------------------------------------------------------------------
  // STATUS.OUTPUT_ACTIVE from a tile's first output beat reaching the output
  // buffer until its last beat has left m_axis, also while the next tile's
  // first beats come in behind a stalled last beat (interface, Registers).
  task automatic output_active_stall();
    int tiles[$];
    logic [31:0] status;
    bit done;
    int read_start[$];
    int read_end[$];
    logic [31:0] read_value[$];
    int second_end;
    int judged;
    int tiles_before;
    tiles_before = out_tiles;
    tiles = '{0, 1, 2, 3};
    m_long_run = 40000;
    m_stall_done = 1'b0;
    m_mode = 4;
    fork
      stream_tiles(tiles, 1'b0);
      begin
        while (m_stall_start < 0) begin
          @(negedge clk);
        end
        info($sformatf("m_axis_tready low for %0d cycles with the first tile's last beat on m_axis", m_long_run));
        // during the stall, a read every 1,000 cycles
        while (m_stall_end < 0) begin
          read_start.push_back(cycle);
          read_reg(REG_STATUS, status, done);
          read_end.push_back(done ? cycle : -1);
          read_value.push_back(status);
          wait_cycles(1000);
        end
        // back to back while the second tile leaves
        while (out_tiles < tiles_before + 2) begin
          read_start.push_back(cycle);
          read_reg(REG_STATUS, status, done);
          read_end.push_back(done ? cycle : -1);
          read_value.push_back(status);
        end
        second_end = out_last_cycle;
        judged = 0;
        foreach (read_start[i]) begin
          if (read_start[i] > m_stall_start + 16 && read_end[i] >= 0 && read_end[i] < second_end - 8) begin
            judged = judged + 1;
            if (read_value[i][3] !== 1'b1) begin
              fail($sformatf("STATUS 0x%08h without OUTPUT_ACTIVE in a read from cycle %0d to %0d, the stall from %0d to %0d, the second tile's last beat at %0d",
                             read_value[i], read_start[i], read_end[i], m_stall_start, m_stall_end, second_end));
            end
          end
        end
        if (judged < 40) begin
          fail($sformatf("only %0d STATUS reads judged during the stall and the second tile's output", judged));
        end
        checked($sformatf("%0d STATUS reads with OUTPUT_ACTIVE during a stall of %0d cycles on the first tile's last beat and while the second tile left m_axis",
                          judged, m_long_run));
      end
    join
    m_mode = 0;
  endtask

  // run selection
  event run_event;

  initial begin : main
    string name;
    int seed;
    shadow_reset();
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h1F2E_3D4C;
      if (random_state == 0) begin
        random_state = 32'h1F2E_3D4C;
      end
    end
    run_name = name;
    trace_axi = $test$plusargs("trace_axi");
    @(negedge clk);
    -> run_event;
    wait_cycles(2);
    if (!(name == "workload" || name == "single" || name == "sparse" || name == "params" || name == "drain" || name == "backpressure" || name == "registers" || name == "core_reset" || name == "ctrl_reset" || name == "reset_length" || name == "framing" || name == "random"
          || name == "shift_mode")) begin
      fail($sformatf("unknown run %s", name));
      finish_run();
    end
  end

  // Each run is a process of its own, which keeps the simulator's code for
  // one run apart from the others.
  initial begin : workload_process
    @(run_event);
    if (run_name == "workload") begin
      watchdog_cycles = 200000;
      run_workload();
      finish_run();
    end
  end

  initial begin : single_process
    @(run_event);
    if (run_name == "single") begin
      watchdog_cycles = 200000;
      run_single();
      finish_run();
    end
  end

  initial begin : sparse_process
    @(run_event);
    if (run_name == "sparse") begin
      watchdog_cycles = 300000;
      run_sparse();
      finish_run();
    end
  end

  initial begin : params_process
    @(run_event);
    if (run_name == "params") begin
      watchdog_cycles = 300000;
      run_params();
      finish_run();
    end
  end

  initial begin : drain_process
    @(run_event);
    if (run_name == "drain") begin
      watchdog_cycles = 200000;
      run_drain();
      finish_run();
    end
  end

  initial begin : backpressure_process
    @(run_event);
    if (run_name == "backpressure") begin
      watchdog_cycles = 300000;
      run_backpressure();
      finish_run();
    end
  end

  initial begin : registers_process
    @(run_event);
    if (run_name == "registers") begin
      watchdog_cycles = 200000;
      run_registers();
      finish_run();
    end
  end

  initial begin : core_reset_process
    @(run_event);
    if (run_name == "core_reset") begin
      watchdog_cycles = 200000;
      run_core_reset();
      finish_run();
    end
  end

  initial begin : ctrl_reset_process
    @(run_event);
    if (run_name == "ctrl_reset") begin
      watchdog_cycles = 800000;
      run_ctrl_reset();
      finish_run();
    end
  end

  initial begin : reset_length_process
    @(run_event);
    if (run_name == "reset_length") begin
      watchdog_cycles = 600000;
      run_reset_length();
      finish_run();
    end
  end

  initial begin : framing_process
    @(run_event);
    if (run_name == "framing") begin
      watchdog_cycles = 400000;
      run_framing();
      finish_run();
    end
  end

  initial begin : shift_mode_process
    @(run_event);
    if (run_name == "shift_mode") begin
      watchdog_cycles = 200000;
      run_shift_mode();
      finish_run();
    end
  end

  initial begin : random_process
    @(run_event);
    if (run_name == "random") begin
      watchdog_cycles = 600000;
      run_random();
      finish_run();
    end
  end




endmodule
