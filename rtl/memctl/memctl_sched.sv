// Read and write queues, bank state and the two-stage scheduler.
// Each accepted request takes a queue entry whose dependency bits name every
// older entry it must follow to the memory. Stage 1 picks one eligible entry,
// row hits first, then the preferred direction, then the oldest; stage 2
// issues its next command (ACT, PRE, RD or WR) and updates the bank. The entry
// and bank in stage 2 are kept out of stage 1's pick in the same cycle.
module memctl_sched #(
  parameter int ROW_W  = 8,
  parameter int BANK_W = 3,
  parameter int COL_W  = 4,
  parameter int QDEPTH = 16,
  parameter int RW     = 6,
  parameter int FN     = 2,
  parameter int FIFO   = 4,
  parameter int QW     = $clog2(QDEPTH),
  parameter int AW     = ROW_W + BANK_W + COL_W
) (
  input  logic              clk,
  input  logic              flush_n,
  input  logic              link_rst_n,

  input  logic [7:0]        t_rcd,
  input  logic [7:0]        t_rp,
  input  logic [7:0]        t_ras,
  input  logic [7:0]        t_wr,
  input  logic [7:0]        t_rfc,
  input  logic [7:0]        refresh_interval,
  input  logic [QW:0]       watermark,
  output logic [QW:0]       write_fill,

  output logic              read_room,
  output logic              write_room,
  output logic [QW-1:0]     write_slot,
  input  logic              accept,
  input  logic              accept_write,
  input  logic [AW-1:0]     accept_addr,
  input  logic [QW-1:0]     accept_slot,
  input  logic [RW-1:0]     accept_rob,
  input  logic              epoch,
  input  logic              read_pop,
  output logic              drained,

  output logic              wdata_busy,
  output logic [QW-1:0]     wdata_read_slot,

  input  logic [$clog2(FIFO):0] cmd_free,
  output logic              cmd_push,
  output logic [2:0]        cmd_code,
  output logic [BANK_W-1:0] cmd_bank,
  output logic [4*FN-1:0]   cmd_field,
  output logic [RW:0]       cmd_tag,

  output logic [15:0]       count_read,
  output logic [15:0]       count_write,
  output logic [15:0]       count_activate,
  output logic [15:0]       count_refresh
);

  localparam int N     = 2 * QDEPTH;
  localparam int NW    = $clog2(N);
  localparam int NBANK = 1 << BANK_W;
  localparam int CW    = $clog2(FIFO) + 1;

  localparam logic [2:0] CMD_ACT = 3'd1, CMD_RD = 3'd2, CMD_WR = 3'd3,
                         CMD_PRE = 3'd4, CMD_PREA = 3'd5, CMD_REF = 3'd6;

  // entries: reads first, then writes
  logic [N-1:0]      valid;
  logic [AW-1:0]     addr [N];
  logic [RW-1:0]     rob [QDEPTH];
  logic [N-1:0]      depends [N];
  logic [N-1:0]      older [N];

  // bank state
  logic [NBANK-1:0]  open;
  logic [ROW_W-1:0]  open_row [NBANK];
  logic [7:0]        act_wait [NBANK];
  logic [7:0]        col_wait [NBANK];
  logic [7:0]        pre_wait [NBANK];

  // Stage 2 holds its entry and bank one-hot, so that stage 1 needs no
  // encoder or wide mux on its path.
  logic              s2_valid;
  logic [N-1:0]      s2_pick;
  logic [NBANK-1:0]  s2_banks;
  logic [2:0]        s2_code;

  logic [QW:0]       read_fill;
  logic [CW-1:0]     in_flight;
  logic              refresh_due, init_due;
  logic [11:0]       refresh_count;

  function automatic logic [BANK_W-1:0] bank_of(input logic [AW-1:0] a);
    return a[COL_W +: BANK_W];
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [AW-1:0] a);
    return a[AW-1 -: ROW_W];
  endfunction

  // room and free slots
  logic [QW-1:0] read_slot;

  always_comb begin
    read_slot  = '0;
    write_slot = '0;
    for (int i = QDEPTH - 1; i >= 0; i--) begin
      if (!valid[i])          read_slot  = QW'(i);
      if (!valid[QDEPTH + i]) write_slot = QW'(i);
    end
  end

  assign read_room  = read_fill != (QW+1)'(QDEPTH);
  assign write_room = write_fill != (QW+1)'(QDEPTH);

  // stage 2 decode
  logic              s2_column, s2_read;
  logic [N-1:0]      leaving;
  logic [AW-1:0]     s2_addr;
  logic [RW-1:0]     s2_rob;
  logic [BANK_W-1:0] s2_bank;
  logic [ROW_W-1:0]  s2_row;

  always_comb begin
    s2_addr         = '0;
    s2_rob          = '0;
    s2_bank         = '0;
    wdata_read_slot = '0;
    for (int i = 0; i < N; i++)
      if (s2_pick[i]) s2_addr = s2_addr | addr[i];
    for (int i = 0; i < QDEPTH; i++) begin
      if (s2_pick[i])          s2_rob          = s2_rob | rob[i];
      if (s2_pick[QDEPTH + i]) wdata_read_slot = wdata_read_slot | QW'(i);
    end
    for (int b = 0; b < NBANK; b++)
      if (s2_banks[b]) s2_bank = s2_bank | BANK_W'(b);
  end

  assign s2_row    = row_of(s2_addr);
  assign s2_column = s2_valid && (s2_code == CMD_RD || s2_code == CMD_WR);
  assign s2_read   = s2_valid && s2_code == CMD_RD;
  assign leaving   = s2_column ? s2_pick : '0;
  assign wdata_busy = s2_valid && s2_code == CMD_WR;

  // stage 1: eligibility
  logic [N-1:0]     hit, opened, eligible, prefer, mask, pick;
  logic [NBANK-1:0] bank_of_entry [N];
  logic             room, read_credit, write_mode;

  // A RD goes out only while the read data FIFO has room for every read in
  // flight, those in stage 2 and the push stage included.
  logic push_read;

  assign push_read   = cmd_push && cmd_code == CMD_RD;
  assign room        = cmd_free > CW'(s2_valid) + CW'(cmd_push);
  assign read_credit = in_flight + CW'(s2_read) + CW'(push_read) < CW'(FIFO);
  assign write_mode  = write_fill >= watermark;

  logic [NBANK-1:0] pending_hit;

  always_comb begin
    pending_hit = '0;
    for (int i = 0; i < N; i++) begin
      bank_of_entry[i] = NBANK'(1) << bank_of(addr[i]);
      opened[i]        = open[bank_of(addr[i])];
      hit[i]           = opened[i] && open_row[bank_of(addr[i])] == row_of(addr[i]);
      if (valid[i] && depends[i] == '0 && hit[i])
        pending_hit = pending_hit | bank_of_entry[i];
    end
  end

  // A miss may close a row only when no free entry hits it and tRCD has
  // passed. A hit that waits for read credits then keeps its row, and the
  // entry that opened the row gets its column command first.
  always_comb
    for (int i = 0; i < N; i++) begin
      logic [BANK_W-1:0] bank;
      logic              ready, is_write;
      bank     = bank_of(addr[i]);
      is_write = i >= QDEPTH;
      if (hit[i])
        ready = col_wait[bank] == 0 && (is_write || read_credit);
      else if (open[bank])
        ready = pre_wait[bank] == 0 && col_wait[bank] == 0 && !pending_hit[bank];
      else
        ready = act_wait[bank] == 0;
      eligible[i] = valid[i] && depends[i] == '0 && ready && room && !refresh_due && !init_due
                    && !(s2_valid && (s2_pick[i] || (s2_banks & bank_of_entry[i]) != '0));
      prefer[i]   = is_write == write_mode;
    end

  always_comb begin
    if      (|(eligible & hit & prefer)) mask = eligible & hit & prefer;
    else if (|(eligible & hit))          mask = eligible & hit;
    else if (|(eligible & prefer))       mask = eligible & prefer;
    else                                 mask = eligible;
    for (int i = 0; i < N; i++)
      pick[i] = mask[i] && (mask & older[i]) == '0;
  end

  logic             pick_hit, pick_write, pick_open;
  logic [NBANK-1:0] pick_banks;

  always_comb begin
    pick_hit   = |(pick & hit);
    pick_write = |(pick[N-1:QDEPTH]);
    pick_open  = |(pick & opened);
    pick_banks = '0;
    for (int i = 0; i < N; i++)
      if (pick[i]) pick_banks = pick_banks | bank_of_entry[i];
  end

  // stage 1: refresh and the precharge after a flush
  logic             any_open, banks_rested;
  logic [NBANK-1:0] refresh_banks;

  always_comb begin
    any_open      = |open;
    banks_rested  = 1'b1;
    refresh_banks = '0;
    for (int b = NBANK - 1; b >= 0; b--) begin
      if (act_wait[b] != 0) banks_rested = 1'b0;
      if (open[b] && pre_wait[b] == 0 && col_wait[b] == 0 && !(s2_valid && s2_banks[b]))
        refresh_banks = NBANK'(1) << b;
    end
  end

  logic             next_valid;
  logic [2:0]       next_code;
  logic [N-1:0]     next_pick;
  logic [NBANK-1:0] next_banks;

  always_comb begin
    next_valid = 1'b0;
    next_code  = CMD_ACT;
    next_pick  = '0;
    next_banks = '0;
    if (init_due) begin
      next_valid = !s2_valid && room;
      next_code  = CMD_PREA;
    end else if (refresh_due) begin
      if (any_open) begin
        next_valid = refresh_banks != '0 && room;
        next_code  = CMD_PRE;
        next_banks = refresh_banks;
      end else begin
        next_valid = !s2_valid && banks_rested && room;
        next_code  = CMD_REF;
      end
    end else if (|pick) begin
      next_valid = 1'b1;
      next_pick  = pick;
      next_banks = pick_banks;
      if (pick_hit)
        next_code = pick_write ? CMD_WR : CMD_RD;
      else
        next_code = pick_open ? CMD_PRE : CMD_ACT;
    end
  end

  // stage 2 registers
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      s2_valid <= 1'b0;
      s2_pick  <= '0;
      s2_banks <= '0;
      s2_code  <= CMD_ACT;
    end else begin
      s2_valid <= next_valid;
      s2_pick  <= next_pick;
      s2_banks <= next_banks;
      s2_code  <= next_code;
    end

  // push stage, one cycle behind so that write data can be read from SRAM
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      cmd_push  <= 1'b0;
      cmd_code  <= '0;
      cmd_bank  <= '0;
      cmd_field <= '0;
      cmd_tag   <= '0;
    end else begin
      cmd_push  <= s2_valid;
      cmd_code  <= s2_code;
      cmd_bank  <= s2_bank;
      cmd_field <= s2_code == CMD_ACT ? (4*FN)'(s2_row) : (4*FN)'(s2_addr[COL_W-1:0]);
      cmd_tag   <= s2_read ? {epoch, s2_rob} : '0;
    end

  // queue entries
  logic [N-1:0]  match;
  logic [NW-1:0] new_entry;

  assign new_entry = accept_write ? NW'(QDEPTH) + NW'(accept_slot) : NW'(read_slot);

  always_comb
    for (int j = 0; j < N; j++)
      match[j] = valid[j] && !leaving[j] && addr[j] == accept_addr
                 && (accept_write || j >= QDEPTH);

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      valid <= '0;
      for (int i = 0; i < N; i++) begin
        addr[i]    <= '0;
        depends[i] <= '0;
        older[i]   <= '0;
      end
      for (int i = 0; i < QDEPTH; i++)
        rob[i] <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        depends[i] <= depends[i] & ~leaving;
        if (accept)
          older[i][new_entry] <= 1'b0;
      end
      valid <= valid & ~leaving;
      if (accept) begin
        valid[new_entry]   <= 1'b1;
        addr[new_entry]    <= accept_addr;
        depends[new_entry] <= match;
        older[new_entry]   <= valid & ~leaving;
        if (!accept_write)
          rob[read_slot] <= accept_rob;
      end
    end

  // fill levels
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      read_fill  <= '0;
      write_fill <= '0;
    end else begin
      read_fill  <= read_fill + (QW+1)'(accept && !accept_write) - (QW+1)'(s2_column && s2_code == CMD_RD);
      write_fill <= write_fill + (QW+1)'(accept && accept_write) - (QW+1)'(s2_column && s2_code == CMD_WR);
    end

  // Reads in flight, from the push of the RD to the pop of its line. The
  // count lives through a controller reset, which the drain relies on.
  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) in_flight <= '0;
    else             in_flight <= in_flight + CW'(push_read) - CW'(read_pop);

  assign drained = in_flight == 0;

  // bank state and timers
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      open <= '0;
      for (int b = 0; b < NBANK; b++) begin
        open_row[b] <= '0;
        act_wait[b] <= '0;
        col_wait[b] <= '0;
        pre_wait[b] <= '0;
      end
    end else begin
      for (int b = 0; b < NBANK; b++) begin
        if (act_wait[b] != 0) act_wait[b] <= act_wait[b] - 1'b1;
        if (col_wait[b] != 0) col_wait[b] <= col_wait[b] - 1'b1;
        if (pre_wait[b] != 0) pre_wait[b] <= pre_wait[b] - 1'b1;
      end
      if (s2_valid)
        case (s2_code)
          CMD_ACT: begin
            open[s2_bank]     <= 1'b1;
            open_row[s2_bank] <= s2_row;
            col_wait[s2_bank] <= t_rcd;
            pre_wait[s2_bank] <= t_ras;
          end
          CMD_WR:
            if (pre_wait[s2_bank] < t_wr) pre_wait[s2_bank] <= t_wr;
          CMD_PRE: begin
            open[s2_bank]     <= 1'b0;
            act_wait[s2_bank] <= t_rp;
          end
          CMD_PREA: begin
            open <= '0;
            for (int b = 0; b < NBANK; b++) act_wait[b] <= t_rp;
          end
          CMD_REF:
            for (int b = 0; b < NBANK; b++) act_wait[b] <= t_rfc;
          default: ;
        endcase
    end

  // refresh timer and counters
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      init_due       <= 1'b1;
      refresh_due    <= 1'b0;
      refresh_count  <= '0;
      count_read     <= '0;
      count_write    <= '0;
      count_activate <= '0;
      count_refresh  <= '0;
    end else begin
      if (s2_valid && s2_code == CMD_PREA)
        init_due <= 1'b0;
      if (s2_valid && s2_code == CMD_REF) begin
        refresh_due   <= 1'b0;
        refresh_count <= {refresh_interval, 4'd0};
      end else if (refresh_count != 0) begin
        refresh_count <= refresh_count - 1'b1;
      end else if (refresh_interval != 0 && !init_due) begin
        refresh_due <= 1'b1;
      end
      if (s2_valid && s2_code == CMD_RD)  count_read     <= count_read + 1'b1;
      if (s2_valid && s2_code == CMD_WR)  count_write    <= count_write + 1'b1;
      if (s2_valid && s2_code == CMD_ACT) count_activate <= count_activate + 1'b1;
      if (s2_valid && s2_code == CMD_REF) count_refresh  <= count_refresh + 1'b1;
    end

endmodule
