// Four-state check that no control output of fre_top is unknown after reset
`timescale 1ns / 10ps

module fre_xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int TILE_BEATS = 2048;
  localparam int LANES = 4;
  localparam int RADIAL_BINS = 256;
  localparam int OUTPUT_BEATS = 256;
  localparam int TIMEOUT_CYCLES = 80000;

  // The specification leaves clk_ctrl and ctrl_phase unknown until the
  // synchronised core reset ends, three clk cycles after the port (two
  // synchroniser flops and the reset station). ctrl_phase may be unknown
  // that long, every other output is checked from the release on.
  localparam int PHASE_SETTLE_CYCLES = 3;

  // The control domain has no clock edges during the first core reset from
  // an unknown start, so its stretched reset acts only after the release: the
  // specification allows the AXI4-Lite outputs 8 cycles to become known.
  localparam int FIRST_AXIL_OUTPUT = 5;
  localparam int CONTROL_SETTLE_CYCLES = 8;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] PARAM = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] DROPPED = 12'h010;
  localparam logic [11:0] TILES = 12'h014;
  localparam logic [11:0] WT_DATA0 = 12'h020;
  localparam logic [11:0] WT_COMMIT = 12'h030;
  localparam logic [11:0] SHIFT0 = 12'h100;
  localparam logic [11:0] UNMAPPED = 12'h0F0;

  // weight 0.25 in every slot at TW_BITS 14; this check needs only known weights
  localparam logic [31:0] UNIT_WEIGHTS = 32'h0400_0400;

  logic clk = 1'b0;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic ctrl_phase;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [0:0]   s_axis_tuser;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic scan_en;
  logic test_mode;
  logic [fre_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
  logic [fre_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  always #0.4445 clk = ~clk;

  fre_top dut (.*);

  // check of every control output
  localparam int OUTPUTS = 12;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "ctrl_phase",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"
  };
  localparam int PHASE = 4;

  int unsigned cycle;
  int unsigned release_cycle = '1;
  int unsigned checked_cycles;
  int unsigned unknown_count [OUTPUTS];
  int unsigned first_unknown [OUTPUTS];
  int unsigned last_unknown [OUTPUTS];
  logic [7:0]  output_values [OUTPUTS];

  assign output_values[0] = 8'(s_axis_tready);
  assign output_values[1] = 8'(m_axis_tvalid);
  assign output_values[2] = 8'(m_axis_tlast);
  assign output_values[3] = m_axis_tuser;
  assign output_values[4] = 8'(ctrl_phase);
  assign output_values[5] = 8'(s_axil_awready);
  assign output_values[6] = 8'(s_axil_wready);
  assign output_values[7] = 8'(s_axil_bvalid);
  assign output_values[8] = 8'(s_axil_bresp);
  assign output_values[9] = 8'(s_axil_arready);
  assign output_values[10] = 8'(s_axil_rvalid);
  assign output_values[11] = 8'(s_axil_rresp);

  always @(negedge clk) begin
    cycle++;
    if (cycle > release_cycle) begin
      checked_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_values[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle - release_cycle;
          end
          last_unknown[index] = cycle - release_cycle;
          unknown_count[index]++;
        end
      end
    end
  end

  // Cycles count from the release of the first resets at the port.
  function automatic int report_unknowns();
    int failures;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index == PHASE && unknown_count[index] == 0) begin
        continue;
      end else if (index == PHASE && last_unknown[index] <= PHASE_SETTLE_CYCLES) begin
        $display("%s unknown in %0d cycles after the release, allowed %0d",
                 OUTPUT_NAMES[index], unknown_count[index], PHASE_SETTLE_CYCLES);
      end else if (index >= FIRST_AXIL_OUTPUT && unknown_count[index] != 0
                   && first_unknown[index] >= 1 && last_unknown[index] <= CONTROL_SETTLE_CYCLES
                   && unknown_count[index] == last_unknown[index] - first_unknown[index] + 1) begin
        $display("%s unknown in %0d cycles after the release, allowed %0d",
                 OUTPUT_NAMES[index], unknown_count[index], CONTROL_SETTLE_CYCLES);
      end else if (unknown_count[index] != 0) begin
        failures++;
        $error("%s unknown in %0d cycles, from cycle %0d to %0d after the release",
               OUTPUT_NAMES[index], unknown_count[index], first_unknown[index], last_unknown[index]);
      end
    end
    return failures;
  endfunction

  // AXI4-Lite master on clk_ctrl
  //
  // The falling clk edge in a cycle with ctrl_phase high lies half a cycle
  // before a rising clk_ctrl edge. Inputs set there are taken at that edge,
  // and the slave's outputs seen there are the ones that edge acts on.
  task automatic before_ctrl_edge();
    @(negedge clk);
    while (ctrl_phase !== 1'b1) begin
      @(negedge clk);
    end
    #0.05;
  endtask

  task automatic axi_idle();
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit answered;
    before_ctrl_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (!answered) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_taken = 1'b1;
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        response = s_axil_bresp;
        answered = 1'b1;
      end
      before_ctrl_edge();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit answered;
    before_ctrl_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!answered) begin
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        answered = 1'b1;
      end
      before_ctrl_edge();
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 'x;
      end
    end
  endtask

  task automatic write_expect_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) begin
      $error("write 0x%03h: response %b", address, response);
    end
  endtask

  task automatic wait_ctrl_ready();
    int waited;
    while (s_axil_awready !== 1'b1 || s_axil_arready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        void'(report_unknowns());
        $fatal(1, "AXI4-Lite readies still low %0d cycles after reset", waited);
      end
    end
  endtask

  // input stream
  bit          stream_on;
  int unsigned beats_sent;
  int unsigned beats_wanted;
  bit          beat_taken;

  always @(negedge clk) begin
    if (!stream_on) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      s_axis_tlast = 1'bx;
      s_axis_tuser = 1'bx;
      beat_taken = 1'b0;
    end else begin
      if (beat_taken || !s_axis_tvalid) begin
        if (beats_sent < beats_wanted && $urandom_range(3) != 0) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = {$urandom, $urandom, $urandom, $urandom} & {16{8'h0F}};
          s_axis_tuser = beats_sent % TILE_BEATS == 0;
          s_axis_tlast = beats_sent % TILE_BEATS == TILE_BEATS - 1;
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata = 'x;
          s_axis_tlast = 1'bx;
          s_axis_tuser = 1'bx;
        end
      end
      beat_taken = s_axis_tvalid && s_axis_tready === 1'b1;
      if (beat_taken) begin
        beats_sent++;
      end
    end
  end

  // output stream with random backpressure
  int unsigned output_beats;
  int unsigned output_tiles;

  always @(negedge clk) begin
    m_axis_tready = $urandom_range(4) != 0;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats++;
      if (m_axis_tlast === 1'b1) begin
        output_tiles++;
      end
    end
  end

  task automatic wait_for(input string what, ref int unsigned count, input int unsigned target);
    int waited;
    while (count < target) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        void'(report_unknowns());
        $fatal(1, "no %s after %0d cycles (%0d of %0d)", what, waited, count, target);
      end
    end
  endtask

  // resets of minimum length, applied at a falling edge
  task automatic pulse_reset(input bit core, input bit control);
    @(negedge clk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (control) begin
      ctrl_rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  bit          through_output;
  int          weight_words;

  // The simulator starts every logic, reg and memory word of a four-state run
  // at X (bit and int at 0), so flops, the clock divider and the SRAMs all
  // start unknown. Data inputs are X whenever their valid is low, so that X
  // data cannot hide behind a known valid.
  initial begin
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_idle();

    // The short run loads a few weight words and leaves the tile in its
    // period. +through_output loads all of them and waits for the tile to
    // leave on m_axis, about 30,000 cycles in all.
    through_output = $test$plusargs("through_output");
    weight_words = through_output ? RADIAL_BINS : 8;

    // both resets from the X start
    //
    // From a random two-state start a partition's registered reset can read 1
    // before the port reset reaches it, so the design's assertions are held
    // off until the release.
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    release_cycle = cycle;
    $asserton(0, dut);
    wait_ctrl_ready();

    // registers and weight tables
    axi_read(ID, data, response);
    if (data !== 32'h4652_4530) begin
      $error("ID reads %h", data);
    end
    axi_read(UNMAPPED, data, response);
    if (response !== 2'b10) begin
      $error("unmapped read: response %b", response);
    end
    write_expect_okay(PARAM, 32'h0000_0007);
    write_expect_okay(SHIFT0 + 12'h004, 32'h0000_05FD);
    for (int word = 0; word < 4; word++) begin
      write_expect_okay(WT_DATA0 + 12'(4 * word), UNIT_WEIGHTS);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int radial = 0; radial < weight_words; radial++) begin
        write_expect_okay(WT_COMMIT, 32'(lane << 8 | radial));
      end
    end
    write_expect_okay(CTRL, 32'h0000_0001);
    $display("cycle %0d: %0d weight words loaded", cycle, LANES * weight_words);

    // one tile in, with reads on the way
    beats_wanted = TILE_BEATS;
    stream_on = 1'b1;
    fork
      wait_for("input beats", beats_sent, TILE_BEATS);
      repeat (20) axi_read(STATUS, data, response);
    join
    $display("cycle %0d: tile taken", cycle);

    // out through the drain
    if (through_output) begin
      fork
        wait_for("output tile", output_tiles, 1);
        begin
          repeat (40) begin
            axi_read(STATUS, data, response);
            repeat ($urandom_range(400)) @(negedge clk);
          end
        end
      join
      $display("cycle %0d: tile sent, %0d beats", cycle, output_beats);
      if (output_beats != OUTPUT_BEATS) begin
        $error("%0d output beats for one tile", output_beats);
      end
      axi_read(TILES, data, response);
      if (data !== 32'd1) begin
        $error("TILES reads %h", data);
      end
    end else begin
      repeat (300) @(negedge clk);
    end

    // control reset alone, with a read in flight
    before_ctrl_edge();
    s_axil_araddr = DROPPED;
    s_axil_arvalid = 1'b1;
    before_ctrl_edge();
    axi_idle();
    pulse_reset(1'b0, 1'b1);
    wait_ctrl_ready();
    axi_read(CTRL, data, response);
    if (data !== 32'd0) begin
      $error("CTRL reads %h after the control reset", data);
    end
    $display("cycle %0d: control reset done", cycle);

    // core reset alone in the middle of a tile
    write_expect_okay(CTRL, 32'h0000_0001);
    beats_sent = 0;
    beats_wanted = TILE_BEATS;
    wait_for("input beats", beats_sent, 700);
    pulse_reset(1'b1, 1'b0);
    stream_on = 1'b0;
    wait_ctrl_ready();
    axi_read(STATUS, data, response);
    write_expect_okay(CTRL, 32'h0000_0001);
    beats_sent = 0;
    stream_on = 1'b1;
    wait_for("input beats", beats_sent, 600);
    repeat (500) @(negedge clk);
    $display("cycle %0d: core reset done", cycle);

    if (checked_cycles < 1000) begin
      $error("only %0d cycles checked", checked_cycles);
    end
    if (report_unknowns() == 0) begin
      $display("xprop: no unknown control output in %0d cycles", checked_cycles);
    end
    $finish;
  end

endmodule
