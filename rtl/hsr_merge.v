// Result merge
module hsr_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctrl_enable,

  input  wire [7:0]   res_valid,
  input  wire         res_row,
  input  wire [127:0] res_value,
  input  wire [127:0] res_tag,
  input  wire [3:0]   res_saturated,

  output reg          ev_merge_error,
  output reg          ev_saturated,
  output wire         ev_drop,
  output wire         busy,

  output wire [127:0] m_axis_tdata,
  output wire [15:0]  m_axis_tuser,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready
);

  // Register the returning results
  reg         in_any;
  reg         in_all;
  reg         in_row;
  reg [127:0] in_value;
  reg [127:0] in_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_any       <= 1'b0;
      in_all       <= 1'b0;
      in_row       <= 1'b0;
      in_value     <= 128'd0;
      in_tag       <= 128'd0;
      ev_saturated <= 1'b0;
    end else begin
      in_any       <= ctrl_enable & (|res_valid);
      in_all       <= (res_valid == 8'hff);
      in_row       <= res_row;
      in_value     <= res_value;
      in_tag       <= res_tag;
      ev_saturated <= res_saturated[0];
    end
  end

  // Compare the lane tags with lane 0
  wire [15:0] lane_tag = in_tag[15:0];
  reg         tags_agree;
  integer     lane;

  always @(*) begin
    tags_agree = 1'b1;
    for (lane = 1; lane < 8; lane = lane + 1)
      if (in_tag[16*lane +: 16] != lane_tag)
        tags_agree = 1'b0;
  end

  // Pair the first rows with the second rows of the next cycle
  reg         first_waiting;
  reg         first_good;
  reg [15:0]  first_tag;
  reg [127:0] first_value;

  wire second = in_any & in_row;
  wire complete = second & first_waiting;
  wire packet_good = complete & first_good & in_all & tags_agree & (lane_tag == first_tag);
  wire orphan = (first_waiting & ~second & ctrl_enable) | (second & ~first_waiting);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_waiting  <= 1'b0;
      first_good     <= 1'b0;
      first_tag      <= 16'd0;
      first_value    <= 128'd0;
      ev_merge_error <= 1'b0;
    end else begin
      ev_merge_error <= (complete & ~packet_good) | orphan;
      first_waiting  <= ctrl_enable & in_any & ~in_row;
      if (in_any && !in_row) begin
        first_good  <= in_all & tags_agree;
        first_tag   <= lane_tag;
        first_value <= in_value;
      end
    end
  end

  // Row 2k is lane k's first row and row 2k+1 its second row
  reg [127:0] beat0;
  reg [127:0] beat1;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      beat0[32*lane +: 16]      = first_value[16*lane +: 16];
      beat0[32*lane + 16 +: 16] = in_value[16*lane +: 16];
      beat1[32*lane +: 16]      = first_value[16*(lane+4) +: 16];
      beat1[32*lane + 16 +: 16] = in_value[16*(lane+4) +: 16];
    end
  end

  wire fifo_busy;

  hsr_axis_fifo u_axis_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (packet_good),
    .push_beat0   (beat0),
    .push_beat1   (beat1),
    .push_tag     (first_tag),
    .ev_drop      (ev_drop),
    .busy         (fifo_busy),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  assign busy = fifo_busy | in_any | first_waiting;

endmodule
