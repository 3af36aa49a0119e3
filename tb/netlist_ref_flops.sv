`timescale 1ns/1ps

// Flops of the synthesized netlist with a plain state register, so that the
// capture reference can load and read them by instance name.

module sg13g2_dfrbpq_1 (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B
);

  reg state;

  assign Q = state;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;

endmodule

module sg13g2_dfrbp_1 (
  output Q,
  output Q_N,
  input  CLK,
  input  D,
  input  RESET_B
);

  reg state;

  assign Q = state;
  assign Q_N = ~state;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;

endmodule
