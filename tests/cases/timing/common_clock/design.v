// One clock tree: trunk splits into left (r0, r1, r2) and right (r3)
module common_clock (clk, din, dout);
  input clk, din;
  output dout;
  wire trunk, left, right, high, q0, q1, q2, q3, d1;

  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_buf_4 u_c0 (.A(clk), .X(trunk));
  sg13g2_buf_4 u_c1 (.A(trunk), .X(left));
  sg13g2_buf_4 u_c2 (.A(trunk), .X(right));

  sg13g2_dfrbpq_1 r0 (.CLK(left), .D(din), .RESET_B(high), .Q(q0));
  sg13g2_inv_1 u_d1 (.A(q0), .Y(d1));
  sg13g2_dfrbpq_1 r1 (.CLK(left), .D(d1), .RESET_B(high), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.CLK(left), .D(q1), .RESET_B(high), .Q(q2));
  sg13g2_dfrbpq_1 r3 (.CLK(right), .D(q2), .RESET_B(high), .Q(q3));
  sg13g2_buf_1 u_o (.A(q3), .X(dout));
endmodule
