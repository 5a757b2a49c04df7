// A 256 x 16 single-port SRAM of the kit, with flip-flops on its pins
module dsp_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        read_q, write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q, dout;

  // An access issued in cycle t reaches the macro at the end of t + 1, and a
  // read's word is on rdata during t + 3. The input flops are kept so that
  // each macro gets its own copy beside its pins. Only the write flop has a
  // reset: the core reset clears the address and data it is fed from, so a
  // write that meets the reset's assertion is dropped rather than sent with
  // half-cleared address bits to a word that the reset keeps.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_q <= 1'b0;
    else        write_q <= write;

  (* keep *)
  always_ff @(posedge clk) begin
    read_q  <= read;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  always_ff @(posedge clk)
    rdata <= dout;

  // A_DLY is tied high as the datasheet asks, and the BIST port is idle.
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read_q | write_q),
    .A_WEN      (write_q),
    .A_REN      (read_q),
    .A_ADDR     (addr_q),
    .A_DIN      (wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (16'd0),
    .A_BIST_BM  (16'd0)
  );

endmodule
