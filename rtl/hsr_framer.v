// Frame and line checker
module hsr_framer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctrl_enable,
  input  wire         ctrl_train,
  input  wire         core_busy_flush,
  input  wire         entry_valid,
  input  wire [101:0] entry,
  output reg          entry_pop,
  output wire         train_valid,
  output reg          arr_valid,
  output reg  [9:0]   arr_index,
  output reg  [95:0]  arr_data,
  output reg          arr_last,
  output reg          arr_bad,
  output reg          arr_abort,
  input  wire         arr_ready,
  output reg          ev_bad_frame,
  output wire         ev_scan_end
);

  localparam ST_IDLE    = 3'd0;
  localparam ST_FRAME   = 3'd1;
  localparam ST_PAD     = 3'd2;
  localparam ST_DISCARD = 3'd3;
  localparam ST_ABORTED = 3'd4;

  localparam DATA_ENTRY = 2'd0;
  localparam DATA_HELD  = 2'd1;
  localparam DATA_ZERO  = 2'd2;

  // Entry fields
  wire [95:0] entry_data = entry[95:0];
  wire        entry_pixel = entry[96];
  wire        entry_line_start = entry[97];
  wire        entry_first_line = entry[98];
  wire        entry_end = entry[99];
  wire        entry_flags = entry[100] | entry[101];

  wire entry_frame_start = entry_pixel & entry_line_start & entry_first_line & ~entry_end;

  // A frame start without an end marker means the marker was lost to an overflow
  wire entry_closes = entry_end | entry_frame_start;

  reg [2:0]  state;
  reg [1:0]  line;
  reg [9:0]  count;
  reg        bad;
  reg [95:0] held_data;
  reg [9:0]  pad_index;
  reg        pad_end_seen;
  reg [1:0]  abort_wait;

  wire running = ctrl_enable & ~ctrl_train & ~core_busy_flush;
  wire training_cut = ctrl_enable & ctrl_train & ~core_busy_flush & ((state == ST_FRAME) | (state == ST_PAD));
  wire output_free = ~arr_valid | arr_ready;

  // Second line short by at most 64 pixels
  wire [9:0] missing = 10'd512 - count;
  wire       pad_fits = (missing <= 10'd64);
  wire [9:0] pad_first = {1'b1, count[8:0]};

  assign train_valid = ctrl_train & entry_valid & entry_pixel;
  assign ev_scan_end = arr_abort;

  // Next state
  reg [2:0]  state_next;
  reg [1:0]  line_next;
  reg [9:0]  count_next;
  reg        bad_next;
  reg [9:0]  pad_index_next;
  reg        pad_end_seen_next;
  reg [1:0]  abort_wait_next;
  reg        hold;
  reg        abort;
  reg        load;
  reg [1:0]  load_source;
  reg [9:0]  load_index;
  reg        load_last;
  reg        load_bad;

  always @(*) begin
    state_next        = state;
    line_next         = line;
    count_next        = count;
    bad_next          = bad;
    pad_index_next    = pad_index;
    pad_end_seen_next = pad_end_seen;
    abort_wait_next   = abort_wait;
    entry_pop         = 1'b0;
    hold              = 1'b0;
    abort             = 1'b0;
    load              = 1'b0;
    load_source       = DATA_ENTRY;
    load_index        = count;
    load_last         = 1'b0;
    load_bad          = 1'b0;

    if (!running) begin
      state_next = ST_IDLE;
      entry_pop  = entry_valid;

      // Training that starts inside a frame ends the scan there, as a cut-short frame does
      if (training_cut)
        abort = 1'b1;
    end else begin
      case (state)
        ST_IDLE: begin
          if (entry_valid && entry_frame_start) begin
            if (output_free) begin
              entry_pop  = 1'b1;
              load       = 1'b1;
              load_index = 10'd0;
              state_next = ST_FRAME;
              line_next  = 2'd0;
              count_next = 10'd1;
              bad_next   = entry_flags;
            end
          end else begin
            entry_pop = entry_valid;
          end
        end

        ST_FRAME: begin
          if (entry_valid && entry_closes) begin
            if (line == 2'd0) begin
              abort     = 1'b1;
              entry_pop = entry_end;
            end else if (line == 2'd1 && count != 10'd512) begin
              if (pad_fits) begin
                entry_pop         = entry_end;
                state_next        = ST_PAD;
                pad_index_next    = pad_first;
                pad_end_seen_next = 1'b1;
                bad_next          = 1'b1;
              end else begin
                abort     = 1'b1;
                entry_pop = entry_end;
              end
            end else if (output_free) begin
              // Release pixel 1023 now that the end marker settles the bad flag
              entry_pop   = entry_end;
              load        = 1'b1;
              load_source = DATA_HELD;
              load_index  = 10'd1023;
              load_last   = 1'b1;
              load_bad    = bad | entry_flags;
              state_next  = ST_IDLE;
            end
          end else if (entry_valid && entry_line_start) begin
            if (line == 2'd0) begin
              if (count != 10'd512) begin
                abort     = 1'b1;
                entry_pop = 1'b1;
              end else if (output_free) begin
                entry_pop  = 1'b1;
                load       = 1'b1;
                load_index = 10'd512;
                line_next  = 2'd1;
                count_next = 10'd1;
              end
            end else if (line == 2'd1) begin
              entry_pop = 1'b1;
              if (count == 10'd512) begin
                line_next = 2'd2;
                bad_next  = 1'b1;
              end else if (pad_fits) begin
                state_next        = ST_PAD;
                pad_index_next    = pad_first;
                pad_end_seen_next = 1'b0;
                bad_next          = 1'b1;
              end else begin
                abort = 1'b1;
              end
            end else begin
              entry_pop = 1'b1;
            end
          end else if (entry_valid) begin
            if (line == 2'd0 && count != 10'd512) begin
              if (output_free) begin
                entry_pop  = 1'b1;
                load       = 1'b1;
                load_index = count;
                count_next = count + 10'd1;
              end
            end else if (line == 2'd1 && count < 10'd511) begin
              if (output_free) begin
                entry_pop  = 1'b1;
                load       = 1'b1;
                load_index = pad_first;
                count_next = count + 10'd1;
              end
            end else if (line == 2'd1 && count == 10'd511) begin
              entry_pop  = 1'b1;
              hold       = 1'b1;
              count_next = 10'd512;
            end else begin
              // Pixels past 512 in a line and every pixel of a third line
              entry_pop = 1'b1;
              bad_next  = 1'b1;
            end
          end
          if (entry_pop)
            bad_next = bad_next | entry_flags;
        end

        ST_PAD: begin
          if (output_free) begin
            load           = 1'b1;
            load_source    = DATA_ZERO;
            load_index     = pad_index;
            load_last      = (pad_index == 10'd1023);
            load_bad       = 1'b1;
            pad_index_next = pad_index + 10'd1;
            if (pad_index == 10'd1023)
              state_next = (pad_end_seen | (entry_valid & entry_end)) ? ST_IDLE : ST_DISCARD;
          end
          if (entry_valid && !entry_frame_start) begin
            entry_pop = 1'b1;
            if (entry_end)
              pad_end_seen_next = 1'b1;
          end
        end

        ST_DISCARD: begin
          if (entry_valid && !entry_frame_start) begin
            entry_pop = 1'b1;
            if (entry_end)
              state_next = ST_IDLE;
          end else if (entry_valid) begin
            state_next = ST_IDLE;
          end
        end

        default: begin
          // Give the core a few cycles to start its flush before looking for a frame again
          entry_pop       = entry_valid;
          abort_wait_next = abort_wait + 2'd1;
          if (abort_wait == 2'd3)
            state_next = ST_IDLE;
        end
      endcase

      if (abort) begin
        state_next      = ST_ABORTED;
        abort_wait_next = 2'd0;
      end
    end
  end

  // State registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      line         <= 2'd0;
      count        <= 10'd0;
      bad          <= 1'b0;
      held_data    <= 96'd0;
      pad_index    <= 10'd0;
      pad_end_seen <= 1'b0;
      abort_wait   <= 2'd0;
    end else begin
      state        <= state_next;
      line         <= line_next;
      count        <= count_next;
      bad          <= bad_next;
      pad_index    <= pad_index_next;
      pad_end_seen <= pad_end_seen_next;
      abort_wait   <= abort_wait_next;
      if (hold)
        held_data <= entry_data;
    end
  end

  // Arrival register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_valid    <= 1'b0;
      arr_index    <= 10'd0;
      arr_data     <= 96'd0;
      arr_last     <= 1'b0;
      arr_bad      <= 1'b0;
      arr_abort    <= 1'b0;
      ev_bad_frame <= 1'b0;
    end else begin
      arr_abort    <= abort;
      ev_bad_frame <= arr_valid & arr_ready & arr_last & arr_bad;
      if (abort || !running) begin
        arr_valid <= 1'b0;
      end else if (load) begin
        arr_valid <= 1'b1;
        arr_index <= load_index;
        arr_last  <= load_last;
        arr_bad   <= load_bad;
        case (load_source)
          DATA_HELD: arr_data <= held_data;
          DATA_ZERO: arr_data <= 96'd0;
          default:   arr_data <= entry_data;
        endcase
      end else if (arr_ready) begin
        arr_valid <= 1'b0;
      end
    end
  end

endmodule
