// One single-port SRAM macro of the kit with a flip-flop on every pin
module memctl_sram (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        enable_q, write_q, read_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q, dout;

  // An access asked for in cycle t reaches the macro at the end of t + 1,
  // and its read data is on rdata in cycle t + 3.
  //
  // Each macro keeps its own input flops, which the placer then puts beside
  // its pins. Without keep, synthesis merges the copies that the macros of
  // one store share and one flop drives pins 500 um apart. They have no
  // reset: every input is loaded in every cycle, and the enables are low
  // from the first edge of a flush.
  (* keep *)
  always_ff @(posedge clk) begin
    enable_q <= write | read;
    write_q  <= write;
    read_q   <= read;
    addr_q   <= addr;
    wdata_q  <= wdata;
  end

  // A_DOUT drives this flop alone.
  always_ff @(posedge clk)
    rdata <= dout;

  // The datasheet asks for A_DLY tied high. The BIST port is unused, so its
  // enable is held low and its other inputs are tied off.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable_q),
    .A_WEN      (write_q),
    .A_REN      (read_q),
    .A_ADDR     (addr_q),
    .A_DIN      (wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

endmodule
