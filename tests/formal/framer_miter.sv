// Framer against a line-compare mutant
module framer_miter (
  input wire         clk,
  input wire         rst_n,
  input wire         ctrl_enable,
  input wire         ctrl_train,
  input wire         core_busy_flush,
  input wire         entry_valid,
  input wire [101:0] entry,
  input wire         arr_ready
);

  wire        design_entry_pop;
  wire        design_train_valid;
  wire        design_arr_valid;
  wire [9:0]  design_arr_index;
  wire [95:0] design_arr_data;
  wire        design_arr_last;
  wire        design_arr_bad;
  wire        design_arr_abort;
  wire        design_ev_bad_frame;
  wire        design_ev_scan_end;

  wire        mutant_entry_pop;
  wire        mutant_train_valid;
  wire        mutant_arr_valid;
  wire [9:0]  mutant_arr_index;
  wire [95:0] mutant_arr_data;
  wire        mutant_arr_last;
  wire        mutant_arr_bad;
  wire        mutant_arr_abort;
  wire        mutant_ev_bad_frame;
  wire        mutant_ev_scan_end;

  hsr_framer u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_enable     (ctrl_enable),
    .ctrl_train      (ctrl_train),
    .core_busy_flush (core_busy_flush),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_pop       (design_entry_pop),
    .train_valid     (design_train_valid),
    .arr_valid       (design_arr_valid),
    .arr_index       (design_arr_index),
    .arr_data        (design_arr_data),
    .arr_last        (design_arr_last),
    .arr_bad         (design_arr_bad),
    .arr_abort       (design_arr_abort),
    .arr_ready       (arr_ready),
    .ev_bad_frame    (design_ev_bad_frame),
    .ev_scan_end     (design_ev_scan_end)
  );

  hsr_framer_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_enable     (ctrl_enable),
    .ctrl_train      (ctrl_train),
    .core_busy_flush (core_busy_flush),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_pop       (mutant_entry_pop),
    .train_valid     (mutant_train_valid),
    .arr_valid       (mutant_arr_valid),
    .arr_index       (mutant_arr_index),
    .arr_data        (mutant_arr_data),
    .arr_last        (mutant_arr_last),
    .arr_bad         (mutant_arr_bad),
    .arr_abort       (mutant_arr_abort),
    .arr_ready       (arr_ready),
    .ev_bad_frame    (mutant_ev_bad_frame),
    .ev_scan_end     (mutant_ev_scan_end)
  );

  // Start in reset
  wire first;

  formal_first u_first (
    .first (first)
  );

  always @(*)
    if (first)
      assume (!rst_n);

  // Compare every output
  always @(*) begin
    entry_pop_equal: assert (mutant_entry_pop == design_entry_pop);
    train_valid_equal: assert (mutant_train_valid == design_train_valid);
    arr_valid_equal: assert (mutant_arr_valid == design_arr_valid);
    arr_index_equal: assert (mutant_arr_index == design_arr_index);
    arr_data_equal: assert (mutant_arr_data == design_arr_data);
    arr_last_equal: assert (mutant_arr_last == design_arr_last);
    arr_bad_equal: assert (mutant_arr_bad == design_arr_bad);
    arr_abort_equal: assert (mutant_arr_abort == design_arr_abort);
    ev_bad_frame_equal: assert (mutant_ev_bad_frame == design_ev_bad_frame);
    ev_scan_end_equal: assert (mutant_ev_scan_end == design_ev_scan_end);
  end

endmodule
