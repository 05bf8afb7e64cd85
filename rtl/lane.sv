module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        scan_en,

  input  logic [21:0] r0,
  input  logic [13:0] sample_last,
  input  logic [13:0] window_samples,
  input  logic [13:0] window_read_last,
  input  logic [23:0] scale,
  input  logic [43:0] square_a,
  input  logic [43:0] square_b,

  input  logic        beam_load,
  input  logic [22:0] beam_product_a,
  input  logic [22:0] beam_product_b,
  input  logic [13:0] beam_start_a,
  input  logic [13:0] beam_start_b,
  input  logic [15:0] beam_number,
  output logic        next_full,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data_even,
  input  logic [63:0] write_data_odd,
  input  logic [15:0] written_a,
  input  logic [15:0] written_b,
  output logic [15:0] limit_a,
  output logic [15:0] limit_b,

  output logic        child_valid,
  output logic [31:0] child_data,
  output logic        child_last,
  output logic [15:0] child_beam,
  input  logic        room,

  output logic        window_error,
  output logic        negative,
  output logic        starving,
  output logic        busy
);

  // pipeline positions, in cycles after the issue register
  localparam int RANGE_OUT = 4;
  localparam int CHECK = 16;
  localparam int READ = 17;
  localparam int ROTATE_OUT = 32;
  localparam int DEPTH = 34;

  logic flush;
  logic hold;
  logic advance;
  logic gate_enable;

  assign flush = rst || clear;
  assign advance = !hold;
  assign gate_enable = advance || flush;

  // clock gates
  logic issue_clk;
  logic range_clk;
  logic sqrt_clk;
  logic read_clk;
  logic phase_clk;
  logic interp_clk;
  logic rotator_clk;
  logic pair_clk;

  clock_gate u_cg_issue (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  clock_gate u_cg_range (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (range_clk)
  );

  clock_gate u_cg_sqrt (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (sqrt_clk)
  );

  clock_gate u_cg_read (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  clock_gate u_cg_phase (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  clock_gate u_cg_interp (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (interp_clk)
  );

  clock_gate u_cg_rotator (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (rotator_clk)
  );

  clock_gate u_cg_pair (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  // next-beam register
  logic        next_valid;
  logic [22:0] next_product_a;
  logic [22:0] next_product_b;
  logic [13:0] next_start_a;
  logic [13:0] next_start_b;
  logic [15:0] next_number;
  logic        start_beam;

  always_ff @(posedge clk) begin
    if (flush) begin
      next_valid <= 1'b0;
    end else if (beam_load) begin
      next_valid <= 1'b1;
    end else if (start_beam) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_load) begin
      next_product_a <= beam_product_a;
      next_product_b <= beam_product_b;
      next_start_a <= beam_start_a;
      next_start_b <= beam_start_b;
      next_number <= beam_number;
    end
  end

  assign next_full = next_valid;

  // issue
  logic                 issue_valid;
  logic                 issue_side;
  logic                 issue_last;
  logic [21:0]          issue_r;
  logic [13:0]          issue_left;
  logic [22:0]          current_product_a;
  logic [22:0]          current_product_b;
  logic                 continue_beam;
  logic                 check_room;
  logic                 number_room;
  logic                 take;

  assign continue_beam = issue_valid && !issue_last;
  assign take = !continue_beam && next_valid && check_room && number_room;
  assign start_beam = advance && take;

  always_ff @(posedge clk) begin
    if (flush) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= continue_beam || take;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (continue_beam && !issue_side) begin
      issue_side <= 1'b1;
      issue_last <= issue_left == '0;
    end else if (continue_beam) begin
      issue_side <= 1'b0;
      issue_last <= 1'b0;
      issue_r <= issue_r + 22'd256;
      issue_left <= issue_left - 14'd1;
    end else begin
      issue_side <= 1'b0;
      issue_last <= 1'b0;
      issue_r <= r0;
      issue_left <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start_beam) begin
      current_product_a <= next_product_a;
      current_product_b <= next_product_b;
    end
  end

  // sample tracking
  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_side;
  logic [DEPTH:1] stage_last;

  always_ff @(posedge clk) begin
    if (flush) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[DEPTH-1:1], issue_valid};
    end
  end

  always_ff @(posedge issue_clk) begin
    stage_side <= {stage_side[DEPTH-1:1], issue_side};
    stage_last <= {stage_last[DEPTH-1:1], issue_last};
  end

  // beam windows for the check stage
  logic [15:0] issue_base;
  logic [13:0] check_fifo_start_a [2];
  logic [13:0] check_fifo_start_b [2];
  logic [15:0] check_fifo_base [2];
  logic        check_fifo_write;
  logic        check_fifo_read;
  logic [1:0]  check_fifo_count;
  logic        load_check;

  assign check_room = check_fifo_count != 2'd2;

  always_ff @(posedge clk) begin
    if (flush) begin
      issue_base <= '0;
      check_fifo_write <= 1'b0;
      check_fifo_read <= 1'b0;
      check_fifo_count <= '0;
    end else begin
      if (start_beam) begin
        issue_base <= issue_base + {2'b0, window_samples};
        check_fifo_write <= !check_fifo_write;
      end
      if (load_check) begin
        check_fifo_read <= !check_fifo_read;
      end
      check_fifo_count <= check_fifo_count + 2'(start_beam) - 2'(load_check);
    end
  end

  always_ff @(posedge clk) begin
    if (start_beam) begin
      check_fifo_start_a[check_fifo_write] <= next_start_a;
      check_fifo_start_b[check_fifo_write] <= next_start_b;
      check_fifo_base[check_fifo_write] <= issue_base;
    end
  end

  // beam numbers in flight
  logic [15:0] number_fifo [4];
  logic [1:0]  number_write;
  logic [1:0]  number_read;
  logic [2:0]  number_count;
  logic        number_pop;

  assign number_room = number_count != 3'd4;

  always_ff @(posedge clk) begin
    if (flush) begin
      number_write <= '0;
      number_read <= '0;
      number_count <= '0;
    end else begin
      if (start_beam) begin
        number_write <= number_write + 2'd1;
      end
      if (number_pop) begin
        number_read <= number_read + 2'd1;
      end
      number_count <= number_count + 3'(start_beam) - 3'(number_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (start_beam) begin
      number_fifo[number_write] <= next_number;
    end
  end

  // range generator and square root
  logic [22:0] product;
  logic [43:0] square;
  logic [43:0] radicand;
  logic        radicand_negative;
  logic [21:0] root;

  assign product = issue_side ? current_product_b : current_product_a;
  assign square = issue_side ? square_b : square_a;

  range_gen u_range (
    .clk     (range_clk),
    .r       (issue_r),
    .product (product),
    .square  (square),
    .radicand(radicand),
    .negative(radicand_negative)
  );

  sqrt_pipe u_sqrt (
    .clk     (sqrt_clk),
    .radicand(radicand),
    .root    (root)
  );

  // check stage state
  logic        check_needed;
  logic [13:0] check_start_a;
  logic [13:0] check_start_b;
  logic [14:0] check_end_a;
  logic [14:0] check_end_b;
  logic [15:0] check_offset_a;
  logic [15:0] check_offset_b;
  logic [21:0] check_r;
  logic        check_first_pair;
  logic        check_leave;
  logic        check_pair_done;

  assign check_leave = advance && stage_valid[CHECK] && stage_last[CHECK];
  assign check_pair_done = advance && stage_valid[CHECK] && stage_side[CHECK];
  assign load_check = advance && stage_valid[CHECK-1] && (check_needed || (stage_valid[CHECK] && stage_last[CHECK]));

  always_ff @(posedge clk) begin
    if (flush) begin
      check_needed <= 1'b1;
    end else if (load_check) begin
      check_needed <= 1'b0;
    end else if (check_leave) begin
      check_needed <= 1'b1;
    end
  end

  logic [13:0] head_start_a;
  logic [13:0] head_start_b;
  logic [15:0] head_base;

  assign head_start_a = check_fifo_start_a[check_fifo_read];
  assign head_start_b = check_fifo_start_b[check_fifo_read];
  assign head_base = check_fifo_base[check_fifo_read];

  // The offset is base - S, so that base + n is the parent index plus a
  // single registered addend.
  always_ff @(posedge clk) begin
    if (load_check) begin
      check_start_a <= head_start_a;
      check_start_b <= head_start_b;
      check_end_a <= {1'b0, head_start_a} + {1'b0, window_read_last};
      check_end_b <= {1'b0, head_start_b} + {1'b0, window_read_last};
      check_offset_a <= head_base - {2'b0, head_start_a};
      check_offset_b <= head_base - {2'b0, head_start_b};
      check_r <= r0;
      check_first_pair <= 1'b1;
    end else if (check_pair_done) begin
      check_r <= check_r + 22'd256;
      check_first_pair <= 1'b0;
    end
  end

  // Thresholds follow the offset that the check stage will hold in the
  // next cycle, so a new beam is never checked against the old window.
  logic [15:0] threshold_a;
  logic [15:0] threshold_b;

  always_ff @(posedge clk) begin
    if (load_check) begin
      threshold_a <= written_a - 16'd1 - head_base + {2'b0, head_start_a};
      threshold_b <= written_b - 16'd1 - head_base + {2'b0, head_start_b};
    end else begin
      threshold_a <= written_a - 16'd1 - check_offset_a;
      threshold_b <= written_b - 16'd1 - check_offset_b;
    end
  end

  // present check on the last square-root stage
  logic [13:0] whole;
  logic [13:0] start;
  logic [14:0] finish;
  logic [15:0] offset;
  logic [15:0] threshold;
  logic        below;
  logic        above;
  logic        in_window;
  logic        present_check;
  logic        hold_check;
  logic [15:0] index;
  logic [15:0] count;
  logic [5:0]  even_address;

  assign whole = root[21:8];
  assign start = stage_side[CHECK] ? check_start_b : check_start_a;
  assign finish = stage_side[CHECK] ? check_end_b : check_end_a;
  assign offset = stage_side[CHECK] ? check_offset_b : check_offset_a;
  assign threshold = stage_side[CHECK] ? threshold_b : threshold_a;
  assign below = whole < start;
  assign above = {1'b0, whole} > finish;
  assign in_window = !below && !above;
  assign present_check = $signed({2'b00, whole}) < $signed(threshold);
  assign hold_check = stage_valid[CHECK] && in_window && !present_check;
  assign index = {2'b00, whole} - {2'b00, start};
  assign count = {2'b00, whole} + offset;
  assign even_address = count[7:2] + 6'(count[1]);

  // ring read, stage 1: index and bank addresses
  logic [15:0] rd_count;
  logic [1:0]  rd_select;
  logic [7:0]  rd_fraction;
  logic        rd_zero;
  logic        rd_below;
  logic        rd_above;
  logic [5:0]  rd_address_even;
  logic [5:0]  rd_address_odd;
  logic        rd_use_even;
  logic        rd_use_odd;

  always_ff @(posedge read_clk) begin
    rd_count <= count;
    rd_select <= count[1:0];
    rd_fraction <= root[7:0];
    rd_zero <= !in_window;
    rd_below <= below;
    rd_above <= above;
    rd_address_even <= even_address;
    rd_address_odd <= count[7:2];
    rd_use_even <= count[1:0] != 2'b10;
    rd_use_odd <= count[1:0] != 2'b00;
  end

  // ring macros
  logic        read_even;
  logic        read_odd;
  logic [6:0]  read_address_even;
  logic [6:0]  read_address_odd;
  logic [63:0] data_even;
  logic [63:0] data_odd;

  assign read_even = advance && stage_valid[READ] && !rd_zero && rd_use_even;
  assign read_odd = advance && stage_valid[READ] && !rd_zero && rd_use_odd;
  assign read_address_even = {stage_side[READ], rd_address_even};
  assign read_address_odd = {stage_side[READ], rd_address_odd};

  ring_ram u_ring_even (
    .clk          (clk),
    .read_enable  (read_even),
    .read_address (read_address_even),
    .read_data    (data_even),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data_even)
  );

  ring_ram u_ring_odd (
    .clk          (clk),
    .read_enable  (read_odd),
    .read_address (read_address_odd),
    .read_data    (data_odd),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data_odd)
  );

  // ring read, stage 2: macro access and half select
  logic [1:0]  rd_select_late;
  logic [7:0]  rd_fraction_late;
  logic        rd_zero_late;
  logic [31:0] rd_first;
  logic [31:0] rd_second;
  logic [7:0]  rd_fraction_out;
  logic        rd_zero_out;

  always_ff @(posedge read_clk) begin
    rd_select_late <= rd_select;
    rd_fraction_late <= rd_fraction;
    rd_zero_late <= rd_zero;
  end

  always_ff @(posedge read_clk) begin
    case (rd_select_late)
      2'd0: begin
        rd_first <= data_even[31:0];
        rd_second <= data_even[63:32];
      end
      2'd1: begin
        rd_first <= data_even[63:32];
        rd_second <= data_odd[31:0];
      end
      2'd2: begin
        rd_first <= data_odd[31:0];
        rd_second <= data_odd[63:32];
      end
      default: begin
        rd_first <= data_odd[63:32];
        rd_second <= data_even[31:0];
      end
    endcase
    rd_fraction_out <= rd_fraction_late;
    rd_zero_out <= rd_zero_late;
  end

  // window of each side
  logic [15:0] base;
  logic [15:0] base_next;
  logic [15:0] oldest;
  logic        read_pass;

  assign read_pass = advance && stage_valid[READ];
  assign oldest = rd_below ? base : rd_above ? base_next : rd_count;

  // Both sides move on by P when the beam's last sample has passed, so
  // the unread end of each window is admitted and dropped.
  always_ff @(posedge clk) begin
    if (flush) begin
      base <= '0;
      base_next <= {2'b0, window_samples};
      limit_a <= 16'd256;
      limit_b <= 16'd256;
    end else if (read_pass && stage_last[READ]) begin
      base <= base_next;
      base_next <= base_next + {2'b0, window_samples};
      limit_a <= base_next + 16'd256;
      limit_b <= base_next + 16'd256;
    end else if (read_pass && !stage_side[READ]) begin
      limit_a <= oldest + 16'd256;
    end else if (read_pass) begin
      limit_b <= oldest + 16'd256;
    end
  end

  // lane hold
  logic [15:0] written_read;
  logic [15:0] gap;
  logic        hold_read;
  logic        hold_present;

  assign written_read = stage_side[READ] ? written_b : written_a;
  assign gap = written_read - rd_count - 16'd1;
  assign hold_read = stage_valid[READ] && !rd_zero && (gap[15] || gap == '0);
  assign hold_present = advance ? hold_check : hold_read;

  always_ff @(posedge clk) begin
    if (flush) begin
      hold <= 1'b0;
      starving <= 1'b0;
    end else begin
      hold <= hold_present || !room;
      starving <= hold_present;
    end
  end

  // phase multiply
  logic [15:0] phase;
  logic [15:0] phase_late [3];

  phase_mul u_phase (
    .clk         (phase_clk),
    .parent_range(root),
    .r           (check_r),
    .scale       (scale),
    .phase       (phase)
  );

  always_ff @(posedge phase_clk) begin
    phase_late[0] <= phase;
    phase_late[1] <= phase_late[0];
    phase_late[2] <= phase_late[1];
  end

  // interpolator, rotator, pair sum
  logic [31:0] sample;
  logic [31:0] rotated;

  interp u_interp (
    .clk     (interp_clk),
    .first   (rd_first),
    .second  (rd_second),
    .fraction(rd_fraction_out),
    .zero    (rd_zero_out),
    .sample  (sample)
  );

  rotator u_rotator (
    .clk    (rotator_clk),
    .sample (sample),
    .phase  (phase_late[2]),
    .rotated(rotated)
  );

  pair_acc u_pair (
    .clk   (pair_clk),
    .sample(rotated),
    .first (!stage_side[ROTATE_OUT]),
    .child (child_data)
  );

  // child output
  assign child_valid = advance && stage_valid[DEPTH] && stage_side[DEPTH];
  assign child_last = stage_last[DEPTH];
  assign child_beam = number_fifo[number_read];
  assign number_pop = child_valid && child_last;

  // events
  always_ff @(posedge clk) begin
    if (flush) begin
      negative <= 1'b0;
      window_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      negative <= advance && stage_valid[RANGE_OUT] && radicand_negative;
      window_error <= advance && stage_valid[CHECK] && check_first_pair && index > 16'd15;
      busy <= next_valid || issue_valid || stage_valid != '0;
    end
  end

  // assertions
  read_even_not_written : assert property (@(posedge clk) disable iff (flush !== 1'b0)
    !(read_even && write_enable && read_address_even == write_address));
  read_odd_not_written : assert property (@(posedge clk) disable iff (flush !== 1'b0)
    !(read_odd && write_enable && read_address_odd == write_address));
  // A second write on the read side means half of a beat is already in the
  // ring beyond the written count.
  logic [15:0] written_high;
  logic [15:0] read_room;

  assign written_high = written_read + ((write_enable && write_address[0] && write_address[6] == stage_side[READ]) ? 16'd8 : 16'd0);
  assign read_room = rd_count + 16'd256 - written_high;

  read_after_write : assert property (@(posedge clk) disable iff (flush !== 1'b0)
    read_pass && !rd_zero |-> $signed(written_read - rd_count) >= 16'sd2);
  read_not_overwritten : assert property (@(posedge clk) disable iff (flush !== 1'b0)
    read_pass && !rd_zero |-> !read_room[15]);
  next_register_free : assert property (@(posedge clk) disable iff (flush !== 1'b0)
    beam_load |-> !next_valid);
  check_window_known : assert property (@(posedge clk) disable iff (flush !== 1'b0)
    load_check |-> check_fifo_count != '0);

endmodule
