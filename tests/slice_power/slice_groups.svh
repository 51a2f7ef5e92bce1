// One slice's register groups, included once for each slice by slice_activity.sv with `SA_S
// naming the slice instance (hsr_tb.dut.u_sliceN) and SLICE its index.
//
// A group is a set of flops with one load condition: the RTL write enable where the group has one,
// else the valid at the input of a valid-tagged pipeline stage (the cycles in which the group must
// take a new value for the slice's outputs to be right). A group with neither (valid bits, control
// flops) is marked "follows": it must load whenever its input differs from its value, so its load
// count is its change count. The flop count is the width of the group's registers in the RTL.

localparam int NG = 140;
localparam int MAXW = 256;

// Group ids
localparam int PORT = 0;     // port registers (in_*) and active_q
localparam int DELAY = 10;   // u_delay
localparam int ACC = 20;     // u_accumulate
localparam int QUEUE = 40;   // u_queue
localparam int RESULT = 52;  // result registers
localparam int DIV_A = 60;   // u_divider_a, stage k at DIV_A + k
localparam int DIV_B = 80;   // u_divider_b
localparam int DIV_AB = 100; // both dividers' stage k, one shared gate
localparam int DIV_DATA = 120; // the flops of stage k that release 1.5 puts on that gate

wire             load_w[NG];
wire [MAXW-1:0]  q_w[NG];
string           name[NG];
int              flops[NG];
bit              follows[NG];
bit              used[NG];

longint          loads[NG];
longint          changes[NG];
longint          toggles[NG];
longint          load_changes[NG];
longint          load_toggles[NG];
logic            load_last[NG];
logic [MAXW-1:0] q_last[NG];
int              cycles = 0;
int              gated_edges = 0;
bit              pending = 0;
bit              sampled = 0;

