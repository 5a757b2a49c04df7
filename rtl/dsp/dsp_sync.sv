// Two-flop synchroniser of one bit
module dsp_sync #(
  parameter bit INIT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // The net between the two flops is dont-touch in the flow and in the
  // block configuration, under the name <instance>.stage.
  logic stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {q, stage} <= {2{INIT}};
    else        {q, stage} <= {stage, d};

endmodule
