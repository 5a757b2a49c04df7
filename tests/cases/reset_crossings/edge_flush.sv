// A count cleared through a synchronizer of both reset pins, with no reset
// of its own, and added into a total that rst_a_n keeps. With OTHER_CLOCK
// the total runs on clk_b, with FALLING_EDGE on the falling edge of clk,
// with SYNC_CLEARED rst_a_n also clears the synchronizer, and with
// ASYNC_FLUSH the reset synchronizers clear the count at once. DATA_INPUT
// gives the synchronizer a data bit beside rst_a_n, OR_RESETS the two pins
// through an OR, and ONE_FLOP a single flip-flop. With PAIR a two-bit
// synchronizer takes each reset on a bit of its own, rst_b_n's bit clears
// the count, and a flip-flop on clk_b takes rst_a_n's bit.
module pair_sync (
  input  logic       clk,
  input  logic [1:0] d,
  output logic [1:0] q
);

  logic [1:0] stage;

  always_ff @(posedge clk)
    {q, stage} <= {stage, d};

endmodule

module one_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk)
    q <= d;

endmodule

module edge_flush (
  input  logic       clk,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic [3:0] step,
  output logic [7:0] total,
  output logic       early
);

  logic a_rst_n, b_rst_n, flush_n;
  logic [1:0] flush_pair;
  logic [3:0] count;

  dsp_reset_sync u_a_reset (.clk, .rst_in_n(rst_a_n), .rst_out_n(a_rst_n));
`ifdef OTHER_CLOCK
  dsp_reset_sync u_b_reset (.clk(clk_b), .rst_in_n(rst_b_n), .rst_out_n(b_rst_n));
`else
  dsp_reset_sync u_b_reset (.clk, .rst_in_n(rst_b_n), .rst_out_n(b_rst_n));
`endif

`ifdef ASYNC_FLUSH
  assign flush_n = a_rst_n & b_rst_n;
`elsif PAIR
  pair_sync u_flush_sync (.clk, .d({rst_b_n, rst_a_n}), .q(flush_pair));
  assign flush_n = flush_pair[1];
`elsif DATA_INPUT
  dsp_sync u_flush_sync (.clk, .rst_n(1'b1), .d(rst_a_n & step[0]), .q(flush_n));
`elsif OR_RESETS
  dsp_sync u_flush_sync (.clk, .rst_n(1'b1), .d(rst_a_n | rst_b_n), .q(flush_n));
`elsif ONE_FLOP
  one_sync u_flush_sync (.clk, .d(rst_a_n & rst_b_n), .q(flush_n));
`elsif SYNC_CLEARED
  dsp_sync u_flush_sync (.clk, .rst_n(a_rst_n), .d(rst_a_n & rst_b_n), .q(flush_n));
`else
  dsp_sync u_flush_sync (.clk, .rst_n(1'b1), .d(rst_a_n & rst_b_n), .q(flush_n));
`endif

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) count <= '0;
    else          count <= step;

`ifdef OTHER_CLOCK
  always_ff @(posedge clk_b or negedge b_rst_n)
`elsif FALLING_EDGE
  always_ff @(negedge clk or negedge b_rst_n)
`else
  always_ff @(posedge clk or negedge b_rst_n)
`endif
    if (!b_rst_n) total <= '0;
    else          total <= total + 8'(count);

`ifdef PAIR
  always_ff @(posedge clk_b)
    early <= flush_pair[0];
`else
  assign early = 1'b0;
`endif

endmodule
