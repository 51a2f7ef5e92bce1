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
  reg [2:0]   pop_beat;
  reg [3:0]   used;
  reg         skid_valid;
  reg [127:0] skid_data;
  reg [15:0]  skid_user;
  reg         skid_last;
  integer     slot;

  // A beat stays counted until it is taken, so the output and skid registers add no room
  wire       taken = m_axis_tvalid & m_axis_tready;
  wire       load = ~m_axis_tvalid | m_axis_tready;
  wire       admit = push & (used <= 4'd6);
  wire [3:0] outside = {3'd0, m_axis_tvalid} + {3'd0, skid_valid};
  wire       stored = (used > outside);
  wire       pop = stored & ~skid_valid;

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

  // Pop a stored beat whenever the skid register is free, whatever tready does
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      pop_beat   <= 3'd0;
      used       <= 4'd0;
      ev_drop    <= 1'b0;
    end else begin
      ev_drop <= push & ~admit;
      if (admit)
        write_slot <= write_slot + 2'd1;
      pop_beat <= pop_beat + {2'd0, pop};
      used     <= used - {3'd0, taken} + (admit ? 4'd2 : 4'd0);
    end
  end

  wire [127:0] pop_data = pop_beat[0] ? beat1[pop_beat[2:1]] : beat0[pop_beat[2:1]];
  wire [15:0]  pop_user = tag[pop_beat[2:1]];

  // Follow the memory while empty, and keep a popped beat that meets a stall
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= 128'd0;
      skid_user  <= 16'd0;
      skid_last  <= 1'b0;
    end else begin
      skid_valid <= ~load & (skid_valid | pop);
      if (!skid_valid) begin
        skid_data <= pop_data;
        skid_user <= pop_user;
        skid_last <= pop_beat[0];
      end
    end
  end

  // Present the skid beat first, else the popped one.
  // Only this load takes tready, the memory side sees registers alone.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 128'd0;
      m_axis_tuser  <= 16'd0;
      m_axis_tlast  <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= skid_valid | stored;
      m_axis_tdata  <= skid_valid ? skid_data : pop_data;
      m_axis_tuser  <= skid_valid ? skid_user : pop_user;
      m_axis_tlast  <= skid_valid ? skid_last : pop_beat[0];
    end
  end

endmodule
