module range_gen (
  input  logic               clk,
  input  logic        [21:0] r,
  input  logic signed [22:0] product,
  input  logic        [43:0] square,
  output logic        [43:0] radicand,
  output logic               negative
);

  // The sum is formed as r * u + c with u = r + 2 product + 2^23, which is
  // never negative, and c = square - r * 2^23. The multiply is then a plain
  // unsigned array and the offset goes into the addend row.
  localparam int WIDTH = 48;
  localparam int HALF = WIDTH / 2;
  localparam int ROWS = 23;

  // stage 1: multiplier operand and addend
  logic [21:0] multiplier;
  logic [24:0] multiplicand;
  logic [WIDTH-1:0] addend;

  always_ff @(posedge clk) begin
    multiplier <= r;
    multiplicand <= 25'(r) + {1'b0, ~product[22], product[21:0], 1'b0};
    addend <= (WIDTH'(signed'({2'b00, square[43:23]} - {1'b0, r})) << 23) | WIDTH'(square[22:0]);
  end

  // stage 2: partial products to carry-save form
  logic [WIDTH-1:0] sum_next;
  logic [WIDTH-1:0] carry_next;
  logic [WIDTH-1:0] sum_bits;
  logic [WIDTH-1:0] carry_bits;

  always_comb begin
    logic [WIDTH-1:0] rows [ROWS];
    int count;
    int groups;
    for (int j = 0; j < 22; j++) begin
      rows[j] = multiplier[j] ? WIDTH'(multiplicand) << j : '0;
    end
    rows[22] = addend;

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
    sum_next = rows[0];
    carry_next = rows[1];
  end

  always_ff @(posedge clk) begin
    sum_bits <= sum_next;
    carry_bits <= carry_next;
  end

  // stage 3: low half of the sum
  logic [HALF-1:0] low_next;
  logic low_carry_next;
  logic [HALF-1:0] low;
  logic low_carry;
  logic [HALF-1:0] sum_high;
  logic [HALF-1:0] carry_high;

  assign {low_carry_next, low_next} = {1'b0, sum_bits[HALF-1:0]} + {1'b0, carry_bits[HALF-1:0]};

  always_ff @(posedge clk) begin
    low <= low_next;
    low_carry <= low_carry_next;
    sum_high <= sum_bits[WIDTH-1:HALF];
    carry_high <= carry_bits[WIDTH-1:HALF];
  end

  // stage 4: high half and clamp
  logic [HALF-1:0] high;
  logic below_zero;
  logic too_large;

  assign high = sum_high + carry_high + HALF'(low_carry);
  assign below_zero = high[HALF-1];
  assign too_large = high[HALF-2:44-HALF] != '0;

  always_ff @(posedge clk) begin
    negative <= below_zero;
    if (below_zero) begin
      radicand <= '0;
    end else if (too_large) begin
      radicand <= '1;
    end else begin
      radicand <= {high[43-HALF:0], low};
    end
  end

endmodule
