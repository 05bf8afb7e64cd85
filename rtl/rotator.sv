module rotator (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [15:0] phase,
  output logic [31:0] rotated
);

  localparam int WIDTH = 22;
  localparam int PAIRS = 8;
  localparam int ROT_ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                   652, 326, 163, 81, 41, 20, 10, 5};
  localparam int ROT_GAIN = 39797;

  // signed bits of the angle left after a number of step pairs
  // A step leaves |z| - ROT_ATAN[k] or ROT_ATAN[k] - |z|, whichever is not
  // negative. This bounds every later angle and lets its registers narrow.
  function automatic int angle_bits(int pairs);
    int bound;
    bound = ROT_ATAN[0];
    for (int step = 0; step < 2 * pairs; step++) begin
      bound = bound - ROT_ATAN[step] > ROT_ATAN[step] ? bound - ROT_ATAN[step] : ROT_ATAN[step];
    end
    return $clog2(bound + 1) + 1;
  endfunction

  localparam int ANGLE_WIDTH = angle_bits(0);

  logic signed [WIDTH-1:0] x_stage [PAIRS+1];
  logic signed [WIDTH-1:0] y_stage [PAIRS+1];
  logic signed [ANGLE_WIDTH-1:0] z_stage [PAIRS];
  logic [1:0] direction [PAIRS];

  // stage 1: quadrant fold
  // The residual is the low 14 phase bits taken as signed, and the nearest
  // quarter turn is the top two bits rounded by bit 13.
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [1:0] quadrant;
  logic signed [16:0] fold_i;
  logic signed [16:0] fold_q;
  logic signed [16:0] folded_i;
  logic signed [16:0] folded_q;
  logic signed [13:0] residual;

  assign in_i = sample[15:0];
  assign in_q = sample[31:16];
  assign quadrant = phase[15:14] + 2'(phase[13]);

  always_comb begin
    case (quadrant)
      2'd0: begin
        fold_i = 17'(in_i);
        fold_q = 17'(in_q);
      end
      2'd1: begin
        fold_i = -17'(in_q);
        fold_q = 17'(in_i);
      end
      2'd2: begin
        fold_i = -17'(in_i);
        fold_q = -17'(in_q);
      end
      default: begin
        fold_i = 17'(in_q);
        fold_q = -17'(in_i);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    folded_i <= fold_i;
    folded_q <= fold_q;
    residual <= phase[13:0];
  end

  // The residual lies within 1/8 turn, which is ROT_ATAN[0], so step 0 always
  // overshoots and step 1 always turns back.
  assign x_stage[0] = WIDTH'(folded_i) <<< 4;
  assign y_stage[0] = WIDTH'(folded_q) <<< 4;
  assign z_stage[0] = ANGLE_WIDTH'(residual) <<< 4;
  assign direction[0] = {!residual[13], residual[13]};

  // stages 2 to 9: two micro-rotations each
  // Steps k and k + 1 are merged into one sum per axis, with s = +-1 the
  // direction of a step:
  //   x'' = x - s1 (y >> k) - s2 (y >> k+1) - s1 s2 (x >> 2k+1) - s2 c
  //   y'' = y + s1 (x >> k) + s2 (x >> k+1) - s1 s2 (y >> 2k+1) + s2 c'
  // c and c' are the carries out of the low k + 1 bits of the first step,
  // which keep the floor of every shift exact. Negated terms are inverted,
  // and their ones come back through the small constant and the carry in.
  // The angle runs one pair ahead, so both directions arrive registered.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : micro
    localparam int K = 2 * pair;

    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic signed [WIDTH-1:0] x_half;
    logic signed [WIDTH-1:0] y_half;
    logic signed [WIDTH-1:0] x_tail;
    logic signed [WIDTH-1:0] y_tail;
    logic first_up;
    logic second_up;
    logic same;
    logic [K+1:0] x_low_sum;
    logic [K+1:0] y_low_sum;
    logic x_carry;
    logic y_carry;

    assign x = x_stage[pair];
    assign y = y_stage[pair];
    assign x_shifted = x >>> K;
    assign y_shifted = y >>> K;
    assign x_half = x >>> (K + 1);
    assign y_half = y >>> (K + 1);
    assign x_tail = x >>> (2 * K + 1);
    assign y_tail = y >>> (2 * K + 1);
    assign {first_up, second_up} = direction[pair];
    assign same = first_up == second_up;

    // carries out of the low bits
    assign x_low_sum = {1'b0, y[K:0]} + {1'b0, x_shifted[K:0]};
    assign y_low_sum = {1'b0, x[K:0]} + {1'b0, y_shifted[K:0]};
    assign x_carry = same ^ (first_up ? x_low_sum[K+1] : y[K:0] < x_shifted[K:0]);
    assign y_carry = same ^ (first_up ? x[K:0] < y_shifted[K:0] : y_low_sum[K+1]);

    always_ff @(posedge clk) begin
      x_stage[pair+1] <= x
                         + (y_shifted ^ {WIDTH{first_up}})
                         + (y_half ^ {WIDTH{second_up}})
                         + (x_tail ^ {WIDTH{same}})
                         + WIDTH'({first_up & second_up, first_up ^ second_up})
                         + WIDTH'(x_carry);
      y_stage[pair+1] <= y
                         + (x_shifted ^ {WIDTH{!first_up}})
                         + (x_half ^ {WIDTH{!second_up}})
                         + (y_tail ^ {WIDTH{same}})
                         + WIDTH'({!first_up & !second_up, first_up ^ second_up})
                         + WIDTH'(y_carry);
    end

    // angle and directions for the next pair
    if (pair < PAIRS - 1) begin : angle
      localparam int A = ROT_ATAN[K];
      localparam int B = ROT_ATAN[K + 1];
      localparam int C = ROT_ATAN[K + 2];
      localparam int TURN [4] = '{A + B, A - B, B - A, -A - B};
      localparam int SUM_WIDTH = angle_bits(pair) + 1;
      localparam int HELD_WIDTH = angle_bits(pair + 1);

      logic signed [SUM_WIDTH-1:0] z;
      logic signed [SUM_WIDTH-1:0] z_next;
      logic signed [SUM_WIDTH-1:0] z_plus;
      logic signed [SUM_WIDTH-1:0] z_minus;
      logic next_up;
      logic signed [HELD_WIDTH-1:0] z_held;

      assign z = SUM_WIDTH'(z_stage[pair]);
      assign z_next = z + SUM_WIDTH'(TURN[direction[pair]]);
      assign z_plus = z + SUM_WIDTH'(TURN[direction[pair]] - C);
      assign z_minus = z + SUM_WIDTH'(TURN[direction[pair]] + C);
      assign next_up = !z_next[SUM_WIDTH-1];

      always_ff @(posedge clk) begin
        z_held <= z_next[HELD_WIDTH-1:0];
        direction[pair+1] <= {next_up, next_up ? !z_plus[SUM_WIDTH-1] : !z_minus[SUM_WIDTH-1]};
      end

      assign z_stage[pair+1] = ANGLE_WIDTH'(z_held);
    end
  end

  // stage 10: gain, round to nearest even, saturate
  logic signed [37:0] product [2];
  logic signed [17:0] rounded [2];
  logic [15:0] limited [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      product[part] = 38'(part == 0 ? x_stage[PAIRS] : y_stage[PAIRS]) * 38'(ROT_GAIN) + 38'(1 << 19);
      rounded[part] = {product[part][37:21], product[part][20] & (product[part][19:0] != '0)};
      if (rounded[part] > 18'sd32767) begin
        limited[part] = 16'h7fff;
      end else if (rounded[part] < -18'sd32768) begin
        limited[part] = 16'h8000;
      end else begin
        limited[part] = rounded[part][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    rotated <= {limited[1], limited[0]};
  end

endmodule
