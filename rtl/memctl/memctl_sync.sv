// Two-flop synchroniser for single bits or Gray-coded vectors
module memctl_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage <= {WIDTH{RESET_VALUE}};
      q     <= {WIDTH{RESET_VALUE}};
    end else begin
      stage <= d;
      q     <= stage;
    end

endmodule
