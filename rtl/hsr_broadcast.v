// Column broadcast
module hsr_broadcast #(
  parameter DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        tbl_req,
  input  wire        tbl_write,
  input  wire [7:0]  tbl_addr,
  input  wire [31:0] tbl_wdata,
  output reg         tbl_ack,
  output reg  [31:0] tbl_rdata,
  output wire        table_busy,

  input  wire        prefetch_enable,
  input  wire        pass_start,
  input  wire        pass_drain,
  input  wire [9:0]  pass_integer,
  input  wire [3:0]  pass_fraction,
  input  wire [9:0]  pass_last_integer,

  output wire        desc_valid,
  input  wire        desc_pop,
  output wire [9:0]  desc_x,
  output wire [5:0]  desc_share_left,
  output wire [5:0]  desc_share_right,
  output wire        desc_right_en,
  output wire        desc_left_first,
  output wire        desc_left_finish,
  output wire        desc_right_finish,
  output wire [15:0] desc_left_tag,
  output wire [15:0] desc_right_tag
);

  localparam GEN_IDLE    = 3'd0;
  localparam GEN_PRELOAD = 3'd1;
  localparam GEN_NEW     = 3'd2;
  localparam GEN_OLD     = 3'd3;
  localparam GEN_DUMMY   = 3'd4;
  localparam GEN_PAUSE   = 3'd5;

  localparam DESC_WIDTH = 58;

  // Pass settings
  reg        drain;
  reg [9:0]  integer_offset;
  reg [3:0]  fraction;
  reg [9:0]  last_integer;
  reg [8:0]  delta;

  // Generator state
  reg [2:0]  gen_state;
  reg [8:0]  pair;
  reg [4:0]  space;

  wire [1:0] pair_cost = ((pair == 9'd0) || (pair == 9'd256)) ? 2'd1 : 2'd2;
  wire       pair_fits = (space >= {3'd0, pair_cost});

  wire [7:0] old_base = pair[7:0] + {7'd0, delta[0]} + delta[8:1];

  reg        gen_read;
  reg        gen_new;
  reg        gen_complete;
  reg        gen_dummy;
  reg        gen_pair_begin;
  reg [7:0]  gen_addr;

  always @(*) begin
    gen_read       = 1'b0;
    gen_new        = 1'b0;
    gen_complete   = 1'b0;
    gen_dummy      = 1'b0;
    gen_pair_begin = 1'b0;
    gen_addr       = 8'd0;
    case (gen_state)
      GEN_PRELOAD: begin
        gen_read = 1'b1;
        gen_addr = delta[8:1] + {7'd0, delta[0]} - 8'd1;
      end
      GEN_NEW: begin
        if (pair_fits) begin
          gen_read       = 1'b1;
          gen_new        = 1'b1;
          gen_pair_begin = 1'b1;
          gen_addr       = pair[7:0];
        end
      end
      GEN_OLD: begin
        gen_read     = ~drain;
        gen_complete = 1'b1;
        gen_addr     = old_base;
      end
      GEN_DUMMY: begin
        if (pair_fits) begin
          gen_complete   = 1'b1;
          gen_dummy      = 1'b1;
          gen_pair_begin = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Step the generator
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_state      <= GEN_IDLE;
      pair           <= 9'd0;
      drain          <= 1'b0;
      integer_offset <= 10'd0;
      fraction       <= 4'd0;
      last_integer   <= 10'd0;
      delta          <= 9'd0;
    end else if (!prefetch_enable) begin
      gen_state <= GEN_IDLE;
    end else if (pass_start) begin
      drain          <= pass_drain;
      integer_offset <= pass_drain ? pass_last_integer : pass_integer;
      fraction       <= pass_fraction;
      last_integer   <= pass_last_integer;
      delta          <= pass_integer[8:0] - pass_last_integer[8:0];
      pair           <= 9'd0;
      gen_state      <= pass_drain ? GEN_NEW : GEN_PRELOAD;
    end else begin
      case (gen_state)
        GEN_PRELOAD: begin
          gen_state <= GEN_NEW;
        end
        GEN_NEW: begin
          if (pair_fits)
            gen_state <= GEN_OLD;
        end
        GEN_OLD: begin
          gen_state <= (pair == 9'd255) ? GEN_PAUSE : GEN_NEW;
          pair      <= pair + 9'd1;
        end
        GEN_PAUSE: begin
          gen_state <= GEN_DUMMY;
        end
        GEN_DUMMY: begin
          if (pair_fits)
            gen_state <= GEN_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // Table memory port
  reg        tbl_issue_wait;
  wire       tbl_issue = tbl_req & ~tbl_ack & ~tbl_issue_wait & ~gen_read;
  wire       mem_enable = gen_read | tbl_issue;
  wire       mem_write = tbl_issue & tbl_write;
  wire [7:0] mem_addr = gen_read ? gen_addr : tbl_addr;
  wire [31:0] mem_rdata;

  hsr_sram_1p_256x32 u_table_mem (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (tbl_wdata),
    .rdata (mem_rdata)
  );

  // Capture read data with no logic in front, since it arrives late in the cycle
  reg [31:0] read_data;
  reg        read_new_1;
  reg        read_old_1;
  reg        read_new_2;
  reg        read_old_2;
  reg        complete_1;
  reg        complete_2;
  reg        complete_3;
  reg        dummy_1;
  reg        dummy_2;
  reg        dummy_3;
  reg [7:0]  pair_1;
  reg [7:0]  pair_2;
  reg [7:0]  pair_3;
  reg [1:0]  tbl_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 32'd0;
    else
      read_data <= mem_rdata;
  end

  // Track reads through the memory
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_new_1 <= 1'b0;
      read_old_1 <= 1'b0;
      read_new_2 <= 1'b0;
      read_old_2 <= 1'b0;
      complete_1 <= 1'b0;
      complete_2 <= 1'b0;
      complete_3 <= 1'b0;
      dummy_1    <= 1'b0;
      dummy_2    <= 1'b0;
      dummy_3    <= 1'b0;
      pair_1     <= 8'd0;
      pair_2     <= 8'd0;
      pair_3     <= 8'd0;
    end else if (!prefetch_enable || pass_start) begin
      read_new_1 <= 1'b0;
      read_old_1 <= 1'b0;
      read_new_2 <= 1'b0;
      read_old_2 <= 1'b0;
      complete_1 <= 1'b0;
      complete_2 <= 1'b0;
      complete_3 <= 1'b0;
      dummy_1    <= 1'b0;
      dummy_2    <= 1'b0;
      dummy_3    <= 1'b0;
    end else begin
      read_new_1 <= gen_read & gen_new;
      read_old_1 <= gen_read & ~gen_new;
      read_new_2 <= read_new_1;
      read_old_2 <= read_old_1;
      complete_1 <= gen_complete;
      complete_2 <= complete_1;
      complete_3 <= complete_2;
      dummy_1    <= gen_dummy;
      dummy_2    <= dummy_1;
      dummy_3    <= dummy_2;
      pair_1     <= pair[7:0];
      pair_2     <= pair_1;
      pair_3     <= pair_2;
    end
  end

  // Sort words into the new and old streams
  reg [31:0] new_word;
  reg [5:0]  old_band_low;
  reg [5:0]  old_band_high;
  reg [5:0]  old_band_previous;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_word     <= 32'd0;
      old_band_low      <= 6'd0;
      old_band_high     <= 6'd0;
      old_band_previous <= 6'd0;
    end else begin
      if (read_new_2)
        new_word <= read_data;
      if (read_old_2) begin
        old_band_low      <= read_data[5:0];
        old_band_high     <= read_data[21:16];
        old_band_previous <= old_band_high;
      end
    end
  end

  // Form the two items of a completed pair
  wire [15:0] entry_low = new_word[15:0];
  wire [15:0] entry_high = new_word[31:16];
  wire [5:0]  old_low = delta[0] ? old_band_previous : old_band_low;
  wire [5:0]  old_high = delta[0] ? old_band_low : old_band_high;
  wire [8:0]  column_low = {pair_3, 1'b0};
  wire [8:0]  old_column_low = column_low + delta;
  wire [8:0]  old_column_high = old_column_low + 9'd1;

  function [5:0] clamp_weight;
    input [9:0] weight;
    begin
      if ((|weight[9:6]) || (weight[5] && (|weight[4:0])))
        clamp_weight = 6'd32;
      else
        clamp_weight = weight[5:0];
    end
  endfunction

  // Item: {column[9:0], weight[5:0], band[5:0], old band[5:0], old column[8:0]}
  reg [36:0] item_low;
  reg [36:0] item_high;
  reg        item_low_valid;
  reg        item_high_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_low        <= 37'd0;
      item_high       <= 37'd0;
      item_low_valid  <= 1'b0;
      item_high_valid <= 1'b0;
    end else if (!prefetch_enable || pass_start) begin
      item_low_valid  <= 1'b0;
      item_high_valid <= 1'b0;
    end else if (complete_3) begin
      item_low_valid  <= 1'b1;
      item_high_valid <= ~dummy_3;
      if (dummy_3) begin
        item_low <= {10'd512, 27'd0};
      end else begin
        item_low  <= {1'b0, column_low, clamp_weight(entry_low[15:6]), entry_low[5:0],
                      old_low, old_column_low};
        item_high <= {1'b0, column_low[8:1], 1'b1, clamp_weight(entry_high[15:6]),
                      entry_high[5:0], old_high, old_column_high};
      end
    end else if (item_low_valid) begin
      item_low_valid <= 1'b0;
    end else begin
      item_high_valid <= 1'b0;
    end
  end

  wire        item_valid = item_low_valid | item_high_valid;
  wire [36:0] item = item_low_valid ? item_low : item_high;
  wire [9:0]  item_column = item[36:27];

  // Pair each item with the next one
  reg [20:0] item_last;
  reg [20:0] item_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_last  <= 21'd0;
      item_first <= 21'd0;
    end else if (item_valid) begin
      item_last <= item[35:15];
      if (item_column == 10'd0)
        item_first <= item[20:0];
    end
  end

  wire [8:0] this_column = item_last[20:12];
  wire [5:0] this_weight = item_last[11:6];
  wire [5:0] this_band = item_last[5:0];
  wire [5:0] next_band = item[20:15];
  wire [5:0] next_old_band = item[14:9];
  wire [8:0] next_old_column = item[8:0];
  wire [5:0] first_band = item_first[20:15];
  wire [5:0] first_old_band = item_first[14:9];
  wire [8:0] first_old_column = item_first[8:0];

  // Stage 1: scene columns and the right share product
  reg        stage1_valid;
  reg        stage1_left;
  reg        stage1_right_en;
  reg [9:0]  stage1_x;
  reg [9:0]  stage1_right_x;
  reg [9:0]  stage1_right_old_x;
  reg [9:0]  stage1_left_old_x;
  reg [8:0]  stage1_product;
  reg [5:0]  stage1_weight;
  reg [5:0]  stage1_band;
  reg [5:0]  stage1_next_band;
  reg [5:0]  stage1_next_old_band;
  reg [5:0]  stage1_first_band;
  reg [5:0]  stage1_first_old_band;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid          <= 1'b0;
      stage1_left           <= 1'b0;
      stage1_right_en       <= 1'b0;
      stage1_x              <= 10'd0;
      stage1_right_x        <= 10'd0;
      stage1_right_old_x    <= 10'd0;
      stage1_left_old_x     <= 10'd0;
      stage1_product        <= 9'd0;
      stage1_weight         <= 6'd0;
      stage1_band           <= 6'd0;
      stage1_next_band      <= 6'd0;
      stage1_next_old_band  <= 6'd0;
      stage1_first_band     <= 6'd0;
      stage1_first_old_band <= 6'd0;
    end else if (!prefetch_enable || pass_start) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= item_valid & (item_column != 10'd0);
      if (item_valid && (item_column != 10'd0)) begin
        stage1_left           <= (this_column == 9'd0);
        stage1_right_en       <= (this_column != 9'd511);
        stage1_x              <= {1'b0, this_column} + integer_offset;
        stage1_right_x        <= {1'b0, this_column} + integer_offset + 10'd1;
        stage1_right_old_x    <= {1'b0, next_old_column} + last_integer;
        stage1_left_old_x     <= {1'b0, first_old_column} + last_integer;
        stage1_product        <= this_weight * fraction + 9'd8;
        stage1_weight         <= this_weight;
        stage1_band           <= this_band;
        stage1_next_band      <= next_band;
        stage1_next_old_band  <= next_old_band;
        stage1_first_band     <= first_band;
        stage1_first_old_band <= first_old_band;
      end
    end
  end

  // Stage 2: shares, finish flags and tags
  wire [5:0]  right_raw = {1'b0, stage1_product[8:4]};
  wire        right_drop = (stage1_next_band != stage1_band);
  wire [5:0]  share_left = drain ? 6'd0 : stage1_weight - right_raw;
  wire [5:0]  share_right = (drain || right_drop) ? 6'd0 : right_raw;
  wire        right_en = ~drain & stage1_right_en;
  wire        left_first = ~drain & stage1_left;
  wire        right_finish = ~drain & ((stage1_right_old_x != stage1_right_x) ||
                                       (stage1_next_old_band != stage1_next_band));
  wire        left_finish = ~drain & stage1_left & ((stage1_left_old_x != integer_offset) ||
                                                    (stage1_first_old_band != stage1_first_band));
  wire [15:0] right_tag = drain ? 16'd0 : {stage1_next_old_band, stage1_right_old_x};
  wire [15:0] left_tag = drain ? {stage1_band, stage1_x} :
                         (stage1_left ? {stage1_first_old_band, stage1_left_old_x} : 16'd0);

  wire [DESC_WIDTH-1:0] desc_in = {stage1_x, share_left, share_right, right_en, left_first,
                                   left_finish, right_finish, left_tag, right_tag};

  // Descriptor queue
  reg [DESC_WIDTH-1:0] queue [0:DEPTH-1];
  reg [2:0]            write_pointer;
  reg [2:0]            read_pointer;
  reg [3:0]            count;
  integer              slot;

  wire push = stage1_valid;
  wire pop = desc_pop & (count != 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (slot = 0; slot < DEPTH; slot = slot + 1)
        queue[slot] <= {DESC_WIDTH{1'b0}};
    end else if (push) begin
      queue[write_pointer] <= desc_in;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      space         <= DEPTH;
    end else if (!prefetch_enable || pass_start) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      space         <= DEPTH;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
      space <= space - (gen_pair_begin ? {3'd0, pair_cost} : 5'd0) + {4'd0, pop};
    end
  end

  assign desc_valid = (count != 4'd0);
  assign {desc_x, desc_share_left, desc_share_right, desc_right_en, desc_left_first,
          desc_left_finish, desc_right_finish, desc_left_tag, desc_right_tag} = queue[read_pointer];

  // Keep the clock on from the request until the acknowledge has dropped, also
  // when the request falls before the access has returned its data
  assign table_busy = tbl_req | tbl_issue_wait | tbl_ack;

  // Serve register accesses to the table
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_issue_wait <= 1'b0;
      tbl_stage      <= 2'd0;
      tbl_ack        <= 1'b0;
      tbl_rdata      <= 32'd0;
    end else begin
      tbl_stage <= {tbl_stage[0], tbl_issue};
      if (tbl_issue)
        tbl_issue_wait <= 1'b1;
      if (tbl_stage[1]) begin
        tbl_ack        <= 1'b1;
        tbl_rdata      <= read_data;
        tbl_issue_wait <= 1'b0;
      end else if (!tbl_req) begin
        tbl_ack <= 1'b0;
      end
    end
  end

endmodule
