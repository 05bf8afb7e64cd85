`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         core_armed = 1'b0;
  logic         fab_armed = 1'b0;

  logic         par_valid = 1'b0;
  logic [255:0] par_data = '0;
  logic         par_ready;
  logic         chd_valid;
  logic [127:0] chd_data;
  logic [15:0]  chd_beam;
  logic         chd_last;
  logic         chd_ready = 1'b1;
  logic         dsc_valid = 1'b0;
  logic [63:0]  dsc_data = '0;
  logic         dsc_ready;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int passed = 0;
  int failed = 0;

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

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  function automatic void check_known(logic [7:0] value, string name);
    if ($isunknown(value)) begin
      failed++;
      if (failed <= 20) begin
        $error("%s is %b at %0.1f ns", name, value, $realtime);
      end
    end else begin
      passed++;
    end
  endfunction

  // resets
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_armed = 1'b1;
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #0.1;
    fab_armed = 1'b1;
    fab_rst_n = 1'b1;
  end

  // control outputs, just after every edge once the reset cycles are over
  always @(posedge core_clk) begin
    #0.1;
    if (core_armed) begin
      check_known({7'd0, par_ready}, "par_ready");
      check_known({7'd0, dsc_ready}, "dsc_ready");
      check_known({7'd0, chd_valid}, "chd_valid");
      check_known(scan_out, "scan_out");
    end
  end

  always @(posedge fab_clk) begin
    #0.1;
    if (fab_armed) begin
      check_known({7'd0, ahb_hreadyout}, "ahb_hreadyout");
      check_known({7'd0, ahb_hresp}, "ahb_hresp");
      check_known(scan_out, "scan_out");
    end
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.2;
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
