// Core of the top level
module hsr_core (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,

  input  wire         ctrl_enable,
  input  wire         cmd_flush,

  input  wire         tbl_req,
  input  wire         tbl_write,
  input  wire [7:0]   tbl_addr,
  input  wire [31:0]  tbl_wdata,
  output wire         tbl_ack,
  output wire [31:0]  tbl_rdata,

  input  wire         arr_valid,
  input  wire [9:0]   arr_index,
  input  wire [95:0]  arr_data,
  input  wire         arr_last,
  input  wire         arr_bad,
  input  wire         arr_abort,
  output wire         arr_ready,

  output wire         core_busy_flush,
  output wire         stat_frame_stored,
  output wire         stat_banks_valid,
  output wire [13:0]  stat_offset,
  output wire [9:0]   stat_shift,
  output wire         ev_frame_done,
  output wire         ev_flush_done,
  output wire         ev_drop,
  output wire         ev_saturated,
  output wire         ev_merge_error,

  output wire         bus_lane_valid,
  output wire         bus_lane_store,
  output wire         bus_lane_phase,
  output wire         bus_lane_read,
  output wire [8:0]   bus_lane_addr,
  output wire [1:0]   bus_lane_slot,
  output wire [95:0]  bus_lane_data,
  output wire         bus_frame_start,
  output wire         bus_frame_init,
  output wire         bus_frame_clear,
  output wire         bus_col_valid,
  output wire [2:0]   bus_col_index,
  output wire [9:0]   bus_col_x,
  output wire [5:0]   bus_col_share_left,
  output wire [5:0]   bus_col_share_right,
  output wire         bus_col_left_en,
  output wire         bus_col_right_en,
  output wire         bus_col_left_first,
  output wire         bus_col_left_finish,
  output wire         bus_col_right_finish,
  output wire [15:0]  bus_col_left_tag,
  output wire [15:0]  bus_col_right_tag,
  output wire         bus_col_drain,
  output wire         slice_active,
  output wire         slice_active_next,

  input  wire [7:0]   res_valid,
  input  wire         res_row,
  input  wire [127:0] res_value,
  input  wire [127:0] res_tag,
  input  wire [3:0]   res_saturated,

  output wire [127:0] m_axis_tdata,
  output wire [15:0]  m_axis_tuser,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready
);

  wire        motion_gate_enable;
  wire        broadcast_gate_enable;
  wire        merge_gate_enable;
  wire        motion_clk;
  wire        broadcast_clk;
  wire        merge_clk;

  wire        motion_scan_start;
  wire        est_valid;
  wire        est_good;
  wire        est_first;
  wire [13:0] est_offset;
  wire [9:0]  est_shift;
  wire        motion_busy;

  wire        prefetch_enable;
  wire        prefetch_start;
  wire        prefetch_drain;
  wire [9:0]  pass_integer;
  wire [3:0]  pass_fraction;
  wire [9:0]  pass_last_integer;
  wire        desc_valid;
  wire        desc_pop;
  wire [9:0]  desc_x;
  wire [5:0]  desc_share_left;
  wire [5:0]  desc_share_right;
  wire        desc_right_en;
  wire        desc_left_first;
  wire        desc_left_finish;
  wire        desc_right_finish;
  wire [15:0] desc_left_tag;
  wire [15:0] desc_right_tag;

  wire        merge_busy;
  wire        table_busy;

  // Release each unit through a stage of its own, so no release net spans the core
  wire sequencer_rst_n;
  wire motion_rst_n;
  wire broadcast_rst_n;
  wire merge_rst_n;

  hsr_reset_stage u_sequencer_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (sequencer_rst_n)
  );

  hsr_reset_stage u_motion_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (motion_rst_n)
  );

  hsr_reset_stage u_broadcast_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (broadcast_rst_n)
  );

  hsr_reset_stage u_merge_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (merge_rst_n)
  );

  // Unit clock gates
  hsr_clock_gate u_motion_gate (
    .clk        (clk),
    .enable     (motion_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (motion_clk)
  );

  hsr_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (broadcast_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  hsr_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (merge_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  hsr_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (sequencer_rst_n),
    .ctrl_enable          (ctrl_enable),
    .cmd_flush            (cmd_flush),
    .arr_valid            (arr_valid),
    .arr_data             (arr_data),
    .arr_last             (arr_last),
    .arr_abort            (arr_abort),
    .arr_ready            (arr_ready),
    .core_busy_flush      (core_busy_flush),
    .stat_frame_stored    (stat_frame_stored),
    .stat_banks_valid     (stat_banks_valid),
    .stat_offset          (stat_offset),
    .stat_shift           (stat_shift),
    .ev_frame_done        (ev_frame_done),
    .ev_flush_done        (ev_flush_done),
    .motion_scan_start    (motion_scan_start),
    .est_valid            (est_valid),
    .est_good             (est_good),
    .est_first            (est_first),
    .est_offset           (est_offset),
    .est_shift            (est_shift),
    .motion_busy          (motion_busy),
    .prefetch_enable      (prefetch_enable),
    .prefetch_start       (prefetch_start),
    .prefetch_drain       (prefetch_drain),
    .pass_integer         (pass_integer),
    .pass_fraction        (pass_fraction),
    .pass_last_integer    (pass_last_integer),
    .desc_valid           (desc_valid),
    .desc_pop             (desc_pop),
    .desc_x               (desc_x),
    .desc_share_left      (desc_share_left),
    .desc_share_right     (desc_share_right),
    .desc_right_en        (desc_right_en),
    .desc_left_first      (desc_left_first),
    .desc_left_finish     (desc_left_finish),
    .desc_right_finish    (desc_right_finish),
    .desc_left_tag        (desc_left_tag),
    .desc_right_tag       (desc_right_tag),
    .table_busy           (table_busy),
    .merge_busy           (merge_busy),
    .result_seen          (|res_valid),
    .slice_active         (slice_active),
    .slice_active_next    (slice_active_next),
    .motion_gate_enable   (motion_gate_enable),
    .broadcast_gate_enable(broadcast_gate_enable),
    .merge_gate_enable    (merge_gate_enable),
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
    .bus_col_drain        (bus_col_drain)
  );

  // Motion sees only the arrivals that the sequencer takes
  hsr_motion u_motion (
    .clk       (motion_clk),
    .rst_n     (motion_rst_n),
    .scan_start(motion_scan_start),
    .arr_valid (arr_valid & arr_ready),
    .arr_index (arr_index),
    .arr_data  (arr_data),
    .arr_last  (arr_last),
    .arr_bad   (arr_bad),
    .est_valid (est_valid),
    .est_good  (est_good),
    .est_first (est_first),
    .est_offset(est_offset),
    .est_shift (est_shift),
    .busy      (motion_busy)
  );

  hsr_broadcast u_broadcast (
    .clk              (broadcast_clk),
    .rst_n            (broadcast_rst_n),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .table_busy       (table_busy),
    .prefetch_enable  (prefetch_enable),
    .pass_start       (prefetch_start),
    .pass_drain       (prefetch_drain),
    .pass_integer     (pass_integer),
    .pass_fraction    (pass_fraction),
    .pass_last_integer(pass_last_integer),
    .desc_valid       (desc_valid),
    .desc_pop         (desc_pop),
    .desc_x           (desc_x),
    .desc_share_left  (desc_share_left),
    .desc_share_right (desc_share_right),
    .desc_right_en    (desc_right_en),
    .desc_left_first  (desc_left_first),
    .desc_left_finish (desc_left_finish),
    .desc_right_finish(desc_right_finish),
    .desc_left_tag    (desc_left_tag),
    .desc_right_tag   (desc_right_tag)
  );

  hsr_merge u_merge (
    .clk           (merge_clk),
    .rst_n         (merge_rst_n),
    .ctrl_enable   (ctrl_enable),
    .res_valid     (res_valid),
    .res_row       (res_row),
    .res_value     (res_value),
    .res_tag       (res_tag),
    .res_saturated (res_saturated),
    .ev_merge_error(ev_merge_error),
    .ev_saturated  (ev_saturated),
    .ev_drop       (ev_drop),
    .busy          (merge_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
