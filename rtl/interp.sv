module interp (
  input  logic        clk,
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [7:0]  fraction,
  input  logic        zero,
  output logic [31:0] sample
);

  // a * 256 + f * (b - a) + 128 in carry-save form, for I and Q
  localparam int WIDTH = 24;
  localparam int ROWS = 9;

  // stage 1: neighbour difference
  logic signed [16:0] difference [2];
  logic [15:0] base [2];
  logic [7:0] weight;
  logic zero_1;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      difference[part] <= 17'(signed'(second[16 * part +: 16])) - 17'(signed'(first[16 * part +: 16]));
      base[part] <= first[16 * part +: 16];
    end
    weight <= fraction;
    zero_1 <= zero;
  end

  // stage 2: weighted difference plus base to carry-save form
  logic [WIDTH-1:0] sum_next [2];
  logic [WIDTH-1:0] carry_next [2];
  logic [WIDTH-1:0] sum_bits [2];
  logic [WIDTH-1:0] carry_bits [2];
  logic zero_2;

  always_comb begin
    logic [WIDTH-1:0] rows [ROWS];
    int count;
    int groups;
    for (int part = 0; part < 2; part++) begin
      for (int j = 0; j < 8; j++) begin
        rows[j] = weight[j] ? WIDTH'(difference[part]) << j : '0;
      end
      rows[8] = {base[part], 8'h80};

      count = ROWS;
      while (count > 2) begin
        groups = count / 3;
        for (int g = 0; g < groups; g++) begin
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;
          a = rows[3 * g];
          b = rows[3 * g + 1];
          c = rows[3 * g + 2];
          rows[2 * g] = a ^ b ^ c;
          rows[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int k = 3 * groups; k < count; k++) begin
          rows[k - groups] = rows[k];
        end
        count = count - groups;
      end
      sum_next[part] = rows[0];
      carry_next[part] = rows[1];
    end
  end

  always_ff @(posedge clk) begin
    sum_bits <= sum_next;
    carry_bits <= carry_next;
    zero_2 <= zero_1;
  end

  // stage 3: carry-propagate sum, tie to even, zero
  // The result is a weighted mean of two 16-bit samples and always fits in
  // 16 bits, so no saturation is needed.
  logic [WIDTH-1:0] total [2];
  logic [15:0] rounded [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      total[part] = sum_bits[part] + carry_bits[part];
      rounded[part] = {total[part][23:9], total[part][8] & (total[part][7:0] != 8'h00)};
    end
  end

  always_ff @(posedge clk) begin
    sample <= zero_2 ? '0 : {rounded[1], rounded[0]};
  end

endmodule
