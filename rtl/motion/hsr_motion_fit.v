// Motion subpixel fit
module hsr_motion_fit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        abort,
  input  wire        start,
  input  wire [5:0]  best_shift,
  input  wire [24:0] sad_low,
  input  wire [24:0] sad_best,
  input  wire [24:0] sad_high,
  output reg         done,
  output reg  [9:0]  increment
);

  reg [6:0]  stage;
  reg [5:0]  shift;
  reg        range_end;
  reg        low_greater;
  reg [25:0] signed_difference;
  reg [24:0] difference;
  reg [25:0] pair_sum;
  reg [25:0] denominator;
  reg        zero_fraction;
  reg [29:0] numerator;
  reg [29:0] divisor;
  reg [3:0]  quotient;

  // Try one quotient bit
  wire [30:0] trial = {1'b0, numerator} - {1'b0, divisor};

  // Apply the sign of a - b to the quotient
  wire [9:0] fraction_magnitude = {6'd0, quotient};
  wire [9:0] fraction = zero_fraction ? 10'd0 : (low_greater ? fraction_magnitude : (10'd0 - fraction_magnitude));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 7'd0;
      shift <= 6'd0;
      range_end <= 1'b0;
      low_greater <= 1'b0;
      signed_difference <= 26'd0;
      difference <= 25'd0;
      pair_sum <= 26'd0;
      denominator <= 26'd0;
      zero_fraction <= 1'b0;
      numerator <= 30'd0;
      divisor <= 30'd0;
      quotient <= 4'd0;
      done <= 1'b0;
      increment <= 10'd0;
    end else if (abort) begin
      stage <= 7'd0;
      done <= 1'b0;
    end else begin
      stage <= {stage[5:0], start};
      done <= stage[6];

      // Take a - b and a + b
      if (start) begin
        shift <= best_shift;
        range_end <= (best_shift == 6'd16) | (best_shift == 6'd48);
        signed_difference <= {1'b0, sad_low} - {1'b0, sad_high};
        pair_sum <= {1'b0, sad_low} + {1'b0, sad_high};
      end

      // Form |a - b| and den = a + b - 2m
      if (stage[0]) begin
        low_greater <= ~signed_difference[25] & (signed_difference != 26'd0);
        difference <= signed_difference[25] ? (25'd0 - signed_difference[24:0]) : signed_difference[24:0];
        denominator <= pair_sum - {sad_best, 1'b0};
      end

      // Form 16 |a - b| + den over 2 den, four quotient bits
      if (stage[1]) begin
        numerator <= {1'b0, difference, 4'd0} + {4'd0, denominator};
        divisor <= {denominator, 4'd0};
        zero_fraction <= range_end | (denominator == 26'd0);
        quotient <= 4'd0;
      end

      // Divide, restoring
      if (stage[2] | stage[3] | stage[4] | stage[5]) begin
        if (!trial[30])
          numerator <= trial[29:0];
        quotient <= {quotient[2:0], ~trial[30]};
        divisor <= {1'b0, divisor[29:1]};
      end

      // Form D = 16 s* + d16
      if (stage[6])
        increment <= {shift, 4'd0} + fraction;
    end
  end

endmodule
