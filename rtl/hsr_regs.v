// Register block
module hsr_regs (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         cfg_sync_rst_n,
  input  wire         test_mode,
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output reg  [1:0]   s_axil_bresp,
  output reg          s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output reg  [31:0]  s_axil_rdata,
  output reg  [1:0]   s_axil_rresp,
  output reg          s_axil_rvalid,
  input  wire         s_axil_rready,
  output reg          irq,
  output reg          ctrl_enable,
  output reg          ctrl_train,
  output reg  [23:0]  deskew,
  output reg          cmd_flush,
  output reg  [7:0]   lane_clear,
  output reg          tbl_req,
  output reg          tbl_write,
  output reg  [7:0]   tbl_addr,
  output reg  [31:0]  tbl_wdata,
  input  wire         tbl_ack,
  input  wire [31:0]  tbl_rdata,
  input  wire         core_busy_flush,
  input  wire         stat_frame_stored,
  input  wire         stat_banks_valid,
  input  wire [13:0]  stat_offset,
  input  wire [9:0]   stat_shift,
  input  wire         ev_frame_done,
  input  wire         ev_flush_done,
  input  wire         ev_scan_end,
  input  wire         ev_drop,
  input  wire         ev_saturated,
  input  wire         ev_merge_error,
  input  wire         ev_bad_frame,
  input  wire [7:0]   lane_lock,
  input  wire [127:0] lane_errors
);

  localparam RESP_OKAY   = 2'd0;
  localparam RESP_SLVERR = 2'd2;

  localparam WORD_CTRL        = 10'h000;
  localparam WORD_COMMAND     = 10'h001;
  localparam WORD_STATUS      = 10'h002;
  localparam WORD_IRQ_STATUS  = 10'h003;
  localparam WORD_IRQ_ENABLE  = 10'h004;
  localparam WORD_FRAMES      = 10'h005;
  localparam WORD_BAD_FRAMES  = 10'h006;
  localparam WORD_DROPS       = 10'h007;
  localparam WORD_SATURATES   = 10'h008;
  localparam WORD_MERGE_ERRS  = 10'h009;
  localparam WORD_OFFSET      = 10'h00A;
  localparam WORD_SHIFT       = 10'h00B;
  localparam WORD_DESKEW      = 10'h00C;
  localparam WORD_LANE_LOCK   = 10'h00D;

  localparam TABLE_IDLE    = 2'd0;
  localparam TABLE_REQUEST = 2'd1;
  localparam TABLE_RELEASE = 2'd2;
  localparam TABLE_REPLAY  = 2'd3;

  // Stretch core events to two clk cycles so one cfg_clk edge sees each
  wire [6:0] events = {ev_bad_frame, ev_merge_error, ev_saturated, ev_drop,
                       ev_scan_end, ev_flush_done, ev_frame_done};

  reg [6:0] event_first;
  reg [6:0] event_second;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_first  <= 7'd0;
      event_second <= 7'd0;
    end else begin
      event_first  <= events;
      event_second <= event_first;
    end
  end

  wire [6:0] event_seen = event_first | event_second;

  // Saturating event counters on clk
  reg [15:0] frame_count;
  reg [15:0] bad_frame_count;
  reg [15:0] drop_count;
  reg [15:0] saturate_count;
  reg [15:0] merge_error_count;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count       <= 16'd0;
      bad_frame_count   <= 16'd0;
      drop_count        <= 16'd0;
      saturate_count    <= 16'd0;
      merge_error_count <= 16'd0;
    end else begin
      if (event_first[0] && frame_count != 16'hFFFF)
        frame_count <= frame_count + 16'd1;
      if (event_first[6] && bad_frame_count != 16'hFFFF)
        bad_frame_count <= bad_frame_count + 16'd1;
      if (event_first[3] && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
      if (event_first[4] && saturate_count != 16'hFFFF)
        saturate_count <= saturate_count + 16'd1;
      if (event_first[5] && merge_error_count != 16'hFFFF)
        merge_error_count <= merge_error_count + 16'd1;
    end
  end

  // Show the core reset at once, so that an access taken after rst_n falls is
  // refused, and release it on cfg_clk. A register reset alone does not touch it.
  wire core_out_of_reset;
  wire core_in_reset = ~core_out_of_reset;

  hsr_reset_sync #(
    .STAGES (2)
  ) u_core_reset_seen (
    .clk       (cfg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_out_of_reset)
  );

  // AXI4-Lite channels
  reg        accept;
  reg        aw_held;
  reg [9:0]  aw_word;
  reg        w_held;
  reg [31:0] w_data;
  reg        ar_held;
  reg [9:0]  ar_word;
  reg        write_wait;
  reg        read_wait;

  reg [6:0]  irq_status;
  reg [6:0]  irq_enable;
  reg        table_done;
  reg        table_error;
  reg        table_replaying;
  reg [31:0] table_rdata;
  reg [1:0]  table_state;

  assign s_axil_awready = accept & ~aw_held & ~s_axil_bvalid;
  assign s_axil_wready = accept & ~w_held & ~s_axil_bvalid;
  assign s_axil_arready = accept & ~ar_held;

  wire write_table = (aw_word[9:8] == 2'b10);
  wire read_table = (ar_word[9:8] == 2'b10);
  wire table_refused = ctrl_enable | core_in_reset;

  // A column-table access waits while a write is replayed after a core reset
  wire table_idle = (table_state == TABLE_IDLE);
  wire write_table_ready = ~write_table | table_idle | table_refused;
  wire read_table_ready = ~read_table | table_idle | table_refused;

  // A write that has both halves goes first, so a read taken with it sees the new value
  wire write_go = aw_held & w_held & ~write_wait & ~read_wait & write_table_ready;
  wire read_go = ar_held & ~s_axil_rvalid & ~read_wait & ~write_wait & ~(aw_held & w_held) & read_table_ready;

  wire write_refused = write_table ? table_refused : ((aw_word == WORD_COMMAND) & core_in_reset);
  wire write_plain = write_go & ~write_table;
  wire table_start_write = write_go & write_table & ~table_refused;
  wire table_start_read = read_go & read_table & ~table_refused;

  // Register write strobes
  wire ctrl_write = write_plain & (aw_word == WORD_CTRL);
  wire command_write = write_plain & (aw_word == WORD_COMMAND);
  wire irq_status_write = write_plain & (aw_word == WORD_IRQ_STATUS);
  wire irq_enable_write = write_plain & (aw_word == WORD_IRQ_ENABLE);
  wire deskew_write = write_plain & (aw_word == WORD_DESKEW);
  wire lane_errors_write = write_plain & (aw_word[9:3] == 7'b0000010);

  // Read data of the plain registers
  wire running = ctrl_enable & ~ctrl_train & ~core_in_reset;
  wire [2:0] lane_select = ar_word[2:0];

  reg [31:0] read_value;

  always @(*) begin
    case (ar_word)
      WORD_CTRL:       read_value = {30'd0, ctrl_train, ctrl_enable};
      WORD_STATUS:     read_value = {16'd0, lane_lock, 3'd0, core_in_reset, stat_banks_valid,
                                     stat_frame_stored, core_busy_flush, running};
      WORD_IRQ_STATUS: read_value = {25'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {25'd0, irq_enable};
      WORD_FRAMES:     read_value = {16'd0, frame_count};
      WORD_BAD_FRAMES: read_value = {16'd0, bad_frame_count};
      WORD_DROPS:      read_value = {16'd0, drop_count};
      WORD_SATURATES:  read_value = {16'd0, saturate_count};
      WORD_MERGE_ERRS: read_value = {16'd0, merge_error_count};
      WORD_OFFSET:     read_value = {18'd0, stat_offset};
      WORD_SHIFT:      read_value = {22'd0, stat_shift};
      WORD_DESKEW:     read_value = {8'd0, deskew};
      WORD_LANE_LOCK:  read_value = {24'd0, lane_lock};
      default: begin
        if (ar_word[9:3] == 7'b0000010)
          read_value = {16'd0, lane_errors[16 * lane_select +: 16]};
        else
          read_value = 32'd0;
      end
    endcase
  end

  // Channel state
  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      accept        <= 1'b0;
      aw_held       <= 1'b0;
      aw_word       <= 10'd0;
      w_held        <= 1'b0;
      w_data        <= 32'd0;
      ar_held       <= 1'b0;
      ar_word       <= 10'd0;
      write_wait    <= 1'b0;
      read_wait     <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
      s_axil_rdata  <= 32'd0;
    end else begin
      accept <= cfg_sync_rst_n;

      // Take the address and data halves
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
        aw_word <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
        w_data <= s_axil_wdata;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held <= 1'b1;
        ar_word <= s_axil_araddr[11:2];
      end

      // Retire responses
      if (s_axil_bvalid && s_axil_bready)
        s_axil_bvalid <= 1'b0;
      if (s_axil_rvalid && s_axil_rready)
        s_axil_rvalid <= 1'b0;

      // Execute a write
      if (write_go) begin
        if (write_table && !table_refused) begin
          write_wait <= 1'b1;
        end else begin
          aw_held       <= 1'b0;
          w_held        <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= write_refused ? RESP_SLVERR : RESP_OKAY;
        end
      end

      // Execute a read
      if (read_go) begin
        if (read_table && !table_refused) begin
          read_wait <= 1'b1;
        end else begin
          ar_held       <= 1'b0;
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= read_table ? RESP_SLVERR : RESP_OKAY;
          s_axil_rdata  <= read_table ? 32'd0 : read_value;
        end
      end

      // Finish a column-table access
      if (table_done && write_wait) begin
        write_wait    <= 1'b0;
        aw_held       <= 1'b0;
        w_held        <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= RESP_OKAY;
      end
      if (table_done && read_wait) begin
        read_wait     <= 1'b0;
        ar_held       <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= table_error ? RESP_SLVERR : RESP_OKAY;
        s_axil_rdata  <= table_error ? 32'd0 : table_rdata;
      end
    end
  end

  // Interrupt
  wire [6:0] irq_clear = irq_status_write ? w_data[6:0] : 7'd0;

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      irq_status <= 7'd0;
      irq_enable <= 7'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_seen;
      if (irq_enable_write)
        irq_enable <= w_data[6:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  // Core-facing registers take the reset at a cfg_clk edge so the core never sees a half-cleared setting
  always @(posedge cfg_clk) begin
    if (!cfg_sync_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_train  <= 1'b0;
      deskew      <= 24'd0;
      cmd_flush   <= 1'b0;
      lane_clear  <= 8'd0;
    end else begin
      cmd_flush  <= command_write & w_data[0] & ~core_in_reset;
      lane_clear <= lane_errors_write ? (8'd1 << aw_word[2:0]) : 8'd0;
      if (ctrl_write) begin
        ctrl_enable <= w_data[0];
        ctrl_train  <= w_data[1];
      end
      if (deskew_write)
        deskew <= w_data[23:0];
    end
  end

  // Column-table handshake. A register reset alone lets an access that the core
  // has taken run to its end, since dropping the request early would leave the
  // core half way through it. Only the response is lost. With the core in reset
  // too, the handshake clears whatever its state, because at power-up that state
  // is unknown, so a write that waits to be replayed is dropped.
  wire table_clear = ~cfg_sync_rst_n & (table_idle | core_in_reset);

  always @(posedge cfg_clk) begin
    if (table_clear) begin
      tbl_req         <= 1'b0;
      tbl_write       <= 1'b0;
      tbl_addr        <= 8'd0;
      tbl_wdata       <= 32'd0;
      table_state     <= TABLE_IDLE;
      table_done      <= 1'b0;
      table_error     <= 1'b0;
      table_rdata     <= 32'd0;
      table_replaying <= 1'b0;
    end else begin
      table_done <= 1'b0;

      // Four-phase handshake with the column table
      case (table_state)
        TABLE_IDLE: begin
          if (table_start_write || table_start_read) begin
            tbl_req         <= 1'b1;
            tbl_write       <= table_start_write;
            tbl_addr        <= table_start_write ? aw_word[7:0] : ar_word[7:0];
            tbl_wdata       <= w_data;
            table_error     <= 1'b0;
            table_replaying <= 1'b0;
            table_state     <= TABLE_REQUEST;
          end
        end

        TABLE_REQUEST: begin
          if (tbl_ack) begin
            tbl_req     <= 1'b0;
            table_rdata <= tbl_rdata;
            table_state <= TABLE_RELEASE;
          end else if (core_in_reset) begin
            // The core may have written the word before its reset, so a cut write is
            // answered OKAY now and issued again once the reset ends
            tbl_req <= 1'b0;
            if (tbl_write) begin
              table_done      <= ~table_replaying;
              table_replaying <= 1'b1;
              table_state     <= TABLE_REPLAY;
            end else begin
              table_error <= 1'b1;
              table_state <= TABLE_RELEASE;
            end
          end
        end

        TABLE_RELEASE: begin
          if (!tbl_ack) begin
            table_done      <= ~table_replaying;
            table_replaying <= 1'b0;
            table_state     <= TABLE_IDLE;
          end
        end

        default: begin
          if (!core_in_reset) begin
            tbl_req     <= 1'b1;
            table_state <= TABLE_REQUEST;
          end
        end
      endcase
    end
  end

endmodule
