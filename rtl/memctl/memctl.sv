// Memory controller top: clock mux, reset synchronisers, the two clock
// crossings and the units of each domain
module memctl #(
  parameter int ROW_W   = 8,
  parameter int BANK_W  = 3,
  parameter int COL_W   = 4,
  parameter int QDEPTH  = 16,
  parameter int RDEPTH  = 64,
  parameter int LW      = 4,
  parameter int RL      = 3,
  parameter int FIFO    = 4,
  parameter int AGE_CAP = 64
) (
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

  localparam int AW    = ROW_W + BANK_W + COL_W;
  localparam int QW    = $clog2(QDEPTH);
  localparam int RW    = $clog2(RDEPTH);
  localparam int LINE  = 32 * LW;
  localparam int ROWN  = (ROW_W + 3) / 4;
  localparam int COLN  = (COL_W + 3) / 4;
  localparam int FN    = ROWN > COLN ? ROWN : COLN;
  localparam int TAGW  = 1 + RW;
  localparam int CW    = 3 + BANK_W + 4*FN + LINE + TAGW;
  localparam int CHW   = $clog2(LW + 1);

  // memory-side clock
  logic clk_mem_int;

  sg13g2_mux2_2 u_clk_mux (
    .A0 (clk_mem),
    .A1 (clk_ctl),
    .S  (bypass),
    .X  (clk_mem_int)
  );

  // resets
  logic ctl_stop_n, link_rst_n, reg_stop_n, mem_rst_n;

  memctl_reset_sync u_ctl_reset  (.clk(clk_ctl),     .rst_in_n(rst_ctl_n), .rst_out_n(ctl_stop_n));
  memctl_reset_sync u_link_reset (.clk(clk_ctl),     .rst_in_n(rst_mem_n), .rst_out_n(link_rst_n));
  memctl_reset_sync u_reg_reset  (.clk(clk_reg),     .rst_in_n(rst_reg_n), .rst_out_n(reg_stop_n));
  memctl_reset_sync u_mem_reset  (.clk(clk_mem_int), .rst_in_n(rst_mem_n), .rst_out_n(mem_rst_n));

  // The controller, the register file and the register bus take their
  // resets at clock edges, through synchronisers that have no reset of their
  // own. State that a reset keeps (the FIFOs and the reads in flight through
  // a controller reset, the register file through the others) then never
  // takes a value from logic that the reset is clearing between edges. The
  // ports stop at once on the asynchronous copies above.
  logic ctl_rst_n, link_flush_n, ctl_flush_n, host_stop_n, reg_rst_n;

  memctl_sync #(.WIDTH(2)) u_flush_sync (
    .clk(clk_ctl), .rst_n(1'b1), .d({rst_mem_n, rst_ctl_n}), .q({link_flush_n, ctl_rst_n})
  );

  memctl_sync u_bus_sync (.clk(clk_reg), .rst_n(1'b1), .d(rst_reg_n), .q(reg_rst_n));

  // The controller state is flushed by either reset. The crossing logic on
  // the clk_ctl side (FIFO pointers, reads in flight) only by the memory
  // side's, because commands already in the FIFO still run after a
  // controller reset.
  assign ctl_flush_n = ctl_rst_n & link_flush_n;
  assign host_stop_n = ctl_stop_n & link_rst_n;

  // registers
  logic [7:0]  t_rcd, t_rp, t_ras, t_wr, t_rfc, refresh_interval;
  logic [QW:0] watermark, write_fill;
  logic [15:0] count_read, count_write, count_activate, count_refresh;

  memctl_regs #(.QW(QW)) u_regs (
    .clk_reg, .reg_rst_n, .reg_stop_n, .reg_valid, .reg_write, .reg_data, .reg_ready, .reg_rdata,
    .clk_ctl, .ctl_rst_n,
    .t_rcd, .t_rp, .t_ras, .t_wr, .t_rfc, .refresh_interval, .watermark,
    .write_fill, .count_read, .count_write, .count_activate, .count_refresh
  );

  // host port and reorder buffer
  logic           read_room, write_room, accept, accept_write, drained;
  logic [QW-1:0]  write_slot, accept_slot;
  logic [AW-1:0]  accept_addr;
  logic [RW-1:0]  accept_rob;
  logic           epoch;
  logic           wdata_busy, wdata_write;
  logic [CHW-1:0] wdata_chunk;
  logic [QW-1:0]  wdata_slot;
  logic [31:0]    wdata_word;
  logic           read_empty, read_pop;
  logic [TAGW+LINE-1:0] read_out;

  memctl_host #(.AW(AW), .QW(QW), .RW(RW), .LW(LW)) u_host (
    .clk(clk_ctl), .flush_n(ctl_flush_n), .stop_n(host_stop_n),
    .host_valid, .host_ready, .host_data, .host_rvalid, .host_rdata,
    .read_room, .write_room, .write_slot,
    .accept, .accept_write, .accept_addr, .accept_slot, .accept_rob, .epoch,
    .wdata_busy, .wdata_write, .wdata_chunk, .wdata_slot, .wdata_word,
    .read_empty, .read_word(read_out), .read_pop, .drained
  );

  // queues and scheduler
  logic                 cmd_push;
  logic [2:0]           cmd_code;
  logic [BANK_W-1:0]    cmd_bank;
  logic [4*FN-1:0]      cmd_field;
  logic [TAGW-1:0]      cmd_tag;
  logic [$clog2(FIFO):0] cmd_free;
  logic [FIFO-1:0]      cmd_held;
  logic [FIFO-1:0][CW-1:0]     cmd_words;
  logic [FIFO-1:0][2:0]        held_code;
  logic [FIFO-1:0][BANK_W-1:0] held_bank;
  logic [QW-1:0]        wdata_read_slot;
  logic [LINE-1:0]      wdata_line;

  memctl_sched #(
    .ROW_W(ROW_W), .BANK_W(BANK_W), .COL_W(COL_W), .QDEPTH(QDEPTH), .RW(RW),
    .FN(FN), .FIFO(FIFO), .AGE_CAP(AGE_CAP)
  ) u_sched (
    .clk(clk_ctl), .flush_n(ctl_flush_n), .ctl_rst_n, .link_rst_n,
    .t_rcd, .t_rp, .t_ras, .t_wr, .t_rfc, .refresh_interval, .watermark, .write_fill,
    .read_room, .write_room, .write_slot,
    .accept, .accept_write, .accept_addr, .accept_slot, .accept_rob, .epoch, .read_pop, .drained,
    .wdata_busy, .wdata_read_slot,
    .cmd_free, .cmd_held, .held_code, .held_bank,
    .cmd_push, .cmd_code, .cmd_bank, .cmd_field, .cmd_tag,
    .count_read, .count_write, .count_activate, .count_refresh
  );

  // Write data store, one macro per 32-bit chunk of a line. A WR's line is
  // on wdata_line three cycles after stage 3 issues it, when it is pushed.
  for (genvar k = 0; k < LW; k++) begin : g_wdata
    memctl_sram u_sram (
      .clk   (clk_ctl),
      .write (wdata_write && wdata_chunk == CHW'(k)),
      .read  (wdata_busy),
      .addr  (8'(wdata_busy ? wdata_read_slot : wdata_slot)),
      .wdata (wdata_word),
      .rdata (wdata_line[32*k +: 32])
    );
  end

  // command crossing
  logic          cmd_empty, cmd_pop;
  logic [CW-1:0] cmd_out;

  memctl_async_fifo #(.WIDTH(CW), .DEPTH(FIFO)) u_cmd_fifo (
    .wclk(clk_ctl), .wrst_n(link_rst_n), .push(cmd_push),
    .wdata({cmd_tag, wdata_line, cmd_field, cmd_bank, cmd_code}), .wfree(cmd_free),
    .wheld(cmd_held), .wwords(cmd_words),
    .rclk(clk_mem_int), .rrst_n(mem_rst_n), .pop(cmd_pop), .rdata(cmd_out), .rempty(cmd_empty)
  );

  // code and bank of each word, for the bank timers
  for (genvar k = 0; k < FIFO; k++) begin : g_held
    assign held_code[k] = cmd_words[k][2:0];
    assign held_bank[k] = cmd_words[k][3 +: BANK_W];
  end

  // memory side
  logic                 read_push;
  logic [TAGW+LINE-1:0] read_in;

  memctl_memside #(
    .BW(BANK_W), .FN(FN), .ROWN(ROWN), .COLN(COLN), .LINE(LINE), .TAGW(TAGW), .RL(RL)
  ) u_memside (
    .clk(clk_mem_int), .mem_rst_n,
    .cmd_empty, .cmd_word(cmd_out), .cmd_pop,
    .read_push, .read_word(read_in),
    .mem_cmd, .mem_data, .mem_rdata
  );

  // read data crossing
  memctl_async_fifo #(.WIDTH(TAGW+LINE), .DEPTH(FIFO)) u_read_fifo (
    .wclk(clk_mem_int), .wrst_n(mem_rst_n), .push(read_push), .wdata(read_in), .wfree(),
    .wheld(), .wwords(),
    .rclk(clk_ctl), .rrst_n(link_rst_n), .pop(read_pop), .rdata(read_out), .rempty(read_empty)
  );

endmodule
