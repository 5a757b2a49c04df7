// Reset synchroniser: asserts asynchronously, releases on the second edge
module ecc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) begin
      stage     <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage     <= 1'b1;
      rst_out_n <= stage;
    end

endmodule
