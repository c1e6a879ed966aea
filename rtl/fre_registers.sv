// AXI4-Lite slave and register file on the control clock. The address and
// data channels are taken independently while their readies are high, and the
// write is done once both are held, so a master that sends them together sees
// them accepted together. Every output comes from a flip-flop. Values for the
// core domain are picked up there by shadow registers, and shadow_load tells
// it when a shadowed register has changed.
module fre_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic [3:0]   status,
  input  logic [15:0]  dropped,
  input  logic [15:0]  tiles,

  output logic         enable,
  output logic [2:0]   gain,
  output logic [2:0]   repeats_minus_one,
  output logic [511:0] shift_vectors,
  output logic [127:0] weight_staging,
  output logic         shadow_load,
  output logic         commit,
  output logic [1:0]   commit_lane,
  output logic [7:0]   commit_address,
  output logic         clear_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4530;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_PARAM = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_DROPPED = 10'h004;
  localparam logic [9:0] WORD_TILES = 10'h005;
  localparam logic [9:0] WORD_COMMIT = 10'h00C;

  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        write;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_is_weight;
  logic        write_is_shift;
  logic        write_known;
  logic        write_error;
  logic        busy;

  logic        ar_take;
  logic        ar_held;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;

  // Both channels are registered before they act, so the ports see only a
  // flip-flop. A read and a write taken in the same cycle act together one
  // cycle later, and the read still returns the value before the write.

  // write channels
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write = aw_held & w_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (write) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end else if (s_axil_bvalid) begin
      if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (!aw_held) begin
        s_axil_awready <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (!w_held) begin
        s_axil_wready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  // write decode
  assign busy = status[0];
  assign write_is_weight = write_word[9:2] == 8'h02;
  assign write_is_shift = write_word[9:5] == 5'h02;
  assign write_known = (write_word <= WORD_TILES) | write_is_weight | (write_word == WORD_COMMIT) | write_is_shift;
  assign write_error = !write_known | ((write_word == WORD_COMMIT) & busy);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      gain <= 3'd0;
      repeats_minus_one <= 3'd0;
    end else if (write) begin
      if (write_word == WORD_CTRL & write_strb[0]) begin
        enable <= write_data[0];
      end
      if (write_word == WORD_PARAM & write_strb[0]) begin
        gain <= write_data[2:0];
      end
      if (write_word == WORD_PARAM & write_strb[1]) begin
        repeats_minus_one <= write_data[10:8];
      end
    end
  end

  // shift vectors and weight staging, one clock gate a byte
  for (genvar element = 0; element < 32; element++) begin : g_shift
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_byte
      logic       byte_enable;
      logic       byte_clk;
      logic [7:0] byte_value;

      assign byte_enable = !reset_n | (write & write_is_shift & write_word[4:0] == element & write_strb[byte_index]);

      fre_clock_gate u_gate (
        .clk       (clk),
        .enable    (byte_enable),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!reset_n) begin
          byte_value <= 8'd0;
        end else begin
          byte_value <= write_data[8 * byte_index +: 8];
        end
      end

      assign shift_vectors[16 * element + 8 * byte_index +: 8] = byte_value;
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_weight
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      logic       byte_enable;
      logic       byte_clk;
      logic [7:0] byte_value;

      assign byte_enable = !reset_n | (write & write_is_weight & write_word[1:0] == word & write_strb[byte_index]);

      fre_clock_gate u_gate (
        .clk       (clk),
        .enable    (byte_enable),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!reset_n) begin
          byte_value <= 8'd0;
        end else begin
          byte_value <= write_data[8 * byte_index +: 8];
        end
      end

      assign weight_staging[32 * word + 8 * byte_index +: 8] = byte_value;
    end
  end

  // requests to the core domain, each held for one control cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_load <= 1'b1;
      commit <= 1'b0;
      clear_dropped <= 1'b0;
    end else begin
      shadow_load <= write & (write_word == WORD_CTRL | write_word == WORD_PARAM | write_is_shift);
      commit <= write & write_word == WORD_COMMIT & !busy;
      clear_dropped <= write & write_word == WORD_DROPPED;
    end
  end

  always_ff @(posedge clk) begin
    if (write & write_word == WORD_COMMIT) begin
      commit_address <= write_data[7:0];
      commit_lane <= write_data[9:8];
    end
  end

  // read channel
  assign ar_take = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_word[9:5] == 5'h02) begin
      read_value[15:0] = shift_vectors[16 * read_word[4:0] +: 16];
    end else if (read_word[9:2] == 8'h02) begin
      read_value = weight_staging[32 * read_word[1:0] +: 32];
    end else begin
      case (read_word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CTRL: read_value[0] = enable;
        WORD_PARAM: read_value[10:0] = {repeats_minus_one, 5'd0, gain};
        WORD_STATUS: read_value[3:0] = status;
        WORD_DROPPED: read_value[15:0] = dropped;
        WORD_TILES: read_value[15:0] = tiles;
        WORD_COMMIT: read_value = 32'd0;
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ar_held) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_held <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else if (ar_take) begin
      ar_held <= 1'b1;
      s_axil_arready <= 1'b0;
    end else if (ar_held) begin
      ar_held <= 1'b0;
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end else if (s_axil_rvalid) begin
      if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
        s_axil_arready <= 1'b1;
      end
    end else begin
      s_axil_arready <= 1'b1;
    end
  end

endmodule
