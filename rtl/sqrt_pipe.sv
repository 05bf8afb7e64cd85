module sqrt_pipe (
  input  logic        clk,
  input  logic [43:0] radicand,
  output logic [21:0] root
);

  // Stage 1 makes three root bits, stages 2 to 11 two bits each, and stage
  // 12 rounds. Between stages the partial root, the remainder and the unused
  // radicand bits always fill exactly 45 bits.
  localparam int STEPS = 10;
  localparam int STATE_BITS = 45;

  logic [STATE_BITS-1:0] state [STEPS];
  logic [22:0] doubled_root;

  // stage 1: root of the top six bits
  logic [2:0] top_root;
  logic [3:0] top_remainder;

  always_comb begin
    top_root = '0;
    for (int d = 1; d < 8; d++) begin
      if (radicand[43:38] >= 6'(d * d)) begin
        top_root = 3'(d);
      end
    end
    top_remainder = 4'(radicand[43:38] - 6'(top_root) * 6'(top_root));
  end

  always_ff @(posedge clk) begin
    state[0] <= {top_root, top_remainder, radicand[37:0]};
  end

  // stages 2 to 11
  // The three trial subtractions run side by side, and the largest digit
  // that leaves a non-negative remainder wins. The subtrahends 8q + 1,
  // 16q + 4 and 24q + 9 are 8qd + d^2 for d = 1, 2 and 3.
  for (genvar step = 0; step < STEPS; step++) begin : radix4
    localparam int KNOWN = 3 + 2 * step;
    localparam int LEFT = 38 - 4 * step;
    localparam int WIDTH = KNOWN + 6;

    logic [KNOWN-1:0] known;
    logic [KNOWN:0] remainder;
    logic [3:0] next_bits;
    logic [WIDTH-1:0] base;
    logic [WIDTH-1:0] trial_1;
    logic [WIDTH-1:0] trial_2;
    logic [WIDTH-1:0] trial_3;
    logic [1:0] digit;

    assign known = state[step][STATE_BITS-1 -: KNOWN];
    assign remainder = state[step][LEFT +: KNOWN + 1];

    if (LEFT >= 4) begin : inner
      assign next_bits = state[step][LEFT-1 -: 4];
    end else begin : last
      assign next_bits = {state[step][1:0], 2'b00};
    end

    assign base = {1'b0, remainder, next_bits};
    assign trial_1 = base - {3'b000, known, 3'b001};
    assign trial_2 = base - {2'b00, known, 4'b0100};
    assign trial_3 = base - {2'b00, known, 4'b0000} - {3'b000, known, 3'b000} - WIDTH'(9);

    always_comb begin
      if (!trial_3[WIDTH-1]) begin
        digit = 2'd3;
      end else if (!trial_2[WIDTH-1]) begin
        digit = 2'd2;
      end else if (!trial_1[WIDTH-1]) begin
        digit = 2'd1;
      end else begin
        digit = 2'd0;
      end
    end

    if (step < STEPS - 1) begin : carry_on
      logic [KNOWN+2:0] next_remainder;

      always_comb begin
        case (digit)
          2'd3: next_remainder = trial_3[KNOWN+2:0];
          2'd2: next_remainder = trial_2[KNOWN+2:0];
          2'd1: next_remainder = trial_1[KNOWN+2:0];
          default: next_remainder = base[KNOWN+2:0];
        endcase
      end

      always_ff @(posedge clk) begin
        state[step+1] <= {known, digit, next_remainder, state[step][LEFT-5:0]};
      end
    end else begin : finish
      always_ff @(posedge clk) begin
        doubled_root <= {known, digit};
      end
    end
  end

  // stage 12: round half up and saturate
  // No tie can occur, because the radicand is a whole number.
  logic [21:0] halved;
  logic overflow;

  assign {overflow, halved} = {1'b0, doubled_root[22:1]} + 23'(doubled_root[0]);

  always_ff @(posedge clk) begin
    root <= overflow ? '1 : halved;
  end

endmodule
