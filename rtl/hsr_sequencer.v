// Step sequencer
module hsr_sequencer #(
  parameter HOLD_CYCLES = 1392,
  parameter RESULT_WAIT = 128,
  parameter WAKE_CYCLES = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        ctrl_enable,
  input  wire        cmd_flush,

  input  wire        arr_valid,
  input  wire [95:0] arr_data,
  input  wire        arr_last,
  input  wire        arr_abort,
  output wire        arr_ready,

  output reg         core_busy_flush,
  output reg         stat_frame_stored,
  output reg         stat_banks_valid,
  output reg  [13:0] stat_offset,
  output reg  [9:0]  stat_shift,
  output reg         ev_frame_done,
  output reg         ev_flush_done,

  output reg         motion_scan_start,
  input  wire        est_valid,
  input  wire        est_good,
  input  wire        est_first,
  input  wire [13:0] est_offset,
  input  wire [9:0]  est_shift,
  input  wire        motion_busy,

  output wire        prefetch_enable,
  output reg         prefetch_start,
  output reg         prefetch_drain,
  output wire [9:0]  pass_integer,
  output wire [3:0]  pass_fraction,
  output reg  [9:0]  pass_last_integer,
  input  wire        desc_valid,
  output wire        desc_pop,
  input  wire [9:0]  desc_x,
  input  wire [5:0]  desc_share_left,
  input  wire [5:0]  desc_share_right,
  input  wire        desc_right_en,
  input  wire        desc_left_first,
  input  wire        desc_left_finish,
  input  wire        desc_right_finish,
  input  wire [15:0] desc_left_tag,
  input  wire [15:0] desc_right_tag,

  input  wire        table_busy,
  input  wire        merge_busy,
  input  wire        result_seen,

  output reg         slice_active,
  output wire        slice_active_next,
  output reg         motion_gate_enable,
  output reg         broadcast_gate_enable,
  output reg         merge_gate_enable,

  output reg         bus_lane_valid,
  output reg         bus_lane_store,
  output reg         bus_lane_phase,
  output reg         bus_lane_read,
  output reg  [8:0]  bus_lane_addr,
  output reg  [1:0]  bus_lane_slot,
  output reg  [95:0] bus_lane_data,
  output reg         bus_frame_start,
  output reg         bus_frame_init,
  output reg         bus_frame_clear,
  output reg         bus_col_valid,
  output reg  [2:0]  bus_col_index,
  output reg  [9:0]  bus_col_x,
  output reg  [5:0]  bus_col_share_left,
  output reg  [5:0]  bus_col_share_right,
  output reg         bus_col_left_en,
  output reg         bus_col_right_en,
  output reg         bus_col_left_first,
  output reg         bus_col_left_finish,
  output reg         bus_col_right_finish,
  output reg  [15:0] bus_col_left_tag,
  output reg  [15:0] bus_col_right_tag,
  output reg         bus_col_drain
);

  localparam ST_IDLE        = 3'd0;
  localparam ST_RUN         = 3'd1;
  localparam ST_TAIL        = 3'd2;
  localparam ST_WAIT_EST    = 3'd3;
  localparam ST_FLUSH_WALK  = 3'd4;
  localparam ST_DRAIN_START = 3'd5;
  localparam ST_DRAIN       = 3'd6;
  localparam ST_FLUSH_END   = 3'd7;

  localparam MODE_SKIP   = 2'd0;
  localparam MODE_INIT   = 2'd1;
  localparam MODE_NORMAL = 2'd2;

  reg [2:0]  state;
  reg [10:0] step_index;
  reg [9:0]  drain_index;
  reg [3:0]  rotation;
  reg        pass_active;
  reg [1:0]  pass_mode;
  reg [13:0] pass_offset;
  reg        est_pending;
  reg [1:0]  est_pending_mode;
  reg [13:0] est_pending_offset;
  reg        scan_start_pending;
  reg        clear_pending;
  reg        flush_command_last;
  reg [7:0]  quiet_count;
  reg [10:0] hold_count;
  reg [2:0]  awake_count;

  wire clocks_ready = (awake_count == WAKE_CYCLES);

  // Decode the step
  wire       processing = pass_active & (|step_index[10:2]);
  wire [9:0] process_index = step_index[9:0] - 10'd4;
  wire       step_ready = clocks_ready & (~processing | desc_valid);

  assign arr_ready = (state == ST_RUN) & step_ready & ~scan_start_pending & ~clear_pending &
                     ~core_busy_flush;

  wire arrival_step = arr_valid & arr_ready;
  wire tail_step = (state == ST_TAIL) & step_ready;
  wire walk_step = (state == ST_FLUSH_WALK) & step_ready;
  wire drain_step = (state == ST_DRAIN) & clocks_ready & desc_valid;
  wire clear_step = clear_pending & clocks_ready;
  wire pass_step = arrival_step | tail_step | walk_step;
  wire any_step = pass_step | drain_step | clear_step;
  wire last_pass_step = (tail_step | walk_step) & (step_index == 11'd1027);

  assign desc_pop = (pass_step & processing & process_index[0]) | (drain_step & drain_index[0]);

  assign prefetch_enable = (state != ST_IDLE);
  assign pass_integer = pass_offset[13:4];
  assign pass_fraction = pass_offset[3:0];

  wire flush_edge = cmd_flush & ~flush_command_last;
  wire flush_trigger = (state != ST_IDLE) & ~core_busy_flush & (flush_edge | arr_abort);

  // Rotate a slot number right within 9 bits
  function [8:0] rotate_right;
    input [8:0] value;
    input [3:0] amount;
    begin
      case (amount)
        4'd1:    rotate_right = {value[0],   value[8:1]};
        4'd2:    rotate_right = {value[1:0], value[8:2]};
        4'd3:    rotate_right = {value[2:0], value[8:3]};
        4'd4:    rotate_right = {value[3:0], value[8:4]};
        4'd5:    rotate_right = {value[4:0], value[8:5]};
        4'd6:    rotate_right = {value[5:0], value[8:6]};
        4'd7:    rotate_right = {value[6:0], value[8:7]};
        4'd8:    rotate_right = {value[7:0], value[8]};
        default: rotate_right = value;
      endcase
    end
  endfunction

  // Pass and scan state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= ST_IDLE;
      step_index         <= 11'd0;
      drain_index        <= 10'd0;
      rotation           <= 4'd1;
      pass_active        <= 1'b0;
      pass_mode          <= MODE_SKIP;
      pass_offset        <= 14'd0;
      pass_last_integer  <= 10'd0;
      est_pending        <= 1'b0;
      est_pending_mode   <= MODE_SKIP;
      est_pending_offset <= 14'd0;
      scan_start_pending <= 1'b0;
      clear_pending      <= 1'b0;
      motion_scan_start  <= 1'b0;
      prefetch_start     <= 1'b0;
      prefetch_drain     <= 1'b0;
      core_busy_flush    <= 1'b0;
      stat_frame_stored  <= 1'b0;
      stat_banks_valid   <= 1'b0;
      stat_offset        <= 14'd0;
      stat_shift         <= 10'd0;
      ev_frame_done      <= 1'b0;
      ev_flush_done      <= 1'b0;
      quiet_count        <= 8'd0;
      flush_command_last <= 1'b0;
    end else begin
      flush_command_last <= cmd_flush;
      motion_scan_start  <= 1'b0;
      prefetch_start     <= 1'b0;
      ev_frame_done      <= 1'b0;
      ev_flush_done      <= 1'b0;

      // Keep the newest estimate
      if (est_valid && est_good) begin
        stat_offset <= est_offset;
        stat_shift  <= est_shift;
      end

      if (clear_step)
        clear_pending <= 1'b0;

      // Abandon the scan, and have the slices drop what the pass left in them
      if (!ctrl_enable) begin
        if (state != ST_IDLE)
          clear_pending <= 1'b1;
        state              <= ST_IDLE;
        step_index         <= 11'd0;
        drain_index        <= 10'd0;
        rotation           <= 4'd1;
        pass_active        <= 1'b0;
        pass_last_integer  <= 10'd0;
        est_pending        <= 1'b0;
        scan_start_pending <= 1'b0;
        core_busy_flush    <= 1'b0;
        stat_frame_stored  <= 1'b0;
        stat_banks_valid   <= 1'b0;
      end else begin
        if (est_valid && (state != ST_IDLE) && (state != ST_FLUSH_END)) begin
          est_pending        <= 1'b1;
          est_pending_offset <= est_offset;
          est_pending_mode   <= ~est_good ? MODE_SKIP : (est_first ? MODE_INIT : MODE_NORMAL);
        end

        // Start the scan with OFFSET and SHIFT cleared
        if (scan_start_pending && clocks_ready) begin
          motion_scan_start  <= 1'b1;
          scan_start_pending <= 1'b0;
          stat_offset        <= 14'd0;
          stat_shift         <= 10'd0;
        end

        if (flush_trigger)
          core_busy_flush <= 1'b1;

        if (pass_step)
          step_index <= step_index + 11'd1;

        // End a pass after its last tail step
        if (last_pass_step) begin
          ev_frame_done <= 1'b1;
          pass_active   <= 1'b0;
          if (pass_mode == MODE_INIT)
            stat_banks_valid <= 1'b1;
          if (pass_mode != MODE_SKIP)
            pass_last_integer <= pass_offset[13:4];
        end

        case (state)
          ST_IDLE: begin
            state              <= ST_RUN;
            scan_start_pending <= 1'b1;
          end

          ST_RUN: begin
            if (arrival_step && arr_last) begin
              rotation          <= (rotation == 4'd8) ? 4'd0 : rotation + 4'd1;
              stat_frame_stored <= 1'b1;
              state             <= pass_active ? ST_TAIL : ST_WAIT_EST;
            end else if (core_busy_flush) begin
              state <= pass_active ? ST_FLUSH_WALK : ST_DRAIN_START;
            end
          end

          ST_TAIL: begin
            if (last_pass_step)
              state <= ST_WAIT_EST;
          end

          ST_WAIT_EST: begin
            if (est_pending && clocks_ready) begin
              state          <= ST_RUN;
              est_pending    <= 1'b0;
              pass_active    <= 1'b1;
              pass_mode      <= est_pending_mode;
              pass_offset    <= est_pending_offset;
              step_index     <= 11'd0;
              prefetch_start <= 1'b1;
              prefetch_drain <= 1'b0;
            end
          end

          ST_FLUSH_WALK: begin
            if (last_pass_step)
              state <= ST_DRAIN_START;
          end

          ST_DRAIN_START: begin
            if (!stat_banks_valid) begin
              state <= ST_FLUSH_END;
            end else if (clocks_ready) begin
              state          <= ST_DRAIN;
              drain_index    <= 10'd0;
              prefetch_start <= 1'b1;
              prefetch_drain <= 1'b1;
            end
          end

          ST_DRAIN: begin
            if (drain_step) begin
              drain_index <= drain_index + 10'd1;
              if (drain_index == 10'd1023)
                state <= ST_FLUSH_END;
            end
          end

          default: begin
          end
        endcase

        // Return to the state after enable once the results have come back
        if (state == ST_FLUSH_END) begin
          if (result_seen) begin
            quiet_count <= RESULT_WAIT;
          end else if (quiet_count != 8'd0) begin
            quiet_count <= quiet_count - 8'd1;
          end else if (!scan_start_pending) begin
            state           <= ST_RUN;
            core_busy_flush <= 1'b0;
            ev_flush_done   <= 1'b1;
          end
        end else if ((state == ST_DRAIN_START && !stat_banks_valid) ||
                     (state == ST_DRAIN && drain_step && drain_index == 10'd1023)) begin
          quiet_count        <= RESULT_WAIT;
          scan_start_pending <= 1'b1;
          step_index         <= 11'd0;
          rotation           <= 4'd1;
          pass_active        <= 1'b0;
          pass_last_integer  <= 10'd0;
          est_pending        <= 1'b0;
          stat_frame_stored  <= 1'b0;
          stat_banks_valid   <= 1'b0;
        end
      end
    end
  end

  // Clock gate enables on the free-running clock
  wire control_busy = (ctrl_enable & arr_valid) | scan_start_pending | clear_pending |
                      core_busy_flush | ((state != ST_IDLE) && (state != ST_RUN));
  wire hold_reload = any_step | (ctrl_enable & arr_valid);
  wire base_enable = control_busy | hold_reload | (hold_count != 11'd0);

  assign slice_active_next = base_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count            <= 11'd0;
      awake_count           <= 3'd0;
      slice_active          <= 1'b0;
      motion_gate_enable    <= 1'b0;
      broadcast_gate_enable <= 1'b0;
      merge_gate_enable     <= 1'b0;
    end else begin
      if (hold_reload)
        hold_count <= HOLD_CYCLES;
      else if (hold_count != 11'd0)
        hold_count <= hold_count - 11'd1;

      if (!slice_active)
        awake_count <= 3'd0;
      else if (!clocks_ready)
        awake_count <= awake_count + 3'd1;

      slice_active          <= base_enable;
      motion_gate_enable    <= base_enable | motion_busy;
      broadcast_gate_enable <= base_enable | table_busy;
      merge_gate_enable     <= base_enable | merge_busy;
    end
  end

  // Step bus register
  wire       pass_skip = (pass_mode == MODE_SKIP);
  wire       column_fields = processing | drain_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_lane_valid       <= 1'b0;
      bus_lane_store       <= 1'b0;
      bus_lane_phase       <= 1'b0;
      bus_lane_read        <= 1'b0;
      bus_lane_addr        <= 9'd0;
      bus_lane_slot        <= 2'd0;
      bus_lane_data        <= 96'd0;
      bus_frame_start      <= 1'b0;
      bus_frame_init       <= 1'b0;
      bus_frame_clear      <= 1'b0;
      bus_col_valid        <= 1'b0;
      bus_col_index        <= 3'd0;
      bus_col_x            <= 10'd0;
      bus_col_share_left   <= 6'd0;
      bus_col_share_right  <= 6'd0;
      bus_col_left_en      <= 1'b0;
      bus_col_right_en     <= 1'b0;
      bus_col_left_first   <= 1'b0;
      bus_col_left_finish  <= 1'b0;
      bus_col_right_finish <= 1'b0;
      bus_col_left_tag     <= 16'd0;
      bus_col_right_tag    <= 16'd0;
      bus_col_drain        <= 1'b0;
    end else begin
      bus_lane_valid <= any_step;
      if (arrival_step)
        bus_lane_data <= arr_data;
      if (any_step) begin
        bus_lane_store       <= arrival_step;
        bus_lane_phase       <= pass_step & step_index[0];
        bus_lane_read        <= pass_step & pass_active & ~step_index[10] & ~step_index[0];
        bus_lane_addr        <= pass_step ? rotate_right(step_index[9:1], rotation) : 9'd0;
        bus_lane_slot        <= pass_step ? step_index[2:1] : 2'd0;
        bus_frame_start      <= pass_step & processing & (process_index == 10'd0);
        bus_frame_init       <= pass_step & processing & (pass_mode == MODE_INIT);
        bus_frame_clear      <= clear_step;
        bus_col_valid        <= pass_step & processing;
        bus_col_index        <= drain_step ? {1'b0, desc_x[0], drain_index[0]} :
                                (processing ? process_index[2:0] : 3'd0);
        bus_col_x            <= column_fields ? desc_x : 10'd0;
        bus_col_share_left   <= processing ? desc_share_left : 6'd0;
        bus_col_share_right  <= processing ? desc_share_right : 6'd0;
        bus_col_left_en      <= pass_step & processing & ~pass_skip;
        bus_col_right_en     <= pass_step & processing & ~pass_skip & desc_right_en;
        bus_col_left_first   <= pass_step & processing & desc_left_first;
        bus_col_left_finish  <= pass_step & processing & desc_left_finish;
        bus_col_right_finish <= pass_step & processing & desc_right_finish;
        bus_col_left_tag     <= column_fields ? desc_left_tag : 16'd0;
        bus_col_right_tag    <= processing ? desc_right_tag : 16'd0;
        bus_col_drain        <= drain_step;
      end
    end
  end

endmodule
