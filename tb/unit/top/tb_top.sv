// Unit testbench of the top's own logic, with stand-ins for the lane and the
// combine: registers, framing, latencies, sequencing, output and resets

module tb_top;

  import fre_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PARAM = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED = 12'h010;
  localparam logic [11:0] ADDR_TILES = 12'h014;
  localparam logic [11:0] ADDR_WT_DATA = 12'h020;
  localparam logic [11:0] ADDR_WT_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_SHIFT = 12'h100;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ports
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         ctrl_phase;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  fre_top dut (.*);

  logic clk_ctrl;

  assign clk_ctrl = dut.clk_ctrl;

  always #0.4445 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // register model
  logic [31:0] model_ctrl = 0;
  logic [31:0] model_param = 0;
  logic [31:0] model_wt [4] = '{default: 0};
  logic [15:0] model_shift [32] = '{default: 0};

  function automatic logic [31:0] model_value(input logic [11:0] byte_address);
    logic [11:0] address;
    address = byte_address & 12'hFFC;
    if (address >= ADDR_SHIFT && address < ADDR_SHIFT + 128) begin
      return {16'd0, model_shift[(address - ADDR_SHIFT) >> 2]};
    end
    if (address >= ADDR_WT_DATA && address < ADDR_WT_DATA + 16) begin
      return model_wt[(address - ADDR_WT_DATA) >> 2];
    end
    case (address)
      ADDR_ID: return 32'h4652_4530;
      ADDR_CTRL: return model_ctrl & 32'h1;
      ADDR_PARAM: return model_param & 32'h707;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) begin
        value[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    return value;
  endfunction

  function automatic void model_write(input logic [11:0] byte_address, input logic [31:0] data, input logic [3:0] strb);
    logic [11:0] address;
    address = byte_address & 12'hFFC;
    if (address >= ADDR_SHIFT && address < ADDR_SHIFT + 128) begin
      model_shift[(address - ADDR_SHIFT) >> 2] = merge({16'd0, model_shift[(address - ADDR_SHIFT) >> 2]}, data, strb) & 32'hFFFF;
    end else if (address >= ADDR_WT_DATA && address < ADDR_WT_DATA + 16) begin
      model_wt[(address - ADDR_WT_DATA) >> 2] = merge(model_wt[(address - ADDR_WT_DATA) >> 2], data, strb);
    end else if (address == ADDR_CTRL) begin
      model_ctrl = merge(model_ctrl, data, strb);
    end else if (address == ADDR_PARAM) begin
      model_param = merge(model_param, data, strb);
    end
  endfunction

  function automatic void model_reset();
    model_ctrl = 0;
    model_param = 0;
    model_wt = '{default: 0};
    model_shift = '{default: 0};
  endfunction

  function automatic bit address_known(input logic [11:0] address);
    return address <= ADDR_TILES || (address >= ADDR_WT_DATA && address <= ADDR_WT_COMMIT)
      || (address >= ADDR_SHIFT && address < ADDR_SHIFT + 128);
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on the control clock
  // Every bench process acts at falling edges of clk, so ports are stable when
  // it samples them and a handshake seen there completes at the next rising
  // edge. The AXI4-Lite master acts at the falling edge before a rising
  // control clock edge.
  task automatic ctrl_step();
    do begin
      @(negedge clk);
    end while (!ctrl_phase);
  endtask

  task automatic axi_write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int step;
    aw_done = 0;
    w_done = 0;
    step = 0;
    ctrl_step();
    s_axil_bready = 1'b1;
    while (!(aw_done && w_done)) begin
      if (step == aw_delay) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (step == w_delay) begin
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        s_axil_wvalid = 1'b1;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1;
      end
      ctrl_step();
      step++;
      if (aw_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axil_wvalid = 1'b0;
      end
    end
    while (!s_axil_bvalid) begin
      ctrl_step();
    end
    response = s_axil_bresp;
    ctrl_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] response);
    axi_write_split(address, data, strb, 0, 0, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    ctrl_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_arready) begin
      ctrl_step();
    end
    ctrl_step();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      ctrl_step();
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    ctrl_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == OKAY, $sformatf("write 0x%03h response %0d", address, response));
    model_write(address, data, 4'hF);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(data === expected && response == expected_response,
          $sformatf("read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", address, data, response, expected, expected_response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  // ---------------------------------------------------------------------------
  // input stream
  typedef struct {
    logic [127:0] beat0;
    logic [127:0] beat1;
    bit first;
    bit fresh;
    bit set;
    logic [2:0] gain;
    int cycle0;
    int cycle1;
  } pixel_t;

  pixel_t expected_pixels [$];
  int last_beat_cycle = 0;
  int beat_gap_percent = 0;
  bit stream_abort = 0;

  task automatic stream_beat(input logic [127:0] data, input bit user, input bit last, output int port_cycle);
    while (beat_gap_percent > 0 && int'($urandom_range(99)) < beat_gap_percent) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready && !stream_abort) begin
      @(negedge clk);
    end
    port_cycle = cycle;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // beats 0 to count-1 of a tile; TLAST on beat last_index
  task automatic send_tile_beats(input int count, input int last_index, input bit set, input logic [2:0] gain,
                                 input bit user_first = 1);
    pixel_t pixel;
    int port_cycle;
    for (int index = 0; index < count; index++) begin
      logic [127:0] data;
      data = random_beat();
      stream_beat(data, index == 0 && user_first, index == last_index, port_cycle);
      if (index % 2 == 0) begin
        pixel.beat0 = data;
        pixel.cycle0 = port_cycle;
      end else begin
        pixel.beat1 = data;
        pixel.cycle1 = port_cycle;
        pixel.first = index == 1;
        pixel.fresh = index < 2048;
        pixel.set = set;
        pixel.gain = gain;
        expected_pixels.push_back(pixel);
      end
      last_beat_cycle = port_cycle;
    end
  endtask

  task automatic send_discarded(input int count);
    int port_cycle;
    for (int index = 0; index < count; index++) begin
      stream_beat(random_beat(), 1'b0, index == count - 1, port_cycle);
    end
  endtask

  // lane inputs
  int pixels_seen = 0;
  bit pixels_unchecked = 0;

  always @(negedge clk) begin
    if (dut.u_clock_reset.core_reset_n) begin
      if (dut.lane_in_valid != 4'h0 && dut.lane_in_valid != 4'hF) begin
        check(0, "lane inputs not valid together");
      end
      if (dut.lane_in_valid[0] && !pixels_unchecked) begin
        pixels_seen++;
        if (expected_pixels.size() == 0) begin
          check(0, "pixel at the lanes without a pixel sent");
        end else begin
          pixel_t pixel;
          pixel = expected_pixels.pop_front();
          for (int lane = 0; lane < 4; lane++) begin
            logic [63:0] data;
            data = lane < 2 ? pixel.beat0[64 * lane +: 64] : pixel.beat1[64 * (lane - 2) +: 64];
            check(dut.lane_in_data[lane] == data, $sformatf("lane %0d data", lane));
            check(dut.lane_in_first[lane] == pixel.first && dut.lane_in_fresh[lane] == pixel.fresh
                  && dut.lane_in_set[lane] == pixel.set && dut.lane_in_gain[lane] == pixel.gain,
                  $sformatf("lane %0d flags first %0b fresh %0b set %0b gain %0d", lane,
                            dut.lane_in_first[lane], dut.lane_in_fresh[lane], dut.lane_in_set[lane],
                            dut.lane_in_gain[lane]));
          end
          check(cycle - pixel.cycle1 == 2, $sformatf("beat 1 to lane port %0d cycles", cycle - pixel.cycle1));
          if (pixel.cycle1 == pixel.cycle0 + 1) begin
            check(cycle - pixel.cycle0 == 3, $sformatf("beat 0 to lane port %0d cycles", cycle - pixel.cycle0));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // sequencer outputs
  typedef struct {
    int cycle;
    bit first;
    bit drain;
    bit set;
    logic [3:0] norm;
    logic [3:0][127:0] shift;
    logic [2:0] gain;
    logic [3:0] combine_norm;
  } start_t;

  start_t starts [$];

  always @(negedge clk) begin
    if (dut.u_clock_reset.core_reset_n) begin
      check(dut.lane_seq_start == 4'h0 || dut.lane_seq_start == 4'hF, "lane starts not together");
      check(dut.combine_seq_start == dut.lane_seq_start[0], "combine start apart from the lanes");
      if (dut.lane_seq_start[0]) begin
        start_t event_record;
        event_record.cycle = cycle;
        event_record.first = dut.lane_seq_first[0];
        event_record.drain = dut.lane_seq_drain[0];
        event_record.set = dut.lane_seq_set[0];
        event_record.norm = dut.lane_seq_norm[0];
        event_record.shift = dut.lane_cfg_shift;
        event_record.gain = dut.combine_seq_gain;
        event_record.combine_norm = dut.combine_seq_norm;
        for (int lane = 1; lane < 4; lane++) begin
          check(dut.lane_seq_first[lane] == event_record.first && dut.lane_seq_drain[lane] == event_record.drain
                && dut.lane_seq_set[lane] == event_record.set && dut.lane_seq_norm[lane] == event_record.norm,
                "lane seq fields differ");
        end
        check(dut.combine_seq_drain == event_record.drain, "combine drain flag");
        starts.push_back(event_record);
      end
    end
  end

  task automatic wait_start(input int limit, output start_t event_record);
    int waited;
    waited = 0;
    while (starts.size() == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (starts.size() == 0) begin
      check(0, "no start");
      event_record.cycle = -1;
    end else begin
      event_record = starts.pop_front();
    end
  endtask

  logic [3:0] headroom_model [4][2] = '{default: '{default: 4'd14}};

  function automatic logic [3:0] headroom_minimum(input int set);
    logic [3:0] value;
    value = 4'd15;
    for (int lane = 0; lane < 4; lane++) begin
      if (headroom_model[lane][set] < value) begin
        value = headroom_model[lane][set];
      end
    end
    return value;
  endfunction

  task automatic set_headroom(input int lane, input int set, input logic [3:0] value);
    headroom_model[lane][set] = value;
    case (lane)
      0: if (set == 0) dut.u_lane0.headroom0_value = value; else dut.u_lane0.headroom1_value = value;
      1: if (set == 0) dut.u_lane1.headroom0_value = value; else dut.u_lane1.headroom1_value = value;
      2: if (set == 0) dut.u_lane2.headroom0_value = value; else dut.u_lane2.headroom1_value = value;
      default: if (set == 0) dut.u_lane3.headroom0_value = value; else dut.u_lane3.headroom1_value = value;
    endcase
  endtask

  function automatic logic [3:0][127:0] model_shift_lanes();
    logic [3:0][127:0] value;
    for (int element = 0; element < 32; element++) begin
      value[element / 8][16 * (element % 8) +: 16] = model_shift[element];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // weight writes
  int weight_writes = 0;
  int weight_lane;
  logic [7:0] weight_address;
  logic [127:0] weight_data;

  always @(negedge clk) begin
    if (dut.wt_valid != 4'h0) begin
      weight_writes++;
      check($onehot(dut.wt_valid), "weight valid on more than one lane");
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.wt_valid[lane]) begin
          weight_lane = lane;
        end
      end
      weight_address = dut.wt_addr;
      weight_data = dut.wt_data;
    end
  end

  // ---------------------------------------------------------------------------
  // lanes to combine channel
  logic [3:0][39:0] lane_spec_previous;
  logic [3:0] lane_valid_previous;
  logic [3:0][2:0] lane_norm_previous;
  logic lane_first_previous;
  logic [2:0] lane_elem_previous;
  logic reset_previous = 1'b0;

  always @(negedge clk) begin
    if (dut.u_clock_reset.core_reset_n && reset_previous) begin
      check(dut.combine_in_valid == lane_valid_previous, "channel valid");
      for (int lane = 0; lane < 4; lane++) begin
        check(dut.combine_in_spec[lane] == lane_spec_previous[lane] && dut.combine_in_norm[lane] == lane_norm_previous[lane],
              $sformatf("channel lane %0d", lane));
      end
      check(dut.combine_in_first == lane_first_previous && dut.combine_in_elem == lane_elem_previous, "channel first and element");
    end
    reset_previous <= dut.u_clock_reset.core_reset_n;
    lane_spec_previous <= dut.lane_out_spec;
    lane_valid_previous <= dut.lane_out_valid;
    lane_norm_previous <= dut.lane_out_norm;
    lane_first_previous <= dut.lane0_out_first;
    lane_elem_previous <= dut.lane0_out_elem;
  end

  // ---------------------------------------------------------------------------
  // output stream
  int output_tile = 0;
  int output_beat = 0;
  int output_beats = 0;

  always @(negedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      logic [63:0] data;
      data = {16'(output_tile), 8'd0, 8'(output_beat), 32'(output_tile * 7919 + output_beat * 31)};
      check(m_axis_tdata == data, $sformatf("output tile %0d beat %0d data %h", output_tile, output_beat, m_axis_tdata));
      check(m_axis_tuser == {7'(output_tile), output_beat == 0}, "output user");
      check(m_axis_tlast == (output_beat == 255), "output last");
      output_beats++;
      if (output_beat == 255) begin
        output_beat = 0;
        output_tile++;
      end else begin
        output_beat++;
      end
    end
  end

  int skid_peak = 0;

  always @(negedge clk) begin
    if (int'(dut.u_output.count) > skid_peak) begin
      skid_peak = dut.u_output.count;
    end
  end

  // ---------------------------------------------------------------------------
  // control clock phase
  logic phase_previous;
  bit phase_checking = 0;

  always @(negedge clk) begin
    if (phase_checking) begin
      check(dut.clk_ctrl == phase_previous, "ctrl_phase does not mark the rising control clock edge");
    end
    phase_previous <= ctrl_phase;
  end

  // ---------------------------------------------------------------------------
  // resets
  task automatic core_reset(input int length);
    int release_cycle;
    int tready_cycle;
    int axi_cycle;
    int low_cycle;
    phase_checking = 0;
    @(negedge clk);
    dut.u_combine.tiles_requested = dut.u_combine.tiles_started;
    core_rst_n <= 1'b0;
    low_cycle = -1;
    for (int step = 0; step < length; step++) begin
      @(negedge clk);
      if (low_cycle < 0 && !s_axis_tready && !m_axis_tvalid && !s_axil_awready && !s_axil_wready && !s_axil_arready
          && !s_axil_bvalid && !s_axil_rvalid) begin
        low_cycle = step + 1;
      end
    end
    core_rst_n <= 1'b1;
    release_cycle = cycle + 1;
    if (low_cycle < 0) begin
      $display("core reset of %0d cycles: some handshake still high at its end", length);
    end else begin
      $display("core reset of %0d cycles: all handshakes low from cycle %0d of the reset", length, low_cycle);
    end
    // the top's reset register releases two cycles after the synchroniser sees the port high
    wait (dut.u_clock_reset.core_reset_n === 1'b1);
    @(negedge clk);
    check(ctrl_phase == 1'b1 && clk_ctrl == 1'b0, "control phase in the first cycle after the reset release");
    @(negedge clk);
    check(clk_ctrl == 1'b1, "control clock did not rise at the end of the first cycle after the release");
    phase_checking = 1;
    tready_cycle = -1;
    axi_cycle = -1;
    while (tready_cycle < 0 || axi_cycle < 0) begin
      @(negedge clk);
      if (tready_cycle < 0 && dut.core_settled) begin
        tready_cycle = cycle;
      end
      if (axi_cycle < 0 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        axi_cycle = cycle;
      end
      check(!m_axis_tvalid && !s_axil_bvalid && !s_axil_rvalid, "valid high after a core reset");
    end
    $display("core reset of %0d cycles: stream may start %0d, AXI4-Lite readies high %0d cycles after the port release",
             length, tready_cycle - release_cycle + 1, axi_cycle - release_cycle);
    check(tready_cycle - release_cycle + 1 >= 8, "s_axis_tready allowed within 8 cycles of the release");
    check(axi_cycle - release_cycle >= 8, "AXI4-Lite ready high within 8 cycles of the release");
    model_reset();
  endtask

  always @(negedge clk) begin
    // the synchronised reset reaches the port registers three cycles after the port
    if (!dut.core_settled) begin
      check(!s_axis_tready && !m_axis_tvalid, "stream handshake high in a core reset");
    end
  end

  // the AXI4-Lite outputs are low from the first control clock edge that sees the reset
  logic ctrl_reset_sample = 1'b1;

  always @(negedge clk) begin
    if (ctrl_phase === 1'b1) begin
      if (!ctrl_reset_sample) begin
        check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
              "AXI4-Lite handshake high in a control reset");
      end
      ctrl_reset_sample <= dut.ctrl_reset_n;
    end
  end

  // ---------------------------------------------------------------------------
  // tests
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    logic [11:0] all_addresses [$];
    $display("test: registers");

    read_expect(ADDR_ID, 32'h4652_4530, OKAY);
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_PARAM, 0, OKAY);
    read_expect(ADDR_STATUS, 0, OKAY);
    read_expect(ADDR_DROPPED, 0, OKAY);
    read_expect(ADDR_TILES, 0, OKAY);
    read_expect(ADDR_WT_COMMIT, 0, OKAY);

    all_addresses = '{ADDR_CTRL, ADDR_PARAM};
    for (int word = 0; word < 4; word++) all_addresses.push_back(ADDR_WT_DATA + 12'(4 * word));
    for (int element = 0; element < 32; element++) all_addresses.push_back(ADDR_SHIFT + 12'(4 * element));

    // full writes
    foreach (all_addresses[i]) begin
      write_ok(all_addresses[i], $urandom);
    end
    foreach (all_addresses[i]) begin
      read_expect(all_addresses[i], model_value(all_addresses[i]), OKAY);
    end

    // strobes
    for (int trial = 0; trial < 60; trial++) begin
      logic [3:0] strb;
      logic [31:0] value;
      strb = 4'($urandom);
      value = $urandom;
      address = all_addresses[$urandom_range(all_addresses.size() - 1)];
      axi_write(address, value, strb, response);
      check(response == OKAY, "strobe write response");
      model_write(address, value, strb);
      read_expect(address, model_value(address), OKAY);
    end

    // writes to read-only registers change nothing
    axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, response);
    check(response == OKAY, "ID write response");
    read_expect(ADDR_ID, 32'h4652_4530, OKAY);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    read_expect(ADDR_STATUS, 0, OKAY);
    axi_write(ADDR_TILES, 32'hFFFF_FFFF, 4'hF, response);
    read_expect(ADDR_TILES, 0, OKAY);

    // addresses outside the map
    for (int trial = 0; trial < 8; trial++) begin
      logic [11:0] bad [8] = '{12'h018, 12'h01C, 12'h034, 12'h0FC, 12'h180, 12'h200, 12'h900, 12'hFFC};
      address = bad[trial];
      read_expect(address, 0, SLVERR);
      axi_write(address, $urandom, 4'hF, response);
      check(response == SLVERR, $sformatf("write 0x%03h outside the map gave %0d", address, response));
    end
    foreach (all_addresses[i]) begin
      read_expect(all_addresses[i], model_value(all_addresses[i]), OKAY);
    end

    // low address bits are ignored
    write_ok(ADDR_PARAM | 12'h3, 32'h0000_0305);
    read_expect(ADDR_PARAM | 12'h2, model_value(ADDR_PARAM), OKAY);

    // address and data channels apart
    axi_write_split(ADDR_SHIFT + 12'h10, 32'h0000_A55A, 4'h3, 0, 3, response);
    check(response == OKAY, "split write response");
    model_write(ADDR_SHIFT + 12'h10, 32'h0000_A55A, 4'h3);
    axi_write_split(ADDR_SHIFT + 12'h14, 32'h0000_5AA5, 4'h3, 4, 0, response);
    check(response == OKAY, "split write response");
    model_write(ADDR_SHIFT + 12'h14, 32'h0000_5AA5, 4'h3);
    read_expect(ADDR_SHIFT + 12'h10, model_value(ADDR_SHIFT + 12'h10), OKAY);
    read_expect(ADDR_SHIFT + 12'h14, model_value(ADDR_SHIFT + 12'h14), OKAY);

    // read and write of one register taken in the same cycle
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] read_data;
      logic [1:0] read_response;
      new_value = $urandom;
      address = all_addresses[$urandom_range(all_addresses.size() - 1)];
      old_value = model_value(address);
      fork
        axi_write(address, new_value, 4'hF, response);
        axi_read(address, read_data, read_response);
      join
      check(read_data == old_value, $sformatf("read with write of 0x%03h returned 0x%08h, old 0x%08h", address, read_data, old_value));
      model_write(address, new_value, 4'hF);
      read_expect(address, model_value(address), OKAY);
    end
  endtask

  task automatic test_weight_commit_idle();
    logic [1:0] response;
    logic [127:0] staging;
    $display("test: weight commit while idle");
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 4; word++) begin
        write_ok(ADDR_WT_DATA + 12'(4 * word), $urandom);
      end
      staging = {model_wt[3], model_wt[2], model_wt[1], model_wt[0]};
      weight_writes = 0;
      axi_write(ADDR_WT_COMMIT, {22'd0, 2'(lane), 8'(37 * lane + 5)}, 4'h0, response);
      check(response == OKAY, "commit response while idle");
      repeat (8) @(negedge clk);
      check(weight_writes == 1 && weight_lane == lane && weight_address == 8'(37 * lane + 5) && weight_data == staging,
            $sformatf("weight write to lane %0d: %0d writes, lane %0d, address %0d", lane, weight_writes, weight_lane, weight_address));
    end
    read_expect(ADDR_WT_COMMIT, 0, OKAY);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pixels_done();
    int waited;
    waited = 0;
    while (expected_pixels.size() != 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(expected_pixels.size() == 0, $sformatf("%0d pixels never reached the lanes", expected_pixels.size()));
    expected_pixels.delete();
  endtask

  task automatic expect_dropped(input int value);
    wait_cycles(6);
    read_expect(ADDR_DROPPED, value, OKAY);
  endtask

  bit expected_set = 0;

  task automatic check_start(input start_t event_record, input bit first, input bit set, input logic [3:0] norm,
                             input logic [3:0][127:0] shift, input logic [2:0] gain);
    check(!event_record.drain, "tile start flagged as a drain");
    check(event_record.first == first, $sformatf("start first flag %0b", event_record.first));
    check(event_record.set == set, $sformatf("start set %0b", event_record.set));
    check(event_record.norm == norm && event_record.combine_norm == norm,
          $sformatf("start norm %0d/%0d, expected %0d", event_record.norm, event_record.combine_norm, norm));
    check(event_record.shift == shift, "start shift vectors");
    check(event_record.gain == gain, $sformatf("start gain %0d, expected %0d", event_record.gain, gain));
  endtask

  task automatic test_framing();
    start_t event_record;
    logic [3:0][127:0] shift_captured;
    logic [2:0] gain_captured;
    int tile_start_cycle;
    int drops;
    logic [1:0] response;
    drops = 0;
    $display("test: framing");

    write_ok(ADDR_PARAM, 32'h0000_0003);
    write_ok(ADDR_CTRL, 1);
    for (int element = 0; element < 32; element++) write_ok(ADDR_SHIFT + 12'(4 * element), $urandom);
    set_headroom(0, 0, 4'd9);
    set_headroom(1, 0, 4'd5);
    set_headroom(2, 0, 4'd7);
    set_headroom(3, 0, 4'd12);
    wait_cycles(4);

    // good tile, one repeat
    shift_captured = model_shift_lanes();
    gain_captured = 3;
    send_tile_beats(2048, 2047, expected_set, 3'd3);
    wait_pixels_done();
    wait_start(200, event_record);
    check(event_record.cycle - last_beat_cycle >= START_DELAY,
          $sformatf("start %0d cycles after the last beat", event_record.cycle - last_beat_cycle));
    check_start(event_record, 1, expected_set, 4'd5, shift_captured, gain_captured);
    tile_start_cycle = event_record.cycle;
    expected_set = !expected_set;

    // early TLAST, odd and even beats
    send_tile_beats(701, 700, expected_set, 3'd3);
    wait_pixels_done();
    drops++;
    expect_dropped(drops);
    send_discarded(5);
    send_tile_beats(2, 1, expected_set, 3'd3);
    wait_pixels_done();
    drops++;
    expect_dropped(drops);

    // last beat without TLAST, then beats up to the next TUSER are discarded
    send_tile_beats(2048, -1, expected_set, 3'd3);
    send_discarded(9);
    wait_pixels_done();
    drops++;
    expect_dropped(drops);

    // TUSER inside a tile restarts in the same set, with the values of the new first beat
    write_ok(ADDR_PARAM, 32'h0000_0006);
    send_tile_beats(333, -1, expected_set, 3'd6);
    write_ok(ADDR_PARAM, 32'h0000_0104);
    for (int element = 0; element < 32; element++) write_ok(ADDR_SHIFT + 12'(4 * element), $urandom);
    wait_pixels_done();
    shift_captured = model_shift_lanes();
    gain_captured = 4;
    set_headroom(0, 1, 4'd11);
    set_headroom(1, 1, 4'd3);
    set_headroom(2, 1, 4'd13);
    set_headroom(3, 1, 4'd2);
    fork
      begin
        send_tile_beats(4096, 4095, expected_set, 3'd4);
      end
      begin
        // registers written during the tile apply from the next one
        wait_cycles(300);
        write_ok(ADDR_PARAM, 32'h0000_0001);
        write_ok(ADDR_SHIFT, 32'h0000_7777);
      end
    join
    wait_pixels_done();
    drops++;
    expect_dropped(drops);
    check(starts.size() == 0, "a dropped tile started a period");

    // two repeats; the first period is still running, so the start waits for its end
    wait_start(20000, event_record);
    check(event_record.cycle - tile_start_cycle == PERIOD_CYCLES,
          $sformatf("second start %0d cycles after the first", event_record.cycle - tile_start_cycle));
    check_start(event_record, 0, expected_set, 4'd2, shift_captured, gain_captured);
    tile_start_cycle = event_record.cycle;
    expected_set = !expected_set;

    // no tile at the end of the period: a drain, then a first period
    wait_start(20000, event_record);
    check(event_record.drain, "no drain after a period without a waiting tile");
    check(event_record.cycle - tile_start_cycle == PERIOD_CYCLES,
          $sformatf("drain %0d cycles after the start", event_record.cycle - tile_start_cycle));
    wait_cycles(3000);
    check(starts.size() == 0, "start after a drain without a tile");

    // DROPPED clears on any write, also with no strobe
    axi_write(ADDR_DROPPED, 32'h0, 4'h0, response);
    check(response == OKAY, "DROPPED write response");
    read_expect(ADDR_DROPPED, 0, OKAY);
    drops = 0;
  endtask

  task automatic test_enable_and_sets();
    start_t event_record;
    int port_cycle;
    int free_cycle;
    logic [3:0][127:0] shift_a;
    logic [31:0] status;
    $display("test: enable, both sets taken, busy");

    // ENABLE low: no first beat is taken
    write_ok(ADDR_CTRL, 0);
    wait_cycles(6);
    check(!s_axis_tready, "s_axis_tready high with ENABLE low");
    write_ok(ADDR_CTRL, 1);
    write_ok(ADDR_PARAM, 32'h0000_0002);
    wait_cycles(6);
    check(s_axis_tready, "s_axis_tready low with ENABLE high and a free set");

    // combine not ready: two tiles fill both sets
    dut.u_combine.ready_value = 1'b0;
    shift_a = model_shift_lanes();
    send_tile_beats(2048, 2047, expected_set, 3'd2);
    read_register(ADDR_STATUS, status);
    check(status[0] == 1'b1, "BUSY low after a tile");
    send_tile_beats(2048, 2047, !expected_set, 3'd2);
    wait_pixels_done();
    wait_cycles(4);
    check(!s_axis_tready, "s_axis_tready high with both sets taken");
    read_register(ADDR_STATUS, status);
    check(status[1:0] == 2'b01, $sformatf("STATUS 0x%0h with two tiles waiting", status));

    // weight commit while busy
    begin
      logic [1:0] response;
      weight_writes = 0;
      axi_write(ADDR_WT_COMMIT, 32'h0000_0101, 4'hF, response);
      check(response == SLVERR, "commit while busy not refused");
      wait_cycles(8);
      check(weight_writes == 0, "weight written while busy");
    end

    wait_cycles(500);
    check(starts.size() == 0, "start while the combine is not ready");
    dut.u_combine.ready_value = 1'b1;
    wait_start(100, event_record);
    check_start(event_record, 1, expected_set, 4'd5, shift_a, 3'd2);
    read_register(ADDR_STATUS, status);
    check(status[2] == 1'b1, "PERIOD_ACTIVE low in a period");

    // the third tile waits for the first set to be freed
    fork
      send_tile_beats(2048, 2047, expected_set, 3'd2);
      begin
        wait (expected_pixels.size() != 0);
        free_cycle = expected_pixels[0].cycle0;
        check(free_cycle - event_record.cycle >= SET_FREE_CYCLE - 4 && free_cycle - event_record.cycle <= SET_FREE_CYCLE + 4,
              $sformatf("third tile taken %0d cycles after the start", free_cycle - event_record.cycle));
      end
    join
    wait_pixels_done();
    wait_start(20000, event_record);
    check(!event_record.first && !event_record.drain && event_record.set == !expected_set, "second period of the pair");
    wait_start(20000, event_record);
    check(!event_record.first && !event_record.drain && event_record.set == expected_set, "third period");
    wait_start(20000, event_record);
    check(event_record.drain, "drain after the third period");
    expected_set = !expected_set;
  endtask

  task automatic test_output();
    int sent_before;
    logic [31:0] tiles;
    logic [31:0] status;
    $display("test: output");
    sent_before = output_tile;

    // steady stream with random backpressure
    dut.u_combine.gap_percent = 20;
    dut.u_combine.tiles_requested = dut.u_combine.tiles_requested + 3;
    for (int step = 0; step < 3000; step++) begin
      m_axis_tready <= ($urandom_range(99) < 70);
      @(negedge clk);
    end
    m_axis_tready <= 1'b1;
    wait_cycles(50);
    check(output_tile == sent_before + 3, $sformatf("%0d tiles out, expected %0d", output_tile - sent_before, 3));

    // long stop: the buffer fills to its limit and loses nothing
    dut.u_combine.gap_percent = 0;
    dut.u_combine.tiles_requested = dut.u_combine.tiles_requested + 1;
    m_axis_tready <= 1'b0;
    wait_cycles(300);
    check(dut.u_output.count <= 8, "skid buffer beyond eight entries");
    read_register(ADDR_STATUS, status);
    check(status[3] == 1'b1, "OUTPUT_ACTIVE low while a tile waits on m_axis");
    m_axis_tready <= 1'b1;
    wait_cycles(400);
    read_register(ADDR_STATUS, status);
    check(status[3] == 1'b0, "OUTPUT_ACTIVE high after the tile has left");
    check(output_tile == sent_before + 4, "tile lost after a long stop");
    check(skid_peak == 8, $sformatf("skid buffer peak %0d", skid_peak));
    read_register(ADDR_TILES, tiles);
    check(tiles == output_tile, $sformatf("TILES %0d, sent %0d", tiles, output_tile));
  endtask

  task automatic test_control_reset();
    start_t event_record;
    logic [31:0] data;
    logic [3:0][127:0] shift_captured;
    $display("test: control reset alone during a tile");
    write_ok(ADDR_CTRL, 1);
    write_ok(ADDR_PARAM, 32'h0000_0005);
    shift_captured = model_shift_lanes();
    fork
      send_tile_beats(2048, 2047, expected_set, 3'd5);
      begin
        wait_cycles(500);
        ctrl_rst_n <= 1'b0;
        wait_cycles(8);
        ctrl_rst_n <= 1'b1;
      end
    join
    wait_pixels_done();
    wait_start(20000, event_record);
    check_start(event_record, 1, expected_set, headroom_minimum(expected_set), shift_captured, 3'd5);
    expected_set = !expected_set;
    model_reset();
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_PARAM, 0, OKAY);
    read_expect(ADDR_SHIFT + 12'h7C, 0, OKAY);
    wait_cycles(4);
    check(!s_axis_tready, "s_axis_tready high after a control reset");
    wait_start(20000, event_record);
    check(event_record.drain, "no drain after the control reset");
  endtask

  task automatic test_core_reset_midtile();
    logic [31:0] data;
    start_t event_record;
    $display("test: core reset during a tile and output");
    write_ok(ADDR_CTRL, 1);
    write_ok(ADDR_PARAM, 32'h0000_0001);
    dut.u_combine.tiles_requested = dut.u_combine.tiles_requested + 1;
    m_axis_tready <= 1'b0;
    stream_abort = 0;
    pixels_unchecked = 1;
    fork
      begin
        int port_cycle;
        for (int index = 0; index < 1000 && !stream_abort; index++) begin
          stream_beat(random_beat(), index == 0, 1'b0, port_cycle);
        end
      end
      begin
        wait_cycles(700);
        core_reset(8);
        stream_abort = 1;
      end
    join
    stream_abort = 0;
    pixels_unchecked = 0;
    s_axis_tvalid <= 1'b0;
    expected_pixels.delete();
    starts.delete();
    expected_set = 0;
    dut.u_combine.tiles_requested = dut.u_combine.tiles_started;
    output_beat = 0;
    output_tile = dut.u_combine.tiles_started;
    m_axis_tready <= 1'b1;
    // the stand-in restarts its beat count in reset
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_DROPPED, 0, OKAY);
    read_expect(ADDR_TILES, 0, OKAY);
    read_expect(ADDR_STATUS, 0, OKAY);
  endtask

  task automatic test_first_access_after_reset();
    logic [1:0] response;
    $display("test: access in the first cycle after the readies rise");
    @(negedge clk);
    core_rst_n <= 1'b0;
    wait_cycles(8);
    core_rst_n <= 1'b1;
    wait (s_axil_awready === 1'b1);
    axi_write(ADDR_CTRL, 1, 4'h1, response);
    check(response == OKAY, "first write after reset");
    model_reset();
    model_write(ADDR_CTRL, 1, 4'h1);
    read_expect(ADDR_CTRL, 1, OKAY);
    @(negedge clk);
    ctrl_rst_n <= 1'b0;
    wait_cycles(8);
    ctrl_rst_n <= 1'b1;
    wait (s_axil_arready === 1'b0);
    wait (s_axil_arready === 1'b1);
    read_expect(ADDR_CTRL, 0, OKAY);
    model_reset();
  endtask

  // Runs with a fault put in, to see the design's own assertions fail.
  task automatic break_latency();
    $display("fault: one pixel held back from the lane stations");
    write_ok(ADDR_CTRL, 1);
    fork
      send_tile_beats(64, -1, 0, 3'd0);
      begin
        wait_cycles(40);
        force dut.u_receiver.lane_valid = 4'h0;
        wait_cycles(2);
        release dut.u_receiver.lane_valid;
      end
    join
  endtask

  task automatic break_skid();
    $display("fault: the combine ignores out_ready");
    m_axis_tready = 1'b0;
    dut.u_combine.ignore_ready = 1;
    dut.u_combine.tiles_requested = dut.u_combine.tiles_started + 1;
    wait_cycles(40);
  endtask

  initial begin
    // four-state start: both resets low together
    ctrl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(10);
    ctrl_rst_n <= 1'b1;
    core_reset(8);

    if ($test$plusargs("break_latency")) begin
      break_latency();
      $display("fault not detected");
      $finish;
    end
    if ($test$plusargs("break_skid")) begin
      break_skid();
      $display("fault not detected");
      $finish;
    end

    test_registers();
    test_weight_commit_idle();
    test_framing();
    test_enable_and_sets();
    test_output();
    test_control_reset();
    test_core_reset_midtile();
    test_first_access_after_reset();
    test_framing_short();
    test_steady_stream();
    test_dropped_limit();

    wait_cycles(20);
    $display("%0d checks, %0d errors, %0d pixels, %0d output beats, skid peak %0d", checks, errors, pixels_seen,
             output_beats, skid_peak);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  task automatic test_framing_short();
    start_t event_record;
    $display("test: framing after reset with random gaps");
    write_ok(ADDR_CTRL, 1);
    write_ok(ADDR_PARAM, 32'h0000_0200);
    beat_gap_percent = 30;
    expected_set = 0;
    send_tile_beats(6144, 6143, expected_set, 3'd0);
    beat_gap_percent = 0;
    wait_pixels_done();
    wait_start(200, event_record);
    check(event_record.first && !event_record.drain && event_record.set == 0, "start after reset");
  endtask

  // eight repeats back to back: the stream never waits and periods follow each other
  int stalled_cycles = 0;
  bit stall_watch = 0;

  always @(negedge clk) begin
    if (stall_watch && s_axis_tvalid && !s_axis_tready) begin
      stalled_cycles++;
    end
  end

  task automatic test_steady_stream();
    start_t first_start;
    start_t event_record;
    logic [1:0] response;
    $display("test: eight repeats back to back");
    wait_start(40000, event_record);
    check(event_record.drain, "drain after the short framing test");
    write_ok(ADDR_PARAM, 32'h0000_0702);
    expected_set = 1;
    stall_watch = 1;
    for (int tile = 0; tile < 3; tile++) begin
      send_tile_beats(16384, 16383, expected_set, 3'd2);
      expected_set = !expected_set;
    end
    stall_watch = 0;
    check(stalled_cycles == 0, $sformatf("stream stalled %0d cycles at eight repeats", stalled_cycles));
    wait_pixels_done();
    wait_start(200, first_start);
    check(first_start.first && !first_start.drain, "first start of the steady run");
    wait_start(20000, event_record);
    check(event_record.cycle - first_start.cycle == PERIOD_CYCLES && !event_record.first,
          $sformatf("second steady start %0d cycles after the first", event_record.cycle - first_start.cycle));
    first_start = event_record;
    wait_start(20000, event_record);
    check(event_record.cycle - first_start.cycle == PERIOD_CYCLES && !event_record.first, "third steady start");
    wait_start(20000, event_record);
    check(event_record.drain && event_record.cycle - first_start.cycle == 2 * PERIOD_CYCLES, "drain after the steady run");
  endtask

  task automatic test_dropped_limit();
    $display("test: DROPPED stops at 0xFFFF");
    write_ok(ADDR_CTRL, 1);
    @(negedge clk);
    dut.u_status.dropped = 16'hFFFD;
    send_tile_beats(2, 1, expected_set, 3'd2);
    wait_pixels_done();
    expect_dropped(32'hFFFE);
    // a cut tile that also ends early counts two drops with one beat
    send_tile_beats(10, -1, expected_set, 3'd2);
    wait_pixels_done();
    send_tile_beats(1, 0, expected_set, 3'd2);
    expect_dropped(32'hFFFF);
    send_tile_beats(2, 1, expected_set, 3'd2);
    wait_pixels_done();
    expect_dropped(32'hFFFF);
  endtask

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
