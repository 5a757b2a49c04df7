// Models of the two kit cells in the RTL, for the Verilator bench only
module sg13g2_inv_2 (
  input  A,
  output Y
);
  assign Y = !A;
endmodule

module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);
  assign X = S ? A1 : A0;
endmodule
