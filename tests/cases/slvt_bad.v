module slvt_bad (input a, input b, output y, output z);
  wire n1;
  NAND2x1_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(y));
  INVx1_ASAP7_75t_R u_third (.A(n1), .Y(z));
endmodule
