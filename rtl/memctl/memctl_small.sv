// Reduced memory controller for quick runs: the same RTL with two SRAMs
module memctl_small (
  input  logic       clk_ctl,
  input  logic       clk_mem,
  input  logic       clk_reg,
  input  logic       rst_ctl_n,
  input  logic       rst_mem_n,
  input  logic       rst_reg_n,
  input  logic       bypass,

  input  logic       host_valid,
  output logic       host_ready,
  input  logic [3:0] host_data,
  output logic       host_rvalid,
  output logic [3:0] host_rdata,

  input  logic       reg_valid,
  input  logic       reg_write,
  input  logic [3:0] reg_data,
  output logic       reg_ready,
  output logic [3:0] reg_rdata,

  output logic [2:0] mem_cmd,
  output logic [3:0] mem_data,
  input  logic [3:0] mem_rdata
);

  memctl #(
    .ROW_W(2), .BANK_W(1), .COL_W(4), .QDEPTH(4), .RDEPTH(8), .LW(1), .RL(3), .FIFO(2)
  ) u_memctl (.*);

endmodule
