// Packet FIFO and AXI4-Stream output
module hsr_axis_fifo (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         push,
  input  wire [127:0] push_beat0,
  input  wire [127:0] push_beat1,
  input  wire [15:0]  push_tag,
  output reg          ev_drop,
  output wire         busy,

  output reg  [127:0] m_axis_tdata,
  output reg  [15:0]  m_axis_tuser,
  output reg          m_axis_tvalid,
  output reg          m_axis_tlast,
  input  wire         m_axis_tready
);

  reg [127:0] beat0 [0:3];
  reg [127:0] beat1 [0:3];
  reg [15:0]  tag [0:3];
  reg [1:0]   write_slot;
  reg [2:0]   read_beat;
  reg [3:0]   used;
  integer     slot;

  // A beat stays counted until it is taken, so the output register adds no room
  wire       taken = m_axis_tvalid & m_axis_tready;
  wire       admit = push & (used <= 4'd6);
  wire [2:0] next_beat = read_beat + {2'd0, taken};
  wire [3:0] remaining = used - {3'd0, taken};

  assign busy = (used != 4'd0);

  // Store admitted packets
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        beat0[slot] <= 128'd0;
        beat1[slot] <= 128'd0;
        tag[slot]   <= 16'd0;
      end
    end else if (admit) begin
      beat0[write_slot] <= push_beat0;
      beat1[write_slot] <= push_beat1;
      tag[write_slot]   <= push_tag;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_beat  <= 3'd0;
      used       <= 4'd0;
      ev_drop    <= 1'b0;
    end else begin
      ev_drop <= push & ~admit;
      if (admit)
        write_slot <= write_slot + 2'd1;
      read_beat <= next_beat;
      used      <= remaining + (admit ? 4'd2 : 4'd0);
    end
  end

  // Present the next beat
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 128'd0;
      m_axis_tuser  <= 16'd0;
      m_axis_tlast  <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= (remaining != 4'd0);
      m_axis_tdata  <= next_beat[0] ? beat1[next_beat[2:1]] : beat0[next_beat[2:1]];
      m_axis_tuser  <= tag[next_beat[2:1]];
      m_axis_tlast  <= next_beat[0];
    end
  end

endmodule
