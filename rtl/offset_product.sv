module offset_product (
  input  logic               clk,
  input  logic signed [22:0] multiplicand,
  input  logic signed [22:0] multiplier,
  output logic        [44:0] product,
  output logic signed [22:0] rounded
);

  // partial products of the low and high multiplier halves
  logic signed [35:0] partial_low;
  logic signed [33:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low <= multiplicand * $signed({1'b0, multiplier[11:0]});
    partial_high <= multiplicand * $signed(multiplier[22:12]);
  end

  // full product
  logic signed [45:0] sum;

  always_ff @(posedge clk) begin
    sum <= 46'(partial_low) + (46'(partial_high) <<< 12);
  end

  // round to 14.8, ties to even, and saturate
  logic signed [29:0] quotient;
  logic               round_up;
  logic signed [30:0] nearest;
  logic               too_high;
  logic               too_low;

  assign quotient = sum[45:16];
  assign round_up = sum[15] && (sum[14:0] != '0 || sum[16]);
  assign nearest = 31'(quotient) + 31'(round_up);
  assign too_high = !nearest[30] && nearest[29:22] != '0;
  assign too_low = nearest[30] && nearest[29:22] != '1;

  always_ff @(posedge clk) begin
    product <= sum[44:0];
    if (too_high) begin
      rounded <= 23'h3fffff;
    end else if (too_low) begin
      rounded <= 23'h400000;
    end else begin
      rounded <= nearest[22:0];
    end
  end

endmodule
