// Host port and reorder buffer. A request arrives as a frame of nibbles, a
// header beat holding the write flag and the top address bits, the rest of
// the address, and for a write the line's data. Read data leaves through the
// reorder buffer in the order in which the reads were accepted.
module memctl_host #(
  parameter int AW    = 15,
  parameter int QW    = 5,
  parameter int RW    = 6,
  parameter int LW    = 4,
  parameter int LINE  = 32 * LW
) (
  input  logic           clk,
  input  logic           flush_n,
  input  logic           stop_n,

  input  logic           host_valid,
  output logic           host_ready,
  input  logic [3:0]     host_data,
  output logic           host_rvalid,
  output logic [3:0]     host_rdata,

  input  logic           read_room,
  input  logic           write_room,
  input  logic [QW-1:0]  write_slot,
  output logic           accept,
  output logic           accept_write,
  output logic [AW-1:0]  accept_addr,
  output logic [QW-1:0]  accept_slot,
  output logic [RW-1:0]  accept_rob,
  output logic           epoch,

  input  logic           wdata_busy,
  output logic           wdata_write,
  output logic [$clog2(LW+1)-1:0] wdata_chunk,
  output logic [QW-1:0]  wdata_slot,
  output logic [31:0]    wdata_word,

  input  logic           read_empty,
  input  logic [1+RW+LINE-1:0] read_word,
  output logic           read_pop,
  input  logic           drained
);

  localparam int HB     = (AW + 1) / 4;
  localparam int BEATS  = LINE / 4;
  localparam int FB     = HB + BEATS;
  localparam int BIW    = $clog2(FB + 1);
  localparam int RDEPTH = 1 << RW;
  localparam int CHW    = $clog2(LW + 1);
  localparam int LFW    = $clog2(BEATS + 1);

  // request frames
  logic [BIW-1:0] beat_index;
  logic           frame_write;
  logic [AW-1:0]  frame_addr;
  logic [QW-1:0]  frame_slot;
  logic [27:0]    chunk;
  logic           beat, header_done, chunk_end, last_beat;
  logic [BIW-1:0] data_index;
  logic           rob_room;

  assign header_done = beat_index >= BIW'(HB);
  assign data_index  = beat_index - BIW'(HB);
  assign chunk_end   = header_done && data_index[2:0] == 3'd7;
  assign last_beat   = frame_write ? beat_index == BIW'(FB - 1)
                                   : beat_index == BIW'(HB - 1) && beat_index != 0;

  // After a flush nothing is taken until every read issued before it has
  // come back and been dropped.
  logic draining, ready;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n)     draining <= 1'b1;
    else if (drained) draining <= 1'b0;

  always_comb begin
    if (draining)
      ready = 1'b0;
    else if (beat_index == 0)
      ready = read_room && write_room && rob_room;
    else if (chunk_end)
      ready = !wdata_busy;
    else
      ready = 1'b1;
  end

  // A reset stops the port at once, and the flush follows at the second
  // clk_ctl edge. A beat in between still moves the frame, so that no flop
  // here samples the asynchronous stop, and the flush then drops it.
  assign host_ready = ready && stop_n;
  assign beat       = host_valid && ready;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      beat_index  <= '0;
      frame_write <= 1'b0;
      frame_addr  <= '0;
      frame_slot  <= '0;
      chunk       <= '0;
    end else if (beat) begin
      if (beat_index == 0) begin
        frame_write <= host_data[3];
        frame_addr  <= AW'(host_data[2:0]);
        frame_slot  <= write_slot;
      end else if (!header_done) begin
        frame_addr <= {frame_addr[AW-5:0], host_data};
      end else begin
        chunk <= {host_data, chunk[27:4]};
      end
      if (beat_index != 0 && last_beat)
        beat_index <= '0;
      else
        beat_index <= beat_index + 1'b1;
    end

  assign accept       = beat && beat_index != 0 && last_beat;
  assign accept_write = frame_write;
  assign accept_addr  = frame_write ? frame_addr : {frame_addr[AW-5:0], host_data};
  assign accept_slot  = frame_slot;

  assign wdata_write = beat && chunk_end;
  assign wdata_chunk = CHW'(data_index[BIW-1:3]);
  assign wdata_slot  = frame_slot;
  assign wdata_word  = {host_data, chunk};

  // epoch, stepped once after every flush
  logic fresh;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) fresh <= 1'b1;
    else          fresh <= 1'b0;

  // The epoch has no reset on purpose: it must differ from the epoch of
  // any read still in flight when the flush ends.
  always_ff @(posedge clk)
    if (fresh && flush_n) epoch <= !epoch;

  // reorder buffer
  logic [RW-1:0]   head, tail;
  logic [RW:0]     count;
  logic [RDEPTH-1:0] filled;
  logic            start_read, return_load, take;
  logic [2:0]      loading;
  logic [LFW-1:0]  return_left;
  logic [LINE-1:0] return_shift;
  logic [LINE-1:0] rob_dout;
  logic            word_epoch;
  logic [RW-1:0]   word_slot;
  logic [LINE-1:0] word_line;

  // The head line is read three cycles before it is loaded into the shift
  // register (see memctl_sram), so a read starts once the line before it
  // has at most four beats left and no other load is on its way. Its slot
  // is freed with the load, so that the host cannot fill it earlier.
  assign {word_epoch, word_slot, word_line} = read_word;
  assign rob_room    = count != (RW+1)'(RDEPTH);
  assign accept_rob  = tail;
  assign return_load = loading[2];
  assign start_read  = filled[head] && loading == '0 && return_left <= 4;
  assign read_pop    = !read_empty && !start_read;
  assign take        = read_pop && !draining && word_epoch == epoch;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      filled       <= '0;
      loading      <= '0;
      return_left  <= '0;
      return_shift <= '0;
    end else begin
      if (accept && !accept_write)
        tail <= tail + 1'b1;
      count <= count + (RW+1)'(accept && !accept_write) - (RW+1)'(return_load);
      if (take)
        filled[word_slot] <= 1'b1;
      if (start_read) begin
        filled[head] <= 1'b0;
        head         <= head + 1'b1;
      end
      loading <= {loading[1:0], start_read};
      if (return_load) begin
        return_shift <= rob_dout;
        return_left  <= LFW'(BEATS);
      end else if (return_left != 0) begin
        return_shift <= return_shift >> 4;
        return_left  <= return_left - 1'b1;
      end
    end

  assign host_rvalid = return_left != 0 && stop_n;
  assign host_rdata  = return_shift[3:0];

  for (genvar k = 0; k < LW; k++) begin : g_rob
    memctl_sram u_sram (
      .clk   (clk),
      .write (take),
      .read  (start_read),
      .addr  (8'(start_read ? head : word_slot)),
      .wdata (word_line[32*k +: 32]),
      .rdata (rob_dout[32*k +: 32])
    );
  end

endmodule
