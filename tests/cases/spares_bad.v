module ffbp_engine (core_clk,
    scan_en,
    a,
    y);
 input core_clk;
 input scan_en;
 input a;
 output y;

 wire spare_0_low;
 wire spare_0_flop_0_shift;

 TIELOx1_ASAP7_75t_L spare_0_tielo_0 (.L(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_flop_0 (.CLK(core_clk),
    .QN(spare_0_flop_0_shift),
    .D(spare_0_low),
    .SE(scan_en),
    .SI(a));
 NAND2x1_ASAP7_75t_L functional_gate (.A(a),
    .B(spare_0_low),
    .Y(y));
endmodule
