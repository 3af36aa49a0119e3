module stuck_at_case (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;
  wire one;

  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 g2 (.A(c), .Y(n2));
  sg13g2_nor2_1 g3 (.A(n1), .B(n2), .Y(n3));
  sg13g2_xor2_1 g4 (.A(n3), .B(q), .X(y));
  sg13g2_tiehi t1 (.L_HI(one));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(n3), .Q(q), .RESET_B(one));
endmodule
