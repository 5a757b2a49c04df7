// An SRAM whose contents rst_n keeps, written from a word that rst_n clears
module sram_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:0] word,
  input  logic [7:0]  address,
  output logic [15:0] dout
);

  logic        core_rst_n;
  logic [15:0] held;

  dsp_reset_sync u_reset (.clk, .rst_in_n(rst_n), .rst_out_n(core_rst_n));

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) held <= '0;
    else if (load)   held <= word;

  dsp_sram u_store (.clk, .read(1'b0), .write(load), .addr(address), .wdata(held), .rdata(dout));

endmodule