// A group with a load condition, and one that follows its input
`define SA_G(ID, NAME, LOAD, Q) \
  assign load_w[ID] = (LOAD); \
  assign q_w[ID] = Q; \
  initial begin name[ID] = NAME; flops[ID] = $bits(Q); used[ID] = 1'b1; end

`define SA_F(ID, NAME, Q) \
  `SA_G(ID, NAME, 1'b0, Q) \
  initial follows[ID] = 1'b1;

`define SA_D `SA_S.u_delay
`define SA_A `SA_S.u_accumulate
`define SA_Q `SA_S.u_queue

// Port registers: the lane valid at the port tags every other port flop
`SA_F(PORT + 0, "port.in_lane_valid", `SA_S.in_lane_valid)
`SA_F(PORT + 1, "port.active_q", `SA_S.active_q)
`SA_G(PORT + 2, "port.in_lane_fields", `SA_S.lane_valid,
      {`SA_S.in_lane_store, `SA_S.in_lane_phase, `SA_S.in_lane_read, `SA_S.in_lane_addr, `SA_S.in_lane_slot,
       `SA_S.in_lane_data})
`SA_G(PORT + 3, "port.in_frame_fields", `SA_S.lane_valid,
      {`SA_S.in_frame_start, `SA_S.in_frame_init, `SA_S.in_frame_clear})
`SA_G(PORT + 4, "port.in_col_valid_drain", `SA_S.lane_valid, {`SA_S.in_col_valid, `SA_S.in_col_drain})
`SA_G(PORT + 5, "port.in_col_fields", `SA_S.lane_valid,
      {`SA_S.in_col_index, `SA_S.in_col_x, `SA_S.in_col_share_left, `SA_S.in_col_share_right, `SA_S.in_col_left_en,
       `SA_S.in_col_right_en, `SA_S.in_col_left_first, `SA_S.in_col_left_finish, `SA_S.in_col_right_finish,
       `SA_S.in_col_left_tag, `SA_S.in_col_right_tag})
`SA_G(PORT + 6, "port.in_all_but_valid", `SA_S.lane_valid,
      {`SA_S.in_lane_store, `SA_S.in_lane_phase, `SA_S.in_lane_read, `SA_S.in_lane_addr, `SA_S.in_lane_slot,
       `SA_S.in_lane_data, `SA_S.in_frame_start, `SA_S.in_frame_init, `SA_S.in_frame_clear, `SA_S.in_col_valid,
       `SA_S.in_col_drain, `SA_S.in_col_index, `SA_S.in_col_x, `SA_S.in_col_share_left, `SA_S.in_col_share_right,
       `SA_S.in_col_left_en, `SA_S.in_col_right_en, `SA_S.in_col_left_first, `SA_S.in_col_left_finish,
       `SA_S.in_col_right_finish, `SA_S.in_col_left_tag, `SA_S.in_col_right_tag})
// Narrower needs inside the port registers, for comparison: the lane data is read only in a store
// step, the column fields only in an update or drain step
`SA_G(PORT + 7, "port.in_lane_data.store_need", `SA_S.lane_valid & `SA_S.lane_store, `SA_S.in_lane_data)
`SA_G(PORT + 8, "port.in_col_fields.step_need", `SA_S.lane_valid & (`SA_S.col_valid | `SA_S.col_drain),
      {`SA_S.in_col_index, `SA_S.in_col_x, `SA_S.in_col_share_left, `SA_S.in_col_share_right, `SA_S.in_col_left_en,
       `SA_S.in_col_right_en, `SA_S.in_col_left_first, `SA_S.in_col_left_finish, `SA_S.in_col_right_finish,
       `SA_S.in_col_left_tag, `SA_S.in_col_right_tag})

// Delay unit
`SA_G(DELAY + 0, "delay.first", `SA_D.step_valid & `SA_D.store & ~`SA_D.phase, {`SA_D.first_a, `SA_D.first_b})
`SA_F(DELAY + 1, "delay.read_taken_word_valid", {`SA_D.read_taken, `SA_D.word_valid})
`SA_G(DELAY + 2, "delay.read_slot", `SA_D.mem_read, `SA_D.read_slot)
`SA_G(DELAY + 3, "delay.word_slot", `SA_D.read_taken, `SA_D.word_slot)
`SA_G(DELAY + 4, "delay.word", `SA_D.read_taken, `SA_D.word)
`SA_G(DELAY + 5, "delay.buffer_0", `SA_D.word_valid & (`SA_D.word_slot == 2'd0), `SA_D.buffer_0)
`SA_G(DELAY + 6, "delay.buffer_1", `SA_D.word_valid & (`SA_D.word_slot == 2'd1), `SA_D.buffer_1)
`SA_G(DELAY + 7, "delay.buffer_2", `SA_D.word_valid & (`SA_D.word_slot == 2'd2), `SA_D.buffer_2)
`SA_G(DELAY + 8, "delay.buffer_3", `SA_D.word_valid & (`SA_D.word_slot == 2'd3), `SA_D.buffer_3)
`SA_G(DELAY + 9, "delay.pixel", `SA_D.step_valid & `SA_D.col_valid, {`SA_D.pixel_a, `SA_D.pixel_b})

// Accumulate pipeline. Stage k's data loads on the valid at its input (an update or drain of either
// parity); the bank operands of stage 2 and the product of stage 3 only on an update.
`SA_G(ACC + 0, "accumulate.pass_init", `SA_A.step_valid & `SA_A.frame_start, `SA_A.pass_init)
`SA_F(ACC + 1, "accumulate.stage1.valid", {`SA_A.update_1, `SA_A.drain_1})
`SA_G(ACC + 2, "accumulate.stage1.data",
      `SA_A.even_update | `SA_A.odd_update | `SA_A.even_drain | `SA_A.odd_drain,
      {`SA_A.row_1, `SA_A.left_odd_1, `SA_A.init_1, `SA_A.first_1, `SA_A.finish_1, `SA_A.even_share_1,
       `SA_A.odd_share_1, `SA_A.even_tag_1, `SA_A.odd_tag_1, `SA_A.even_addr_1, `SA_A.odd_addr_1})
`SA_F(ACC + 3, "accumulate.stage2.valid", {`SA_A.update_2, `SA_A.drain_2})
`SA_G(ACC + 4, "accumulate.stage2.data", (|`SA_A.update_1) | (|`SA_A.drain_1),
      {`SA_A.row_2, `SA_A.left_odd_2, `SA_A.init_2, `SA_A.first_2, `SA_A.finish_2, `SA_A.even_share_2,
       `SA_A.odd_share_2, `SA_A.even_tag_2, `SA_A.odd_tag_2, `SA_A.even_addr_2, `SA_A.odd_addr_2})
`SA_G(ACC + 5, "accumulate.stage2.bank_operands", |`SA_A.update_1,
      {`SA_A.u_update_a_even.pixel_2, `SA_A.u_update_a_even.product_share_2,
       `SA_A.u_update_a_odd.pixel_2, `SA_A.u_update_a_odd.product_share_2,
       `SA_A.u_update_b_even.pixel_2, `SA_A.u_update_b_even.product_share_2,
       `SA_A.u_update_b_odd.pixel_2, `SA_A.u_update_b_odd.product_share_2})
`SA_F(ACC + 6, "accumulate.stage3.valid", {`SA_A.update_3, `SA_A.drain_3})
`SA_G(ACC + 7, "accumulate.stage3.data", (|`SA_A.update_2) | (|`SA_A.drain_2),
      {`SA_A.row_3, `SA_A.left_odd_3, `SA_A.init_3, `SA_A.first_3, `SA_A.finish_3, `SA_A.even_share_3,
       `SA_A.odd_share_3, `SA_A.even_tag_3, `SA_A.odd_tag_3, `SA_A.even_addr_3, `SA_A.odd_addr_3,
       `SA_A.match_newer_3, `SA_A.match_older_3})
`SA_G(ACC + 8, "accumulate.stage3.products", |`SA_A.update_2,
      {`SA_A.u_update_a_even.product_3, `SA_A.u_update_a_odd.product_3,
       `SA_A.u_update_b_even.product_3, `SA_A.u_update_b_odd.product_3})
`SA_G(ACC + 9, "accumulate.stage3.read_words", (|`SA_A.update_2) | (|`SA_A.drain_2),
      {`SA_A.u_update_a_even.read_word, `SA_A.u_update_a_odd.read_word,
       `SA_A.u_update_b_even.read_word, `SA_A.u_update_b_odd.read_word})
`SA_F(ACC + 10, "accumulate.forward.enables",
      {`SA_A.u_update_a_even.newer_enable, `SA_A.u_update_a_odd.newer_enable,
       `SA_A.u_update_b_even.newer_enable, `SA_A.u_update_b_odd.newer_enable,
       `SA_A.u_update_a_even.older_enable, `SA_A.u_update_a_odd.older_enable,
       `SA_A.u_update_b_even.older_enable, `SA_A.u_update_b_odd.older_enable})
`SA_G(ACC + 11, "accumulate.forward.newer_data",
      `SA_A.write_a_even | `SA_A.write_a_odd | `SA_A.write_b_even | `SA_A.write_b_odd,
      {`SA_A.u_update_a_even.newer_data, `SA_A.u_update_a_odd.newer_data,
       `SA_A.u_update_b_even.newer_data, `SA_A.u_update_b_odd.newer_data})
`SA_G(ACC + 12, "accumulate.forward.older_data",
      `SA_A.u_update_a_even.newer_enable | `SA_A.u_update_a_odd.newer_enable |
      `SA_A.u_update_b_even.newer_enable | `SA_A.u_update_b_odd.newer_enable,
      {`SA_A.u_update_a_even.older_data, `SA_A.u_update_a_odd.older_data,
       `SA_A.u_update_b_even.older_data, `SA_A.u_update_b_odd.older_data})
`SA_G(ACC + 13, "accumulate.stage4.addresses", (|`SA_A.update_3) | (|`SA_A.drain_3),
      {`SA_A.even_addr_4, `SA_A.odd_addr_4})
`SA_G(ACC + 14, "accumulate.stage4.words_tags",
      ~`SA_A.clear & (`SA_A.finished_a_even | `SA_A.finished_a_odd | `SA_A.finished_b_even | `SA_A.finished_b_odd),
      {`SA_A.finish_row, `SA_A.left_word_a, `SA_A.left_word_b, `SA_A.left_tag_out,
       `SA_A.right_word_a, `SA_A.right_word_b, `SA_A.right_tag_out})
