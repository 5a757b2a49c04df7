// A word without reset on a register clock that the kit's inverter and mux
// take from a divider flop. rst_n sets the divider, so that the assertion can
// only pull the clock low. With CLEAR_LOW it clears the divider instead, with
// FALLING_EDGE the word is taken on the clock's falling edge, and with
// XOR_CLOCK the clock comes through an XOR.
module divided_clock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] word,
  input  logic       test_mode,
  output logic [7:0] held
);

  logic core_rst_n, half_n, clk_half, clk_reg;

  dsp_reset_sync u_core_reset (.clk, .rst_in_n(rst_n), .rst_out_n(core_rst_n));

  always_ff @(posedge clk or negedge core_rst_n)
`ifdef CLEAR_LOW
    if (!core_rst_n) half_n <= 1'b0;
`else
    if (!core_rst_n) half_n <= 1'b1;
`endif
    else             half_n <= !half_n;

  sg13g2_inv_2 u_half_drive (.A(half_n), .Y(clk_half));

`ifdef XOR_CLOCK
  assign clk_reg = clk_half ^ test_mode;
`else
  sg13g2_mux2_2 u_reg_clk_mux (.A0(clk_half), .A1(clk), .S(test_mode), .X(clk_reg));
`endif

`ifdef FALLING_EDGE
  always_ff @(negedge clk_reg)
`else
  always_ff @(posedge clk_reg)
`endif
    held <= word;

endmodule
