module pair_acc (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic        first,
  output logic [31:0] child
);

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  // A alone, then A + B + 1
  always_ff @(posedge clk) begin
    if (first) begin
      sum_i <= 17'(signed'(sample[15:0]));
      sum_q <= 17'(signed'(sample[31:16]));
    end else begin
      sum_i <= sum_i + 17'(signed'(sample[15:0])) + 17'sd1;
      sum_q <= sum_q + 17'(signed'(sample[31:16])) + 17'sd1;
    end
  end

  // halve, ties to even
  // An even A + B + 1 means an odd A + B, an exact tie, so the low bit is
  // cleared. Half the sum of two 16-bit values always fits in 16 bits.
  always_ff @(posedge clk) begin
    child[15:0] <= {sum_i[16:2], sum_i[1] & sum_i[0]};
    child[31:16] <= {sum_q[16:2], sum_q[1] & sum_q[0]};
  end

endmodule
