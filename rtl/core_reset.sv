module core_reset #(
  parameter int LEAVES = 4
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic [LEAVES-1:0] rst,
  output logic              port_open
);

  logic pin_q;
  logic trunk;
  logic released;

  always_ff @(posedge clk) begin
    pin_q <= rst_n_pin;
    trunk <= !pin_q;
    rst <= {LEAVES{trunk}};
    released <= !trunk;
  end

  // The raw pin closes the ports at the first edge that samples it low,
  // before the tree has reached the units behind them.
  assign port_open = rst_n_pin && pin_q && !trunk && released;

endmodule
