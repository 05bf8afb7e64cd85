module descriptor_sequencer #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_open,

  input  logic                    enable_async,
  input  logic                    flush_async,
  input  logic [21:0]             stage_r0,
  input  logic [13:0]             stage_n,
  input  logic [13:0]             stage_p,
  input  logic [22:0]             stage_d_a,
  input  logic [22:0]             stage_d_b,
  input  logic [23:0]             stage_scale,

  input  logic                    dsc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             dsc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    dsc_ready,

  output logic [21:0]             r0,
  output logic [13:0]             sample_last,
  output logic [13:0]             window_samples,
  output logic [13:0]             window_read_last,
  output logic [10:0]             beat_last,
  output logic [23:0]             scale,
  output logic [43:0]             square_a,
  output logic [43:0]             square_b,

  output logic [LANES-1:0]        beam_load,
  output logic [22:0]             beam_product_a,
  output logic [22:0]             beam_product_b,
  output logic [13:0]             beam_start_a,
  output logic [13:0]             beam_start_b,
  output logic [15:0]             beam_number,
  input  logic [LANES-1:0]        lane_next_full,

  output logic                    group_push,
  output logic [2:0]              group_lanes,
  output logic                    group_final,
  input  logic                    group_full,

  input  logic [LANES-1:0]        window_error,
  input  logic [LANES-1:0]        negative,
  input  logic                    stall,
  input  logic                    stream_done,
  input  logic                    beam_sent,

  output logic                    running,
  output logic                    clear,
  output logic                    draining,
  output logic [6:0]              status,
  output logic [15:0]             beams_done_gray
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int DEPTH = 2;
  localparam logic [22:0] DRIFT_SCALE = 23'd102400;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN
  } state_t;

  // enable crossing and edges
  logic enable_sync;
  logic enable_previous;
  logic rise;
  logic fall;

  sync_bit u_enable_sync (
    .clk(clk),
    .d  (enable_async),
    .q  (enable_sync)
  );

  // Reset to one, so that an ENABLE held high through a core reset is not
  // taken as a new rising edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_previous <= 1'b1;
    end else begin
      enable_previous <= enable_sync;
    end
  end

  assign rise = enable_sync && !enable_previous;
  assign fall = !enable_sync && enable_previous;

  // flush crossing
  logic flush_sync;

  sync_bit u_flush_sync (
    .clk(clk),
    .d  (flush_async),
    .q  (flush_sync)
  );

  // stage control
  state_t      state;
  logic [3:0]  step;
  logic        start;
  logic        abort;
  logic        restart;
  logic        stage_ok;
  logic        all_sent;
  logic        finish;
  logic        end_taken;
  logic [15:0] beams_taken;
  logic [15:0] beams_sent;

  assign start = rise;
  assign abort = state != IDLE && (fall || (state == RUN && stall));
  assign restart = start || abort;
  assign all_sent = beams_sent == beams_taken;
  assign finish = state == RUN && end_taken && all_sent && stream_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
    end else if (start) begin
      state <= CHECK;
      step <= '0;
    end else if (abort || finish) begin
      state <= IDLE;
    end else if (state == CHECK) begin
      step <= step + 4'd1;
      if (step == 4'd8) begin
        state <= stage_ok ? RUN : IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      clear <= 1'b0;
    end else begin
      running <= !restart && !finish && (state == RUN || (state == CHECK && step == 4'd8 && stage_ok));
      clear <= restart;
    end
  end

  // port flush
  logic drain_next;

  assign drain_next = port_open && flush_sync && !enable_sync && state == IDLE;

  // FLUSHING stays up a cycle past draining, because par_ready follows
  // draining a cycle late.
  logic flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      flushing <= 1'b0;
    end else begin
      draining <= drain_next;
      flushing <= drain_next || draining;
    end
  end

  // shadow copy of the stage registers
  logic [22:0] offset_a;
  logic [22:0] offset_b;

  always_ff @(posedge clk) begin
    if (start) begin
      r0 <= stage_r0;
      window_samples <= stage_p;
      offset_a <= stage_d_a;
      offset_b <= stage_d_b;
      scale <= stage_scale;
    end
  end

  logic [13:0] samples;

  always_ff @(posedge clk) begin
    if (start) begin
      samples <= stage_n;
    end
  end

  // stage check
  logic [22:0] magnitude_a;
  logic [22:0] magnitude_b;
  logic        below_a;
  logic        below_b;
  logic [21:0] difference_a;
  logic [21:0] difference_b;
  logic [44:0] square_full_a;
  logic [44:0] square_full_b;
  logic        drift_a;
  logic        drift_b;
  logic        counts_ok;
  logic        range_ok;
  logic [44:0] product;

  // The drift bound d^2 <= 400 (R0 - |d|) is taken in raw 28.16 units, with
  // (R0 - |d|) * 400 * 256 formed on the shared multiplier.
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      case (step)
        4'd0: begin
          magnitude_a <= offset_a[22] ? -offset_a : offset_a;
          magnitude_b <= offset_b[22] ? -offset_b : offset_b;
          counts_ok <= samples != '0 && samples[2:0] == '0 && window_samples != '0 && window_samples[2:0] == '0;
          range_ok <= {1'b0, r0} + {1'b0, samples, 8'b0} <= 23'h3fffff;
          sample_last <= samples - 14'd1;
          window_read_last <= window_samples - 14'd2;
          beat_last <= window_samples[13:3] - 11'd1;
        end
        4'd1: begin
          below_a <= {1'b0, r0} > magnitude_a;
          below_b <= {1'b0, r0} > magnitude_b;
          difference_a <= r0 - magnitude_a[21:0];
          difference_b <= r0 - magnitude_b[21:0];
        end
        4'd4: begin
          square_full_a <= product;
        end
        4'd5: begin
          square_full_b <= product;
        end
        4'd6: begin
          drift_a <= square_full_a > product;
        end
        4'd7: begin
          drift_b <= square_full_b > product;
        end
        default: begin
        end
      endcase
    end
  end

  assign stage_ok = below_a && below_b && !drift_a && !drift_b && counts_ok && range_ok;

  // descriptor pin registers
  logic        dsc_pin_valid;
  logic [62:0] dsc_pin_data;
  logic        dsc_ready_q;
  logic        dsc_taken;

  always_ff @(posedge clk) begin
    dsc_pin_valid <= dsc_valid;
    dsc_pin_data <= dsc_data[62:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dsc_ready_q <= 1'b0;
    end else begin
      dsc_ready_q <= dsc_ready;
    end
  end

  assign dsc_taken = dsc_pin_valid && dsc_ready_q && state == RUN && !restart;

  // lane assignment and groups
  logic [LANE_BITS-1:0] lane_count;
  logic [2:0]           group_count;
  logic                 end_flag;
  logic                 group_close;

  assign end_flag = dsc_pin_data[62];
  assign group_close = end_flag || group_count == 3'(LANES - 1);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      lane_count <= '0;
      group_count <= '0;
      end_taken <= 1'b0;
      beams_taken <= '0;
      group_push <= 1'b0;
    end else begin
      group_push <= dsc_taken && group_close;
      if (dsc_taken) begin
        lane_count <= lane_count == LANE_BITS'(LANES - 1) ? '0 : lane_count + 1'b1;
        group_count <= group_close ? '0 : group_count + 3'd1;
        end_taken <= end_flag;
        beams_taken <= beams_taken + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dsc_taken) begin
      group_lanes <= group_count + 3'd1;
      group_final <= end_flag;
    end
  end

  // descriptors waiting for their products
  logic [LANE_BITS-1:0] fifo_lane [DEPTH];
  logic [15:0]          fifo_number [DEPTH];
  logic [13:0]          fifo_start_a [DEPTH];
  logic [13:0]          fifo_start_b [DEPTH];
  logic                 fifo_write;
  logic                 fifo_read;
  logic [1:0]           fifo_count;
  logic                 deliver;

  always_ff @(posedge clk) begin
    if (dsc_taken) begin
      fifo_lane[fifo_write] <= lane_count;
      fifo_number[fifo_write] <= dsc_pin_data[33:18];
      fifo_start_a[fifo_write] <= dsc_pin_data[47:34];
      fifo_start_b[fifo_write] <= dsc_pin_data[61:48];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (dsc_taken) begin
        fifo_write <= !fifo_write;
      end
      if (deliver) begin
        fifo_read <= !fifo_read;
      end
      fifo_count <= fifo_count + 2'(dsc_taken) - 2'(deliver);
    end
  end

  // shared multiplier
  logic signed [22:0] operand_offset;
  logic signed [22:0] operand_other;
  logic signed [22:0] product_rounded;
  logic [17:0]        cosine_held;
  logic               second_pending;
  logic [3:0]         tag_valid;
  logic [3:0]         tag_second;

  always_ff @(posedge clk) begin
    if (dsc_taken) begin
      cosine_held <= dsc_pin_data[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK && step == 4'd0) begin
      operand_offset <= offset_a;
      operand_other <= offset_a;
    end else if (state == CHECK && step == 4'd1) begin
      operand_offset <= offset_b;
      operand_other <= offset_b;
    end else if (state == CHECK && step == 4'd2) begin
      operand_offset <= {1'b0, difference_a};
      operand_other <= DRIFT_SCALE;
    end else if (state == CHECK && step == 4'd3) begin
      operand_offset <= {1'b0, difference_b};
      operand_other <= DRIFT_SCALE;
    end else if (dsc_taken) begin
      operand_offset <= offset_a;
      operand_other <= 23'(signed'(dsc_pin_data[17:0]));
    end else begin
      operand_offset <= offset_b;
      operand_other <= 23'(signed'(cosine_held));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      second_pending <= 1'b0;
      tag_valid <= '0;
      tag_second <= '0;
    end else begin
      second_pending <= dsc_taken;
      tag_valid <= {tag_valid[2:0], dsc_taken || second_pending};
      tag_second <= {tag_second[2:0], second_pending};
    end
  end

  offset_product u_product (
    .clk         (clk),
    .multiplicand(operand_offset),
    .multiplier  (operand_other),
    .product     (product),
    .rounded     (product_rounded)
  );

  assign square_a = square_full_a[43:0];
  assign square_b = square_full_b[43:0];

  // beam delivery
  logic [22:0]      product_a_held;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] lane_select;

  assign deliver = tag_valid[3] && tag_second[3];

  always_ff @(posedge clk) begin
    if (tag_valid[3] && !tag_second[3]) begin
      product_a_held <= product_rounded;
    end
  end

  always_comb begin
    lane_select = '0;
    lane_select[fifo_lane[fifo_read]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      beam_load <= '0;
    end else begin
      beam_load <= deliver ? lane_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      beam_product_a <= product_a_held;
      beam_product_b <= product_rounded;
      beam_start_a <= fifo_start_a[fifo_read];
      beam_start_b <= fifo_start_b[fifo_read];
      beam_number <= fifo_number[fifo_read];
    end
  end

  // A lane is reserved from the descriptor's transfer until its next-beam
  // register has taken the beam.
  logic [LANES-1:0] taken_select;

  always_comb begin
    taken_select = '0;
    taken_select[lane_count] = dsc_taken;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~beam_load) | taken_select;
    end
  end

  // descriptor ready
  logic lane_free;

  assign lane_free = !pending[lane_count] && !lane_next_full[lane_count];

  always_ff @(posedge clk) begin
    if (rst) begin
      dsc_ready <= 1'b0;
    end else begin
      dsc_ready <= (port_open && running && !restart && !finish && !end_taken && !dsc_ready && !dsc_taken
                    && lane_free && fifo_count != 2'd2 && !group_full)
                   || drain_next;
    end
  end

  // beams done and status
  always_ff @(posedge clk) begin
    if (rst || start) begin
      beams_sent <= '0;
    end else if (beam_sent) begin
      beams_sent <= beams_sent + 16'd1;
    end
  end

  // The exported count steps at most once in four cycles, so that each
  // fab_clk sample of its Gray code sees at most one bit change.
  logic [15:0] beams_exported;
  logic [1:0]  export_wait;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      beams_exported <= '0;
      export_wait <= '0;
    end else if (export_wait != 2'd0) begin
      export_wait <= export_wait - 2'd1;
    end else if (beams_exported != beams_sent) begin
      beams_exported <= beams_exported + 16'd1;
      export_wait <= 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beams_done_gray <= '0;
    end else begin
      beams_done_gray <= beams_exported ^ (beams_exported >> 1);
    end
  end

  logic [5:1] flags;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      flags <= '0;
    end else begin
      if (finish) begin
        flags[1] <= 1'b1;
      end
      if (state == CHECK && step == 4'd8 && !stage_ok) begin
        flags[2] <= 1'b1;
      end
      if (state == RUN && window_error != '0) begin
        flags[3] <= 1'b1;
      end
      if (state == RUN && stall) begin
        flags[4] <= 1'b1;
      end
      if (state == RUN && negative != '0) begin
        flags[5] <= 1'b1;
      end
    end
  end

  assign status = {flushing, flags, running};

endmodule
