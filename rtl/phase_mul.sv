module phase_mul (
  input  logic        clk,
  input  logic [21:0] parent_range,
  input  logic [21:0] r,
  input  logic [23:0] scale,
  output logic [15:0] phase
);

  // The phase wraps at 16 bits above 8 fraction bits, so only the low 24
  // bits of the product are formed.
  localparam int WIDTH = 24;
  localparam int ROWS = WIDTH;

  // stage 1: range difference
  logic [WIDTH-1:0] delta;
  logic [WIDTH-1:0] scale_held;

  always_ff @(posedge clk) begin
    delta <= WIDTH'(parent_range) - WIDTH'(r);
    scale_held <= scale;
  end

  // stage 2: partial products to carry-save form
  // Bit 7 of row 8 adds half an output step, which the tie check in stage 3
  // turns into round to nearest even.
  logic [WIDTH-1:0] sum_next;
  logic [WIDTH-1:0] carry_next;
  logic [WIDTH-1:0] sum_bits;
  logic [WIDTH-1:0] carry_bits;

  always_comb begin
    logic [WIDTH-1:0] rows [ROWS];
    int count;
    int groups;
    for (int j = 0; j < WIDTH; j++) begin
      rows[j] = scale_held[j] ? delta << j : '0;
    end
    rows[8][7] = 1'b1;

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

  // stage 3: carry-propagate sum and tie to even
  logic [WIDTH-1:0] total;

  assign total = sum_bits + carry_bits;

  always_ff @(posedge clk) begin
    phase <= {total[23:9], total[8] & (total[7:0] != 8'h00)};
  end

endmodule
