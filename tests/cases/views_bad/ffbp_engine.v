module ffbp_engine (core_clk, fab_clk, par_data, chd_valid);
  input core_clk;
  input fab_clk;
  input [1:0] par_data;
  output chd_valid;
endmodule
