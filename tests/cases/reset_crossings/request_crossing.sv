// A request that rst_a_n clears, taken into the domain of clk_b, which only
// rst_b_n resets: by a synchronizer with SYNCHRONIZER defined, by one whose
// first stage rst_a_n clears with SPLIT_RESET, else by two flip-flops of this
// module
module split_sync (
  input  logic clk,
  input  logic first_rst_n,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge first_rst_n)
    if (!first_rst_n) stage <= 1'b0;
    else              stage <= d;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 1'b0;
    else        q <= stage;

endmodule

module request_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic ask,
  output logic seen
);

  logic a_rst_n, b_rst_n, request;

  dsp_reset_sync u_a_reset (.clk(clk_a), .rst_in_n(rst_a_n), .rst_out_n(a_rst_n));
  dsp_reset_sync u_b_reset (.clk(clk_b), .rst_in_n(rst_b_n), .rst_out_n(b_rst_n));

  always_ff @(posedge clk_a or negedge a_rst_n)
    if (!a_rst_n) request <= 1'b0;
    else          request <= ask;

`ifdef SYNCHRONIZER
  dsp_sync u_request_sync (.clk(clk_b), .rst_n(b_rst_n), .d(request), .q(seen));
`elsif SPLIT_RESET
  split_sync u_request_sync (.clk(clk_b), .first_rst_n(a_rst_n), .rst_n(b_rst_n), .d(request), .q(seen));
`else
  logic stage;

  always_ff @(posedge clk_b or negedge b_rst_n)
    if (!b_rst_n) {seen, stage} <= 2'b00;
    else          {seen, stage} <= {stage, request};
`endif

endmodule
