`timescale 1ns/1ps

module ffbp_tb;

  localparam int MAX_BEAMS = 1024;
  localparam int MAX_PARENT = 16384;
  localparam int MAX_CHILD = 16384;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_TRANSFERS = 64;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_R0 = 12'h008;
  localparam logic [11:0] REG_N = 12'h00C;
  localparam logic [11:0] REG_P = 12'h010;
  localparam logic [11:0] REG_D_A = 12'h014;
  localparam logic [11:0] REG_D_B = 12'h018;
  localparam logic [11:0] REG_SCALE = 12'h01C;
  localparam logic [11:0] REG_BEAMS_DONE = 12'h020;
  localparam logic [11:0] REG_INFO = 12'h024;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int CONFIG_ERROR = 2;
  localparam int WINDOW_ERROR = 3;
  localparam int STALL_ERROR = 4;
  localparam int NEGATIVE_RADICAND = 5;
  localparam int FLUSHING = 6;
  localparam int WRITE_IGNORED = 8;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY_TRANS = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  typedef enum int {PAR_ALWAYS, PAR_RANDOM, PAR_STARVED} parent_mode_t;
  typedef enum int {DSC_ALWAYS, DSC_RANDOM, DSC_SPACED} descriptor_mode_t;
  typedef enum int {CHD_HIGH, CHD_RANDOM, CHD_ALTERNATE, CHD_BURST, CHD_HELD, CHD_AFTER_VALID,
                    CHD_STRETCH} child_mode_t;
  typedef enum int {STAGE_FINISH, STAGE_ABORT, STAGE_RESTART, STAGE_HELD} stage_kind_t;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic par_valid = 1'b0;
  logic [255:0] par_data = '0;
  wire par_ready;

  wire chd_valid;
  wire [127:0] chd_data;
  wire [15:0] chd_beam;
  wire chd_last;
  logic chd_ready = 1'b0;

  logic dsc_valid = 1'b0;
  logic [63:0] dsc_data = '0;
  wire dsc_ready;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  ffbp_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .par_valid     (par_valid),
    .par_data      (par_data),
    .par_ready     (par_ready),
    .chd_valid     (chd_valid),
    .chd_data      (chd_data),
    .chd_beam      (chd_beam),
    .chd_last      (chd_last),
    .chd_ready     (chd_ready),
    .dsc_valid     (dsc_valid),
    .dsc_data      (dsc_data),
    .dsc_ready     (dsc_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks

  always #0.5 core_clk = ~core_clk;

  // The fab_clk phase against core_clk depends on the seed, so that runs with
  // different seeds cross the clock domains at different offsets.
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    repeat (phase_seed % 8)
      #0.29;
    #0.13;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // run state

  string test_name;
  int seed;
  int error_count = 0;
  realtime deadline = 20000.0;
  string deadline_reason = "reset";
  int lanes = 0;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test=%s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      finish_run();
    end
  endfunction

  function automatic void set_deadline(real span_ns, string reason);
    deadline = $realtime + span_ns;
    deadline_reason = reason;
  endfunction

  // watchdog
  initial begin
    forever begin
      #500;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: %s did not finish in time", deadline_reason));
        finish_run();
      end
    end
  end

  // random streams

  int unsigned random_parent = 1;
  int unsigned random_descriptor = 2;
  int unsigned random_child = 3;
  int unsigned random_bus = 4;
  int unsigned random_rates = 5;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  function automatic void seed_streams(int value);
    int unsigned base;
    base = 32'h9E37_79B9 * (value + 1);
    random_parent = base ^ 32'h1234_5678;
    random_descriptor = base ^ 32'h2345_6789;
    random_child = base ^ 32'h3456_789A;
    random_bus = base ^ 32'h4567_89AB;
    random_rates = base ^ 32'h5678_9ABC;
    for (int i = 0; i < 8; i++) begin
      void'(next_random(random_parent));
      void'(next_random(random_descriptor));
      void'(next_random(random_child));
      void'(next_random(random_bus));
      void'(next_random(random_rates));
    end
  endfunction

  // test case

  string case_name;
  logic [31:0] stage_words [0:15];
  logic [63:0] descriptor_mem [0:MAX_BEAMS-1];
  logic [255:0] parent_mem [0:MAX_PARENT-1];
  logic [144:0] child_mem [0:MAX_CHILD-1];

  logic [31:0] case_r0;
  logic [31:0] case_n;
  logic [31:0] case_p;
  logic [31:0] case_d_a;
  logic [31:0] case_d_b;
  logic [31:0] case_scale;
  int case_beams;
  int case_lanes;
  logic [5:0] case_status;
  int case_parent_beats;
  int case_child_beats;
  int beats_per_beam;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (stage_words[i])
      stage_words[i] = 'x;

    if (!file_exists({folder, "stage.hex"})) begin
      fail($sformatf("case %s is missing (%sstage.hex)", name, folder));
      finish_run();
    end
    $readmemh({folder, "stage.hex"}, stage_words);
    case_r0 = stage_words[0];
    case_n = stage_words[1];
    case_p = stage_words[2];
    case_d_a = stage_words[3];
    case_d_b = stage_words[4];
    case_scale = stage_words[5];
    case_beams = int'(stage_words[6]);
    case_lanes = int'(stage_words[7]);
    case_status = stage_words[8][5:0];
    case_parent_beats = int'(stage_words[9]);
    case_child_beats = int'(stage_words[10]);
    beats_per_beam = int'(case_n) / 4;

    if ($isunknown(stage_words[10]) || case_beams < 1 || case_beams > MAX_BEAMS
        || case_parent_beats > MAX_PARENT || case_child_beats > MAX_CHILD) begin
      fail($sformatf("case %s: stage.hex is incomplete or too large for the bench", name));
      finish_run();
    end
    if (case_lanes != lanes) begin
      fail($sformatf("case %s was made for LANES = %0d, INFO.LANES is %0d", name, case_lanes, lanes));
      finish_run();
    end

    $readmemh({folder, "descriptors.hex"}, descriptor_mem, 0, case_beams - 1);
    if (case_parent_beats > 0)
      $readmemh({folder, "parent.hex"}, parent_mem, 0, case_parent_beats - 1);
    if (case_child_beats > 0)
      $readmemh({folder, "child.hex"}, child_mem, 0, case_child_beats - 1);

    for (int d = 0; d < case_beams; d++)
      if (descriptor_mem[d][62] != (d == case_beams - 1))
        fail($sformatf("case %s: end-of-stage bit of descriptor %0d is wrong", name, d));
    if (case_child_beats > 0) begin
      if (case_child_beats != case_beams * beats_per_beam)
        fail($sformatf("case %s: %0d child beats for %0d beams of N = %0d", name,
                       case_child_beats, case_beams, case_n));
      for (int i = 0; i < case_child_beats; i++)
        if (child_mem[i][143:128] != descriptor_mem[i / beats_per_beam][33:18]
            || child_mem[i][144] != (i % beats_per_beam == beats_per_beam - 1))
          fail($sformatf("case %s: child beat %0d does not fit its descriptor", name, i));
    end
    $display("case %s: %0d beams, N %0d, P %0d, %0d parent beats, %0d child beats, status %02h",
             name, case_beams, case_n, case_p, case_parent_beats, case_child_beats, case_status);
  endtask

  // core domain state, shared by the drivers and the monitor

  longint core_cycle = 0;
  bit core_checks_on = 1'b0;
  bit core_reset_sample = 1'b0;
  bit core_reset_previous = 1'b0;
  bit ports_may_open = 1'b0;
  bit withdraw_ok = 1'b0;
  bit feed_on = 1'b0;
  bit arm_request = 1'b0;
  bit check_children = 1'b0;
  bit child_expect_on = 1'b0;

  parent_mode_t parent_mode = PAR_ALWAYS;
  descriptor_mode_t descriptor_mode = DSC_ALWAYS;
  child_mode_t child_mode = CHD_HIGH;
  int parent_percent = 100;
  int descriptor_percent = 100;
  int child_percent = 100;
  bit vary_rates = 1'b0;

  int parent_sent = 0;
  int parent_total = 0;
  int parent_limit = 0;
  int parent_gap = 0;
  int descriptor_sent = 0;
  int descriptor_total = 0;
  int descriptor_limit = 0;
  int descriptor_spacing = 200;
  longint descriptor_cycle [0:MAX_BEAMS-1];
  longint last_descriptor_cycle = 0;
  longint first_ready_cycle = 0;
  int refused_run = 0;
  int watched_beat = -1;
  int watched_refusals = 0;
  bit hold_group = 1'b0;
  logic [5:0] stage_status = '0;
  int child_burst = 0;
  bit parent_taken = 1'b0;
  bit descriptor_taken = 1'b0;
  bit child_taken = 1'b0;
  bit child_valid_seen = 1'b0;
  bit child_blocked = 1'b0;

  // parent beats withheld, each for its own count of cycles
  int pause_count = 0;
  int pause_beat [0:7];
  int pause_left [0:7];
  int hold_pause = 0;

  // port flush
  bit keep_offers = 1'b0;
  bit parent_stale = 1'b0;
  bit descriptor_stale = 1'b0;
  bit flush_open = 1'b0;
  bit flush_expect_ready = 1'b0;
  bit flush_closing = 1'b0;
  bit parent_closed = 1'b0;
  bit descriptor_closed = 1'b0;
  bit group_gate = 1'b0;
  int flushed_parent = 0;
  int flushed_descriptor = 0;

  int child_next [0:MAX_BEAMS-1];
  int first_beam_parent = 0;
  int child_count = 0;
  int beams_completed = 0;
  longint first_child_cycle = 0;
  longint last_child_cycle = 0;
  bit child_held_valid = 1'b0;
  logic [144:0] child_held = '0;

  // core drivers

  function automatic void arm_now();
    parent_sent = 0;
    parent_total = case_parent_beats > 0 ? case_parent_beats : 1;
    if (case_parent_beats == 0)
      parent_mem[0] = '0;
    parent_limit = parent_total;
    parent_gap = 0;
    descriptor_sent = 0;
    descriptor_total = case_beams;
    descriptor_limit = descriptor_total;
    last_descriptor_cycle = core_cycle - descriptor_spacing;
    first_ready_cycle = 0;
    refused_run = 0;
    watched_beat = -1;
    watched_refusals = 0;

    // the held-group stage stops short of the second group's last
    // descriptor and first parent beat
    if (hold_group) begin
      descriptor_limit = 2 * lanes - 1;
      parent_limit = lanes * int'(case_p) / 4;
    end
    for (int d = 0; d < MAX_BEAMS; d++)
      child_next[d] = 0;
    child_count = 0;
    beams_completed = 0;
    first_child_cycle = 0;
    last_child_cycle = 0;
    check_children = case_child_beats > 0;
    child_expect_on = 1'b1;
    stage_status = case_status;
    withdraw_ok = case_status[STALL_ERROR];

    // a real source finishes the transfer it has started, so with
    // keep_offers a beat or descriptor still offered goes out first
    if (keep_offers) begin
      parent_stale = par_valid;
      descriptor_stale = dsc_valid;
    end else begin
      par_valid = 1'b0;
      dsc_valid = 1'b0;
    end

    // beat 1 of A behind beat 0 of A and B, in the first group and again
    // after a wait at the start of the second
    pause_count = 0;
    if (hold_pause > 0) begin
      pause_beat[0] = 2 * lanes;
      pause_left[0] = hold_pause;
      pause_beat[1] = lanes * int'(case_p) / 4;
      pause_left[1] = 200;
      pause_beat[2] = pause_beat[1] + 2 * lanes;
      pause_left[2] = hold_pause;
      pause_count = 3;
    end
    feed_on = 1'b1;
  endfunction

  function automatic void drive_descriptor();
    if (dsc_valid && !descriptor_taken)
      return;
    dsc_valid = 1'b0;
    if (!feed_on || descriptor_sent >= descriptor_limit)
      return;
    if (descriptor_mode == DSC_RANDOM && !chance(random_descriptor, descriptor_percent))
      return;
    if (descriptor_mode == DSC_SPACED && core_cycle < last_descriptor_cycle + descriptor_spacing)
      return;
    dsc_valid = 1'b1;
    dsc_data = descriptor_mem[descriptor_sent];
  endfunction

  function automatic void drive_parent();
    int group_end;
    if (parent_taken && parent_mode == PAR_STARVED)
      parent_gap = 6 + int'(next_random(random_parent) % 16);
    if (par_valid && !parent_taken)
      return;
    par_valid = 1'b0;
    if (!feed_on || parent_sent >= parent_limit)
      return;
    for (int i = 0; i < pause_count; i++)
      if (pause_beat[i] == parent_sent && pause_left[i] > 0) begin
        pause_left[i] = pause_left[i] - 1;
        return;
      end

    // With spaced descriptors a beat waits until its group is known, because
    // a refused beat would soon count as a stall.
    group_end = (parent_sent / (lanes * int'(case_p) / 4) + 1) * lanes;
    if (descriptor_mode == DSC_SPACED && descriptor_sent < group_end && descriptor_sent < descriptor_total)
      return;
    case (parent_mode)
      PAR_RANDOM: begin
        if (!chance(random_parent, parent_percent))
          return;
      end
      PAR_STARVED: begin
        if (parent_gap > 0) begin
          parent_gap = parent_gap - 1;
          return;
        end
      end
      default: ;
    endcase
    par_valid = 1'b1;
    par_data = parent_mem[parent_sent];
  endfunction

  function automatic void drive_child_ready();
    case (child_mode)
      CHD_HIGH:
        chd_ready = 1'b1;
      CHD_RANDOM:
        chd_ready = chance(random_child, child_percent);
      CHD_ALTERNATE:
        chd_ready = !chd_ready;
      CHD_BURST: begin
        if (child_burst == 0) begin
          chd_ready = !chd_ready;
          child_burst = 1 + int'(next_random(random_child) % 12);
        end else begin
          child_burst = child_burst - 1;
        end
      end
      CHD_HELD:
        // low until the second group is in, so that its descriptors reach
        // lanes held by full output buffers
        chd_ready = descriptor_sent >= 2 * lanes;
      CHD_AFTER_VALID: begin
        // raised only after chd_valid was seen high at an edge, dropped
        // after every transfer
        if (child_taken)
          chd_ready = 1'b0;
        else if (!chd_ready && child_valid_seen && chance(random_child, child_percent))
          chd_ready = 1'b1;
      end
      CHD_STRETCH: begin
        if (child_burst == 0) begin
          chd_ready = !chd_ready;
          if (chd_ready)
            child_burst = 1 + int'(next_random(random_child) % 16);
          else
            child_burst = 16 + int'(next_random(random_child) % 64);
        end else begin
          child_burst = child_burst - 1;
        end
      end
      default: ;
    endcase
    if (child_blocked)
      chd_ready = 1'b0;
  endfunction

  function automatic void redraw_rates();
    parent_percent = 20 + int'(next_random(random_rates) % 80);
    descriptor_percent = 20 + int'(next_random(random_rates) % 80);
    child_percent = 10 + int'(next_random(random_rates) % 90);
  endfunction

  // Inputs change 0.1 ns after the core_clk edge, after the monitor below has
  // taken the values at the edge.
  always @(posedge core_clk) begin
    #0.1;
    if (arm_request && core_reset_sample) begin
      arm_request = 1'b0;
      arm_now();
    end
    if (vary_rates && core_cycle % 256 == 0)
      redraw_rates();
    drive_descriptor();
    drive_parent();
    drive_child_ready();
  end

  // core monitor

  function automatic void match_child();
    logic [144:0] beat;
    int candidate;
    int found;
    beat = {chd_last, chd_beam, chd_data};
    candidate = -1;
    found = -1;

    if ($isunknown(beat)) begin
      fail($sformatf("child beat with unknown bits: beam %h last %b data %h", chd_beam, chd_last, chd_data));
      return;
    end

    if (!check_children) begin
      if (chd_last)
        beams_completed = beams_completed + 1;
      child_count = child_count + 1;
      return;
    end

    for (int d = 0; d < case_beams; d++) begin
      if (descriptor_mem[d][33:18] == chd_beam && child_next[d] < beats_per_beam) begin
        if (candidate < 0)
          candidate = d;
        if (child_mem[d * beats_per_beam + child_next[d]] === beat) begin
          found = d;
          break;
        end
      end
    end

    if (candidate < 0) begin
      fail($sformatf("child beat for beam %0d, which has no beat outstanding (last %b data %h)",
                     chd_beam, chd_last, chd_data));
      return;
    end
    if (found < 0) begin
      logic [144:0] expected;
      found = candidate;
      expected = child_mem[found * beats_per_beam + child_next[found]];
      fail($sformatf("child mismatch, beam %0d (descriptor %0d) beat %0d: got last %b data %h, expected last %b data %h",
                     chd_beam, found, child_next[found], chd_last, chd_data, expected[144], expected[127:0]));
    end

    child_next[found] = child_next[found] + 1;
    if (child_next[found] == beats_per_beam)
      beams_completed = beams_completed + 1;
    if (found == 0 && child_next[0] == beats_per_beam)
      first_beam_parent = parent_sent;
    if (child_count == 0)
      first_child_cycle = core_cycle;
    last_child_cycle = core_cycle;
    child_count = child_count + 1;
  endfunction

  function automatic void check_core_edge(bit first_low);
    bit reset_acting;
    bit stage_over;
    reset_acting = !core_reset_previous;
    stage_over = !first_low && !reset_acting;

    if ($isunknown({par_ready, dsc_ready, chd_valid}))
      fail($sformatf("unknown handshake output: par_ready %b dsc_ready %b chd_valid %b",
                     par_ready, dsc_ready, chd_valid));

    // closed ports
    if (reset_acting && (par_ready || dsc_ready || chd_valid))
      fail($sformatf("port open in core reset: par_ready %b dsc_ready %b chd_valid %b",
                     par_ready, dsc_ready, chd_valid));
    if (stage_over && flush_expect_ready && (par_ready !== 1'b1 || dsc_ready !== 1'b1))
      fail($sformatf("port closed while STATUS.FLUSHING is 1: par_ready %b dsc_ready %b", par_ready, dsc_ready));
    if (stage_over && !flush_open) begin
      if (dsc_ready && !ports_may_open)
        fail("dsc_ready high while no stage runs");
      else if (dsc_ready && descriptor_sent >= case_beams)
        fail("dsc_ready high after the end-of-stage descriptor was taken");
      if (par_ready && !ports_may_open)
        fail("par_ready high while no stage runs");
      else if (par_ready && parent_sent >= case_parent_beats)
        fail("par_ready high after the last parent beat of the stage");
      else if (par_ready && group_gate && descriptor_sent < (case_beams < lanes ? case_beams : lanes)) begin
        fail($sformatf("par_ready high with %0d descriptors of the first group taken", descriptor_sent));
        group_gate = 1'b0;
      end
    end
    if (stage_over) begin
      if (chd_valid && !ports_may_open)
        fail("chd_valid high while no stage runs");
      else if (chd_valid && check_children && child_count >= case_child_beats)
        fail("chd_valid high after every child beat of the stage was delivered");
    end

    // child beat held until taken
    if (child_held_valid && !reset_acting && !withdraw_ok
        && (chd_valid !== 1'b1 || {chd_last, chd_beam, chd_data} !== child_held))
      fail($sformatf("child beat changed or withdrawn before its transfer: held beam %0d data %h, now valid %b beam %0d data %h",
                     child_held[143:128], child_held[127:0], chd_valid, chd_beam, chd_data));

    // After the write that ends the flush, a port counts as closed by the
    // flush from the first edge at which its ready is low. A transfer
    // before that belongs to the flush, not to the new stage.
    if (flush_closing && !first_low) begin
      if (par_ready === 1'b0)
        parent_closed = 1'b1;
      if (dsc_ready === 1'b0)
        descriptor_closed = 1'b1;
    end

    // transfers
    if (descriptor_taken && (flush_open || descriptor_stale)) begin
      if (!flush_open)
        $display("leftover descriptor %h taken by the stage at %0.1f ns", dsc_data, $realtime);
      flushed_descriptor = flushed_descriptor + 1;
      descriptor_stale = 1'b0;
    end else if (descriptor_taken) begin
      if (flush_closing && !descriptor_closed)
        fail($sformatf("descriptor %0d taken by the flush after STATUS.FLUSHING read 0", descriptor_sent));
      if (!first_low && !ports_may_open)
        fail($sformatf("descriptor %0d taken while the port must be closed", descriptor_sent));
      if (descriptor_sent < MAX_BEAMS)
        descriptor_cycle[descriptor_sent] = core_cycle;
      last_descriptor_cycle = core_cycle;
      descriptor_sent = descriptor_sent + 1;
    end
    if (par_ready === 1'b1 && first_ready_cycle == 0)
      first_ready_cycle = core_cycle;
    if (par_valid && par_ready === 1'b0)
      refused_run = refused_run + 1;
    if (parent_taken && (flush_open || parent_stale)) begin
      if (!flush_open)
        $display("leftover parent beat %h taken by the stage at %0.1f ns", par_data, $realtime);
      flushed_parent = flushed_parent + 1;
      parent_stale = 1'b0;
    end else if (parent_taken) begin
      if (flush_closing && !parent_closed)
        fail($sformatf("parent beat %0d taken by the flush after STATUS.FLUSHING read 0", parent_sent));
      if (!first_low && !ports_may_open)
        fail($sformatf("parent beat %0d taken while the port must be closed", parent_sent));
      if (parent_sent == watched_beat)
        watched_refusals = refused_run;
      parent_sent = parent_sent + 1;
    end
    if (!par_valid || parent_taken)
      refused_run = 0;
    if (child_taken && !first_low) begin
      if (!child_expect_on)
        fail($sformatf("child beat for beam %0d with no stage running", chd_beam));
      else
        match_child();
    end

    // The transfer at the edge that first samples reset low is discarded, and
    // from then on the ports stay closed until a new stage is enabled.
    if (first_low) begin
      ports_may_open = 1'b0;
      child_expect_on = 1'b0;
      withdraw_ok = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin
    bit first_low;
    core_cycle = core_cycle + 1;
    core_reset_previous = core_reset_sample;
    core_reset_sample = core_rst_n;
    first_low = !core_reset_sample && core_reset_previous;
    parent_taken = par_valid && par_ready === 1'b1;
    descriptor_taken = dsc_valid && dsc_ready === 1'b1;
    child_taken = chd_valid === 1'b1 && chd_ready;
    child_valid_seen = chd_valid === 1'b1;
    if (core_checks_on)
      check_core_edge(first_low);
    child_held_valid = chd_valid === 1'b1 && !child_taken;
    child_held = {chd_last, chd_beam, chd_data};
  end

  // fab monitor

  longint fab_cycle = 0;
  bit fab_checks_on = 1'b0;
  realtime fab_edge_time = 0.0;
  bit ready_sample = 1'b1;
  bit resp_sample = 1'b0;
  logic [31:0] rdata_sample = '0;
  bit error_first_previous = 1'b0;

  always @(posedge fab_clk) begin
    fab_cycle = fab_cycle + 1;
    fab_edge_time = $realtime;
    ready_sample = ahb_hready;
    resp_sample = ahb_hresp === 1'b1;
    rdata_sample = ahb_hrdata;
    if (fab_checks_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("unknown AHB response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (!ahb_hreadyout && !ahb_hresp)
        fail("wait state with an OKAY response");
      if (error_first_previous && !(ahb_hreadyout && ahb_hresp))
        fail("ERROR response without its second cycle");
      if (!error_first_previous && ahb_hreadyout && ahb_hresp)
        fail("ERROR response without its first cycle");
      error_first_previous = !ahb_hreadyout && ahb_hresp;
    end
  end

  // AHB master

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;

  int transfer_count = 0;
  bit transfer_sel [0:MAX_TRANSFERS-1];
  logic [1:0] transfer_trans [0:MAX_TRANSFERS-1];
  bit transfer_write [0:MAX_TRANSFERS-1];
  logic [11:0] transfer_address [0:MAX_TRANSFERS-1];
  logic [2:0] transfer_size [0:MAX_TRANSFERS-1];
  logic [31:0] transfer_wdata [0:MAX_TRANSFERS-1];
  int transfer_expect [0:MAX_TRANSFERS-1];
  bit transfer_check_data [0:MAX_TRANSFERS-1];
  logic [31:0] transfer_expected [0:MAX_TRANSFERS-1];
  bit transfer_resp [0:MAX_TRANSFERS-1];
  int transfer_waits [0:MAX_TRANSFERS-1];
  logic [31:0] transfer_rdata [0:MAX_TRANSFERS-1];

  task automatic fab_tick();
    @(posedge fab_clk);
    #0.2;
  endtask

  task automatic fab_wait(input int cycles);
    repeat (cycles)
      fab_tick();
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #0.1;
  endtask

  function automatic void ahb_clear();
    transfer_count = 0;
  endfunction

  function automatic void ahb_add(bit sel, logic [1:0] trans, bit write, logic [11:0] address,
                                  logic [2:0] size, logic [31:0] data, int response);
    transfer_sel[transfer_count] = sel;
    transfer_trans[transfer_count] = trans;
    transfer_write[transfer_count] = write;
    transfer_address[transfer_count] = address;
    transfer_size[transfer_count] = size;
    transfer_wdata[transfer_count] = data;
    transfer_expect[transfer_count] = response;
    transfer_check_data[transfer_count] = 1'b0;
    transfer_expected[transfer_count] = '0;
    transfer_count = transfer_count + 1;
  endfunction

  function automatic void ahb_expect_data(logic [31:0] expected);
    transfer_check_data[transfer_count - 1] = 1'b1;
    transfer_expected[transfer_count - 1] = expected;
  endfunction

  function automatic void ahb_add_write(logic [11:0] address, logic [31:0] data);
    ahb_add(1'b1, NONSEQ, 1'b1, address, WORD, data, RESP_OKAY);
  endfunction

  function automatic void ahb_add_read(logic [11:0] address, logic [31:0] expected);
    ahb_add(1'b1, NONSEQ, 1'b0, address, WORD, '0, RESP_OKAY);
    ahb_expect_data(expected);
  endfunction

  function automatic void ahb_add_bad(bit write, logic [11:0] address, logic [2:0] size);
    ahb_add(1'b1, NONSEQ, write, address, size, 32'hFFFF_FFFF, RESP_ERROR);
  endfunction

  function automatic void drive_address(int index);
    ahb_hsel = transfer_sel[index];
    ahb_htrans = transfer_trans[index];
    ahb_hwrite = transfer_write[index];
    ahb_haddr = transfer_address[index];
    ahb_hsize = transfer_size[index];
    ahb_hburst = 3'(next_random(random_bus));
    ahb_hprot = 4'(next_random(random_bus));
  endfunction

  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'(next_random(random_bus)) & 12'hFFC;
  endfunction

  function automatic string register_label(logic [11:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_R0: return "R0";
      REG_N: return "N";
      REG_P: return "P";
      REG_D_A: return "D_A";
      REG_D_B: return "D_B";
      REG_SCALE: return "SCALE";
      REG_BEAMS_DONE: return "BEAMS_DONE";
      REG_INFO: return "INFO";
      default: return $sformatf("offset %03h", address);
    endcase
  endfunction

  function automatic void check_transfer(int index);
    string label;
    label = $sformatf("%s %s (trans %b size %b)", transfer_write[index] ? "write of" : "read of",
                      register_label(transfer_address[index]), transfer_trans[index], transfer_size[index]);
    if (transfer_expect[index] == RESP_OKAY && (transfer_resp[index] || transfer_waits[index] != 0))
      fail($sformatf("%s: %s after %0d wait states, expected OKAY with none", label,
                     transfer_resp[index] ? "ERROR" : "OKAY", transfer_waits[index]));
    if (transfer_expect[index] == RESP_ERROR && (!transfer_resp[index] || transfer_waits[index] != 1))
      fail($sformatf("%s: %s after %0d wait states, expected a two-cycle ERROR", label,
                     transfer_resp[index] ? "ERROR" : "OKAY", transfer_waits[index]));
    if (transfer_check_data[index] && transfer_rdata[index] !== transfer_expected[index])
      fail($sformatf("%s: hrdata %h, expected %h", label, transfer_rdata[index], transfer_expected[index]));
  endfunction

  // Runs the transfer list with each address phase in the data phase of the
  // one before, starting 0.2 ns after a fab_clk edge.
  task automatic ahb_run();
    int address_index;
    int data_index;
    address_index = 0;
    data_index = -1;
    for (int i = 0; i < transfer_count; i++) begin
      transfer_resp[i] = 1'b0;
      transfer_waits[i] = 0;
      transfer_rdata[i] = 'x;
    end
    if (transfer_count > 0)
      drive_address(0);
    while (address_index < transfer_count || data_index >= 0) begin
      fab_tick();
      if (ready_sample) begin
        if (data_index >= 0) begin
          transfer_resp[data_index] = resp_sample;
          transfer_rdata[data_index] = rdata_sample;
        end
        data_index = -1;
        if (address_index < transfer_count) begin
          data_index = address_index;
          ahb_hwdata = transfer_wdata[data_index];
          address_index = address_index + 1;
        end
        if (address_index < transfer_count)
          drive_address(address_index);
        else
          drive_idle();
      end else if (data_index >= 0) begin
        transfer_waits[data_index] = transfer_waits[data_index] + 1;
      end
    end
    for (int i = 0; i < transfer_count; i++)
      check_transfer(i);
  endtask

  // One process owns the bus and every request goes through it. A request
  // made away from the drive point waits for the next fab_clk edge.
  bit bus_request = 1'b0;

  initial begin
    forever begin
      wait (bus_request);
      if ($realtime - fab_edge_time < 0.15 || $realtime - fab_edge_time > 0.25)
        fab_tick();
      ahb_run();
      bus_request = 1'b0;
    end
  end

  task automatic ahb_go();
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_clear();
    ahb_add_write(address, data);
    ahb_go();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_clear();
    ahb_add(1'b1, NONSEQ, 1'b0, address, WORD, '0, RESP_OKAY);
    ahb_go();
    data = transfer_rdata[0];
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected);
    ahb_clear();
    ahb_add_read(address, expected);
    ahb_go();
  endtask

  // stage control

  longint settle_until = 0;
  bit stalls_on_bus = 1'b0;

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0003;
      REG_R0: return 32'h003F_FFFF;
      REG_N: return 32'h0000_3FFF;
      REG_P: return 32'h0000_3FFF;
      REG_D_A: return 32'h007F_FFFF;
      REG_D_B: return 32'h007F_FFFF;
      REG_SCALE: return 32'h00FF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void add_stage_writes();
    ahb_add_write(REG_R0, case_r0);
    ahb_add_write(REG_N, case_n);
    ahb_add_write(REG_P, case_p);
    ahb_add_write(REG_D_A, case_d_a);
    ahb_add_write(REG_D_B, case_d_b);
    ahb_add_write(REG_SCALE, case_scale);
  endfunction

  function automatic void add_stage_reads();
    ahb_add_read(REG_R0, case_r0 & register_mask(REG_R0));
    ahb_add_read(REG_N, case_n & register_mask(REG_N));
    ahb_add_read(REG_P, case_p & register_mask(REG_P));
    ahb_add_read(REG_D_A, case_d_a & register_mask(REG_D_A));
    ahb_add_read(REG_D_B, case_d_b & register_mask(REG_D_B));
    ahb_add_read(REG_SCALE, case_scale & register_mask(REG_SCALE));
  endfunction

  task automatic arm_stage();
    arm_request = 1'b1;
    wait (!arm_request);
    #0.01;
  endtask

  // Core-domain STATUS bits are trusted 10 fab_clk cycles after the ENABLE
  // write: the rising edge needs its synchronizer and a few core cycles, and
  // the flags then take up to 4 fab_clk cycles back.
  task automatic enable_stage();
    ahb_write(REG_CTRL, 32'h1);
    if (!case_status[CONFIG_ERROR])
      ports_may_open = 1'b1;
    settle_until = fab_cycle + 10;
  endtask

  function automatic int stage_limit_ns();
    int factor;
    factor = 4;
    if (parent_mode == PAR_RANDOM || descriptor_mode == DSC_RANDOM || child_mode != CHD_HIGH)
      factor = 16;
    if (parent_mode == PAR_STARVED)
      factor = 32;
    return 5000 + factor * (case_parent_beats + case_beams * beats_per_beam);
  endfunction

  task automatic poll_gap();
    if (stalls_on_bus)
      fab_wait(int'(next_random(random_bus) % 6));
  endtask

  task automatic read_beams_done(output int count);
    logic [31:0] value;
    ahb_read(REG_BEAMS_DONE, value);
    count = int'(value);
  endtask

  // Polls STATUS and BEAMS_DONE until the stage has ended with DONE,
  // CONFIG_ERROR or STALL_ERROR and BUSY clear.
  task automatic wait_stage_end(output logic [31:0] status);
    int beams_done;
    bit idle_reported;
    idle_reported = 1'b0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (fab_cycle >= settle_until) begin
        if (!status[BUSY] && (status[DONE] || status[CONFIG_ERROR] || status[STALL_ERROR]))
          break;
        if (!status[BUSY] && !idle_reported) begin
          fail($sformatf("STATUS %h: a legal stage is not BUSY", status));
          idle_reported = 1'b1;
        end
      end
      poll_gap();
      read_beams_done(beams_done);
      if (fab_cycle >= settle_until && beams_done > beams_completed)
        fail($sformatf("BEAMS_DONE reads %0d while %0d beams have left", beams_done, beams_completed));
      poll_gap();
    end
  endtask

  task automatic finish_stage();
    logic [31:0] status;
    logic [5:0] expected;
    int beams_done;
    expected = stage_status & 6'b111100;
    if (!expected[CONFIG_ERROR] && !expected[STALL_ERROR])
      expected[DONE] = 1'b1;

    if (case_status[CONFIG_ERROR]) begin
      fab_wait(80);
      ahb_read(REG_STATUS, status);
    end else begin
      wait_stage_end(status);
    end
    if (status[5:0] !== expected)
      fail($sformatf("STATUS %h at the end of case %s, expected bits 5:0 to be %b", status, case_name, expected));

    // The stalled stage still offers its beats, which must not be taken.
    if (stage_status[STALL_ERROR]) begin
      ports_may_open = 1'b0;
      core_wait(100);
    end

    if (case_status[CONFIG_ERROR] && (descriptor_sent != 0 || parent_sent != 0))
      fail($sformatf("refused stage took %0d descriptors and %0d parent beats", descriptor_sent, parent_sent));
    if (expected[DONE]) begin
      if (descriptor_sent != case_beams)
        fail($sformatf("stage ended with %0d of %0d descriptors taken", descriptor_sent, case_beams));
      if (parent_sent != case_parent_beats)
        fail($sformatf("stage ended with %0d of %0d parent beats taken", parent_sent, case_parent_beats));
      for (int d = 0; d < case_beams; d++)
        if (child_next[d] != beats_per_beam)
          fail($sformatf("beam %0d (descriptor %0d) delivered %0d of %0d beats",
                         descriptor_mem[d][33:18], d, child_next[d], beats_per_beam));
    end

    fab_wait(4);
    read_beams_done(beams_done);
    if (beams_done != beams_completed)
      fail($sformatf("BEAMS_DONE reads %0d at the end of case %s, %0d beams were delivered",
                     beams_done, case_name, beams_completed));

    feed_on = 1'b0;
    ports_may_open = 1'b0;
    child_expect_on = 1'b0;
    withdraw_ok = 1'b0;
    $display("case %s done at %0.1f ns: STATUS %h, %0d child beats", case_name, $realtime, status, child_count);
  endtask

  // Clears ENABLE once a quarter of the child beats have left. The ports must
  // be closed 6 ns after the fab_clk edge that ends the write, which is 5.8 ns
  // after the write returns.
  task automatic abort_stage();
    wait (child_count >= case_child_beats / 4);
    if (child_count >= case_child_beats)
      fail("the stage ended before the abort");
    withdraw_ok = 1'b1;
    ahb_write(REG_CTRL, 32'h0);
    fork
      begin
        #5.8;
        ports_may_open = 1'b0;
        child_expect_on = 1'b0;
      end
    join_none
    fab_wait(10);
    ahb_check(REG_STATUS, 32'h0);
    core_wait(100);
    feed_on = 1'b0;
    withdraw_ok = 1'b0;
    $display("case %s aborted at %0.1f ns after %0d child beats", case_name, $realtime, child_count);
  endtask

  // Clears and sets ENABLE in back-to-back writes while the first
  // descriptors are still being taken, then feeds the new stage from its
  // start. The old stage's ports are closed 6 ns after the edge that ends
  // the first write, 3.3 ns after the pair returns.
  task automatic restart_stage(input int delay);
    wait (descriptor_sent >= 1);
    core_wait(delay);
    withdraw_ok = 1'b1;
    ahb_clear();
    ahb_add_write(REG_CTRL, 32'h0);
    ahb_add_write(REG_CTRL, 32'h1);
    ahb_go();
    #3.3;
    $display("case %s restarted at %0.1f ns after %0d descriptors", case_name, $realtime, descriptor_sent);
    ports_may_open = 1'b0;
    child_expect_on = 1'b0;
    arm_stage();
    ports_may_open = 1'b1;
    settle_until = fab_cycle + 10;
  endtask

  // Leaves the second group without its last descriptor until its lanes
  // wait on their samples, then offers the group's first parent beat and,
  // some cycles later, the missing descriptor, so that the beat is refused
  // for the given number of cycles. The delay from the closing descriptor to
  // par_ready is measured on the first group. The descriptor is offered in
  // a cycle with dsc_ready high, which alternates while the port is idle.
  task automatic refuse_group(input int refusals);
    int group_beats;
    int latency;
    int lead;
    int refused;
    group_beats = lanes * int'(case_p) / 4;
    wait (parent_sent >= group_beats);
    core_wait(200);

    latency = int'(first_ready_cycle - descriptor_cycle[lanes - 1]);
    lead = refusals + 1 - latency;
    if (lead < 2)
      fail($sformatf("par_ready follows the closing descriptor after %0d cycles, too late for a refusal of %0d",
                     latency, refusals));

    // limits change between the edge and the drivers
    @(posedge core_clk);
    #0.05;
    if (dsc_ready !== lead[0]) begin
      @(posedge core_clk);
      #0.05;
    end
    watched_beat = group_beats;
    parent_limit = parent_total;
    repeat (lead - 1)
      @(posedge core_clk);
    #0.05;
    descriptor_limit = descriptor_total;

    for (int cycle = 0; cycle < 200 && parent_sent <= group_beats; cycle++)
      @(posedge core_clk);
    #0.05;
    refused = parent_sent > group_beats ? watched_refusals : refused_run;
    $display("case %s: parent beat %0d refused for %0d cycles", case_name, group_beats, refused);
    if (refused != refusals)
      fail($sformatf("the parent port refused the held beat for %0d cycles, the test needs %0d",
                     refused, refusals));
    if (refused >= 16) begin
      stage_status[STALL_ERROR] = 1'b1;
      withdraw_ok = 1'b1;
    end
  endtask

  task automatic start_case(input string name);
    load_case(name);
    set_deadline(2000.0, {"setting up case ", name});
    arm_stage();
    ahb_clear();
    ahb_add_write(REG_CTRL, 32'h0);
    add_stage_writes();
    add_stage_reads();
    ahb_go();
    set_deadline(real'(stage_limit_ns()), {"case ", name});
    enable_stage();
  endtask

  function automatic void set_traffic(parent_mode_t parent, descriptor_mode_t descriptor, child_mode_t child,
                                      int percent, bit vary);
    parent_mode = parent;
    descriptor_mode = descriptor;
    child_mode = child;
    parent_percent = percent;
    descriptor_percent = percent;
    child_percent = percent;
    vary_rates = vary;
  endfunction

  // stage plans

  int plan_length = 0;
  string plan_case [0:15];
  parent_mode_t plan_parent [0:15];
  descriptor_mode_t plan_descriptor [0:15];
  child_mode_t plan_child [0:15];
  int plan_percent [0:15];
  bit plan_vary [0:15];
  stage_kind_t plan_kind [0:15];
  int plan_value [0:15];
  int plan_pause [0:15];

  function automatic void plan(string name, parent_mode_t parent, descriptor_mode_t descriptor,
                               child_mode_t child, int percent, bit vary);
    plan_case[plan_length] = name;
    plan_parent[plan_length] = parent;
    plan_descriptor[plan_length] = descriptor;
    plan_child[plan_length] = child;
    plan_percent[plan_length] = percent;
    plan_vary[plan_length] = vary;
    plan_kind[plan_length] = STAGE_FINISH;
    plan_value[plan_length] = 0;
    plan_pause[plan_length] = 0;
    plan_length = plan_length + 1;
  endfunction

  function automatic void plan_last(stage_kind_t kind, int value);
    plan_kind[plan_length - 1] = kind;
    plan_value[plan_length - 1] = value;
  endfunction

  function automatic void plan_hold(int cycles);
    plan_pause[plan_length - 1] = cycles;
  endfunction

  function automatic void plan_test(string name);
    case (name)
      "workload": begin
        plan("workload", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
      end
      "stalls": begin
        plan("basic", PAR_RANDOM, DSC_RANDOM, CHD_RANDOM, 50, 1'b1);
        plan("badwindow", PAR_RANDOM, DSC_RANDOM, CHD_RANDOM, 50, 1'b1);
        plan("drift", PAR_RANDOM, DSC_RANDOM, CHD_RANDOM, 50, 1'b1);
        plan("partial3", PAR_RANDOM, DSC_RANDOM, CHD_RANDOM, 50, 1'b1);
        stalls_on_bus = 1'b1;
      end
      "backpressure": begin
        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 50, 1'b0);
        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_ALTERNATE, 50, 1'b0);
        plan("workload", PAR_ALWAYS, DSC_ALWAYS, CHD_BURST, 50, 1'b0);
        plan("partial1", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 25, 1'b0);
        plan("short", PAR_ALWAYS, DSC_SPACED, CHD_HELD, 100, 1'b0);
      end
      "starved": begin
        plan("starved", PAR_STARVED, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("basic", PAR_STARVED, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
      end
      "drift": begin
        plan("drift", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("drift", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 60, 1'b0);
        plan("mirror", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
      end
      "errors": begin
        plan("refused", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("badwindow", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("stall", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
        plan_last(STAGE_ABORT, 0);
        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan_last(STAGE_HELD, 15);
        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan_last(STAGE_HELD, 16);
        for (int delay = 0; delay < 8; delay++) begin
          plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
          plan_last(STAGE_RESTART, delay);
        end
        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
      end
      "partial": begin
        plan("partial1", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("partial3", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("partial3", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 60, 1'b0);
      end
      "geometry": begin
        plan("geometry", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan("negative", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
      end
      "ring_edge": begin
        plan("ringedge", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 20, 1'b0);
        plan("ringedge", PAR_ALWAYS, DSC_ALWAYS, CHD_STRETCH, 100, 1'b0);
      end
      "ready_after_valid": begin
        plan("short", PAR_ALWAYS, DSC_ALWAYS, CHD_AFTER_VALID, 100, 1'b0);
        plan("workload", PAR_ALWAYS, DSC_ALWAYS, CHD_AFTER_VALID, 100, 1'b0);
        plan("partial3", PAR_RANDOM, DSC_ALWAYS, CHD_AFTER_VALID, 50, 1'b0);
      end
      "hold_order": begin
        plan("holdorder", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
        plan_hold(40);
        plan("holdorder", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 60, 1'b0);
        plan_hold(25);
      end
      default: ;
    endcase
  endfunction

  function automatic void print_figures();
    real rate;
    rate = 1000.0 * 4.0 * child_count / real'(last_child_cycle - first_child_cycle + 1);
    $display("workload: %0d child beats from core cycle %0d to %0d", child_count, first_child_cycle, last_child_cycle);
    $display("FIGURE child_per_kcycle %0d", int'(rate));
    $display("FIGURE lanes %0d", lanes);
  endfunction

  // sequencer watch

  // An outer top that reaches into the design sets enable_watched and
  // follows the sequencer's ENABLE in enable_resolved. sync_skew_on marks
  // the writes that it may delay.
  bit enable_watched = 1'b0;
  logic enable_resolved = 1'b0;
  bit sync_skew_on = 1'b0;

  // resets

  logic core_released;

  task automatic reset_both();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    set_deadline(1000.0, "reset");
    // join_none and a wait, because a plain join breaks the sign-off build
    // of the bench, which splits the generated functions
    core_released = 1'b0;
    fork
      begin
        core_wait(16);
        core_checks_on = 1'b1;
        core_wait(2);
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
    join_none
    fab_wait(6);
    fab_checks_on = 1'b1;
    fab_tick();
    fab_rst_n = 1'b1;
    wait (core_released);
    fab_wait(2);
  endtask

  // Starts the basic case, checks that a stage register write is refused
  // while it runs, and returns once a quarter of its child beats have left.
  task automatic start_mid_traffic();
    logic [31:0] status;
    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
    start_case("basic");

    ahb_clear();
    ahb_add_write(REG_D_A, ~case_d_a);
    add_stage_reads();
    ahb_go();
    ahb_read(REG_STATUS, status);
    if (!status[WRITE_IGNORED])
      fail($sformatf("STATUS %h: a stage register write while ENABLE is 1 did not set WRITE_IGNORED", status));

    wait (child_count >= case_child_beats / 4);
    if (child_count >= case_child_beats)
      fail("the first stage ended before the reset");
  endtask

  task automatic test_core_reset();
    start_mid_traffic();

    // core reset alone
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    $display("core reset at %0.1f ns after %0d child beats", $realtime, child_count);
    set_deadline(2000.0, "core reset");

    // register domain during the reset
    fab_wait(6);
    ahb_clear();
    ahb_add_read(REG_STATUS, 32'h1 << WRITE_IGNORED);
    ahb_add_read(REG_CTRL, 32'h1);
    add_stage_reads();
    ahb_add_write(REG_STATUS, 32'h1 << WRITE_IGNORED);
    ahb_add_read(REG_STATUS, 32'h0);
    ahb_go();

    // ENABLE rising during the reset must not start a stage
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_CTRL, 32'h1);

    // release, with a transfer offered on every port at once
    arm_request = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait (!arm_request);
    ahb_clear();
    ahb_add_read(REG_STATUS, 32'h0);
    ahb_add_read(REG_CTRL, 32'h1);
    ahb_go();

    // ENABLE held at 1 through the reset does not restart the engine
    core_wait(300);
    if (descriptor_sent != 0 || parent_sent != 0)
      fail("a transfer was taken after core reset without a new rising edge of ENABLE");
    ahb_clear();
    ahb_add_read(REG_STATUS, 32'h0);
    ahb_add_write(REG_CTRL, 32'h0);
    add_stage_reads();
    ahb_go();

    set_deadline(real'(stage_limit_ns()), "second stage after core reset");
    enable_stage();
  endtask

  task automatic test_fab_reset();
    start_mid_traffic();

    // fab reset alone
    fab_tick();
    fab_rst_n = 1'b0;
    $display("fab reset at %0.1f ns after %0d child beats", $realtime, child_count);
    set_deadline(2000.0, "fab reset");

    // The reset register clears ENABLE one fab_clk edge after the pin is
    // sampled low, and the abort then closes the core ports within 6 core_clk
    // cycles: 2.5 + 6 ns after the sampling edge.
    @(posedge fab_clk);
    withdraw_ok = 1'b1;
    fork
      begin
        #8.5;
        ports_may_open = 1'b0;
        child_expect_on = 1'b0;
      end
    join_none
    #0.2;

    // address phases while the reset register is asserted
    fab_tick();
    ahb_clear();
    ahb_add_write(REG_CTRL, 32'h1);
    ahb_expect_data(32'h0);
    ahb_add_read(REG_R0, 32'h0);
    ahb_add_read(REG_INFO, 32'h0);
    ahb_add_write(REG_R0, 32'h1234);
    ahb_expect_data(32'h0);
    ahb_add_read(REG_STATUS, 32'h0);
    ahb_go();

    // release, then a write and its read back in the first cycles after it
    fab_tick();
    fab_rst_n = 1'b1;
    fab_tick();
    arm_request = 1'b1;
    ahb_clear();
    ahb_add_write(REG_R0, case_r0);
    ahb_add_read(REG_R0, case_r0 & register_mask(REG_R0));
    ahb_add_read(REG_CTRL, 32'h0);
    ahb_add_read(REG_N, 32'h0);
    ahb_add_read(REG_P, 32'h0);
    ahb_add_read(REG_D_A, 32'h0);
    ahb_add_read(REG_D_B, 32'h0);
    ahb_add_read(REG_SCALE, 32'h0);
    ahb_add_read(REG_INFO, 32'(lanes));
    ahb_go();
    wait (!arm_request);

    // the aborted stage leaves BUSY and DONE clear
    fab_wait(8);
    ahb_check(REG_STATUS, 32'h0);
    core_wait(200);
    if (descriptor_sent != 0 || parent_sent != 0)
      fail("a transfer was taken after fab reset before ENABLE was written");

    ahb_clear();
    add_stage_writes();
    add_stage_reads();
    ahb_go();
    set_deadline(real'(stage_limit_ns()), "second stage after fab reset");
    enable_stage();
  endtask

  // Address phases across a register reset: the first four at the edges that
  // sample fab_rst_n low, from the fifth on at the edges that sample it high.
  task automatic run_across_fab_reset();
    fab_tick();
    fork
      begin
        fab_rst_n = 1'b0;
        fab_wait(4);
        fab_rst_n = 1'b1;
      end
    join_none
    ahb_go();
  endtask

  task automatic test_fab_reset_edge();
    set_deadline(4000.0, "fab reset edge test");
    ahb_clear();
    ahb_add_write(REG_R0, 32'h1234);
    ahb_add_write(REG_N, 32'h10);
    ahb_go();

    // stage registers
    ahb_clear();
    ahb_add_read(REG_INFO, 32'h0);
    ahb_add_write(REG_R0, 32'h5555);
    ahb_add_read(REG_R0, 32'h0);
    ahb_add_read(REG_N, 32'h0);
    ahb_add_write(REG_R0, 32'h2_A5A5);
    ahb_add_read(REG_R0, 32'h2_A5A5);
    ahb_add_write(REG_N, 32'h1238);
    ahb_add_read(REG_N, 32'h1238);
    run_across_fab_reset();

    // CTRL, whose rise the core refuses because the stage registers are zero
    ahb_clear();
    ahb_add_write(REG_CTRL, 32'h1);
    ahb_add_read(REG_CTRL, 32'h0);
    ahb_add_read(REG_STATUS, 32'h0);
    ahb_add_read(REG_R0, 32'h0);
    ahb_add_write(REG_CTRL, 32'h1);
    ahb_add_read(REG_CTRL, 32'h1);
    ahb_add_read(REG_R0, 32'h0);
    run_across_fab_reset();
    fab_wait(12);
    ahb_check(REG_STATUS, 32'h1 << CONFIG_ERROR);
    ahb_write(REG_CTRL, 32'h0);

    if (descriptor_sent != 0 || parent_sent != 0)
      fail("a transfer was taken during the register resets");
    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
    start_case("basic");
  endtask

  // Reads STATUS during a flush and compares bits 6:0 with FLUSHING and the
  // flags that the ended stage left.
  task automatic check_flush_status(input bit flushing, input logic [5:0] kept, input string when);
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    if (status[6:0] !== {flushing, kept})
      fail($sformatf("STATUS %h %s, expected bits 6:0 to be %b", status, when, {flushing, kept}));
  endtask

  // Flushes both ports after a stage that ended with its sources still
  // offering, then starts the basic case. The sources of the new stage start
  // only once STATUS.FLUSHING reads 0, because a port still open for the
  // flush would discard their first transfers.
  // With flush_written set, CTRL was already written with FLUSH 1 and
  // ENABLE 0.
  task automatic flush_ports(input bit one_write, input bit held_descriptor, input logic [5:0] kept,
                             input bit flush_written);
    logic [31:0] status;
    int polls;

    // flush on
    if (!flush_written) begin
      check_flush_status(1'b0, kept, "before the flush");
      ahb_write(REG_CTRL, 32'h2);
      flush_open = 1'b1;
    end
    ahb_check(REG_CTRL, 32'h2);

    // wait for FLUSHING and for both sources to empty
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls = polls + 1;
    end while (!status[FLUSHING] && polls < 40);
    if (!status[FLUSHING])
      fail($sformatf("STATUS %h: FLUSHING did not read 1 after CTRL was written with FLUSH 1 and ENABLE 0", status));
    else
      flush_expect_ready = 1'b1;
    for (int cycle = 0; cycle < 100 && (par_valid || dsc_valid); cycle++)
      core_wait(1);
    if (par_valid)
      fail($sformatf("the flush did not take the parent beat held since the abort (%h)", par_data));
    if (dsc_valid)
      fail($sformatf("the flush did not take the descriptor held since the abort (%h)", dsc_data));
    core_wait(16);
    if (flushed_parent != (par_valid ? 0 : 1) || flushed_descriptor != (dsc_valid ? 0 : int'(held_descriptor)))
      fail($sformatf("the flush took %0d parent beats and %0d descriptors, the sources held 1 and %0d",
                     flushed_parent, flushed_descriptor, held_descriptor));
    $display("flush at %0.1f ns took %0d parent beats and %0d descriptors", $realtime,
             flushed_parent, flushed_descriptor);
    check_flush_status(1'b1, kept, "with the sources empty during the flush");

    // flush off, with ENABLE 1 or 0
    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
    if (one_write) begin
      load_case("basic");
      ahb_clear();
      add_stage_writes();
      add_stage_reads();
      ahb_add_read(REG_CTRL, 32'h2);
      ahb_go();
      check_flush_status(1'b1, kept, "after the stage writes during the flush");
      parent_stale = par_valid;
      descriptor_stale = dsc_valid;
      descriptor_sent = 0;
      parent_sent = 0;
      flush_expect_ready = 1'b0;
      ahb_write(REG_CTRL, 32'h1);
      ports_may_open = 1'b1;
      group_gate = 1'b1;
      settle_until = fab_cycle + 10;
    end else begin
      flush_expect_ready = 1'b0;
      ahb_write(REG_CTRL, 32'h0);
    end
    parent_closed = 1'b0;
    descriptor_closed = 1'b0;
    flush_closing = 1'b1;

    // sources stay stopped until FLUSHING reads 0
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls = polls + 1;
    end while (status[FLUSHING] && polls < 40);
    flush_open = 1'b0;
    $display("FLUSHING read 0 at %0.1f ns, %0d polls after the write that ends the flush", $realtime, polls);
    if (status[FLUSHING])
      fail($sformatf("STATUS %h: FLUSHING did not clear after CTRL was written with FLUSH 0", status));
    if (!parent_closed || !descriptor_closed)
      fail($sformatf("STATUS %h: FLUSHING reads 0 before the flush closed the ports (par_ready %s, dsc_ready %s)",
                     status, parent_closed ? "closed" : "open", descriptor_closed ? "closed" : "open"));
    if (!one_write && status[5:0] !== kept)
      fail($sformatf("STATUS %h at the end of the flush, expected bits 5:0 to be %b", status, kept));

    // new stage
    if (one_write) begin
      set_deadline(real'(stage_limit_ns()), "stage after the flush");
      arm_stage();
    end else begin
      group_gate = 1'b1;
      start_case("basic");
    end

    // flags of the ended stage clear once the new stage has started
    wait (descriptor_sent >= 1);
    fab_wait(5);
    ahb_read(REG_STATUS, status);
    if ((status[5:1] & kept[5:1] & ~case_status[5:1]) != 0)
      fail($sformatf("STATUS %h after the new stage took its first descriptor, flags %b of the ended stage are still set",
                     status, kept));
    flush_closing = 1'b0;
  endtask

  task automatic test_flush(input string variant);
    logic [31:0] status;
    string first_case;
    bit held_descriptor;
    logic [5:0] kept;
    keep_offers = 1'b1;
    if (!$value$plusargs("abort_case=%s", first_case))
      first_case = variant == "stall" ? "stallheld" : "workload";

    // stage ended with a beat and a descriptor on their ports
    if (variant == "stall") begin
      set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
      start_case(first_case);
      finish_stage();
    end else begin
      set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
      start_case(first_case);
      wait (child_count >= 16);
      child_blocked = 1'b1;
      core_wait(300);
      if (!par_valid || par_ready !== 1'b0 || !dsc_valid || dsc_ready !== 1'b0)
        fail($sformatf("no beat and descriptor refused before the abort: par_valid %b par_ready %b dsc_valid %b dsc_ready %b",
                       par_valid, par_ready, dsc_valid, dsc_ready));
      set_deadline(4000.0, "abort");
      if (variant == "enable") begin
        withdraw_ok = 1'b1;
        ahb_write(REG_CTRL, 32'h0);
        feed_on = 1'b0;
        #5.8;
        ports_may_open = 1'b0;
        child_expect_on = 1'b0;
      end else begin
        @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b0;
        feed_on = 1'b0;
        core_wait(8);
        core_rst_n = 1'b1;
      end
      child_blocked = 1'b0;
      fab_wait(10);
      ahb_check(REG_STATUS, 32'h0);
      withdraw_ok = 1'b0;
    end
    $display("%s abort at %0.1f ns after %0d child beats, holding parent beat %0d (valid %b) and descriptor %0d (valid %b)",
             variant, $realtime, child_count, parent_sent, par_valid, descriptor_sent, dsc_valid);
    held_descriptor = dsc_valid;
    kept = variant == "stall" ? stage_status & 6'b111100 : 6'b0;
    if (variant == "stall" && !kept[STALL_ERROR])
      fail($sformatf("case %s does not end with STALL_ERROR", first_case));
    if (!par_valid || (!dsc_valid && descriptor_sent < case_beams))
      fail("the sources hold no beat or no descriptor after the abort, so the flush is not exercised");
    flushed_parent = 0;
    flushed_descriptor = 0;

    if ($test$plusargs("no_flush")) begin
      $display("restart without the flush");
      set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
      start_case("basic");
    end else begin
      flush_ports(variant != "enable", held_descriptor, kept, 1'b0);
    end

    // FLUSH set while ENABLE is 1 has no effect
    wait (child_count >= 4);
    ahb_write(REG_CTRL, 32'h3);
    ahb_check(REG_CTRL, 32'h3);
    fab_wait(10);
    ahb_read(REG_STATUS, status);
    if (status[FLUSHING])
      fail($sformatf("STATUS %h: FLUSHING with ENABLE 1", status));
    finish_stage();
    ahb_read(REG_STATUS, status);
    if (status[FLUSHING] || !status[DONE])
      fail($sformatf("STATUS %h after the stage with FLUSH and ENABLE 1, expected DONE without FLUSHING", status));
    ahb_write(REG_CTRL, 32'h0);
    group_gate = 1'b0;
    keep_offers = 1'b0;
  endtask

  // Reads STATUS over the time a CTRL write takes to reach the core and
  // come back, with no flush written.
  task automatic check_no_flushing(input string when);
    logic [31:0] status;
    for (int read = 0; read < 12; read++) begin
      ahb_read(REG_STATUS, status);
      if (status[FLUSHING]) begin
        fail($sformatf("STATUS %h %s: FLUSHING with no flush written", status, when));
        break;
      end
    end
  endtask

  // Writes CTRL with ENABLE 1 to start the loaded stage. Its ports may open
  // from the second edge at which the sequencer sees ENABLE, because a ready
  // is registered from it. A port open before then was opened by something
  // else. Seen from the pins alone, ENABLE is taken to reach the sequencer
  // at the first core_clk edge after the write returns, which is early by
  // up to a cycle and never late.
  task automatic enable_seen(input logic [31:0] ctrl, input string when);
    ahb_write(REG_CTRL, ctrl);
    settle_until = fab_cycle + 10;
    fork
      begin
        if (enable_watched)
          wait (enable_resolved === 1'b1);
        else
          core_wait(1);
        @(posedge core_clk);
        #0.1;
        ports_may_open = 1'b1;
      end
    join_none
    check_no_flushing(when);
  endtask

  // Offers the first transfers of the loaded case while no stage runs and
  // checks that none is taken.
  task automatic offer_next(input string name);
    load_case(name);
    set_deadline(4000.0, {"offering case ", name});
    arm_stage();
    core_wait(40);
    if (!par_valid || !dsc_valid)
      fail($sformatf("case %s: the sources offer no beat or no descriptor, so the test is not exercised", name));
    if (descriptor_sent != 0 || parent_sent != 0)
      fail($sformatf("case %s: %0d descriptors and %0d parent beats taken before the stage was enabled",
                     name, descriptor_sent, parent_sent));
  endtask

  // CTRL 0 -> 3 and 3 -> 0 after stages that ended with DONE, with the next
  // stage's first descriptor and beat already on their ports.
  task automatic skew_after_done();
    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
    start_case("short");
    finish_stage();

    // 0 -> 3
    offer_next("basic");
    ahb_write(REG_CTRL, 32'h0);
    check_no_flushing("after CTRL 1 -> 0");
    ahb_clear();
    add_stage_writes();
    add_stage_reads();
    ahb_go();
    group_gate = 1'b1;
    set_deadline(real'(stage_limit_ns()), "stage started with CTRL 3");
    enable_seen(32'h3, "after CTRL 0 -> 3");
    finish_stage();
    check_no_flushing("at the end of the stage started with CTRL 3");

    // 3 -> 0, then a normal start
    offer_next("short");
    ahb_write(REG_CTRL, 32'h0);
    check_no_flushing("after CTRL 3 -> 0");
    ahb_clear();
    add_stage_writes();
    add_stage_reads();
    ahb_go();
    core_wait(40);
    set_deadline(real'(stage_limit_ns()), "stage started after CTRL 3 -> 0");
    enable_seen(32'h1, "after CTRL 0 -> 1");
    finish_stage();
    group_gate = 1'b0;
  endtask

  // CTRL 1 -> 2 aborts a running stage and flushes in one write, and 2 -> 1
  // ends the flush and starts the next stage in one write.
  task automatic skew_flush_ends();
    bit held_descriptor;
    string first_case;
    if (!$value$plusargs("abort_case=%s", first_case))
      first_case = "partial3";
    keep_offers = 1'b1;
    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
    child_blocked = 1'b1;
    start_case(first_case);
    wait (descriptor_sent >= 1);
    core_wait(300);
    if (!par_valid || par_ready !== 1'b0 || !dsc_valid || dsc_ready !== 1'b0)
      fail($sformatf("no beat and descriptor refused before the abort: par_valid %b par_ready %b dsc_valid %b dsc_ready %b",
                     par_valid, par_ready, dsc_valid, dsc_ready));
    held_descriptor = dsc_valid;
    flushed_parent = 0;
    flushed_descriptor = 0;

    // 1 -> 2, with the sources stopped
    set_deadline(4000.0, "abort and flush");
    feed_on = 1'b0;
    withdraw_ok = 1'b1;
    flush_open = 1'b1;
    ahb_write(REG_CTRL, 32'h2);
    #5.8;
    ports_may_open = 1'b0;
    child_expect_on = 1'b0;
    child_blocked = 1'b0;
    $display("abort and flush at %0.1f ns after %0d child beats, holding parent beat %0d and descriptor %0d (valid %b)",
             $realtime, child_count, parent_sent, descriptor_sent, held_descriptor);

    // 2 -> 1 inside the flush, then the new stage
    flush_ports(1'b1, held_descriptor, 6'b0, 1'b1);
    withdraw_ok = 1'b0;
    check_no_flushing("after the flush ended with CTRL 2 -> 1");
    finish_stage();
    group_gate = 1'b0;
    keep_offers = 1'b0;
  endtask

  task automatic test_sync_skew();
    sync_skew_on = 1'b1;
    skew_after_done();
    skew_flush_ends();
    sync_skew_on = 1'b0;
    ahb_write(REG_CTRL, 32'h0);
  endtask

  task automatic test_registers();
    logic [11:0] stage_registers [0:5];
    logic [31:0] pattern;
    stage_registers = '{REG_R0, REG_N, REG_P, REG_D_A, REG_D_B, REG_SCALE};
    set_deadline(20000.0, "register test");

    // reset values
    ahb_clear();
    for (int a = 0; a < 9; a++)
      ahb_add_read(12'(4 * a), 32'h0);
    ahb_add_read(REG_INFO, 32'(lanes));
    ahb_go();

    // each stage register, read in the data phase of its write
    ahb_clear();
    for (int r = 0; r < 6; r++) begin
      for (int k = 0; k < 4; k++) begin
        case (k)
          0: pattern = 32'hFFFF_FFFF;
          1: pattern = 32'h5555_5555;
          2: pattern = 32'hAAAA_AAAA;
          default: pattern = next_random(random_bus);
        endcase
        ahb_add_write(stage_registers[r], pattern);
        ahb_add_read(stage_registers[r], pattern & register_mask(stage_registers[r]));
      end
    end
    ahb_go();

    // a burst is a sequence of single transfers
    ahb_clear();
    ahb_add(1'b1, NONSEQ, 1'b1, REG_R0, WORD, 32'h11, RESP_OKAY);
    ahb_add(1'b1, SEQ, 1'b1, REG_N, WORD, 32'h22, RESP_OKAY);
    ahb_add(1'b1, SEQ, 1'b1, REG_P, WORD, 32'h33, RESP_OKAY);
    ahb_add(1'b1, SEQ, 1'b1, REG_D_A, WORD, 32'h44, RESP_OKAY);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_R0, WORD, 0, RESP_OKAY);
    ahb_expect_data(32'h11);
    ahb_add(1'b1, SEQ, 1'b0, REG_N, WORD, 0, RESP_OKAY);
    ahb_expect_data(32'h22);
    ahb_add(1'b1, SEQ, 1'b0, REG_P, WORD, 0, RESP_OKAY);
    ahb_expect_data(32'h33);
    ahb_add(1'b1, SEQ, 1'b0, REG_D_A, WORD, 0, RESP_OKAY);
    ahb_expect_data(32'h44);
    ahb_go();

    // read-only registers ignore writes
    ahb_clear();
    ahb_add_write(REG_STATUS, 32'hFFFF_FEFF);
    ahb_add_write(REG_BEAMS_DONE, 32'hFFFF_FFFF);
    ahb_add_write(REG_INFO, 32'hFFFF_FFFF);
    ahb_add_read(REG_STATUS, 32'h0);
    ahb_add_read(REG_BEAMS_DONE, 32'h0);
    ahb_add_read(REG_INFO, 32'(lanes));
    ahb_go();

    // IDLE, BUSY and unselected transfers have no effect
    ahb_clear();
    ahb_add(1'b1, IDLE, 1'b1, REG_R0, WORD, 32'h3F_FFFF, RESP_OKAY);
    ahb_add(1'b1, BUSY_TRANS, 1'b1, REG_N, WORD, 32'h3FFF, RESP_OKAY);
    ahb_add(1'b0, NONSEQ, 1'b1, REG_P, WORD, 32'h3FFF, RESP_ANY);
    ahb_add(1'b1, IDLE, 1'b1, REG_CTRL, WORD, 32'h1, RESP_OKAY);
    ahb_add(1'b1, BUSY_TRANS, 1'b0, 12'h0FF, 3'b000, 32'h0, RESP_OKAY);
    ahb_add_read(REG_R0, 32'h11);
    ahb_add_read(REG_N, 32'h22);
    ahb_add_read(REG_P, 32'h33);
    ahb_add_read(REG_CTRL, 32'h0);
    ahb_go();

    // ERROR responses, each followed at once by the next access
    ahb_clear();
    ahb_add_bad(1'b1, REG_R0, 3'b000);
    ahb_add_read(REG_R0, 32'h11);
    ahb_add_bad(1'b1, REG_R0, 3'b001);
    ahb_add_bad(1'b1, REG_N, 3'b011);
    ahb_add_bad(1'b0, REG_N, 3'b100);
    ahb_add_bad(1'b1, REG_R0 | 12'h1, WORD);
    ahb_add_bad(1'b1, REG_R0 | 12'h2, WORD);
    ahb_add_bad(1'b0, REG_R0 | 12'h3, WORD);
    ahb_add_bad(1'b1, 12'h028, WORD);
    ahb_add_bad(1'b0, 12'h028, WORD);
    ahb_add_bad(1'b1, 12'h100, WORD);
    ahb_add_bad(1'b1, 12'hFFC, WORD);
    ahb_add_bad(1'b1, REG_CTRL | 12'h2, WORD);
    ahb_add_bad(1'b1, REG_CTRL, 3'b000);
    ahb_add_read(REG_R0, 32'h11);
    ahb_add_read(REG_N, 32'h22);
    ahb_add_read(REG_CTRL, 32'h0);
    ahb_go();

    // ENABLE with zero stage registers is refused, and FLUSH beside it has
    // no effect
    ahb_clear();
    for (int r = 0; r < 6; r++)
      ahb_add_write(stage_registers[r], 32'h0);
    ahb_add_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_add_read(REG_CTRL, register_mask(REG_CTRL));
    ahb_go();
    fab_wait(12);
    ahb_check(REG_STATUS, 32'h1 << CONFIG_ERROR);

    // stage register writes while ENABLE is 1, and WRITE_IGNORED
    for (int r = 0; r < 6; r++) begin
      ahb_clear();
      ahb_add_write(stage_registers[r], 32'h0000_0100);
      ahb_add_read(stage_registers[r], 32'h0);
      ahb_add_read(REG_STATUS, (32'h1 << WRITE_IGNORED) | (32'h1 << CONFIG_ERROR));
      ahb_add_write(REG_STATUS, 32'h0000_0000);
      ahb_add_write(REG_STATUS, 32'hFFFF_FEFF);
      ahb_add_read(REG_STATUS, (32'h1 << WRITE_IGNORED) | (32'h1 << CONFIG_ERROR));
      ahb_add_write(REG_STATUS, 32'h1 << WRITE_IGNORED);
      ahb_add_read(REG_STATUS, 32'h1 << CONFIG_ERROR);
      ahb_go();
    end

    // CTRL is no stage register, and clearing ENABLE opens the stage registers
    ahb_clear();
    ahb_add_write(REG_CTRL, 32'h0);
    ahb_add_read(REG_CTRL, 32'h0);
    ahb_add_read(REG_STATUS, 32'h1 << CONFIG_ERROR);
    ahb_add_write(REG_R0, 32'h2A);
    ahb_add_read(REG_R0, 32'h2A);
    ahb_add_read(REG_STATUS, 32'h1 << CONFIG_ERROR);
    ahb_go();

    if (descriptor_sent != 0 || parent_sent != 0)
      fail("a transfer was taken during the register test");
  endtask

  // state between tests

  // Puts the drivers, monitors and stage state back as they are at time 0,
  // with both resets asserted and the checks off until reset_both has held
  // the resets long enough.
  task automatic clear_bench();
    set_deadline(1000.0, "reset between tests");
    core_checks_on = 1'b0;
    fab_checks_on = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_wait(2);

    par_valid = 1'b0;
    par_data = '0;
    dsc_valid = 1'b0;
    dsc_data = '0;
    chd_ready = 1'b0;

    ports_may_open = 1'b0;
    withdraw_ok = 1'b0;
    feed_on = 1'b0;
    arm_request = 1'b0;
    check_children = 1'b0;
    child_expect_on = 1'b0;
    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);

    parent_sent = 0;
    parent_total = 0;
    parent_limit = 0;
    parent_gap = 0;
    descriptor_sent = 0;
    descriptor_total = 0;
    descriptor_limit = 0;
    last_descriptor_cycle = 0;
    first_ready_cycle = 0;
    refused_run = 0;
    watched_beat = -1;
    watched_refusals = 0;
    hold_group = 1'b0;
    stage_status = '0;
    child_burst = 0;
    child_blocked = 1'b0;
    pause_count = 0;
    hold_pause = 0;

    keep_offers = 1'b0;
    parent_stale = 1'b0;
    descriptor_stale = 1'b0;
    flush_open = 1'b0;
    flush_expect_ready = 1'b0;
    flush_closing = 1'b0;
    parent_closed = 1'b0;
    descriptor_closed = 1'b0;
    group_gate = 1'b0;
    flushed_parent = 0;
    flushed_descriptor = 0;

    first_beam_parent = 0;
    child_count = 0;
    beams_completed = 0;
    first_child_cycle = 0;
    last_child_cycle = 0;
    child_held_valid = 1'b0;

    error_first_previous = 1'b0;
    settle_until = 0;
    stalls_on_bus = 1'b0;
    plan_length = 0;
    sync_skew_on = 1'b0;
  endtask

  task automatic run_test(input string name);
    logic [31:0] info;
    int errors_before;
    test_name = name;
    errors_before = error_count;
    seed_streams(seed);
    $display("test=%s seed=%0d", test_name, seed);

    reset_both();
    ahb_read(REG_INFO, info);
    lanes = int'(info[3:0]);
    if (info[31:4] != 0 || lanes < 3 || lanes > 5)
      fail($sformatf("INFO reads %h, expected LANES from 3 to 5", info));

    plan_test(test_name);
    if (plan_length > 0) begin
      for (int i = 0; i < plan_length; i++) begin
        set_traffic(plan_parent[i], plan_descriptor[i], plan_child[i], plan_percent[i], plan_vary[i]);
        hold_group = plan_kind[i] == STAGE_HELD;
        hold_pause = plan_pause[i];
        start_case(plan_case[i]);
        hold_group = 1'b0;
        hold_pause = 0;
        case (plan_kind[i])
          STAGE_ABORT:
            abort_stage();
          STAGE_RESTART: begin
            restart_stage(plan_value[i]);
            finish_stage();
          end
          STAGE_HELD: begin
            refuse_group(plan_value[i]);
            finish_stage();
          end
          default:
            finish_stage();
        endcase
      end
      if (test_name == "workload")
        print_figures();
      if (test_name == "ring_edge")
        $display("ring edge: %0d parent beats were taken when descriptor 0 finished, beat %0d is lane 0's next beat 32 of A",
                 first_beam_parent, lanes * int'(case_p) / 4 + 2 * lanes * 32);
    end else if (test_name == "registers") begin
      test_registers();
    end else if (test_name == "flush_enable" || test_name == "flush_stall" || test_name == "flush_reset") begin
      test_flush(test_name.substr(6, test_name.len() - 1));
    end else if (test_name == "sync_skew") begin
      test_sync_skew();
    end else if (test_name == "fab_reset_edge") begin
      test_fab_reset_edge();
      finish_stage();
    end else if (test_name == "core_reset" || test_name == "fab_reset") begin
      if (test_name == "core_reset")
        test_core_reset();
      else
        test_fab_reset();
      finish_stage();
    end else begin
      fail({"unknown test ", test_name});
    end

    core_wait(20);
    $display("test=%s ended at %0.1f ns with %0d errors", test_name, $realtime, error_count - errors_before);
  endtask

  // main

  string test_list;
  string tests [$];

  initial begin
    int start;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // +test= takes one name or several, separated by commas
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end

    foreach (tests[i]) begin
      if (i > 0)
        clear_bench();
      run_test(tests[i]);
    end
    test_name = test_list;
    finish_run();
  end

endmodule
