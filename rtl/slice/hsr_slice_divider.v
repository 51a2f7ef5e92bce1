// Pipelined mean divider
module hsr_slice_divider #(
  parameter SIDE_WIDTH = 16
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  clear,
  input  wire                  in_valid,
  input  wire [21:0]           in_sum,
  input  wire [9:0]            in_weight,
  input  wire [SIDE_WIDTH-1:0] in_side,
  output wire                  out_valid,
  output wire [15:0]           out_value,
  output wire [SIDE_WIDTH-1:0] out_side
);

  localparam STAGES = 16;

  // Flattened stage outputs, stage 0 holds the prepared operands
  wire [STAGES:0]              valid_chain;
  wire [STAGES:0]              overflow_chain;
  wire [(STAGES+1)*10-1:0]     remainder_chain;
  wire [(STAGES+1)*16-1:0]     bits_chain;
  wire [(STAGES+1)*10-1:0]     weight_chain;
  wire [(STAGES+1)*SIDE_WIDTH-1:0] side_chain;

  // Prepare: the quotient of 16 * sum overflows 16 bits when sum[21:12] >= weight
  reg                  prep_valid;
  reg                  prep_overflow;
  reg [9:0]            prep_remainder;
  reg [15:0]           prep_bits;
  reg [9:0]            prep_weight;
  reg [SIDE_WIDTH-1:0] prep_side;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid     <= 1'b0;
      prep_overflow  <= 1'b0;
      prep_remainder <= 10'd0;
      prep_bits      <= 16'd0;
      prep_weight    <= 10'd0;
      prep_side      <= {SIDE_WIDTH{1'b0}};
    end else begin
      prep_valid     <= in_valid & ~clear;
      prep_overflow  <= in_sum[21:12] >= in_weight;
      prep_remainder <= in_sum[21:12];
      prep_bits      <= {in_sum[11:0], 4'd0};
      prep_weight    <= in_weight;
      prep_side      <= in_side;
    end
  end

  assign valid_chain[0]                   = prep_valid;
  assign overflow_chain[0]                = prep_overflow;
  assign remainder_chain[9:0]             = prep_remainder;
  assign bits_chain[15:0]                 = prep_bits;
  assign weight_chain[9:0]                = prep_weight;
  assign side_chain[SIDE_WIDTH-1:0]       = prep_side;

  // One quotient bit a stage, restoring
  genvar stage;

  generate
    for (stage = 1; stage <= STAGES; stage = stage + 1) begin : g_stage
      wire [9:0]            remainder_in = remainder_chain[(stage-1)*10 +: 10];
      wire [15:0]           bits_in      = bits_chain[(stage-1)*16 +: 16];
      wire [9:0]            weight_in    = weight_chain[(stage-1)*10 +: 10];
      wire [10:0]           partial      = {remainder_in, bits_in[15]};
      wire [11:0]           difference   = {1'b0, partial} - {2'b00, weight_in};
      wire                  quotient_bit = ~difference[11];

      reg                   valid;
      reg                   overflow;
      reg [9:0]             remainder;
      reg [15:0]            bits;
      reg [9:0]             weight;
      reg [SIDE_WIDTH-1:0]  side;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid     <= 1'b0;
          overflow  <= 1'b0;
          remainder <= 10'd0;
          bits      <= 16'd0;
          weight    <= 10'd0;
          side      <= {SIDE_WIDTH{1'b0}};
        end else begin
          valid     <= valid_chain[stage-1] & ~clear;
          overflow  <= overflow_chain[stage-1];
          remainder <= quotient_bit ? difference[9:0] : partial[9:0];
          bits      <= {bits_in[14:0], quotient_bit};
          weight    <= weight_in;
          side      <= side_chain[(stage-1)*SIDE_WIDTH +: SIDE_WIDTH];
        end
      end

      assign valid_chain[stage]                             = valid;
      assign overflow_chain[stage]                          = overflow;
      assign remainder_chain[stage*10 +: 10]                = remainder;
      assign bits_chain[stage*16 +: 16]                     = bits;
      assign weight_chain[stage*10 +: 10]                   = weight;
      assign side_chain[stage*SIDE_WIDTH +: SIDE_WIDTH]     = side;
    end
  endgenerate

  // Clamp at 65535
  assign out_valid = valid_chain[STAGES];
  assign out_value = overflow_chain[STAGES] ? 16'hffff : bits_chain[STAGES*16 +: 16];
  assign out_side  = side_chain[STAGES*SIDE_WIDTH +: SIDE_WIDTH];

endmodule