`SA_F(ACC + 15, "accumulate.stage4.valid",
      {`SA_A.left_valid_a, `SA_A.left_valid_b, `SA_A.right_valid_a, `SA_A.right_valid_b, `SA_A.saturated})

// Row queues: each entry on its write, the pointers and count on a push, a pop or a clear
`define SA_ROW(BASE, ROW, LABEL) \
  `SA_G(BASE + 0, {LABEL, ".entry_0"}, \
        (`SA_Q.ROW.first_write & (`SA_Q.ROW.first_slot == 2'd0)) | (`SA_Q.ROW.second_write & (`SA_Q.ROW.second_slot == 2'd0)), \
        `SA_Q.ROW.entry_0) \
  `SA_G(BASE + 1, {LABEL, ".entry_1"}, \
        (`SA_Q.ROW.first_write & (`SA_Q.ROW.first_slot == 2'd1)) | (`SA_Q.ROW.second_write & (`SA_Q.ROW.second_slot == 2'd1)), \
        `SA_Q.ROW.entry_1) \
  `SA_G(BASE + 2, {LABEL, ".entry_2"}, \
        (`SA_Q.ROW.first_write & (`SA_Q.ROW.first_slot == 2'd2)) | (`SA_Q.ROW.second_write & (`SA_Q.ROW.second_slot == 2'd2)), \
        `SA_Q.ROW.entry_2) \
  `SA_G(BASE + 3, {LABEL, ".entry_3"}, \
        (`SA_Q.ROW.first_write & (`SA_Q.ROW.first_slot == 2'd3)) | (`SA_Q.ROW.second_write & (`SA_Q.ROW.second_slot == 2'd3)), \
        `SA_Q.ROW.entry_3) \
  `SA_G(BASE + 4, {LABEL, ".pointers"}, `SA_Q.ROW.clear | `SA_Q.ROW.first_write | `SA_Q.ROW.pop, \
        {`SA_Q.ROW.write_pointer, `SA_Q.ROW.read_pointer, `SA_Q.ROW.count})

