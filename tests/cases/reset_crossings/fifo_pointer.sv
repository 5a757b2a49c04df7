// The write pointer of a FIFO, kept through the controller reset rst_ctl_n
// and cleared by the link reset rst_link_n. The flush of either reset stops
// the push, at once or, with SYNCHRONIZED defined, through a synchronizer.
// With RESET_PIN defined the controller reset's pin itself stops it.
module fifo_pointer (
  input  logic       clk,
  input  logic       rst_ctl_n,
  input  logic       rst_link_n,
  input  logic       valid,
  output logic [2:0] write_pointer
);

  logic ctl_rst_n, link_rst_n, flush_n, gate_n, push;

  dsp_reset_sync u_ctl_reset  (.clk, .rst_in_n(rst_ctl_n),  .rst_out_n(ctl_rst_n));
  dsp_reset_sync u_link_reset (.clk, .rst_in_n(rst_link_n), .rst_out_n(link_rst_n));

  assign flush_n = ctl_rst_n & link_rst_n;

`ifdef SYNCHRONIZED
  dsp_sync u_flush_sync (.clk, .rst_n(link_rst_n), .d(flush_n), .q(gate_n));
`elsif RESET_PIN
  assign gate_n = rst_ctl_n;
`else
  assign gate_n = flush_n;
`endif

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) push <= 1'b0;
    else             push <= valid;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)         write_pointer <= '0;
    else if (push && gate_n) write_pointer <= write_pointer + 1'b1;

endmodule
