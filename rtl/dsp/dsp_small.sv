// Reduced filter bank for quick runs: the same RTL with two channels of two
module dsp_small (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  input  logic       start,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_data,

  output logic       out_valid,
  output logic [3:0] out_data,

  input  logic       reg_valid,
  input  logic       reg_write,
  input  logic [3:0] reg_data,
  output logic       reg_ready,
  output logic [3:0] reg_rdata,
  output logic       reg_phase
);

  dsp #(.CHANNELS(2), .BLOCK(2)) u_dsp (.*);

endmodule
