// A total kept through rst_a_n that adds a count which rst_a_n clears
module kept_from_cleared (
  input  logic       clk,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic [3:0] step,
  output logic [7:0] total
);

  logic a_rst_n, b_rst_n;
  logic [3:0] count;

  dsp_reset_sync u_a_reset (.clk, .rst_in_n(rst_a_n), .rst_out_n(a_rst_n));
  dsp_reset_sync u_b_reset (.clk, .rst_in_n(rst_b_n), .rst_out_n(b_rst_n));

  always_ff @(posedge clk or negedge a_rst_n)
    if (!a_rst_n) count <= '0;
    else          count <= step;

  always_ff @(posedge clk or negedge b_rst_n)
    if (!b_rst_n) total <= '0;
    else          total <= total + 8'(count);

endmodule
