module window_loader #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic                       port_open,
  input  logic                       running,
  input  logic                       draining,

  input  logic                       par_valid,
  input  logic [255:0]               par_data,
  output logic                       par_ready,

  input  logic                       group_push,
  input  logic [2:0]                 group_lanes,
  input  logic                       group_final,
  output logic                       group_full,
  input  logic [10:0]                beat_last,

  input  logic [LANES-1:0][15:0]     limit_a,
  input  logic [LANES-1:0][15:0]     limit_b,
  output logic [LANES-1:0][15:0]     written_a,
  output logic [LANES-1:0][15:0]     written_b,
  output logic [LANES-1:0]           write_enable,
  output logic [LANES-1:0][6:0]      write_address,
  output logic [LANES-1:0][63:0]     write_data_even,
  output logic [LANES-1:0][63:0]     write_data_odd,

  input  logic [LANES-1:0]           lane_starving,
  input  logic [LANES-1:0]           lane_busy,
  output logic                       stall,
  output logic                       stream_done
);

  localparam int LANE_BITS = $clog2(LANES);

  logic flush;

  assign flush = rst || clear;

  // parent pin registers
  logic         pin_valid;
  logic [255:0] pin_data;
  logic         ready_q;
  logic         discard;
  logic         accept;

  always_ff @(posedge clk) begin
    pin_valid <= par_valid;
    pin_data <= par_data;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= par_ready && !discard;
    end
  end

  assign accept = pin_valid && ready_q;

  // group composition
  logic [2:0] group_queue_lanes [2];
  logic       group_queue_final [2];
  logic [1:0] group_count;
  logic       group_pop;
  logic       group_available;

  assign group_available = group_count != '0;
  assign group_full = group_count == 2'd2;

  always_ff @(posedge clk) begin
    if (flush) begin
      group_count <= '0;
    end else begin
      group_count <= group_count + 2'(group_push) - 2'(group_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (group_pop) begin
      group_queue_lanes[0] <= group_queue_lanes[1];
      group_queue_final[0] <= group_queue_final[1];
    end
    if (group_push) begin
      if (group_count == 2'd0 || (group_count == 2'd1 && group_pop)) begin
        group_queue_lanes[0] <= group_lanes;
        group_queue_final[0] <= group_final;
      end else begin
        group_queue_lanes[1] <= group_lanes;
        group_queue_final[1] <= group_final;
      end
    end
  end

  // beat order generator
  logic                 order_active;
  logic [LANE_BITS-1:0] order_lane;
  logic                 order_side;
  logic [10:0]          order_beat;
  logic [2:0]           order_lanes;
  logic                 order_final;
  logic                 order_step;
  logic                 order_lane_last;
  logic                 order_group_end;

  assign order_lane_last = 3'(order_lane) == order_lanes - 3'd1;
  assign order_group_end = order_lane_last && order_side && order_beat == beat_last;
  assign group_pop = group_available && (!order_active || (order_step && order_group_end && !order_final));

  always_ff @(posedge clk) begin
    if (flush) begin
      order_active <= 1'b0;
    end else if (order_step) begin
      if (order_lane_last) begin
        order_lane <= '0;
        order_side <= !order_side;
        if (order_side) begin
          order_beat <= order_beat + 11'd1;
          if (order_group_end) begin
            order_beat <= '0;
            order_active <= group_pop;
            order_lanes <= group_queue_lanes[0];
            order_final <= group_queue_final[0];
          end
        end
      end else begin
        order_lane <= order_lane + 1'b1;
      end
    end else if (group_pop) begin
      order_active <= 1'b1;
      order_lane <= '0;
      order_side <= 1'b0;
      order_beat <= '0;
      order_lanes <= group_queue_lanes[0];
      order_final <= group_queue_final[0];
    end
  end

  // next three beats in the order
  logic [2:0]           queue_valid;
  logic [LANE_BITS-1:0] queue_lane [3];
  logic                 queue_side [3];
  logic [1:0]           queue_count;
  logic [1:0]           count_after_pop;

  assign count_after_pop = queue_count - 2'(accept);
  assign order_step = order_active && count_after_pop != 2'd3;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_valid[i] = 2'(i) < queue_count;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_after_pop + 2'(order_step);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_lane[0] <= queue_lane[1];
      queue_side[0] <= queue_side[1];
      queue_lane[1] <= queue_lane[2];
      queue_side[1] <= queue_side[2];
    end
    for (int i = 0; i < 3; i++) begin
      if (order_step && 2'(i) == count_after_pop) begin
        queue_lane[i] <= order_lane;
        queue_side[i] <= order_side;
      end
    end
  end

  // end of the beat order
  logic order_ended;

  always_ff @(posedge clk) begin
    if (flush) begin
      order_ended <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      if (order_step && order_group_end && order_final) begin
        order_ended <= 1'b1;
      end
      stream_done <= order_ended && count_after_pop == 2'd0;
    end
  end

  // accepted and written counts
  logic [15:0] accepted [LANES][2];
  logic [15:0] written [LANES][2];
  logic        space [LANES][2];
  logic [15:0] limit [LANES][2];
  logic        taking [LANES][2];
  logic [15:0] margin [LANES][2];
  logic        second_write [LANES];
  logic        stage_side [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      limit[l][0] = limit_a[l];
      limit[l][1] = limit_b[l];
      written_a[l] = written[l][0];
      written_b[l] = written[l][1];
      for (int s = 0; s < 2; s++) begin
        taking[l][s] = accept && queue_lane[0] == LANE_BITS'(l) && queue_side[0] == s[0];
        margin[l][s] = limit[l][s] - accepted[l][s] - (taking[l][s] ? 16'd16 : 16'd8);
      end
    end
  end

  // The limit lags the lane by a cycle, which only delays admission. The
  // accepted count is taken as it will be after this edge.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 2; s++) begin
        if (flush) begin
          accepted[l][s] <= '0;
          written[l][s] <= '0;
          space[l][s] <= 1'b0;
        end else begin
          if (taking[l][s]) begin
            accepted[l][s] <= accepted[l][s] + 16'd8;
          end
          if (second_write[l] && stage_side[l] == s[0]) begin
            written[l][s] <= written[l][s] + 16'd8;
          end
          space[l][s] <= !margin[l][s][15];
        end
      end
    end
  end

  // parent ready
  logic                 first_valid;
  logic                 next_valid;
  logic [LANE_BITS-1:0] first_lane;
  logic [LANE_BITS-1:0] next_lane;
  logic                 first_side;
  logic                 next_side;
  logic                 first_ok;
  logic                 next_ok;

  always_comb begin
    if (accept) begin
      first_valid = queue_valid[1];
      first_lane = queue_lane[1];
      first_side = queue_side[1];
      next_valid = queue_valid[2];
      next_lane = queue_lane[2];
      next_side = queue_side[2];
    end else begin
      first_valid = queue_valid[0];
      first_lane = queue_lane[0];
      first_side = queue_side[0];
      next_valid = queue_valid[1];
      next_lane = queue_lane[1];
      next_side = queue_side[1];
    end
  end

  // While par_ready is high the beat may or may not be taken at the coming
  // edge, so staying high needs room for the beat after it as well, in
  // another lane because a staging register takes one beat in two cycles.
  assign first_ok = first_valid && space[first_lane][first_side];
  assign next_ok = next_valid && space[next_lane][next_side] && next_lane != first_lane;

  // A beat taken while draining is dropped at the pin register.
  always_ff @(posedge clk) begin
    if (flush) begin
      par_ready <= 1'b0;
      discard <= 1'b0;
    end else begin
      par_ready <= port_open && ((running && first_ok && (!par_ready || next_ok)) || draining);
      discard <= draining;
    end
  end

  // staging registers and ring writes
  logic [255:0] stage_data [LANES];
  logic [4:0]   stage_slot [LANES];
  logic         stage_first [LANES];
  logic         stage_load [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stage_load[l] = accept && queue_lane[0] == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (stage_load[l]) begin
        stage_data[l] <= pin_data;
        stage_side[l] <= queue_side[0];
        stage_slot[l] <= accepted[l][queue_side[0]][7:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (flush) begin
        stage_first[l] <= 1'b0;
        second_write[l] <= 1'b0;
      end else begin
        stage_first[l] <= stage_load[l];
        second_write[l] <= stage_first[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_enable[l] = stage_first[l] || second_write[l];
      write_address[l] = {stage_side[l], stage_slot[l], second_write[l]};
      write_data_even[l] = second_write[l] ? stage_data[l][191:128] : stage_data[l][63:0];
      write_data_odd[l] = second_write[l] ? stage_data[l][255:192] : stage_data[l][127:64];
    end
  end

  // stall detection
  logic       refused;
  logic       in_flight;
  logic       all_starving;
  logic       stall_cycle;
  logic [3:0] stall_count;

  assign refused = pin_valid && !ready_q;
  assign in_flight = accept || write_enable != '0;
  assign all_starving = (lane_starving | ~lane_busy) == '1 && lane_busy != '0;
  assign stall_cycle = running && refused && !in_flight && all_starving;

  always_ff @(posedge clk) begin
    if (flush) begin
      stall_count <= '0;
      stall <= 1'b0;
    end else begin
      stall_count <= stall_cycle ? stall_count + 4'd1 : '0;
      stall <= stall_cycle && stall_count == 4'd15;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check
    written_in_time : assert property (@(posedge clk) disable iff (flush !== 1'b0)
      $past(stage_load[l], 2) && !$past(flush, 2) && !$past(flush) |-> second_write[l]);
    staging_free : assert property (@(posedge clk) disable iff (flush !== 1'b0)
      stage_load[l] |-> !stage_first[l]);
  end

endmodule
