// Reset synchroniser: asserted at once, released on the second clock edge
module dsp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) {rst_out_n, stage} <= 2'b00;
    else           {rst_out_n, stage} <= {stage, 1'b1};

endmodule
