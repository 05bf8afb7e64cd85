module ffbp_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         par_valid,
  input  logic [255:0] par_data,
  output logic         par_ready,

  output logic         chd_valid,
  output logic [127:0] chd_data,
  output logic [15:0]  chd_beam,
  output logic         chd_last,
  input  logic         chd_ready,

  input  logic         dsc_valid,
  input  logic [63:0]  dsc_data,
  output logic         dsc_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic core_rst;
  logic fab_rst;
  logic chd_valid_q;

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  always_ff @(posedge fab_clk) begin
    fab_rst <= ~fab_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      par_ready <= 1'b0;
      dsc_ready <= 1'b0;
    end else begin
      par_ready <= 1'b1;
      dsc_ready <= 1'b1;
    end
  end

  // broken on purpose: the output valid has no reset and holds its start value
  always_ff @(posedge core_clk) begin
    if (dsc_valid) begin
      chd_valid_q <= ~chd_valid_q;
    end
  end

  assign chd_valid = chd_valid_q;
  assign chd_data = '0;
  assign chd_beam = '0;
  assign chd_last = 1'b0;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  assign ahb_hrdata = '0;
  assign scan_out = '0;

endmodule