`SA_ROW(QUEUE + 0, u_first_row, "queue.first_row")
`SA_ROW(QUEUE + 5, u_second_row, "queue.second_row")
`SA_G(QUEUE + 10, "queue.second_turn", `SA_Q.clear | `SA_Q.pop_first | `SA_Q.pop_second, `SA_Q.second_turn)

// Result registers
`SA_F(RESULT + 0, "result.valid", `SA_S.result_valid)
`SA_F(RESULT + 1, "result.row", `SA_S.result_row)
`SA_G(RESULT + 2, "result.value", `SA_S.divided_valid_a | `SA_S.divided_valid_b, `SA_S.result_value)
`SA_G(RESULT + 3, "result.tag", `SA_S.divided_valid_a | `SA_S.divided_valid_b, `SA_S.result_tag)
`SA_F(RESULT + 4, "result.saturated", `SA_S.result_saturated)
`SA_G(RESULT + 5, "result.value_tag", `SA_S.divided_valid_a | `SA_S.divided_valid_b,
      {`SA_S.result_value, `SA_S.result_tag})

// Divider stages: the operand stage loads on the divider's in_valid, quotient stage k on
// valid_chain[k-1]; the shared gate of a stage opens on either divider's. A ".data" group is the
// part of a stage that release 1.5 puts on the stage's gate: all but the valid flop and, in
// divider A, the side field's top bit (the row), 53 flops a divider. With SLICE_ACTIVITY_GATED
// set the groups are read from release 1.5's RTL, where both dividers sit in u_dividers and the
// side field of divider A is split.
`ifdef SLICE_ACTIVITY_GATED
  `define SA_DIVS `SA_S.u_dividers
  `define SA_PSIDE(DIV) `SA_DIVS.DIV.prep_side_all
  `define SA_SIDE(DIV, K) `SA_DIVS.DIV.g_stage[K].side_all
`else
  `define SA_DIVS `SA_S
  `define SA_PSIDE(DIV) `SA_DIVS.DIV.prep_side
  `define SA_SIDE(DIV, K) `SA_DIVS.DIV.g_stage[K].side
`endif

`define SA_PREP(DIV) \
  {`SA_DIVS.DIV.prep_valid, `SA_DIVS.DIV.prep_overflow, `SA_DIVS.DIV.prep_remainder, `SA_DIVS.DIV.prep_bits, \
   `SA_DIVS.DIV.prep_weight, `SA_PSIDE(DIV)}
`define SA_PREP_DATA(DIV) \
  {`SA_DIVS.DIV.prep_overflow, `SA_DIVS.DIV.prep_remainder, `SA_DIVS.DIV.prep_bits, `SA_DIVS.DIV.prep_weight, \
   `SA_PSIDE(DIV)[15:0]}
`define SA_STAGE(DIV, K) \
  {`SA_DIVS.DIV.g_stage[K].valid, `SA_DIVS.DIV.g_stage[K].overflow, `SA_DIVS.DIV.g_stage[K].remainder, \
   `SA_DIVS.DIV.g_stage[K].bits, `SA_DIVS.DIV.g_stage[K].weight, `SA_SIDE(DIV, K)}
`define SA_STAGE_DATA(DIV, K) \
  {`SA_DIVS.DIV.g_stage[K].overflow, `SA_DIVS.DIV.g_stage[K].remainder, `SA_DIVS.DIV.g_stage[K].bits, \
   `SA_DIVS.DIV.g_stage[K].weight, `SA_SIDE(DIV, K)[15:0]}

`SA_G(DIV_A, "divider_a.stage00", `SA_DIVS.u_divider_a.in_valid, `SA_PREP(u_divider_a))
`SA_G(DIV_B, "divider_b.stage00", `SA_DIVS.u_divider_b.in_valid, `SA_PREP(u_divider_b))
`SA_G(DIV_AB, "dividers.stage00", `SA_DIVS.u_divider_a.in_valid | `SA_DIVS.u_divider_b.in_valid,
      {`SA_PREP(u_divider_a), `SA_PREP(u_divider_b)})
`SA_G(DIV_DATA, "dividers.stage00.data", `SA_DIVS.u_divider_a.in_valid | `SA_DIVS.u_divider_b.in_valid,
      {`SA_PREP_DATA(u_divider_a), `SA_PREP_DATA(u_divider_b)})

for (genvar k = 1; k <= 16; k++) begin : g_stage
  `SA_G(DIV_A + k, $sformatf("divider_a.stage%02d", k), `SA_DIVS.u_divider_a.valid_chain[k - 1],
        `SA_STAGE(u_divider_a, k))
  `SA_G(DIV_B + k, $sformatf("divider_b.stage%02d", k), `SA_DIVS.u_divider_b.valid_chain[k - 1],
        `SA_STAGE(u_divider_b, k))
  `SA_G(DIV_AB + k, $sformatf("dividers.stage%02d", k),
        `SA_DIVS.u_divider_a.valid_chain[k - 1] | `SA_DIVS.u_divider_b.valid_chain[k - 1],
        {`SA_STAGE(u_divider_a, k), `SA_STAGE(u_divider_b, k)})
  `SA_G(DIV_DATA + k, $sformatf("dividers.stage%02d.data", k),
        `SA_DIVS.u_divider_a.valid_chain[k - 1] | `SA_DIVS.u_divider_b.valid_chain[k - 1],
        {`SA_STAGE_DATA(u_divider_a, k), `SA_STAGE_DATA(u_divider_b, k)})
end

// Rising edges of the slice clock and of its gated clock inside the window
always @(posedge `SA_S.clk)
  if (window_set && $realtime >= from_ns && $realtime < to_ns)
    pending = 1'b1;

always @(posedge `SA_S.gated_clk)
  if (window_set && $realtime >= from_ns && $realtime < to_ns)
    gated_edges++;

// Count the rising edge between the last falling edge and this one
always @(negedge `SA_S.clk) begin
  if (pending && sampled) begin
    cycles++;
    for (int g = 0; g < NG; g++) begin
      if (used[g]) begin
        logic [MAXW-1:0] diff;
        bit changed;
        bit loaded;
        int bits;
        diff = q_w[g] ^ q_last[g];
        changed = q_w[g] !== q_last[g];
        loaded = follows[g] ? changed : (load_last[g] === 1'b1);
        bits = $countones(diff);
        loads[g] += loaded;
        changes[g] += changed;
        toggles[g] += bits;
        if (loaded) begin
          load_changes[g] += changed;
          load_toggles[g] += bits;
        end
      end
    end
  end
  pending = 1'b0;
  for (int g = 0; g < NG; g++) begin
    q_last[g] = q_w[g];
    load_last[g] = load_w[g];
  end
  sampled = 1'b1;
end

always @(report) begin
  $display("SLICE ACTIVITY slice %0d cycles %0d gated_edges %0d", SLICE, cycles, gated_edges);
  for (int g = 0; g < NG; g++)
    if (used[g])
      $display("SLICE ACTIVITY slice %0d group %s flops %0d kind %s loads %0d changes %0d toggles %0d load_changes %0d load_toggles %0d",
               SLICE, name[g], flops[g], follows[g] ? "follows" : "load", loads[g], changes[g], toggles[g],
               load_changes[g], load_toggles[g]);
end

`undef SA_STAGE_DATA
`undef SA_STAGE
`undef SA_PREP_DATA
`undef SA_PREP
`undef SA_SIDE
`undef SA_PSIDE
`undef SA_DIVS
`undef SA_ROW
`undef SA_Q
`undef SA_A
`undef SA_D
`undef SA_F
`undef SA_G
