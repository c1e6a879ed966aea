// Top of the engine: clocks and resets, the AXI4-Lite register file, the
// input receiver, the sequencer, the output formatting and the stations
// between them and the four lanes and the combine. Everything but the
// register file runs on clk. The register file runs on the divided control
// clock and meets the core domain only through registers that load in the
// core cycle after a control clock edge.
module fre_top (
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,

  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  output logic         ctrl_phase,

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

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [fre_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [fre_pkg::TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_CHAINS = fre_pkg::LANE_SCAN_CHAINS;
  localparam int COMBINE_CHAINS = fre_pkg::COMBINE_SCAN_CHAINS;
  localparam int OWN_CHAINS = fre_pkg::TOP_OWN_SCAN_CHAINS;
  localparam int COMBINE_FIRST = 4 * LANE_CHAINS;
  localparam int OWN_FIRST = COMBINE_FIRST + COMBINE_CHAINS;

  // one reset register for each unit of the top
  localparam int RECEIVER = 0;
  localparam int SEQUENCER = 1;
  localparam int OUTPUT = 2;
  localparam int STATUS = 3;
  localparam int PARAMS = 4;
  localparam int WEIGHTS = 5;
  localparam int CHANNEL = 6;
  localparam int UNITS = 7;

  // clocks and resets
  logic             clk_ctrl;
  logic [UNITS-1:0] core_reset_n;
  logic [3:0]       lane_reset_n;
  logic             combine_reset_n;
  logic             core_settled;
  logic             ctrl_reset_n;

  // control registers
  logic         ctrl_enable;
  logic [2:0]   ctrl_gain;
  logic [2:0]   ctrl_repeats_minus_one;
  logic [511:0] ctrl_shift_vectors;
  logic [127:0] weight_staging;
  logic         shadow_load;
  logic         commit;
  logic [1:0]   commit_lane;
  logic [7:0]   commit_address;
  logic         clear_dropped;
  logic [3:0]   status_copy;
  logic [15:0]  dropped_copy;
  logic [15:0]  tiles_copy;

  // tile parameters
  logic              enable;
  logic              enable_next;
  logic [2:0]        gain;
  logic [2:0]        repeats_minus_one;
  logic              capture;
  logic              capture_set;
  logic [1:0][511:0] set_shift_vectors;
  logic [1:0][2:0]   set_gain;

  // receiver and sequencer
  logic            tile_done;
  logic            tile_done_set;
  logic            set_free;
  logic            set_free_index;
  logic            receiving;
  logic [1:0]      drops;
  logic            period_active;

  // lane ports
  logic [3:0][63:0]     lane_in_data;
  logic [3:0]           lane_in_valid;
  logic [3:0]           lane_in_first;
  logic [3:0]           lane_in_set;
  logic [3:0]           lane_in_fresh;
  logic [3:0][2:0]      lane_in_gain;
  logic [3:0]           lane_seq_start;
  logic [3:0]           lane_seq_first;
  logic [3:0]           lane_seq_drain;
  logic [3:0]           lane_seq_set;
  logic [3:0][3:0]      lane_seq_norm;
  logic [3:0][1:0][3:0] lane_headroom;
  logic [3:0][127:0]    lane_cfg_shift;
  logic [3:0]           wt_valid;
  logic [7:0]           wt_addr;
  logic [127:0]         wt_data;
  logic [3:0][39:0]     lane_out_spec;
  logic [3:0]           lane_out_valid;
  logic [3:0][2:0]      lane_out_norm;
  logic                 lane0_out_first;
  logic [2:0]           lane0_out_elem;

  // combine ports
  logic [3:0][39:0] combine_in_spec;
  logic [3:0]       combine_in_valid;
  logic [3:0][2:0]  combine_in_norm;
  logic             combine_in_first;
  logic [2:0]       combine_in_elem;
  logic             combine_seq_start;
  logic [2:0]       combine_seq_gain;
  logic [3:0]       combine_seq_norm;
  logic             combine_seq_drain;
  logic             combine_seq_ready;
  logic [63:0]      combine_out_data;
  logic             combine_out_valid;
  logic             combine_out_first;
  logic             combine_out_last;
  logic [6:0]       combine_out_exp;
  logic             combine_out_ready;

  // output
  logic tile_sent;
  logic output_active;

  fre_clock_reset #(
    .UNITS (UNITS)
  ) u_clock_reset (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .test_mode       (test_mode),
    .clk_ctrl        (clk_ctrl),
    .ctrl_phase      (ctrl_phase),
    .unit_reset_n    (core_reset_n),
    .lane_reset_n    (lane_reset_n),
    .combine_reset_n (combine_reset_n),
    .core_settled    (core_settled),
    .ctrl_reset_n    (ctrl_reset_n)
  );

  fre_registers u_registers (
    .clk               (clk_ctrl),
    .reset_n           (ctrl_reset_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .status            (status_copy),
    .dropped           (dropped_copy),
    .tiles             (tiles_copy),
    .enable            (ctrl_enable),
    .gain              (ctrl_gain),
    .repeats_minus_one (ctrl_repeats_minus_one),
    .shift_vectors     (ctrl_shift_vectors),
    .weight_staging    (weight_staging),
    .shadow_load       (shadow_load),
    .commit            (commit),
    .commit_lane       (commit_lane),
    .commit_address    (commit_address),
    .clear_dropped     (clear_dropped)
  );

  fre_tile_params u_tile_params (
    .clk                    (clk),
    .reset_n                (core_reset_n[PARAMS]),
    .scan_en                (scan_en),
    .ctrl_phase             (ctrl_phase),
    .shadow_load            (shadow_load),
    .ctrl_enable            (ctrl_enable),
    .ctrl_gain              (ctrl_gain),
    .ctrl_repeats_minus_one (ctrl_repeats_minus_one),
    .ctrl_shift_vectors     (ctrl_shift_vectors),
    .enable                 (enable),
    .enable_next            (enable_next),
    .gain                   (gain),
    .repeats_minus_one      (repeats_minus_one),
    .capture                (capture),
    .capture_set            (capture_set),
    .set_shift_vectors      (set_shift_vectors),
    .set_gain               (set_gain)
  );

  fre_weight_commit u_weight_commit (
    .clk            (clk),
    .reset_n        (core_reset_n[WEIGHTS]),
    .scan_en        (scan_en),
    .ctrl_phase     (ctrl_phase),
    .commit         (commit),
    .commit_lane    (commit_lane),
    .commit_address (commit_address),
    .weight_staging (weight_staging),
    .wt_valid       (wt_valid),
    .wt_addr        (wt_addr),
    .wt_data        (wt_data)
  );

  fre_status u_status (
    .clk           (clk),
    .reset_n       (core_reset_n[STATUS]),
    .scan_en       (scan_en),
    .ctrl_phase    (ctrl_phase),
    .drops         (drops),
    .clear_dropped (clear_dropped),
    .tile_done     (tile_done),
    .tile_sent     (tile_sent),
    .receiving     (receiving),
    .period_active (period_active),
    .output_active (output_active),
    .status_copy   (status_copy),
    .dropped_copy  (dropped_copy),
    .tiles_copy    (tiles_copy)
  );

  fre_receiver u_receiver (
    .clk               (clk),
    .reset_n           (core_reset_n[RECEIVER]),
    .scan_en           (scan_en),
    .settled           (core_settled),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser[0]),
    .enable            (enable),
    .enable_next       (enable_next),
    .gain              (gain),
    .repeats_minus_one (repeats_minus_one),
    .capture           (capture),
    .capture_set       (capture_set),
    .tile_done         (tile_done),
    .tile_done_set     (tile_done_set),
    .set_free          (set_free),
    .set_free_index    (set_free_index),
    .receiving         (receiving),
    .drops             (drops),
    .lane_data         (lane_in_data),
    .lane_valid        (lane_in_valid),
    .lane_first        (lane_in_first),
    .lane_set          (lane_in_set),
    .lane_fresh        (lane_in_fresh),
    .lane_gain         (lane_in_gain)
  );

  fre_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (core_reset_n[SEQUENCER]),
    .scan_en           (scan_en),
    .tile_done         (tile_done),
    .tile_done_set     (tile_done_set),
    .set_free          (set_free),
    .set_free_index    (set_free_index),
    .period_active     (period_active),
    .set_shift_vectors (set_shift_vectors),
    .set_gain          (set_gain),
    .lane_headroom     (lane_headroom),
    .combine_ready     (combine_seq_ready),
    .lane_start        (lane_seq_start),
    .lane_first        (lane_seq_first),
    .lane_drain        (lane_seq_drain),
    .lane_set          (lane_seq_set),
    .lane_norm         (lane_seq_norm),
    .lane_shift        (lane_cfg_shift),
    .combine_start     (combine_seq_start),
    .combine_gain      (combine_seq_gain),
    .combine_norm      (combine_seq_norm),
    .combine_drain     (combine_seq_drain)
  );

  // lanes
  fre_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_reset_n[0]),
    .in_data       (lane_in_data[0]),
    .in_valid      (lane_in_valid[0]),
    .in_first      (lane_in_first[0]),
    .in_set        (lane_in_set[0]),
    .in_fresh      (lane_in_fresh[0]),
    .in_gain       (lane_in_gain[0]),
    .seq_start     (lane_seq_start[0]),
    .seq_first     (lane_seq_first[0]),
    .seq_drain     (lane_seq_drain[0]),
    .seq_set       (lane_seq_set[0]),
    .seq_norm      (lane_seq_norm[0]),
    .seq_headroom0 (lane_headroom[0][0]),
    .seq_headroom1 (lane_headroom[0][1]),
    .cfg_shift     (lane_cfg_shift[0]),
    .wt_valid      (wt_valid[0]),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .out_spec      (lane_out_spec[0]),
    .out_valid     (lane_out_valid[0]),
    .out_first     (lane0_out_first),
    .out_elem      (lane0_out_elem),
    .out_norm      (lane_out_norm[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[0 * LANE_CHAINS +: LANE_CHAINS])
  );

  fre_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_reset_n[1]),
    .in_data       (lane_in_data[1]),
    .in_valid      (lane_in_valid[1]),
    .in_first      (lane_in_first[1]),
    .in_set        (lane_in_set[1]),
    .in_fresh      (lane_in_fresh[1]),
    .in_gain       (lane_in_gain[1]),
    .seq_start     (lane_seq_start[1]),
    .seq_first     (lane_seq_first[1]),
    .seq_drain     (lane_seq_drain[1]),
    .seq_set       (lane_seq_set[1]),
    .seq_norm      (lane_seq_norm[1]),
    .seq_headroom0 (lane_headroom[1][0]),
    .seq_headroom1 (lane_headroom[1][1]),
    .cfg_shift     (lane_cfg_shift[1]),
    .wt_valid      (wt_valid[1]),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .out_spec      (lane_out_spec[1]),
    .out_valid     (lane_out_valid[1]),
    .out_first     (),
    .out_elem      (),
    .out_norm      (lane_out_norm[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[1 * LANE_CHAINS +: LANE_CHAINS])
  );

  fre_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_reset_n[2]),
    .in_data       (lane_in_data[2]),
    .in_valid      (lane_in_valid[2]),
    .in_first      (lane_in_first[2]),
    .in_set        (lane_in_set[2]),
    .in_fresh      (lane_in_fresh[2]),
    .in_gain       (lane_in_gain[2]),
    .seq_start     (lane_seq_start[2]),
    .seq_first     (lane_seq_first[2]),
    .seq_drain     (lane_seq_drain[2]),
    .seq_set       (lane_seq_set[2]),
    .seq_norm      (lane_seq_norm[2]),
    .seq_headroom0 (lane_headroom[2][0]),
    .seq_headroom1 (lane_headroom[2][1]),
    .cfg_shift     (lane_cfg_shift[2]),
    .wt_valid      (wt_valid[2]),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .out_spec      (lane_out_spec[2]),
    .out_valid     (lane_out_valid[2]),
    .out_first     (),
    .out_elem      (),
    .out_norm      (lane_out_norm[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[2 * LANE_CHAINS +: LANE_CHAINS])
  );

  fre_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_reset_n[3]),
    .in_data       (lane_in_data[3]),
    .in_valid      (lane_in_valid[3]),
    .in_first      (lane_in_first[3]),
    .in_set        (lane_in_set[3]),
    .in_fresh      (lane_in_fresh[3]),
    .in_gain       (lane_in_gain[3]),
    .seq_start     (lane_seq_start[3]),
    .seq_first     (lane_seq_first[3]),
    .seq_drain     (lane_seq_drain[3]),
    .seq_set       (lane_seq_set[3]),
    .seq_norm      (lane_seq_norm[3]),
    .seq_headroom0 (lane_headroom[3][0]),
    .seq_headroom1 (lane_headroom[3][1]),
    .cfg_shift     (lane_cfg_shift[3]),
    .wt_valid      (wt_valid[3]),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .out_spec      (lane_out_spec[3]),
    .out_valid     (lane_out_valid[3]),
    .out_first     (),
    .out_elem      (),
    .out_norm      (lane_out_norm[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[3 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lanes to combine
  fre_channel u_channel (
    .clk           (clk),
    .reset_n       (core_reset_n[CHANNEL]),
    .lane_spec     (lane_out_spec),
    .lane_valid    (lane_out_valid),
    .lane_norm     (lane_out_norm),
    .lane_first    (lane0_out_first),
    .lane_elem     (lane0_out_elem),
    .combine_spec  (combine_in_spec),
    .combine_valid (combine_in_valid),
    .combine_norm  (combine_in_norm),
    .combine_first (combine_in_first),
    .combine_elem  (combine_in_elem)
  );

  fre_combine u_combine (
    .clk       (clk),
    .rst_n     (combine_reset_n),
    .in0_spec  (combine_in_spec[0]),
    .in1_spec  (combine_in_spec[1]),
    .in2_spec  (combine_in_spec[2]),
    .in3_spec  (combine_in_spec[3]),
    .in0_valid (combine_in_valid[0]),
    .in1_valid (combine_in_valid[1]),
    .in2_valid (combine_in_valid[2]),
    .in3_valid (combine_in_valid[3]),
    .in0_norm  (combine_in_norm[0]),
    .in1_norm  (combine_in_norm[1]),
    .in2_norm  (combine_in_norm[2]),
    .in3_norm  (combine_in_norm[3]),
    .in_first  (combine_in_first),
    .in_elem   (combine_in_elem),
    .seq_start (combine_seq_start),
    .seq_gain  (combine_seq_gain),
    .seq_norm  (combine_seq_norm),
    .seq_drain (combine_seq_drain),
    .seq_ready (combine_seq_ready),
    .out_data  (combine_out_data),
    .out_valid (combine_out_valid),
    .out_first (combine_out_first),
    .out_last  (combine_out_last),
    .out_exp   (combine_out_exp),
    .out_ready (combine_out_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[COMBINE_FIRST +: COMBINE_CHAINS]),
    .scan_out  (scan_out[COMBINE_FIRST +: COMBINE_CHAINS])
  );

  // output stream
  fre_output u_output (
    .clk           (clk),
    .reset_n       (core_reset_n[OUTPUT]),
    .scan_en       (scan_en),
    .out_data      (combine_out_data),
    .out_valid     (combine_out_valid),
    .out_first     (combine_out_first),
    .out_last      (combine_out_last),
    .out_exp       (combine_out_exp),
    .out_ready     (combine_out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .tile_sent     (tile_sent),
    .output_active (output_active)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[OWN_FIRST +: OWN_CHAINS] = '0;

endmodule
