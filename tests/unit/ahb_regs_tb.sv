`timescale 1ns/1ps

module ahb_regs_tb;

  localparam int LANES = 4;

  localparam real FAB_PERIOD = 2.5;
  localparam real CORE_PERIOD = 1.0;
  localparam real SKEW = 0.2;
  localparam real SYNC_WINDOW = 4 * FAB_PERIOD;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  localparam bit [2:0] BYTE = 3'b000;
  localparam bit [2:0] HALFWORD = 3'b001;
  localparam bit [2:0] WORD = 3'b010;
  localparam bit [2:0] DOUBLEWORD = 3'b011;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_R0 = 12'h008;
  localparam bit [11:0] ADDR_N = 12'h00C;
  localparam bit [11:0] ADDR_P = 12'h010;
  localparam bit [11:0] ADDR_D_A = 12'h014;
  localparam bit [11:0] ADDR_D_B = 12'h018;
  localparam bit [11:0] ADDR_SCALE = 12'h01C;
  localparam bit [11:0] ADDR_BEAMS_DONE = 12'h020;
  localparam bit [11:0] ADDR_INFO = 12'h024;

  localparam bit [31:0] WRITE_IGNORED = 32'h0000_0100;

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        rst_n;
    int        stall;
    bit        expect_error;
    bit        check_data;
    bit [31:0] rdata;
  } request_t;

  typedef struct {
    bit          error;
    int          wait_cycles;
    logic [31:0] rdata;
    real         taken_time;
  } response_t;

  logic        fab_clk;
  logic        core_clk;
  logic        fab_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        other_ready = 1'b1;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        enable;
  logic        flush_request;
  logic [21:0] r0;
  logic [13:0] n;
  logic [13:0] p;
  logic [22:0] d_a;
  logic [22:0] d_b;
  logic [23:0] scale;
  logic [6:0]  core_status = '0;
  logic [15:0] core_beams_done_gray = '0;

  int passed = 0;
  int failed = 0;

  request_t  request_queue[$];
  response_t response_queue[$];

  real         status_times[$];
  logic [6:0]  status_values[$];
  real         beams_times[$];
  logic [15:0] beams_values[$];

  initial begin
    fab_clk = 1'b0;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  initial begin
    core_clk = 1'b0;
    #0.37;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  assign ahb_hready = ahb_hreadyout & other_ready;

  ahb_regs #(.LANES(LANES)) dut (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fab_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .enable               (enable),
    .flush_request        (flush_request),
    .r0                   (r0),
    .n                    (n),
    .p                    (p),
    .d_a                  (d_a),
    .d_b                  (d_b),
    .scale                (scale),
    .core_status          (core_status),
    .core_beams_done_gray (core_beams_done_gray)
  );

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endfunction

  // request builders
  function automatic request_t transfer(bit write, bit [11:0] addr, bit [31:0] wdata);
    request_t request;
    request.select = 1'b1;
    request.trans = NONSEQ;
    request.write = write;
    request.addr = addr;
    request.size = WORD;
    request.wdata = wdata;
    request.rst_n = 1'b1;
    request.stall = 0;
    request.expect_error = 1'b0;
    request.check_data = 1'b0;
    request.rdata = '0;
    return request;
  endfunction

  function automatic void write_register(bit [11:0] addr, bit [31:0] wdata);
    request_queue.push_back(transfer(1'b1, addr, wdata));
  endfunction

  function automatic void read_register(bit [11:0] addr, bit [31:0] expected);
    request_t request = transfer(1'b0, addr, '0);
    request.check_data = 1'b1;
    request.rdata = expected;
    request_queue.push_back(request);
  endfunction

  function automatic void sample_register(bit [11:0] addr);
    request_queue.push_back(transfer(1'b0, addr, '0));
  endfunction

  function automatic void refused(bit write, bit [11:0] addr, bit [2:0] size);
    request_t request = transfer(write, addr, 32'hFFFF_FFFF);
    request.size = size;
    request.expect_error = 1'b1;
    request_queue.push_back(request);
  endfunction

  function automatic void idle_transfer(bit [1:0] trans, bit write, bit [11:0] addr, bit rst_n);
    request_t request = transfer(write, addr, 32'hFFFF_FFFF);
    request.trans = trans;
    request.rst_n = rst_n;
    request_queue.push_back(request);
  endfunction

  function automatic void in_reset(request_t request);
    request.rst_n = 1'b0;
    request_queue.push_back(request);
  endfunction

  // writes that must leave CTRL alone
  function automatic void writes_past_ctrl(bit [31:0] wdata);
    request_t request;
    request = transfer(1'b1, ADDR_CTRL, wdata);
    request.select = 1'b0;
    request_queue.push_back(request);
    request = transfer(1'b1, ADDR_CTRL, wdata);
    request.trans = IDLE;
    request_queue.push_back(request);
    request = transfer(1'b1, ADDR_CTRL, wdata);
    request.trans = BUSY;
    request_queue.push_back(request);
    request = transfer(1'b1, ADDR_CTRL, wdata);
    request.size = BYTE;
    request.expect_error = 1'b1;
    request_queue.push_back(request);
    request = transfer(1'b1, ADDR_CTRL + 2, wdata);
    request.expect_error = 1'b1;
    request_queue.push_back(request);
    write_register(ADDR_STATUS, wdata);
    write_register(ADDR_BEAMS_DONE, wdata);
    write_register(ADDR_INFO, wdata);
  endfunction

  // bus master: starts and ends just after a fab_clk edge
  task automatic run_bus();
    int next = 0;
    int data_index = -1;
    int stall_left;
    bit ready_now;
    bit hready_now;
    bit resp_now;
    logic [31:0] rdata_now;

    response_queue.delete();
    foreach (request_queue[index]) begin
      response_queue.push_back('{error: 1'b0, wait_cycles: 0, rdata: '0, taken_time: 0.0});
    end
    stall_left = 0;

    while (next < request_queue.size() || data_index >= 0) begin
      if (next < request_queue.size()) begin
        ahb_hsel = request_queue[next].select;
        ahb_htrans = request_queue[next].trans;
        ahb_hwrite = request_queue[next].write;
        ahb_haddr = request_queue[next].addr;
        ahb_hsize = request_queue[next].size;
        fab_rst_n = request_queue[next].rst_n;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        fab_rst_n = 1'b1;
      end
      if (data_index >= 0 && request_queue[data_index].write) begin
        ahb_hwdata = request_queue[data_index].wdata;
      end else begin
        ahb_hwdata = $urandom();
      end
      other_ready = !(data_index >= 0 && !request_queue[data_index].select && stall_left > 0);

      #(FAB_PERIOD - 2 * SKEW);
      ready_now = (ahb_hreadyout === 1'b1);
      hready_now = (ahb_hready === 1'b1);
      resp_now = (ahb_hresp === 1'b1);
      rdata_now = ahb_hrdata;
      check(ahb_hreadyout !== 1'bx && ahb_hresp !== 1'bx, $sformatf("hreadyout or hresp unknown at %0t", $realtime));

      if (data_index >= 0) begin
        if (!hready_now && !request_queue[data_index].select) begin
          check(ready_now && !resp_now, $sformatf("response while another slave waits at %0t", $realtime));
          stall_left--;
        end else if (!hready_now) begin
          response_queue[data_index].wait_cycles++;
          check(resp_now, $sformatf("wait state without ERROR at %0t", $realtime));
        end else begin
          response_queue[data_index].error = resp_now;
          response_queue[data_index].rdata = rdata_now;
          check(resp_now == request_queue[data_index].expect_error,
                $sformatf("response to %s 0x%03h: %s, expected %s", request_queue[data_index].write ? "write" : "read",
                          request_queue[data_index].addr, resp_now ? "ERROR" : "OKAY",
                          request_queue[data_index].expect_error ? "ERROR" : "OKAY"));
          check(response_queue[data_index].wait_cycles == (resp_now ? 1 : 0),
                $sformatf("0x%03h took %0d wait cycles", request_queue[data_index].addr,
                          response_queue[data_index].wait_cycles));
          if (request_queue[data_index].check_data) begin
            check(rdata_now === request_queue[data_index].rdata,
                  $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", request_queue[data_index].addr, rdata_now,
                            request_queue[data_index].rdata));
          end
          data_index = -1;
        end
      end else begin
        check(ready_now && !resp_now, $sformatf("response without a transfer at %0t", $realtime));
      end

      if (hready_now && next < request_queue.size()) begin
        response_queue[next].taken_time = $realtime + SKEW;
        data_index = next;
        stall_left = request_queue[next].stall;
        next++;
      end

      @(posedge fab_clk);
      #SKEW;
    end

    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    other_ready = 1'b1;
    request_queue.delete();
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles) @(posedge fab_clk);
    #SKEW;
  endtask

  // core side
  function automatic bit [15:0] to_gray(bit [15:0] value);
    return value ^ (value >> 1);
  endfunction

  task automatic core_set_status(logic [6:0] value);
    @(posedge core_clk);
    #0.05;
    core_status = value;
    status_times.push_back($realtime);
    status_values.push_back(value);
  endtask

  task automatic core_set_beams(logic [15:0] count);
    @(posedge core_clk);
    #0.05;
    core_beams_done_gray = to_gray(count);
    beams_times.push_back($realtime);
    beams_values.push_back(count);
  endtask

  // A synchronized value may be any that the core side held during the
  // last four fab_clk cycles before the address phase was taken.
  function automatic logic [6:0] status_bits_seen(logic [6:0] value, real taken_time);
    logic [6:0] seen = '0;
    for (int index = 0; index < status_times.size(); index++) begin
      if (status_times[index] <= taken_time
          && (index + 1 == status_times.size() || status_times[index + 1] >= taken_time - SYNC_WINDOW)) begin
        seen = seen | ~(status_values[index] ^ value);
      end
    end
    return seen;
  endfunction

  function automatic bit beams_seen(logic [15:0] value, real taken_time);
    for (int index = 0; index < beams_times.size(); index++) begin
      if (beams_times[index] <= taken_time
          && (index + 1 == beams_times.size() || beams_times[index + 1] >= taken_time - SYNC_WINDOW)
          && beams_values[index] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_stage_ports(bit [21:0] r0_value, bit [13:0] n_value, bit [13:0] p_value,
                                   bit [22:0] d_a_value, bit [22:0] d_b_value, bit [23:0] scale_value);
    check(r0 === r0_value, $sformatf("r0 port 0x%06h, expected 0x%06h", r0, r0_value));
    check(n === n_value, $sformatf("n port 0x%04h, expected 0x%04h", n, n_value));
    check(p === p_value, $sformatf("p port 0x%04h, expected 0x%04h", p, p_value));
    check(d_a === d_a_value, $sformatf("d_a port 0x%06h, expected 0x%06h", d_a, d_a_value));
    check(d_b === d_b_value, $sformatf("d_b port 0x%06h, expected 0x%06h", d_b, d_b_value));
    check(scale === scale_value, $sformatf("scale port 0x%06h, expected 0x%06h", scale, scale_value));
  endtask

  task automatic check_ctrl_ports(bit [1:0] previous, bit [1:0] value);
    check(enable === value[0], $sformatf("enable %b after CTRL %b then %b", enable, previous, value));
    check(flush_request === (value == 2'b10),
          $sformatf("flush_request %b after CTRL %b then %b", flush_request, previous, value));
  endtask

  task automatic run_tests();
    request_t request;

    status_times.push_back(0.0);
    status_values.push_back('0);
    beams_times.push_back(0.0);
    beams_values.push_back('0);

    // power-up reset from unknown state
    fab_rst_n = 1'b0;
    repeat (4) @(posedge fab_clk);
    #SKEW;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_hrdata === '0, "bus outputs during reset");
    check(enable === 1'b0, "enable during reset");
    check(flush_request === 1'b0, "flush_request during reset");
    check_stage_ports('0, '0, '0, '0, '0, '0);
    fab_rst_n = 1'b1;
    @(posedge fab_clk);
    #SKEW;

    // first address phase after reset, then reset values
    read_register(ADDR_INFO, LANES);
    read_register(ADDR_CTRL, 0);
    read_register(ADDR_STATUS, 0);
    read_register(ADDR_R0, 0);
    read_register(ADDR_N, 0);
    read_register(ADDR_P, 0);
    read_register(ADDR_D_A, 0);
    read_register(ADDR_D_B, 0);
    read_register(ADDR_SCALE, 0);
    read_register(ADDR_BEAMS_DONE, 0);
    run_bus();

    // every register, all ones then a pattern
    write_register(ADDR_R0, 32'hFFFF_FFFF);
    write_register(ADDR_N, 32'hFFFF_FFFF);
    write_register(ADDR_P, 32'hFFFF_FFFF);
    write_register(ADDR_D_A, 32'hFFFF_FFFF);
    write_register(ADDR_D_B, 32'hFFFF_FFFF);
    write_register(ADDR_SCALE, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FEFF);
    write_register(ADDR_BEAMS_DONE, 32'hFFFF_FFFF);
    write_register(ADDR_INFO, 32'hFFFF_FFFF);
    read_register(ADDR_R0, 32'h003F_FFFF);
    read_register(ADDR_N, 32'h0000_3FFF);
    read_register(ADDR_P, 32'h0000_3FFF);
    read_register(ADDR_D_A, 32'h007F_FFFF);
    read_register(ADDR_D_B, 32'h007F_FFFF);
    read_register(ADDR_SCALE, 32'h00FF_FFFF);
    read_register(ADDR_STATUS, 0);
    read_register(ADDR_BEAMS_DONE, 0);
    read_register(ADDR_INFO, LANES);
    run_bus();
    check_stage_ports('1, '1, '1, '1, '1, '1);

    write_register(ADDR_R0, 32'h5A12_3456);
    read_register(ADDR_R0, 32'h0012_3456);
    write_register(ADDR_N, 32'h0000_2A5A);
    read_register(ADDR_N, 32'h0000_2A5A);
    write_register(ADDR_P, 32'h0000_15A5);
    read_register(ADDR_P, 32'h0000_15A5);
    write_register(ADDR_D_A, 32'h0040_0001);
    read_register(ADDR_D_A, 32'h0040_0001);
    write_register(ADDR_D_B, 32'h003F_FFFE);
    read_register(ADDR_D_B, 32'h003F_FFFE);
    write_register(ADDR_SCALE, 32'h0012_3457);
    read_register(ADDR_SCALE, 32'h0012_3457);
    run_bus();
    check_stage_ports(22'h12_3456, 14'h2A5A, 14'h15A5, 23'h40_0001, 23'h3F_FFFE, 24'h12_3457);

    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    read_register(ADDR_CTRL, 3);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    read_register(ADDR_CTRL, 2);
    run_bus();
    check_ctrl_ports(2'b11, 2'b10);

    // flush request, every CTRL value written over every other
    for (int previous = 0; previous < 4; previous++) begin
      for (int value = 0; value < 4; value++) begin
        write_register(ADDR_CTRL, {30'($urandom()), 2'(previous)});
        read_register(ADDR_CTRL, 32'(previous));
        run_bus();
        write_register(ADDR_CTRL, {30'($urandom()), 2'(value)});
        read_register(ADDR_CTRL, 32'(value));
        run_bus();
        check_ctrl_ports(2'(previous), 2'(value));
      end
    end

    // flush request held through writes that miss CTRL
    write_register(ADDR_CTRL, 2);
    writes_past_ctrl(32'hFFFF_FEFC);
    read_register(ADDR_CTRL, 2);
    run_bus();
    check_ctrl_ports(2'b10, 2'b10);
    write_register(ADDR_CTRL, 0);
    writes_past_ctrl(32'h0000_0002);
    read_register(ADDR_CTRL, 0);
    run_bus();
    check_ctrl_ports(2'b00, 2'b00);

    write_register(ADDR_CTRL, 32'h0000_0001);
    run_bus();
    check(enable === 1'b1, "enable port after CTRL write");

    // stage writes while enabled
    write_register(ADDR_R0, 32'h0000_0001);
    read_register(ADDR_STATUS, WRITE_IGNORED);
    write_register(ADDR_STATUS, 32'hFFFF_FEFF);
    read_register(ADDR_STATUS, WRITE_IGNORED);
    write_register(ADDR_STATUS, WRITE_IGNORED);
    read_register(ADDR_STATUS, 0);
    write_register(ADDR_N, 32'h0000_0001);
    write_register(ADDR_P, 32'h0000_0001);
    write_register(ADDR_D_A, 32'h0000_0001);
    write_register(ADDR_D_B, 32'h0000_0001);
    write_register(ADDR_SCALE, 32'h0000_0001);
    read_register(ADDR_R0, 32'h0012_3456);
    read_register(ADDR_N, 32'h0000_2A5A);
    read_register(ADDR_P, 32'h0000_15A5);
    read_register(ADDR_D_A, 32'h0040_0001);
    read_register(ADDR_D_B, 32'h003F_FFFE);
    read_register(ADDR_SCALE, 32'h0012_3457);
    read_register(ADDR_STATUS, WRITE_IGNORED);
    write_register(ADDR_CTRL, 32'h0000_0000);
    write_register(ADDR_R0, 32'h0000_0777);
    read_register(ADDR_R0, 32'h0000_0777);
    read_register(ADDR_STATUS, WRITE_IGNORED);
    write_register(ADDR_STATUS, WRITE_IGNORED);
    read_register(ADDR_STATUS, 0);
    run_bus();
    check_stage_ports(22'h777, 14'h2A5A, 14'h15A5, 23'h40_0001, 23'h3F_FFFE, 24'h12_3457);

    // each write is ignored on its own
    write_register(ADDR_CTRL, 1);
    write_register(ADDR_SCALE, 32'h0000_0002);
    read_register(ADDR_STATUS, WRITE_IGNORED);
    write_register(ADDR_STATUS, WRITE_IGNORED);
    write_register(ADDR_D_A, 32'h0000_0002);
    read_register(ADDR_STATUS, WRITE_IGNORED);
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_STATUS, WRITE_IGNORED);
    read_register(ADDR_STATUS, 0);
    read_register(ADDR_SCALE, 32'h0012_3457);
    read_register(ADDR_D_A, 32'h0040_0001);
    run_bus();

    // ERROR responses, with no effect
    refused(1'b1, ADDR_R0, BYTE);
    refused(1'b1, ADDR_R0, HALFWORD);
    refused(1'b1, ADDR_R0, DOUBLEWORD);
    refused(1'b0, ADDR_R0, 3'b111);
    refused(1'b1, ADDR_R0 + 1, WORD);
    refused(1'b1, ADDR_R0 + 2, WORD);
    refused(1'b0, ADDR_R0 + 3, WORD);
    refused(1'b1, ADDR_CTRL + 2, WORD);
    refused(1'b1, 12'h028, WORD);
    refused(1'b0, 12'h03C, WORD);
    refused(1'b1, 12'h040, WORD);
    refused(1'b0, 12'h424, WORD);
    refused(1'b1, 12'h800, WORD);
    refused(1'b0, 12'hFFC, WORD);
    read_register(ADDR_R0, 32'h0000_0777);
    refused(1'b1, ADDR_CTRL, BYTE);
    read_register(ADDR_CTRL, 0);
    read_register(ADDR_STATUS, 0);
    run_bus();

    // IDLE, BUSY, unselected and stalled transfers
    idle_transfer(IDLE, 1'b1, ADDR_R0, 1'b1);
    idle_transfer(BUSY, 1'b1, ADDR_R0, 1'b1);
    idle_transfer(IDLE, 1'b1, 12'h028, 1'b1);
    idle_transfer(BUSY, 1'b0, 12'h028, 1'b1);
    request = transfer(1'b1, ADDR_R0, 32'h0000_0123);
    request.select = 1'b0;
    request_queue.push_back(request);
    request = transfer(1'b1, ADDR_CTRL, 32'h0000_0001);
    request.select = 1'b0;
    request.size = BYTE;
    request.stall = 3;
    request_queue.push_back(request);
    request = transfer(1'b0, 12'h030, 0);
    request.expect_error = 1'b1;
    request_queue.push_back(request);
    request = transfer(1'b1, ADDR_N, 32'h0000_0042);
    request.trans = SEQ;
    request_queue.push_back(request);
    read_register(ADDR_R0, 32'h0000_0777);
    read_register(ADDR_N, 32'h0000_0042);
    read_register(ADDR_CTRL, 0);
    read_register(ADDR_STATUS, 0);
    run_bus();

    // reset in mid-traffic
    write_register(ADDR_CTRL, 1);
    write_register(ADDR_R0, 32'h0000_0001);
    write_register(ADDR_P, 32'h0000_0099);
    request = transfer(1'b0, ADDR_INFO, 0);
    request.check_data = 1'b1;
    in_reset(request);
    in_reset(transfer(1'b1, ADDR_N, 32'h0000_0055));
    request = transfer(1'b0, ADDR_R0, 0);
    request.check_data = 1'b1;
    in_reset(request);
    request = transfer(1'b0, ADDR_INFO, 0);
    request.check_data = 1'b1;
    in_reset(request);
    in_reset(transfer(1'b1, ADDR_CTRL, 1));
    read_register(ADDR_INFO, LANES);
    write_register(ADDR_CTRL, 1);
    read_register(ADDR_CTRL, 1);
    read_register(ADDR_STATUS, 0);
    read_register(ADDR_R0, 0);
    read_register(ADDR_N, 0);
    read_register(ADDR_P, 0);
    read_register(ADDR_INFO, LANES);
    run_bus();
    check(enable === 1'b1, "enable port after the first write out of reset");
    check_stage_ports('0, '0, '0, '0, '0, '0);

    // reset during the first cycle of an ERROR
    write_register(ADDR_CTRL, 0);
    run_bus();
    request = transfer(1'b0, 12'h100, 0);
    request.expect_error = 1'b1;
    request_queue.push_back(request);
    request = transfer(1'b0, ADDR_INFO, 0);
    request.check_data = 1'b1;
    in_reset(request);
    idle_transfer(IDLE, 1'b0, ADDR_CTRL, 1'b0);
    idle_transfer(IDLE, 1'b0, ADDR_CTRL, 1'b0);
    request = transfer(1'b1, ADDR_P, 32'h0000_0033);
    request.rst_n = 1'b1;
    request_queue.push_back(request);
    read_register(ADDR_INFO, LANES);
    read_register(ADDR_P, 32'h0000_0033);
    run_bus();

    // status crossing under changing core bits
    fork
      begin
        for (int step = 0; step < 40; step++) begin
          core_set_status(7'($urandom()));
          repeat ($urandom_range(6, 2)) @(posedge core_clk);
        end
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          core_set_status(7'(1 << bit_index));
          repeat (12) @(posedge core_clk);
        end
      end
      begin
        for (int step = 0; step < 100; step++) begin
          sample_register(ADDR_STATUS);
        end
        run_bus();
      end
    join
    foreach (response_queue[index]) begin
      check(status_bits_seen(response_queue[index].rdata[6:0], response_queue[index].taken_time) === 7'h7F,
            $sformatf("STATUS read 0x%02h at %0t, not held by the core within four cycles",
                      response_queue[index].rdata[6:0], response_queue[index].taken_time));
      check(response_queue[index].rdata[31:7] === '0, "STATUS upper bits");
    end
    core_set_status(7'h7F);
    idle_cycles(4);
    read_register(ADDR_STATUS, 32'h0000_007F);
    write_register(ADDR_R0, 0);
    write_register(ADDR_CTRL, 1);
    write_register(ADDR_R0, 0);
    read_register(ADDR_STATUS, 32'h0000_017F);
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_STATUS, WRITE_IGNORED);
    read_register(ADDR_STATUS, 32'h0000_007F);
    run_bus();
    core_set_status(7'h3F);
    idle_cycles(4);
    read_register(ADDR_STATUS, 32'h0000_003F);
    run_bus();
    core_set_status(7'h40);
    idle_cycles(4);
    read_register(ADDR_STATUS, 32'h0000_0040);
    run_bus();

    // fab reset with a flush requested and FLUSHING set
    write_register(ADDR_CTRL, 2);
    run_bus();
    check_ctrl_ports(2'b00, 2'b10);
    request = transfer(1'b0, 12'h100, 0);
    request.check_data = 1'b1;
    in_reset(request);
    in_reset(transfer(1'b1, ADDR_CTRL, 2));
    idle_transfer(IDLE, 1'b0, ADDR_CTRL, 1'b0);
    idle_transfer(IDLE, 1'b0, ADDR_CTRL, 1'b0);
    read_register(ADDR_STATUS, 32'h0000_0040);
    read_register(ADDR_CTRL, 0);
    run_bus();
    check(enable === 1'b0 && flush_request === 1'b0, "enable or flush_request after a fab reset");
    core_set_status(7'h00);
    idle_cycles(4);
    read_register(ADDR_STATUS, 0);
    run_bus();

    // beam count crossing, settled values
    run_beams_settled(16'hFFFF);
    run_beams_settled(16'h8000);
    run_beams_settled(16'h5555);
    run_beams_settled(16'hAAAA);
    run_beams_settled(16'h0001);
    run_beams_settled(16'h1234);
    run_beams_settled(16'hFEDC);
    run_beams_settled(16'h7FE0);

    // beam count crossing while counting through 0x8000
    fork
      begin
        for (int count = 32'h7FE1; count <= 32'h8020; count++) begin
          core_set_beams(16'(count));
          repeat ($urandom_range(5, 2)) @(posedge core_clk);
        end
      end
      begin
        for (int step = 0; step < 100; step++) begin
          sample_register(ADDR_BEAMS_DONE);
        end
        run_bus();
      end
    join
    foreach (response_queue[index]) begin
      check(beams_seen(response_queue[index].rdata[15:0], response_queue[index].taken_time),
            $sformatf("BEAMS_DONE read 0x%04h at %0t, not held by the core within four cycles",
                      response_queue[index].rdata[15:0], response_queue[index].taken_time));
      check(response_queue[index].rdata[31:16] === '0, "BEAMS_DONE upper bits");
      if (index > 0) begin
        check(response_queue[index].rdata >= response_queue[index - 1].rdata, "BEAMS_DONE went back");
      end
    end
    idle_cycles(4);
    read_register(ADDR_BEAMS_DONE, 32'h0000_8020);
    run_bus();

  endtask

  task automatic run_beams_settled(bit [15:0] count);
    core_set_beams(count);
    @(posedge fab_clk);
    idle_cycles(4);
    read_register(ADDR_BEAMS_DONE, {16'd0, count});
    run_bus();
  endtask

  initial begin
    #20us;
    check(1'b0, "bus hung");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    run_tests();
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
