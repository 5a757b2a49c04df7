// FIR filter bank top: register clock, resets, start and the two units
module dsp #(
  parameter int CHANNELS = 3,
  parameter int BLOCK    = 4,
  parameter int ACC_W    = 40
) (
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

  // The history keeps 256 samples, and a block's reads must stay clear of
  // the next block's writes.
  localparam int MAX_TAPS = 256 - 2 * BLOCK;

  // core reset and start
  logic core_rst_n, run;

  dsp_reset_sync u_core_reset (.clk, .rst_in_n(rst_n), .rst_out_n(core_rst_n));
  dsp_sync u_start_sync (.clk, .rst_n(core_rst_n), .d(start), .q(run));

  // Register clock. half_n toggles on clk, and the generated clock sits on
  // the inverter after it, because the tree builder fails on a generated
  // clock at a register's own output. test_mode runs the bus on clk.
  logic half_n, clk_half, clk_reg, reg_rst_n;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) half_n <= 1'b1;
    else             half_n <= !half_n;

  sg13g2_inv_2 u_half_drive (.A(half_n), .Y(clk_half));

  // reg_phase is high in every clk cycle that ends with a rising edge of
  // clk_reg. A flop of its own copies half_n, so that the divider flop,
  // which makes the clock, drives no port.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) reg_phase <= 1'b1;
    else             reg_phase <= test_mode || !reg_phase;

  sg13g2_mux2_2 u_reg_clk_mux (
    .A0 (clk_half),
    .A1 (clk),
    .S  (test_mode),
    .X  (clk_reg)
  );

  // The bus side is reset by either reset, since its accesses go to
  // registers on clk.
  dsp_reset_sync u_reg_reset (.clk(clk_reg), .rst_in_n(rst_n & rst_reg_n), .rst_out_n(reg_rst_n));

  // units
  logic [7:0]  taps_m1, coef_addr;
  logic [4:0]  shift;
  logic [1:0]  coef_sel;
  logic [15:0] coef_wdata, coef_rdata;
  logic        coef_go, coef_write, busy, waiting, block_done, saturated;

  dsp_regs #(.CHANNELS(CHANNELS), .MAX_TAPS(MAX_TAPS)) u_regs (
    .clk_reg, .reg_rst_n, .reg_valid, .reg_write, .reg_data, .reg_ready, .reg_rdata,
    .clk, .core_rst_n, .run, .taps_m1, .shift,
    .coef_go, .coef_write, .coef_sel, .coef_addr, .coef_wdata, .coef_rdata,
    .busy, .waiting, .block_done, .saturated
  );

  dsp_bank #(.CHANNELS(CHANNELS), .BLOCK(BLOCK), .ACC_W(ACC_W)) u_bank (
    .clk, .rst_n(core_rst_n), .run,
    .in_valid, .in_ready, .in_data, .out_valid, .out_data,
    .taps_m1, .shift, .coef_go, .coef_write, .coef_sel, .coef_addr, .coef_wdata, .coef_rdata,
    .busy, .waiting, .block_done, .saturated
  );

endmodule
