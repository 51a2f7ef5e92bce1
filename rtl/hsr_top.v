// Orographic-HSR top level
module hsr_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  output wire [127:0] m_axis_tdata,
  output wire [15:0]  m_axis_tuser,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire         irq,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Field positions in a slice's bus word, lane data at [23:0]
  localparam F_DRAIN        = 24;
  localparam F_RIGHT_TAG    = 25;
  localparam F_LEFT_TAG     = 41;
  localparam F_RIGHT_FINISH = 57;
  localparam F_LEFT_FINISH  = 58;
  localparam F_LEFT_FIRST   = 59;
  localparam F_RIGHT_EN     = 60;
  localparam F_LEFT_EN      = 61;
  localparam F_SHARE_RIGHT  = 62;
  localparam F_SHARE_LEFT   = 68;
  localparam F_COL_X        = 74;
  localparam F_COL_INDEX    = 84;
  localparam F_COL_VALID    = 87;
  localparam F_FRAME_INIT   = 88;
  localparam F_FRAME_START  = 89;
  localparam F_FRAME_CLEAR  = 90;
  localparam F_LANE_SLOT    = 91;
  localparam F_LANE_ADDR    = 93;
  localparam F_LANE_READ    = 102;
  localparam F_LANE_PHASE   = 103;
  localparam F_LANE_STORE   = 104;
  localparam F_LANE_VALID   = 105;
  localparam F_ACTIVE       = 106;

  // Test clock muxes
  wire phy_pix_clk;
  wire pix_clk;
  wire reg_clk;

  hsr_clock_mux u_pix_clock_mux (
    .func_clk    (phy_pix_clk),
    .test_clk    (clk),
    .test_select (scan_mode),
    .out_clk     (pix_clk)
  );

  hsr_clock_mux u_cfg_clock_mux (
    .func_clk    (cfg_clk),
    .test_clk    (clk),
    .test_select (scan_mode),
    .out_clk     (reg_clk)
  );

  // Reset synchronizers
  wire core_rst_n;
  wire pix_rst_n;
  wire reg_rst_n;
  wire reg_sync_rst_n;
  wire cfg_rst_sampled_n;

  hsr_reset_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  hsr_reset_sync #(
    .STAGES (3)
  ) u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (pix_rst_n)
  );

  hsr_reset_sync #(
    .STAGES (2)
  ) u_cfg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // Sample cfg_rst_n on both edges of its assertion, because the core-facing
  // registers must clear at a cfg_clk edge and not when the pin falls
  hsr_sync #(
    .STAGES (2)
  ) u_cfg_reset_sample (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_rst_sampled_n)
  );

  assign reg_sync_rst_n = scan_mode ? cfg_rst_n : cfg_rst_sampled_n;

  // Release each region of the core through a stage of its own, a cycle after
  // the synchronizer, so that no reset net has to span the die in one cycle.
  // All stages take the same edge, and every region leaves reset together.
  wire front_rst_n;
  wire regs_rst_n;
  wire [3:0] slice_rst_n;

  hsr_reset_stage u_front_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (scan_mode),
    .rst_out_n (front_rst_n)
  );

  hsr_reset_stage u_regs_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (scan_mode),
    .rst_out_n (regs_rst_n)
  );

  // Stage s releases slice s and the bus stage above it
  genvar r;

  generate
    for (r = 0; r < 4; r = r + 1) begin : g_slice_reset
      hsr_reset_stage u_slice_reset (
        .clk       (clk),
        .rst_in_n  (core_rst_n),
        .test_mode (scan_mode),
        .rst_out_n (slice_rst_n[r])
      );
    end
  endgenerate

  // Receive PHY
  wire [95:0] phy_lane_data;
  wire [7:0]  phy_line_valid;
  wire [7:0]  phy_frame_valid;
  wire [23:0] deskew;

  sensor_rx_phy u_phy (
    .pix_clk          (phy_pix_clk),
    .lane_data        (phy_lane_data),
    .lane_line_valid  (phy_line_valid),
    .lane_frame_valid (phy_frame_valid),
    .deskew           (deskew)
  );

  // Capture and FIFO
  wire         capture_write;
  wire [101:0] capture_entry;
  wire         capture_full;
  wire         entry_valid;
  wire [101:0] entry;
  wire         entry_pop;

  hsr_capture u_capture (
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .lane_data        (phy_lane_data),
    .lane_line_valid  (phy_line_valid),
    .lane_frame_valid (phy_frame_valid),
    .entry_write      (capture_write),
    .entry            (capture_entry),
    .entry_full       (capture_full)
  );

  hsr_async_fifo #(
    .WIDTH (102)
  ) u_fifo (
    .write_clk    (pix_clk),
    .write_rst_n  (pix_rst_n),
    .write_enable (capture_write),
    .write_data   (capture_entry),
    .write_full   (capture_full),
    .read_clk     (clk),
    .read_rst_n   (front_rst_n),
    .read_enable  (entry_pop),
    .read_data    (entry),
    .read_valid   (entry_valid)
  );

  // Framer
  wire        ctrl_enable;
  wire        ctrl_train;
  wire        core_busy_flush;
  wire        train_valid;
  wire        arr_valid;
  wire [9:0]  arr_index;
  wire [95:0] arr_data;
  wire        arr_last;
  wire        arr_bad;
  wire        arr_abort;
  wire        arr_ready;
  wire        ev_bad_frame;
  wire        ev_scan_end;

  hsr_framer u_framer (
    .clk             (clk),
    .rst_n           (front_rst_n),
    .ctrl_enable     (ctrl_enable),
    .ctrl_train      (ctrl_train),
    .core_busy_flush (core_busy_flush),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_pop       (entry_pop),
    .train_valid     (train_valid),
    .arr_valid       (arr_valid),
    .arr_index       (arr_index),
    .arr_data        (arr_data),
    .arr_last        (arr_last),
    .arr_bad         (arr_bad),
    .arr_abort       (arr_abort),
    .arr_ready       (arr_ready),
    .ev_bad_frame    (ev_bad_frame),
    .ev_scan_end     (ev_scan_end)
  );

  // Lane checkers
  wire [7:0]   lane_clear;
  wire [7:0]   lane_lock;
  wire [127:0] lane_errors;

  hsr_lane_checks u_lane_checks (
    .clk          (clk),
    .rst_n        (front_rst_n),
    .scan_en      (scan_en),
    .train        (ctrl_train),
    .word_valid   (train_valid),
    .words        (entry[95:0]),
    .clear_errors (lane_clear),
    .lock         (lane_lock),
    .errors       (lane_errors)
  );

  // Registers
  wire        cmd_flush;
  wire        tbl_req;
  wire        tbl_write;
  wire [7:0]  tbl_addr;
  wire [31:0] tbl_wdata;
  wire        tbl_ack;
  wire [31:0] tbl_rdata;
  wire        stat_frame_stored;
  wire        stat_banks_valid;
  wire [13:0] stat_offset;
  wire [9:0]  stat_shift;
  wire        ev_frame_done;
  wire        ev_flush_done;
  wire        ev_drop;
  wire        ev_saturated;
  wire        ev_merge_error;

  hsr_regs u_regs (
    .clk               (clk),
    .core_rst_n        (regs_rst_n),
    .cfg_clk           (reg_clk),
    .cfg_rst_n         (reg_rst_n),
    .cfg_sync_rst_n    (reg_sync_rst_n),
    .test_mode         (scan_mode),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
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
    .irq               (irq),
    .ctrl_enable       (ctrl_enable),
    .ctrl_train        (ctrl_train),
    .deskew            (deskew),
    .cmd_flush         (cmd_flush),
    .lane_clear        (lane_clear),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .core_busy_flush   (core_busy_flush),
    .stat_frame_stored (stat_frame_stored),
    .stat_banks_valid  (stat_banks_valid),
    .stat_offset       (stat_offset),
    .stat_shift        (stat_shift),
    .ev_frame_done     (ev_frame_done),
    .ev_flush_done     (ev_flush_done),
    .ev_scan_end       (ev_scan_end),
    .ev_drop           (ev_drop),
    .ev_saturated      (ev_saturated),
    .ev_merge_error    (ev_merge_error),
    .ev_bad_frame      (ev_bad_frame),
    .lane_lock         (lane_lock),
    .lane_errors       (lane_errors)
  );

  // Core
  wire        slice_active;
  wire        slice_active_next;
  wire        bus_lane_valid;
  wire        bus_lane_store;
  wire        bus_lane_phase;
  wire        bus_lane_read;
  wire [8:0]  bus_lane_addr;
  wire [1:0]  bus_lane_slot;
  wire [95:0] bus_lane_data;
  wire        bus_frame_start;
  wire        bus_frame_init;
  wire        bus_frame_clear;
  wire        bus_col_valid;
  wire [2:0]  bus_col_index;
  wire [9:0]  bus_col_x;
  wire [5:0]  bus_col_share_left;
  wire [5:0]  bus_col_share_right;
  wire        bus_col_left_en;
  wire        bus_col_right_en;
  wire        bus_col_left_first;
  wire        bus_col_left_finish;
  wire        bus_col_right_finish;
  wire [15:0] bus_col_left_tag;
  wire [15:0] bus_col_right_tag;
  wire        bus_col_drain;
  wire [7:0]   res_valid;
  wire         res_row;
  wire [127:0] res_value;
  wire [127:0] res_tag;
  wire [3:0]   res_saturated;

  hsr_core u_core (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .ctrl_enable          (ctrl_enable),
    .cmd_flush            (cmd_flush),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata),
    .arr_valid            (arr_valid),
    .arr_index            (arr_index),
    .arr_data             (arr_data),
    .arr_last             (arr_last),
    .arr_bad              (arr_bad),
    .arr_abort            (arr_abort),
    .arr_ready            (arr_ready),
    .core_busy_flush      (core_busy_flush),
    .stat_frame_stored    (stat_frame_stored),
    .stat_banks_valid     (stat_banks_valid),
    .stat_offset          (stat_offset),
    .stat_shift           (stat_shift),
    .ev_frame_done        (ev_frame_done),
    .ev_flush_done        (ev_flush_done),
    .ev_drop              (ev_drop),
    .ev_saturated         (ev_saturated),
    .ev_merge_error       (ev_merge_error),
    .bus_lane_valid       (bus_lane_valid),
    .bus_lane_store       (bus_lane_store),
    .bus_lane_phase       (bus_lane_phase),
    .bus_lane_read        (bus_lane_read),
    .bus_lane_addr        (bus_lane_addr),
    .bus_lane_slot        (bus_lane_slot),
    .bus_lane_data        (bus_lane_data),
    .bus_frame_start      (bus_frame_start),
    .bus_frame_init       (bus_frame_init),
    .bus_frame_clear      (bus_frame_clear),
    .bus_col_valid        (bus_col_valid),
    .bus_col_index        (bus_col_index),
    .bus_col_x            (bus_col_x),
    .bus_col_share_left   (bus_col_share_left),
    .bus_col_share_right  (bus_col_share_right),
    .bus_col_left_en      (bus_col_left_en),
    .bus_col_right_en     (bus_col_right_en),
    .bus_col_left_first   (bus_col_left_first),
    .bus_col_left_finish  (bus_col_left_finish),
    .bus_col_right_finish (bus_col_right_finish),
    .bus_col_left_tag     (bus_col_left_tag),
    .bus_col_right_tag    (bus_col_right_tag),
    .bus_col_drain        (bus_col_drain),
    .slice_active         (slice_active),
    .slice_active_next    (slice_active_next),
    .res_valid            (res_valid),
    .res_row              (res_row),
    .res_value            (res_value),
    .res_tag              (res_tag),
    .res_saturated        (res_saturated),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tready        (m_axis_tready)
  );

  // North-band pipeline
  wire [82:0] bus_common = {slice_active,
                            bus_lane_valid,
                            bus_lane_store,
                            bus_lane_phase,
                            bus_lane_read,
                            bus_lane_addr,
                            bus_lane_slot,
                            bus_frame_clear,
                            bus_frame_start,
                            bus_frame_init,
                            bus_col_valid,
                            bus_col_index,
                            bus_col_x,
                            bus_col_share_left,
                            bus_col_share_right,
                            bus_col_left_en,
                            bus_col_right_en,
                            bus_col_left_first,
                            bus_col_left_finish,
                            bus_col_right_finish,
                            bus_col_left_tag,
                            bus_col_right_tag,
                            bus_col_drain};

  wire [106:0] slice0_forward;
  wire [106:0] slice1_forward;
  wire [106:0] slice2_forward;
  wire [106:0] slice3_forward;
  wire [67:0]  slice0_result;
  wire [67:0]  slice1_result;
  wire [67:0]  slice2_result;
  wire [67:0]  slice3_result;
  wire [271:0] core_result;

  hsr_bus_pipe u_bus_pipe (
    .clk            (clk),
    .stage_rst_n    (slice_rst_n),
    .scan_en        (scan_en),
    .active_next    (slice_active_next),
    .forward_common (bus_common),
    .forward_lanes  (bus_lane_data),
    .slice0_forward (slice0_forward),
    .slice1_forward (slice1_forward),
    .slice2_forward (slice2_forward),
    .slice3_forward (slice3_forward),
    .slice0_result  (slice0_result),
    .slice1_result  (slice1_result),
    .slice2_result  (slice2_result),
    .slice3_result  (slice3_result),
    .core_result    (core_result)
  );

  // Unpack the aligned results, slice s at [68s+67:68s]
  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_result
      assign res_valid[2 * s +: 2] = core_result[68 * s + 64 +: 2];
      assign res_value[32 * s +: 32] = core_result[68 * s +: 32];
      assign res_tag[32 * s +: 32] = core_result[68 * s + 32 +: 32];
      assign res_saturated[s] = core_result[68 * s + 67];
    end
  endgenerate

  assign res_row = core_result[66];

  // Slices
  hsr_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .active           (slice0_forward[F_ACTIVE]),
    .lane_valid       (slice0_forward[F_LANE_VALID]),
    .lane_store       (slice0_forward[F_LANE_STORE]),
    .lane_phase       (slice0_forward[F_LANE_PHASE]),
    .lane_read        (slice0_forward[F_LANE_READ]),
    .lane_addr        (slice0_forward[F_LANE_ADDR +: 9]),
    .lane_slot        (slice0_forward[F_LANE_SLOT +: 2]),
    .lane_data        (slice0_forward[23:0]),
    .frame_start      (slice0_forward[F_FRAME_START]),
    .frame_init       (slice0_forward[F_FRAME_INIT]),
    .frame_clear      (slice0_forward[F_FRAME_CLEAR]),
    .col_valid        (slice0_forward[F_COL_VALID]),
    .col_index        (slice0_forward[F_COL_INDEX +: 3]),
    .col_x            (slice0_forward[F_COL_X +: 10]),
    .col_share_left   (slice0_forward[F_SHARE_LEFT +: 6]),
    .col_share_right  (slice0_forward[F_SHARE_RIGHT +: 6]),
    .col_left_en      (slice0_forward[F_LEFT_EN]),
    .col_right_en     (slice0_forward[F_RIGHT_EN]),
    .col_left_first   (slice0_forward[F_LEFT_FIRST]),
    .col_left_finish  (slice0_forward[F_LEFT_FINISH]),
    .col_right_finish (slice0_forward[F_RIGHT_FINISH]),
    .col_left_tag     (slice0_forward[F_LEFT_TAG +: 16]),
    .col_right_tag    (slice0_forward[F_RIGHT_TAG +: 16]),
    .col_drain        (slice0_forward[F_DRAIN]),
    .result_valid     (slice0_result[65:64]),
    .result_row       (slice0_result[66]),
    .result_value     (slice0_result[31:0]),
    .result_tag       (slice0_result[63:32]),
    .result_saturated (slice0_result[67]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  hsr_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .active           (slice1_forward[F_ACTIVE]),
    .lane_valid       (slice1_forward[F_LANE_VALID]),
    .lane_store       (slice1_forward[F_LANE_STORE]),
    .lane_phase       (slice1_forward[F_LANE_PHASE]),
    .lane_read        (slice1_forward[F_LANE_READ]),
    .lane_addr        (slice1_forward[F_LANE_ADDR +: 9]),
    .lane_slot        (slice1_forward[F_LANE_SLOT +: 2]),
    .lane_data        (slice1_forward[23:0]),
    .frame_start      (slice1_forward[F_FRAME_START]),
    .frame_init       (slice1_forward[F_FRAME_INIT]),
    .frame_clear      (slice1_forward[F_FRAME_CLEAR]),
    .col_valid        (slice1_forward[F_COL_VALID]),
    .col_index        (slice1_forward[F_COL_INDEX +: 3]),
    .col_x            (slice1_forward[F_COL_X +: 10]),
    .col_share_left   (slice1_forward[F_SHARE_LEFT +: 6]),
    .col_share_right  (slice1_forward[F_SHARE_RIGHT +: 6]),
    .col_left_en      (slice1_forward[F_LEFT_EN]),
    .col_right_en     (slice1_forward[F_RIGHT_EN]),
    .col_left_first   (slice1_forward[F_LEFT_FIRST]),
    .col_left_finish  (slice1_forward[F_LEFT_FINISH]),
    .col_right_finish (slice1_forward[F_RIGHT_FINISH]),
    .col_left_tag     (slice1_forward[F_LEFT_TAG +: 16]),
    .col_right_tag    (slice1_forward[F_RIGHT_TAG +: 16]),
    .col_drain        (slice1_forward[F_DRAIN]),
    .result_valid     (slice1_result[65:64]),
    .result_row       (slice1_result[66]),
    .result_value     (slice1_result[31:0]),
    .result_tag       (slice1_result[63:32]),
    .result_saturated (slice1_result[67]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  hsr_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .active           (slice2_forward[F_ACTIVE]),
    .lane_valid       (slice2_forward[F_LANE_VALID]),
    .lane_store       (slice2_forward[F_LANE_STORE]),
    .lane_phase       (slice2_forward[F_LANE_PHASE]),
    .lane_read        (slice2_forward[F_LANE_READ]),
    .lane_addr        (slice2_forward[F_LANE_ADDR +: 9]),
    .lane_slot        (slice2_forward[F_LANE_SLOT +: 2]),
    .lane_data        (slice2_forward[23:0]),
    .frame_start      (slice2_forward[F_FRAME_START]),
    .frame_init       (slice2_forward[F_FRAME_INIT]),
    .frame_clear      (slice2_forward[F_FRAME_CLEAR]),
    .col_valid        (slice2_forward[F_COL_VALID]),
    .col_index        (slice2_forward[F_COL_INDEX +: 3]),
    .col_x            (slice2_forward[F_COL_X +: 10]),
    .col_share_left   (slice2_forward[F_SHARE_LEFT +: 6]),
    .col_share_right  (slice2_forward[F_SHARE_RIGHT +: 6]),
    .col_left_en      (slice2_forward[F_LEFT_EN]),
    .col_right_en     (slice2_forward[F_RIGHT_EN]),
    .col_left_first   (slice2_forward[F_LEFT_FIRST]),
    .col_left_finish  (slice2_forward[F_LEFT_FINISH]),
    .col_right_finish (slice2_forward[F_RIGHT_FINISH]),
    .col_left_tag     (slice2_forward[F_LEFT_TAG +: 16]),
    .col_right_tag    (slice2_forward[F_RIGHT_TAG +: 16]),
    .col_drain        (slice2_forward[F_DRAIN]),
    .result_valid     (slice2_result[65:64]),
    .result_row       (slice2_result[66]),
    .result_value     (slice2_result[31:0]),
    .result_tag       (slice2_result[63:32]),
    .result_saturated (slice2_result[67]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  hsr_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .active           (slice3_forward[F_ACTIVE]),
    .lane_valid       (slice3_forward[F_LANE_VALID]),
    .lane_store       (slice3_forward[F_LANE_STORE]),
    .lane_phase       (slice3_forward[F_LANE_PHASE]),
    .lane_read        (slice3_forward[F_LANE_READ]),
    .lane_addr        (slice3_forward[F_LANE_ADDR +: 9]),
    .lane_slot        (slice3_forward[F_LANE_SLOT +: 2]),
    .lane_data        (slice3_forward[23:0]),
    .frame_start      (slice3_forward[F_FRAME_START]),
    .frame_init       (slice3_forward[F_FRAME_INIT]),
    .frame_clear      (slice3_forward[F_FRAME_CLEAR]),
    .col_valid        (slice3_forward[F_COL_VALID]),
    .col_index        (slice3_forward[F_COL_INDEX +: 3]),
    .col_x            (slice3_forward[F_COL_X +: 10]),
    .col_share_left   (slice3_forward[F_SHARE_LEFT +: 6]),
    .col_share_right  (slice3_forward[F_SHARE_RIGHT +: 6]),
    .col_left_en      (slice3_forward[F_LEFT_EN]),
    .col_right_en     (slice3_forward[F_RIGHT_EN]),
    .col_left_first   (slice3_forward[F_LEFT_FIRST]),
    .col_left_finish  (slice3_forward[F_LEFT_FINISH]),
    .col_right_finish (slice3_forward[F_RIGHT_FINISH]),
    .col_left_tag     (slice3_forward[F_LEFT_TAG +: 16]),
    .col_right_tag    (slice3_forward[F_RIGHT_TAG +: 16]),
    .col_drain        (slice3_forward[F_DRAIN]),
    .result_valid     (slice3_result[65:64]),
    .result_row       (slice3_result[66]),
    .result_value     (slice3_result[31:0]),
    .result_tag       (slice3_result[63:32]),
    .result_saturated (slice3_result[67]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

endmodule
