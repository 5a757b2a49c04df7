// Asynchronous FIFO with Gray-coded pointers
module memctl_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic [$clog2(DEPTH):0] wfree,
  output logic [DEPTH-1:0] wheld,
  output logic [DEPTH-1:0][WIDTH-1:0] wwords,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata,
  output logic             rempty
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW:0] wbin, wgray, rbin, rgray;
  logic [PW:0] rgray_sync, wgray_sync;
  logic [PW:0] rbin_seen, wbin_seen, words_held;

  function automatic logic [PW:0] to_gray(input logic [PW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW:0] from_gray(input logic [PW:0] value);
    logic [PW:0] result;
    result[PW] = value[PW];
    for (int i = PW - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // write side
  always_ff @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (push) begin
      wbin  <= wbin + 1'b1;
      wgray <= to_gray(wbin + 1'b1);
    end

  always_ff @(posedge wclk)
    if (push)
      store[wbin[PW-1:0]] <= wdata;

  // A push while full would overwrite the oldest word. The writer must have
  // counted the room, because wfree only ever errs low.
  always @(posedge wclk)
    if (wrst_n && push)
      assert (wfree != 0) else $error("push into a full FIFO");

  memctl_sync #(.WIDTH(PW + 1)) u_rptr_sync (
    .clk(wclk), .rst_n(wrst_n), .d(rgray), .q(rgray_sync)
  );

  assign rbin_seen = from_gray(rgray_sync);
  assign wfree     = (PW+1)'(DEPTH) - (wbin - rbin_seen);

  // words not yet seen to leave
  assign words_held = wbin - rbin_seen;

  always_comb
    for (int k = 0; k < DEPTH; k++) begin
      logic [PW-1:0] distance;
      distance = PW'(k) - rbin_seen[PW-1:0];
      wheld[k] = {1'b0, distance} < words_held;
    end

  always_comb
    for (int k = 0; k < DEPTH; k++)
      wwords[k] = store[k];

  // read side
  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (pop) begin
      rbin  <= rbin + 1'b1;
      rgray <= to_gray(rbin + 1'b1);
    end

  memctl_sync #(.WIDTH(PW + 1)) u_wptr_sync (
    .clk(rclk), .rst_n(rrst_n), .d(wgray), .q(wgray_sync)
  );

  assign wbin_seen = from_gray(wgray_sync);
  assign rempty    = (wbin_seen == rbin);
  assign rdata     = store[rbin[PW-1:0]];

endmodule
