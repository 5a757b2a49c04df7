// Reduced ECC datapath for quick runs: four words of two 32-bit lanes
module ecc_small (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       host_valid,
  output logic       host_ready,
  input  logic [7:0] host_data,
  output logic       host_rvalid,
  output logic [7:0] host_rdata,

  input  logic       reg_valid,
  input  logic       reg_write,
  input  logic [3:0] reg_data,
  output logic       reg_ready,
  output logic [3:0] reg_rdata
);

  ecc #(.DATA_W(32), .LANES(2), .DEPTH(4), .HOST_W(8)) u_ecc (.*);

endmodule
