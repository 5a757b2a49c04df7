// An SRAM whose contents rst_a_n keeps, written at an address and with a
// word that rst_a_n clears. rst_b_n clears the SRAM's write flop, or rst_a_n
// does with WRITE_CLEARED defined. A wrapper of the same shape takes the
// SRAM's place with WRITE_SET, in which rst_a_n sets the write flop, and with
// WORD_CLOCK, in which rst_a_n clears it but the address and data flops run
// on clk_b.
module pin_sram #(
  parameter bit WRITE_INIT = 1'b0
) (
  input  logic        clk,
  input  logic        word_clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;

  always_ff @(posedge word_clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_q <= WRITE_INIT;
    else        write_q <= write;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(write_q), .A_WEN(write_q), .A_REN(1'b0), .A_ADDR(addr_q), .A_DIN(wdata_q),
    .A_DLY(1'b1), .A_DOUT(rdata), .A_BM({16{1'b1}}), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0)
  );

endmodule

module sram_write (
  input  logic        clk,
  input  logic        clk_b,
  input  logic        rst_a_n,
  input  logic        rst_b_n,
  input  logic        load,
  input  logic [7:0]  where,
  input  logic [15:0] word,
  output logic [15:0] dout
);

  logic        a_rst_n, b_rst_n, write_rst_n;
  logic [7:0]  address;
  logic [15:0] held;

  dsp_reset_sync u_a_reset (.clk, .rst_in_n(rst_a_n), .rst_out_n(a_rst_n));
  dsp_reset_sync u_b_reset (.clk, .rst_in_n(rst_b_n), .rst_out_n(b_rst_n));

  always_ff @(posedge clk or negedge a_rst_n)
    if (!a_rst_n) begin
      address <= '0;
      held    <= '0;
    end else if (load) begin
      address <= where;
      held    <= word;
    end

`ifdef WRITE_CLEARED
  assign write_rst_n = a_rst_n;
`else
  assign write_rst_n = b_rst_n;
`endif

`ifdef WRITE_SET
  pin_sram #(.WRITE_INIT(1'b1)) u_store (
    .clk, .word_clk(clk), .rst_n(a_rst_n), .write(load), .addr(address), .wdata(held), .rdata(dout)
  );
`elsif WORD_CLOCK
  pin_sram u_store (.clk, .word_clk(clk_b), .rst_n(a_rst_n), .write(load), .addr(address), .wdata(held), .rdata(dout));
`else
  dsp_sram u_store (
    .clk, .rst_n(write_rst_n), .read(1'b0), .write(load), .addr(address), .wdata(held), .rdata(dout)
  );
`endif

endmodule
