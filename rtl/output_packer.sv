module output_packer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   port_open,
  input  logic                   running,

  input  logic [LANES-1:0]       child_valid,
  input  logic [LANES-1:0][31:0] child_data,
  input  logic [LANES-1:0]       child_last,
  input  logic [LANES-1:0][15:0] child_beam,
  output logic [LANES-1:0]       room,

  output logic                   chd_valid,
  output logic [127:0]           chd_data,
  output logic [15:0]            chd_beam,
  output logic                   chd_last,
  input  logic                   chd_ready,

  output logic                   beam_sent
);

  localparam int LANE_BITS = $clog2(LANES);

  logic flush;

  assign flush = rst || clear;

  // two-beat buffer of each lane, the beat behind the full ones filled in place
  logic [127:0] buffer_data [LANES][2];
  logic [15:0]  buffer_beam [LANES][2];
  logic [LANES-1:0][1:0] buffer_last;
  logic         buffer_head [LANES];
  logic [1:0]   buffer_count [LANES];
  logic [1:0]   fill [LANES];
  logic         fill_slot [LANES];
  logic         push [LANES];
  logic         pop [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      push[l] = child_valid[l] && fill[l] == 2'd3;
      fill_slot[l] = buffer_head[l] ^ buffer_count[l][0];
      room[l] = buffer_count[l] != 2'd2;
    end
  end

  // each sample position written with a constant select
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (child_valid[l] && fill_slot[l] == slot[0]) begin
          for (int sample = 0; sample < 4; sample++) begin
            if (fill[l] == 2'(sample)) begin
              buffer_data[l][slot][32 * sample +: 32] <= child_data[l];
            end
          end
          buffer_beam[l][slot] <= child_beam[l];
          buffer_last[l][slot] <= child_last[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (flush) begin
        fill[l] <= '0;
        buffer_head[l] <= 1'b0;
        buffer_count[l] <= '0;
      end else begin
        if (child_valid[l]) begin
          fill[l] <= fill[l] + 2'd1;
        end
        if (pop[l]) begin
          buffer_head[l] <= !buffer_head[l];
        end
        buffer_count[l] <= buffer_count[l] + 2'(push[l]) - 2'(pop[l]);
      end
    end
  end

  // round-robin arbiter, one beat ahead of the pins
  logic                 grant_valid;
  logic [LANE_BITS-1:0] grant_lane;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANES-1:0]     after_pop;
  logic [LANES-1:0]     waiting;
  logic                 pick_valid_pop;
  logic [LANE_BITS-1:0] pick_lane_pop;
  logic                 pick_valid_wait;
  logic [LANE_BITS-1:0] pick_lane_wait;
  logic                 load;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      waiting[l] = buffer_count[l] != '0;
      if (grant_valid && grant_lane == LANE_BITS'(l)) begin
        after_pop[l] = buffer_count[l] == 2'd2;
      end else begin
        after_pop[l] = waiting[l];
      end
    end
  end

  logic [LANE_BITS-1:0] start_lane;

  assign start_lane = grant_valid ? grant_lane : last_lane;

  always_comb begin
    logic [LANE_BITS-1:0] candidate;
    pick_valid_pop = 1'b0;
    pick_lane_pop = '0;
    pick_valid_wait = 1'b0;
    pick_lane_wait = '0;
    for (int step = LANES; step >= 1; step--) begin
      candidate = LANE_BITS'((int'(start_lane) + step) % LANES);
      if (after_pop[candidate]) begin
        pick_valid_pop = 1'b1;
        pick_lane_pop = candidate;
      end
      candidate = LANE_BITS'((int'(last_lane) + step) % LANES);
      if (waiting[candidate]) begin
        pick_valid_wait = 1'b1;
        pick_lane_wait = candidate;
      end
    end
  end

  // chd_ready only steers the load enable, the pops and the grant. Every
  // value that it selects between comes from registers.
  assign load = chd_ready || !chd_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop[l] = load && grant_valid && grant_lane == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      grant_valid <= 1'b0;
      grant_lane <= '0;
      last_lane <= LANE_BITS'(LANES - 1);
    end else if (load) begin
      grant_valid <= pick_valid_pop;
      grant_lane <= pick_lane_pop;
      if (grant_valid) begin
        last_lane <= grant_lane;
      end
    end else if (!grant_valid) begin
      grant_valid <= pick_valid_wait;
      grant_lane <= pick_lane_wait;
    end
  end

  // child pin registers
  always_ff @(posedge clk) begin
    if (!port_open || flush || !running) begin
      chd_valid <= 1'b0;
    end else if (load) begin
      chd_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      chd_data <= buffer_data[grant_lane][buffer_head[grant_lane]];
      chd_beam <= buffer_beam[grant_lane][buffer_head[grant_lane]];
      chd_last <= buffer_last[grant_lane][buffer_head[grant_lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      beam_sent <= 1'b0;
    end else begin
      beam_sent <= chd_valid && chd_ready && chd_last;
    end
  end

endmodule
