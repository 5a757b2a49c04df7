// Read and write queues, bank state and the three-stage scheduler.
// Each accepted request takes a queue entry whose dependency bits name every
// older entry it must follow to the memory. Stage 1 marks the entries whose
// next command (ACT, PRE, RD or WR) is ready, stage 2 picks one of them, row
// hits first, then the preferred direction, then the oldest, and stage 3
// issues the command and updates the bank. An entry that stays the oldest
// for AGE_CAP cycles then goes ahead of every other, and its bank serves no
// other entry, which bounds every request's wait.
module memctl_sched #(
  parameter int ROW_W   = 8,
  parameter int BANK_W  = 3,
  parameter int COL_W   = 4,
  parameter int QDEPTH  = 16,
  parameter int RW      = 6,
  parameter int FN      = 2,
  parameter int FIFO    = 4,
  parameter int AGE_CAP = 64,
  parameter int QW      = $clog2(QDEPTH),
  parameter int AW      = ROW_W + BANK_W + COL_W
) (
  input  logic              clk,
  input  logic              flush_n,
  input  logic              ctl_rst_n,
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
  input  logic [FIFO-1:0]   cmd_held,
  input  logic [FIFO-1:0][2:0]        held_code,
  input  logic [FIFO-1:0][BANK_W-1:0] held_bank,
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
  localparam int KW    = $clog2(FIFO + 8) + 1;
  localparam int AGEW  = $clog2(AGE_CAP + 1);

  localparam logic [2:0] CMD_ACT = 3'd1, CMD_RD = 3'd2, CMD_WR = 3'd3,
                         CMD_PRE = 3'd4, CMD_PREA = 3'd5, CMD_REF = 3'd6;

  // entries: reads first, then writes
  logic [N-1:0]      valid, entered;
  logic [AW-1:0]     addr [N];
  logic [RW-1:0]     rob [QDEPTH];
  logic [N-1:0]      depends [N];
  logic [N-1:0]      older [N];

  // bank state
  logic [NBANK-1:0]  open, used, keep;
  logic [ROW_W-1:0]  open_row [NBANK];
  logic [7:0]        act_wait [NBANK];
  logic [7:0]        col_wait [NBANK];
  logic [7:0]        pre_wait [NBANK];

  // Stage 2 holds the entries that stage 1 found ready, or one refresh or
  // precharge-all command. Stage 3 holds one command, its entry and bank
  // one-hot, so that neither of the earlier stages needs an encoder, and
  // s3_hide marks each entry that is in stage 3 or shares its bank.
  logic [N-1:0]      cand, cand_hit;
  logic              cand_cmd_valid;
  logic [2:0]        cand_cmd_code;
  logic [NBANK-1:0]  cand_cmd_banks;

  logic              s3_valid;
  logic [N-1:0]      s3_pick, s3_hide;
  logic [NBANK-1:0]  s3_banks;
  logic [2:0]        s3_code;

  // Two stages between stage 3 and the push, while a WR's line is read from
  // the write data SRAMs
  logic [1:0]        late_valid;
  logic [2:0]        late_code [2];
  logic [BANK_W-1:0] late_bank [2];
  logic [4*FN-1:0]   late_field [2];
  logic [RW:0]       late_tag [2];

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

  // A request enters its queue in the cycle after its last beat, from
  // registered copies, so that the host port's pins reach no more than
  // these flops. The room and the free write slot already count it.
  logic           enter, enter_write;
  logic [AW-1:0]  enter_addr;
  logic [QW-1:0]  enter_slot;
  logic [RW-1:0]  enter_rob;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      enter       <= 1'b0;
      enter_write <= 1'b0;
      enter_addr  <= '0;
      enter_slot  <= '0;
      enter_rob   <= '0;
    end else begin
      enter       <= accept;
      enter_write <= accept_write;
      enter_addr  <= accept_addr;
      enter_slot  <= accept_slot;
      enter_rob   <= accept_rob;
    end

  // room and free slots
  logic [QW-1:0] read_slot;

  always_comb begin
    read_slot  = '0;
    write_slot = '0;
    for (int i = QDEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) read_slot = QW'(i);
      if (!valid[QDEPTH + i] && !(enter && enter_write && enter_slot == QW'(i)))
        write_slot = QW'(i);
    end
  end

  assign read_room  = read_fill + (QW+1)'(enter && !enter_write) != (QW+1)'(QDEPTH);
  assign write_room = write_fill + (QW+1)'(enter && enter_write) != (QW+1)'(QDEPTH);

  // stage 3 decode
  logic              s3_column, s3_read;
  logic [N-1:0]      leaving;
  logic [AW-1:0]     s3_addr;
  logic [RW-1:0]     s3_rob;
  logic [BANK_W-1:0] s3_bank;
  logic [ROW_W-1:0]  s3_row;

  always_comb begin
    s3_addr         = '0;
    s3_rob          = '0;
    s3_bank         = '0;
    wdata_read_slot = '0;
    for (int i = 0; i < N; i++)
      if (s3_pick[i]) s3_addr = s3_addr | addr[i];
    for (int i = 0; i < QDEPTH; i++) begin
      if (s3_pick[i])          s3_rob          = s3_rob | rob[i];
      if (s3_pick[QDEPTH + i]) wdata_read_slot = wdata_read_slot | QW'(i);
    end
    for (int b = 0; b < NBANK; b++)
      if (s3_banks[b]) s3_bank = s3_bank | BANK_W'(b);
  end

  assign s3_row     = row_of(s3_addr);
  assign s3_column  = s3_valid && (s3_code == CMD_RD || s3_code == CMD_WR);
  assign s3_read    = s3_valid && s3_code == CMD_RD;
  assign leaving    = s3_column ? s3_pick : '0;
  assign wdata_busy = s3_valid && s3_code == CMD_WR;

  // Room and credit count every command from its pick to its push, and the
  // one that stage 2 may pick in this cycle. The command FIFO then always
  // has room for a push, and the read data FIFO for every read in flight.
  logic [KW-1:0] in_pipe, reads_in_pipe;
  logic          cand_any, cand_read, room, read_credit, write_mode;

  always_comb begin
    in_pipe       = KW'(s3_valid) + KW'(late_valid[0]) + KW'(late_valid[1]) + KW'(cmd_push);
    reads_in_pipe = KW'(s3_read) + KW'(late_valid[0] && late_code[0] == CMD_RD)
                    + KW'(late_valid[1] && late_code[1] == CMD_RD) + KW'(cmd_push && cmd_code == CMD_RD);
  end

  assign cand_any    = |cand || cand_cmd_valid;
  assign cand_read   = |(cand[QDEPTH-1:0] & cand_hit[QDEPTH-1:0]);
  assign room        = KW'(cmd_free) > in_pipe + KW'(cand_any);
  assign read_credit = KW'(in_flight) + reads_in_pipe + KW'(cand_read) < KW'(FIFO);

  // The direction that stage 2 prefers is taken from the fill levels a
  // cycle earlier, to keep the compare off its path.
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) write_mode <= 1'b0;
    else          write_mode <= write_fill >= watermark;

  // age cap
  logic [N-1:0]     oldest, oldest_now;
  logic [NBANK-1:0] oldest_banks, oldest_banks_now;
  logic [AGEW-1:0]  oldest_wait;
  logic             capped;
  logic [NBANK-1:0] bank_of_entry [N];

  always_comb begin
    oldest_banks_now = '0;
    for (int i = 0; i < N; i++) begin
      bank_of_entry[i] = NBANK'(1) << bank_of(addr[i]);
      oldest_now[i]    = valid[i] && (valid & older[i]) == '0;
      if (oldest_now[i]) oldest_banks_now = oldest_banks_now | bank_of_entry[i];
    end
  end

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      oldest       <= '0;
      oldest_banks <= '0;
      oldest_wait  <= '0;
      capped       <= 1'b0;
    end else begin
      oldest       <= oldest_now;
      oldest_banks <= oldest_banks_now;
      if (oldest_now != oldest || oldest == '0) begin
        oldest_wait <= '0;
        capped      <= 1'b0;
      end else if (!capped) begin
        oldest_wait <= oldest_wait + 1'b1;
        capped      <= oldest_wait == AGEW'(AGE_CAP - 1);
      end
    end

  // Commands on their way to the pins: in stage 3, in the push stages, or
  // in the command FIFO until its read pointer, synchronised back, shows
  // them gone. The memory side pops a command in the cycle in which it
  // starts its frame, so a command seen gone is already on the pins.
  localparam int WAYS = FIFO + 4;

  logic [WAYS-1:0]  way_valid;
  logic [2:0]       way_code [WAYS];
  logic [NBANK-1:0] way_banks [WAYS];
  logic [NBANK-1:0] transit, transit_write, transit_next, transit_write_next;
  logic             transit_ref, transit_ref_next;

  always_comb begin
    way_valid[0] = s3_valid;
    way_code[0]  = s3_code;
    way_banks[0] = s3_banks;
    for (int k = 0; k < 2; k++) begin
      way_valid[1 + k] = late_valid[k];
      way_code[1 + k]  = late_code[k];
      way_banks[1 + k] = NBANK'(1) << late_bank[k];
    end
    way_valid[3] = cmd_push;
    way_code[3]  = cmd_code;
    way_banks[3] = NBANK'(1) << cmd_bank;
    for (int k = 0; k < FIFO; k++) begin
      way_valid[4 + k] = cmd_held[k];
      way_code[4 + k]  = held_code[k];
      way_banks[4 + k] = NBANK'(1) << held_bank[k];
    end

    transit_next       = '0;
    transit_write_next = '0;
    transit_ref_next   = 1'b0;
    for (int k = 0; k < WAYS; k++)
      if (way_valid[k])
        case (way_code[k])
          CMD_ACT, CMD_PRE: transit_next = transit_next | way_banks[k];
          CMD_WR:           transit_write_next = transit_write_next | way_banks[k];
          CMD_PREA:         transit_next = '1;
          CMD_REF: begin
            transit_next     = '1;
            transit_ref_next = 1'b1;
          end
          default: ;
        endcase
  end

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) {transit, transit_write, transit_ref} <= '0;
    else             {transit, transit_write, transit_ref} <= {transit_next, transit_write_next, transit_ref_next};

  // bank readiness
  logic [NBANK-1:0] col_ready, pre_ready, act_ready;

  always_comb
    for (int b = 0; b < NBANK; b++) begin
      col_ready[b] = col_wait[b] == 0 && !transit[b];
      pre_ready[b] = pre_wait[b] == 0 && col_wait[b] == 0 && !transit[b] && !transit_write[b];
      act_ready[b] = act_wait[b] == 0 && !transit[b];
    end

  // stage 1: entries whose next command is ready
  logic [N-1:0]     hit, ready_now;
  logic [NBANK-1:0] pending_hit;

  always_comb begin
    pending_hit = '0;
    for (int i = 0; i < N; i++) begin
      hit[i] = open[bank_of(addr[i])] && open_row[bank_of(addr[i])] == row_of(addr[i]);
      if (valid[i] && depends[i] == '0 && hit[i])
        pending_hit = pending_hit | bank_of_entry[i];
    end
  end

  // A miss may close a row only when no free entry hits it and tRCD has
  // passed, so the entry that opened a row gets its column command first.
  // Once capped, the oldest entry closes a row that has served a column
  // command whatever hits wait, and its bank takes no other entry but a hit
  // on a row still unused that the oldest entry does not hit itself.
  // While refresh is due only a row kept through it serves its first
  // column command.
  logic oldest_hit;

  assign oldest_hit = |(oldest & hit);

  always_comb
    for (int i = 0; i < N; i++) begin
      logic [BANK_W-1:0] bank;
      logic              ready, is_write, allowed;
      bank     = bank_of(addr[i]);
      is_write = i >= QDEPTH;
      if (hit[i])
        ready = col_ready[bank] && (is_write || read_credit);
      else if (open[bank])
        ready = pre_ready[bank]
                && !(pending_hit[bank] && !(capped && oldest[i] && used[bank]));
      else
        ready = act_ready[bank];
      allowed = !capped || oldest[i] || (oldest_banks & bank_of_entry[i]) == '0
                || (hit[i] && !used[bank] && !oldest_hit);
      ready_now[i] = valid[i] && !entered[i] && depends[i] == '0 && ready && allowed && room
                     && !(refresh_due && !(hit[i] && keep[bank])) && !init_due && !s3_hide[i];
    end

  // Stage 1: refresh and the precharge after a flush. REF and PREA wait
  // until stages 2 and 3 are empty, so that no bank opens behind them.
  // Refresh closes a row that no column command has used only once every
  // kept row has had its own, so that nothing but PRE goes between such a
  // close and the REF. The PREA is left out while no ACT has been issued
  // since the memory side's reset, which closes every bank of the device.
  logic             any_open, banks_rested, pipe_busy, banks_closed;
  logic [NBANK-1:0] refresh_banks;

  always_comb begin
    any_open      = |open;
    banks_rested  = 1'b1;
    refresh_banks = '0;
    for (int b = NBANK - 1; b >= 0; b--) begin
      if (!act_ready[b]) banks_rested = 1'b0;
      if (open[b] && !keep[b] && (used[b] || keep == '0) && pre_ready[b]
          && !(s3_valid && s3_banks[b]))
        refresh_banks = NBANK'(1) << b;
    end
  end

  assign pipe_busy = s3_valid || cand_any;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)                         banks_closed <= 1'b1;
    else if (s3_valid && s3_code == CMD_ACT) banks_closed <= 1'b0;

  logic             cmd_next_valid;
  logic [2:0]       cmd_next_code;
  logic [NBANK-1:0] cmd_next_banks;

  always_comb begin
    cmd_next_valid = 1'b0;
    cmd_next_code  = CMD_PREA;
    cmd_next_banks = '0;
    if (init_due) begin
      cmd_next_valid = !pipe_busy && room && &pre_ready && !banks_closed;
    end else if (refresh_due) begin
      if (any_open) begin
        cmd_next_valid = refresh_banks != '0 && room;
        cmd_next_code  = CMD_PRE;
        cmd_next_banks = refresh_banks;
      end else begin
        cmd_next_valid = !pipe_busy && banks_rested && room;
        cmd_next_code  = CMD_REF;
      end
    end
  end

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      cand           <= '0;
      cand_hit       <= '0;
      cand_cmd_valid <= 1'b0;
      cand_cmd_code  <= CMD_PREA;
      cand_cmd_banks <= '0;
    end else begin
      cand           <= ready_now;
      cand_hit       <= hit;
      cand_cmd_valid <= cmd_next_valid;
      cand_cmd_code  <= cmd_next_code;
      cand_cmd_banks <= cmd_next_banks;
    end

  // Stage 2: the pick. Stage 1 read the tables before stage 3 took its
  // command, so whatever stage 3 now holds is hidden here once more. A
  // capped oldest entry goes first.
  logic [N-1:0]     avail, prefer, mask, pick;
  logic             cmd_ok;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      avail[i]  = cand[i] && !s3_hide[i];
      prefer[i] = (i >= QDEPTH) == write_mode;
    end
    if      (capped && |(avail & oldest))  mask = avail & oldest;
    else if (|(avail & cand_hit & prefer)) mask = avail & cand_hit & prefer;
    else if (|(avail & cand_hit))          mask = avail & cand_hit;
    else if (|(avail & prefer))            mask = avail & prefer;
    else                                   mask = avail;
    for (int i = 0; i < N; i++)
      pick[i] = mask[i] && (mask & older[i]) == '0;
  end

  assign cmd_ok = cand_cmd_valid && !(s3_valid && (s3_banks & cand_cmd_banks) != '0);

  logic             pick_hit, pick_write;
  logic [NBANK-1:0] pick_banks;

  always_comb begin
    pick_hit   = |(pick & cand_hit);
    pick_write = |(pick[N-1:QDEPTH]);
    pick_banks = '0;
    for (int i = 0; i < N; i++)
      if (pick[i]) pick_banks = pick_banks | bank_of_entry[i];
  end

  // stage 3 registers
  logic [N-1:0] hide_next;

  always_comb
    for (int i = 0; i < N; i++)
      hide_next[i] = cmd_ok ? (cand_cmd_banks & bank_of_entry[i]) != '0
                            : pick[i] || (pick_banks & bank_of_entry[i]) != '0;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      s3_valid <= 1'b0;
      s3_pick  <= '0;
      s3_hide  <= '0;
      s3_banks <= '0;
      s3_code  <= CMD_ACT;
    end else if (cmd_ok) begin
      s3_valid <= 1'b1;
      s3_pick  <= '0;
      s3_hide  <= hide_next;
      s3_banks <= cand_cmd_banks;
      s3_code  <= cand_cmd_code;
    end else begin
      s3_valid <= |pick;
      s3_pick  <= pick;
      s3_hide  <= hide_next;
      s3_banks <= pick_banks;
      if (pick_hit)
        s3_code <= pick_write ? CMD_WR : CMD_RD;
      else
        s3_code <= (pick_banks & open) != '0 ? CMD_PRE : CMD_ACT;
    end

  // push stages
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      late_valid <= '0;
      for (int k = 0; k < 2; k++) begin
        late_code[k]  <= '0;
        late_bank[k]  <= '0;
        late_field[k] <= '0;
        late_tag[k]   <= '0;
      end
      cmd_push  <= 1'b0;
      cmd_code  <= '0;
      cmd_bank  <= '0;
      cmd_field <= '0;
      cmd_tag   <= '0;
    end else begin
      late_valid    <= {late_valid[0], s3_valid};
      late_code[0]  <= s3_code;
      late_bank[0]  <= s3_bank;
      late_field[0] <= s3_code == CMD_ACT ? (4*FN)'(s3_row) : (4*FN)'(s3_addr[COL_W-1:0]);
      late_tag[0]   <= s3_read ? {epoch, s3_rob} : '0;
      late_code[1]  <= late_code[0];
      late_bank[1]  <= late_bank[0];
      late_field[1] <= late_field[0];
      late_tag[1]   <= late_tag[0];
      cmd_push      <= late_valid[1];
      cmd_code      <= late_code[1];
      cmd_bank      <= late_bank[1];
      cmd_field     <= late_field[1];
      cmd_tag       <= late_tag[1];
    end

  // Queue entries. An entry is not ready in the cycle after it enters,
  // because s3_hide was found before its bank was known.
  logic [N-1:0]  match;
  logic [NW-1:0] new_entry;

  assign new_entry = enter_write ? NW'(QDEPTH) + NW'(enter_slot) : NW'(read_slot);

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) entered <= '0;
    else          entered <= enter ? N'(1) << new_entry : '0;

  always_comb
    for (int j = 0; j < N; j++)
      match[j] = valid[j] && !leaving[j] && addr[j] == enter_addr
                 && (enter_write || j >= QDEPTH);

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
        if (enter)
          older[i][new_entry] <= 1'b0;
      end
      valid <= valid & ~leaving;
      if (enter) begin
        valid[new_entry]   <= 1'b1;
        addr[new_entry]    <= enter_addr;
        depends[new_entry] <= match;
        older[new_entry]   <= valid & ~leaving;
        if (!enter_write)
          rob[read_slot] <= enter_rob;
      end
    end

  // fill levels
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      read_fill  <= '0;
      write_fill <= '0;
    end else begin
      read_fill  <= read_fill + (QW+1)'(enter && !enter_write) - (QW+1)'(s3_read);
      write_fill <= write_fill + (QW+1)'(enter && enter_write) - (QW+1)'(s3_column && s3_code == CMD_WR);
    end

  // Reads in flight, from the push of the RD to the pop of its line. The
  // count lives through a controller reset, which the drain relies on.
  logic push_read;

  assign push_read = cmd_push && cmd_code == CMD_RD;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) in_flight <= '0;
    else             in_flight <= in_flight + CW'(push_read) - CW'(read_pop);

  assign drained = in_flight == 0;

  // Bank state. A row opened while more than tRCD cycles remain before
  // refresh falls due is kept through it until its first column command.
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      open <= '0;
      used <= '0;
      keep <= '0;
      for (int b = 0; b < NBANK; b++)
        open_row[b] <= '0;
    end else if (s3_valid) begin
      case (s3_code)
        CMD_ACT: begin
          open[s3_bank]     <= 1'b1;
          used[s3_bank]     <= 1'b0;
          keep[s3_bank]     <= refresh_count > 12'(t_rcd);
          open_row[s3_bank] <= s3_row;
        end
        CMD_RD, CMD_WR: begin
          used[s3_bank] <= 1'b1;
          keep[s3_bank] <= 1'b0;
        end
        CMD_PRE: begin
          open[s3_bank] <= 1'b0;
          keep[s3_bank] <= 1'b0;
        end
        CMD_PREA: begin
          open <= '0;
          keep <= '0;
        end
        default: ;
      endcase
    end

  // Bank timers. A bank's timers stand still while a command that loads
  // them is on its way, so each one runs from the cycle after the command
  // that loaded it is seen gone, and a later command, which reaches the
  // pins no earlier than it is issued, finds the interval kept there too.
  // The timers live through a controller reset, as the commands in the
  // FIFO do.
  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) begin
      for (int b = 0; b < NBANK; b++) begin
        act_wait[b] <= '0;
        col_wait[b] <= '0;
        pre_wait[b] <= '0;
      end
    end else begin
      for (int b = 0; b < NBANK; b++)
        if (!transit[b] && !transit_write[b]) begin
          if (act_wait[b] != 0) act_wait[b] <= act_wait[b] - 1'b1;
          if (col_wait[b] != 0) col_wait[b] <= col_wait[b] - 1'b1;
          if (pre_wait[b] != 0) pre_wait[b] <= pre_wait[b] - 1'b1;
        end
      if (s3_valid)
        case (s3_code)
          CMD_ACT: begin
            col_wait[s3_bank] <= t_rcd;
            pre_wait[s3_bank] <= t_ras;
          end
          CMD_WR:
            if (pre_wait[s3_bank] < t_wr) pre_wait[s3_bank] <= t_wr;
          CMD_PRE:
            act_wait[s3_bank] <= t_rp;
          CMD_PREA:
            for (int b = 0; b < NBANK; b++) act_wait[b] <= t_rp;
          CMD_REF:
            for (int b = 0; b < NBANK; b++) act_wait[b] <= t_rfc;
          default: ;
        endcase
    end

  // Refresh timer. The interval runs from the cycle after the REF is seen
  // gone, as the bank timers do.
  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      init_due       <= 1'b1;
      refresh_due    <= 1'b0;
      refresh_count  <= '0;
    end else begin
      if ((s3_valid && s3_code == CMD_PREA) || banks_closed)
        init_due <= 1'b0;
      if (s3_valid && s3_code == CMD_REF) begin
        refresh_due   <= 1'b0;
        refresh_count <= {refresh_interval, 4'd0};
      end else if (refresh_count != 0) begin
        if (!transit_ref) refresh_count <= refresh_count - 1'b1;
      end else if (refresh_interval != 0 && !init_due) begin
        refresh_due <= 1'b1;
      end
    end

  // The counters belong to the register file, which a memory-side reset
  // keeps, so only the controller reset clears them.
  always_ff @(posedge clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      count_read     <= '0;
      count_write    <= '0;
      count_activate <= '0;
      count_refresh  <= '0;
    end else begin
      if (s3_valid && s3_code == CMD_RD)  count_read     <= count_read + 1'b1;
      if (s3_valid && s3_code == CMD_WR)  count_write    <= count_write + 1'b1;
      if (s3_valid && s3_code == CMD_ACT) count_activate <= count_activate + 1'b1;
      if (s3_valid && s3_code == CMD_REF) count_refresh  <= count_refresh + 1'b1;
    end

endmodule
