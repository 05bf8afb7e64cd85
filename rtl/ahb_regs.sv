module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        enable,
  output logic        flush_request,
  output logic [21:0] r0,
  output logic [13:0] n,
  output logic [13:0] p,
  output logic [22:0] d_a,
  output logic [22:0] d_b,
  output logic [23:0] scale,

  input  logic [6:0]  core_status,
  input  logic [15:0] core_beams_done_gray
);

  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int STAGE_R0 = 2;
  localparam int STAGE_N = 3;
  localparam int STAGE_P = 4;
  localparam int STAGE_D_A = 5;
  localparam int STAGE_D_B = 6;
  localparam int STAGE_SCALE = 7;
  localparam int BEAMS_DONE = 8;
  localparam int INFO = 9;
  localparam int REGISTERS = 10;

  logic                 rst;
  logic                 rst_pin;
  logic                 flush;
  logic [REGISTERS-1:0] decode;
  logic                 taken;
  logic                 legal;
  logic [REGISTERS-1:0] read_select;
  logic [REGISTERS-1:0] write_select;
  logic                 response_wait;
  logic                 response_error;
  logic                 stage_write;
  logic                 write_ignored;
  logic [6:0]           status_sync;
  logic [15:0]          beams_gray_sync;
  logic [15:0]          beams_binary;
  logic [15:0]          beams_done;
  logic [31:0]          register_word [REGISTERS];

  // The address phase is reset by the pin itself, so that an address phase
  // at the first edge that samples the pin high is taken. Everything else
  // uses the pin register, with no tree behind it.
  assign rst_pin = ~fab_rst_n;

  always_ff @(posedge fab_clk) begin
    rst <= rst_pin;
  end

  // address phase
  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      decode[index] = (ahb_haddr[11:2] == 10'(index));
    end
  end

  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (|decode) & (ahb_haddr[1:0] == 2'b00) & (ahb_hsize == 3'b010);

  always_ff @(posedge fab_clk) begin
    if (rst_pin) begin
      read_select <= '0;
      write_select <= '0;
      response_wait <= 1'b0;
    end else begin
      read_select <= (taken & legal & ~ahb_hwrite) ? decode : '0;
      write_select <= (taken & legal & ahb_hwrite) ? decode : '0;
      response_wait <= taken & ~legal;
    end
  end

  // An ERROR whose first cycle is already on the bus when the reset
  // asserts still gets its second cycle, so the master never sees it cut short.
  always_ff @(posedge fab_clk) begin
    if (rst_pin) begin
      response_error <= response_wait;
    end else begin
      response_error <= response_wait | (taken & ~legal);
    end
  end

  assign ahb_hreadyout = ~response_wait;
  assign ahb_hresp = response_error;

  // data phase writes

  // The flush crosses as one bit that is already qualified by ENABLE. A write
  // that changes both CTRL bits then never shows the core, whose two
  // synchronizers can resolve a cycle apart, a FLUSH without ENABLE that
  // software did not write.
  assign stage_write = |write_select[STAGE_SCALE:STAGE_R0];

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      enable <= 1'b0;
      flush <= 1'b0;
      flush_request <= 1'b0;
      write_ignored <= 1'b0;
    end else begin
      if (write_select[CTRL]) begin
        enable <= ahb_hwdata[0];
        flush <= ahb_hwdata[1];
        flush_request <= ahb_hwdata[1] & ~ahb_hwdata[0];
      end
      if (stage_write & enable) begin
        write_ignored <= 1'b1;
      end else if (write_select[STATUS] & ahb_hwdata[8]) begin
        write_ignored <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      r0 <= '0;
      n <= '0;
      p <= '0;
      d_a <= '0;
      d_b <= '0;
      scale <= '0;
    end else if (~enable) begin
      if (write_select[STAGE_R0]) begin
        r0 <= ahb_hwdata[21:0];
      end
      if (write_select[STAGE_N]) begin
        n <= ahb_hwdata[13:0];
      end
      if (write_select[STAGE_P]) begin
        p <= ahb_hwdata[13:0];
      end
      if (write_select[STAGE_D_A]) begin
        d_a <= ahb_hwdata[22:0];
      end
      if (write_select[STAGE_D_B]) begin
        d_b <= ahb_hwdata[22:0];
      end
      if (write_select[STAGE_SCALE]) begin
        scale <= ahb_hwdata[23:0];
      end
    end
  end

  // core status and beam count crossings
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_status_sync
    sync_bit u_sync (
      .clk (fab_clk),
      .d   (core_status[bit_index]),
      .q   (status_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_beams_sync
    sync_bit u_sync (
      .clk (fab_clk),
      .d   (core_beams_done_gray[bit_index]),
      .q   (beams_gray_sync[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      beams_binary[bit_index] = ^(beams_gray_sync >> bit_index);
    end
  end

  always_ff @(posedge fab_clk) begin
    beams_done <= beams_binary;
  end

  // read mux
  assign register_word[CTRL] = {30'd0, flush, enable};
  assign register_word[STATUS] = {23'd0, write_ignored, 1'd0, status_sync};
  assign register_word[STAGE_R0] = {10'd0, r0};
  assign register_word[STAGE_N] = {18'd0, n};
  assign register_word[STAGE_P] = {18'd0, p};
  assign register_word[STAGE_D_A] = {9'd0, d_a};
  assign register_word[STAGE_D_B] = {9'd0, d_b};
  assign register_word[STAGE_SCALE] = {8'd0, scale};
  assign register_word[BEAMS_DONE] = {16'd0, beams_done};
  assign register_word[INFO] = {28'd0, 4'(LANES)};

  always_comb begin
    ahb_hrdata = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      ahb_hrdata = ahb_hrdata | ({32{read_select[index]}} & register_word[index]);
    end
  end

  // the interconnect must hold hready low during the first ERROR cycle
  a_error_stalls_bus: assert property (
    @(posedge fab_clk) disable iff (rst_pin) response_wait |-> ~ahb_hready
  );

endmodule
