// Testbench of the memory controller: host-order reference model, register
// bus driver and a behavioural memory device on the mem_* pins
`timescale 1ns/1ps

module memctl_tb;

`ifdef MEMCTL_SMALL
  localparam int ROW_W = 2, BANK_W = 1, COL_W = 4, QDEPTH = 4, RDEPTH = 8, LINE = 32, FIFO = 2;
`else
  localparam int ROW_W = 8, BANK_W = 3, COL_W = 4, QDEPTH = 16, RDEPTH = 64, LINE = 128, FIFO = 4;
`endif
  localparam int AGE_CAP = 64, RL = 3, REFRESH_MARGIN = 8;
  localparam int AW     = ROW_W + BANK_W + COL_W;
  localparam int NBANK  = 1 << BANK_W;
  localparam int HB     = (AW + 1) / 4;
  localparam int BEATS  = LINE / 4;
  localparam int ROWN   = (ROW_W + 3) / 4;
  localparam int COLN   = (COL_W + 3) / 4;
  localparam int CL     = 4;
  localparam int LINES  = 1 << AW;

  localparam logic [2:0] NOP = 0, ACT = 1, RD = 2, WR = 3, PRE = 4, PREA = 5, REF = 6;

  // clocks and resets
  real  ctl_ns = 10.0, mem_ns = 8.0, reg_ns = 20.0;
  logic clk_ctl = 0, clk_mem = 0, clk_reg = 0;
  logic rst_ctl_n = 1, rst_mem_n = 1, rst_reg_n = 1;
  logic bypass = 0;
  logic started = 0;

  logic       host_valid = 0, host_ready, host_rvalid;
  logic [3:0] host_data = 0, host_rdata;
  logic       reg_valid = 0, reg_write = 0, reg_ready;
  logic [3:0] reg_data = 0, reg_rdata;
  logic [2:0] mem_cmd;
  logic [3:0] mem_data, mem_rdata = 0;
  logic       mem_clk;

  initial begin
    if ($value$plusargs("period_ns=%f", ctl_ns)) ;
    if ($value$plusargs("mem_ns=%f", mem_ns)) ;
    forever #(ctl_ns / 2) clk_ctl = !clk_ctl;
  end
  initial forever #(mem_ns / 2) clk_mem = !clk_mem;
  initial forever #(reg_ns / 2) clk_reg = !clk_reg;

  // The device runs on whichever clock the board selects with bypass.
  assign mem_clk = bypass ? clk_ctl : clk_mem;

`ifdef MEMCTL_SMALL
  memctl_small dut (.*);
`else
  memctl dut (.*);
`endif

  // failures
  int errors = 0;
  string test = "workload";
  string case_name = "";

  task automatic fail(input string what);
    $display("BENCH FAIL %s%s at %0t: %s", test, case_name == "" ? "" : {"/", case_name}, $realtime, what);
    errors++;
    if (trace && case_name != "")
      for (int i = mark; i < commands.size(); i++)
        $display("  %0d: cmd %0d bank %0d addr %0h", i - mark, commands[i].code, commands[i].bank, commands[i].addr);
    if (errors > 5) $finish;
  endtask

  function automatic logic [LINE-1:0] fresh_line(input int addr);
    logic [LINE-1:0] line;
    for (int i = 0; i < LINE / 32; i++)
      line[32*i +: 32] = 32'h5a000000 ^ (addr << 8) ^ i;
    return line;
  endfunction

  function automatic logic [LINE-1:0] random_line();
    logic [LINE-1:0] line;
    for (int i = 0; i < LINE / 32; i++)
      line[32*i +: 32] = $urandom;
    return line;
  endfunction

  // reference model
  typedef struct {
    logic            write;
    int              addr;
    logic [LINE-1:0] line;
    int              pause;
  } request_t;

  typedef struct {
    int              addr;
    logic            known;
    logic [LINE-1:0] line;
  } expect_t;

  logic [LINE-1:0] shadow [int];
  logic            unknown [int];
  expect_t         expected [$];
  request_t        pending [$];
  int              accepted = 0, returned = 0, flushed_reads = 0;

  // Reads holding a ROB slot, from their last beat to the first beat of
  // their line on host_rdata. The RTL frees a slot one cycle before that
  // first beat, so a new frame's first beat can meet it, and the count is
  // checked once both are done.
  int              rob_live = 0;

  // memory device
  logic [LINE-1:0] device_mem [int];
  logic            bank_open [NBANK];
  int              bank_row  [NBANK];
  logic            bank_used [NBANK];
  logic            closed_unused = 0;
  int              device_count [8];
  int              mem_cycle = 0;
  int              frame_beats = 0, frame_index = 0, frame_start = 0;
  logic [2:0]      frame_code;
  logic [3:0]      frame_nibble [64];
  int              burst_start = -1000, next_start = -1000;
  logic [LINE-1:0] burst_line, next_line;

  // Bank timing at the pins. A command is timed from the rising edge of the
  // memory-side clock that launches its first beat.
  localparam realtime NEVER = -1.0e9;
  realtime         launched = 0, frame_at = 0, slowest_mem = 0;
  realtime         act_at [NBANK], pre_at [NBANK], wr_at [NBANK];
  realtime         ref_at = NEVER;

  // Refresh spacing, from the last REF on the pins, with the highest value
  // of each timer and of REFI since a timer lag before it
  realtime         refresh_from = NEVER;
  int              refresh_timer [6];
  int              longest_refresh = 0, longest_refresh_bound = 0;

  // command log, for the directed cases
  typedef struct {
    logic [2:0]      code;
    int              bank;
    int              addr;
    logic [LINE-1:0] line;
  } command_t;

  command_t commands [$];

  // The key is tested in an if before the array is read. In Verilator a
  // wide ?: reads both arms first, and a read of a missing key adds it with
  // the array's initial value, which is random in gate runs.
  function automatic logic [LINE-1:0] device_read(input int addr);
    if (device_mem.exists(addr)) return device_mem[addr];
    return fresh_line(addr);
  endfunction

  task automatic device_execute();
    int bank, field, addr;
    bank = frame_nibble[0] & (NBANK - 1);
    field = 0;
    case (frame_code)
      ACT: for (int i = 0; i < ROWN; i++) field = (field << 4) | frame_nibble[1+i];
      RD, WR: for (int i = 0; i < COLN; i++) field = (field << 4) | frame_nibble[1+i];
      default: ;
    endcase
    device_count[frame_code]++;
    if (frame_code == RD || frame_code == WR)
      wait_done(frame_code == WR, (bank_row[bank] << (BANK_W + COL_W)) | (bank << COL_W) | field);
    begin
      command_t entry;
      entry.code = frame_code;
      entry.bank = bank;
      entry.addr = (frame_code == RD || frame_code == WR)
                   ? (bank_row[bank] << (BANK_W + COL_W)) | (bank << COL_W) | field : field;
      for (int i = 0; i < BEATS; i++) entry.line[4*i +: 4] = frame_nibble[1+COLN+i];
      commands.push_back(entry);
    end
    // Only refresh closes a row before its first column command, and it
    // sends nothing but PRE until its REF.
    if (closed_unused && (frame_code == ACT || frame_code == RD || frame_code == WR))
      fail("a row was closed before its first RD or WR, and no REF followed");
    check_timing(bank);
    case (frame_code)
      ACT: begin
        if (bank_open[bank]) fail($sformatf("ACT to open bank %0d", bank));
        bank_open[bank] = 1;
        bank_row[bank]  = field;
        bank_used[bank] = 0;
      end
      RD, WR: begin
        if (!bank_open[bank]) fail($sformatf("column command to idle bank %0d", bank));
        bank_used[bank] = 1;
        addr = (bank_row[bank] << (BANK_W + COL_W)) | (bank << COL_W) | field;
        if (frame_code == WR) begin
          logic [LINE-1:0] line;
          for (int i = 0; i < BEATS; i++) line[4*i +: 4] = frame_nibble[1+COLN+i];
          device_mem[addr] = line;
          // A write that outlived a flush makes its line known again if it
          // was the last one the host sent.
          if (unknown.exists(addr) && shadow.exists(addr))
            if (shadow[addr] === line) unknown.delete(addr);
        end
      end
      PRE: begin
        if (!bank_open[bank]) fail($sformatf("PRE to idle bank %0d", bank));
        if (!bank_used[bank]) closed_unused = 1;
        bank_open[bank] = 0;
      end
      PREA: begin
        for (int b = 0; b < NBANK; b++) bank_open[b] = 0;
        closed_unused = 0;
      end
      REF: begin
        for (int b = 0; b < NBANK; b++)
          if (bank_open[b]) fail($sformatf("REF with bank %0d open", b));
        closed_unused = 0;
      end
      default: fail($sformatf("unknown command %0d", frame_code));
    endcase
  endtask

  always @(posedge mem_clk) launched = $realtime;

  // The device samples and drives on the falling edge, half a cycle away
  // from the controller's edge. It treats the time before the first reset
  // as reset, because mem_cmd is unknown until then.
  always @(negedge mem_clk) begin
    mem_cycle++;
    if (!started || !rst_mem_n) begin
      frame_beats = 0;
      burst_start = -1000;
      next_start  = -1000;
      closed_unused = 0;
      for (int b = 0; b < NBANK; b++) begin
        bank_open[b] = 0;
        act_at[b] = NEVER;
        pre_at[b] = NEVER;
        wr_at[b]  = NEVER;
      end
      ref_at = NEVER;
      refresh_from = NEVER;
      slowest_mem = memory_period();
    end else begin
      if (memory_period() > slowest_mem) slowest_mem = memory_period();
      if (frame_index < frame_beats) begin
        if (mem_cmd != NOP) fail("command inside a frame");
        frame_nibble[frame_index] = mem_data;
        frame_index++;
      end else if (mem_cmd != NOP) begin
        frame_code = mem_cmd;
        frame_start = ctl_cycle;
        frame_at = launched;
        frame_nibble[0] = mem_data;
        frame_index = 1;
        case (mem_cmd)
          ACT:     frame_beats = 1 + ROWN;
          RD:      frame_beats = 1 + COLN;
          WR:      frame_beats = 1 + COLN + BEATS;
          default: frame_beats = 1;
        endcase
        if (mem_cmd == RD) begin
          if (mem_cycle + CL < next_start + BEATS)
            fail("read bursts overlap");
          next_start = mem_cycle + CL;
        end
      end
      if (frame_beats != 0 && frame_index == frame_beats) begin
        device_execute();
        if (frame_code == RD) begin
          int bank, addr;
          bank = frame_nibble[0] & (NBANK - 1);
          addr = (bank_row[bank] << (BANK_W + COL_W)) | (bank << COL_W) | frame_nibble[1];
          for (int i = 2; i <= COLN; i++) addr = (addr << 4) | frame_nibble[i];
          next_line = device_read(addr);
        end
        frame_beats = 0;
        frame_index = 0;
      end
    end
    if (mem_cycle == next_start) begin
      burst_start = next_start;
      burst_line  = next_line;
    end
    if (mem_cycle >= burst_start && mem_cycle < burst_start + BEATS)
      mem_rdata <= burst_line[4*(mem_cycle - burst_start) +: 4];
    else
      mem_rdata <= 4'hx;
  end

  // Register file model. The RTL clamps a write that would leave the
  // refresh range (tRFC + tRCD + REFRESH_MARGIN <= 16 REFI while refresh
  // runs), and read-backs are checked against the clamped value.
  localparam int REG_RESET [7] = '{3, 3, 6, 4, 8, 32, QDEPTH * 3 / 4};
  int reg_value [7] = REG_RESET;
  int reg_before [7] = REG_RESET;

  function automatic int reg_stored(input int addr, input int value);
    int cycles;
    cycles = 16 * reg_value[5];
    case (addr)
      0: if (reg_value[5] != 0 && value > cycles - reg_value[4] - REFRESH_MARGIN)
           return cycles - reg_value[4] - REFRESH_MARGIN;
      4: if (reg_value[5] != 0 && value > cycles - reg_value[0] - REFRESH_MARGIN)
           return cycles - reg_value[0] - REFRESH_MARGIN;
      5: if (value != 0 && 16 * value < reg_value[0] + reg_value[4] + REFRESH_MARGIN)
           return (reg_value[0] + reg_value[4] + REFRESH_MARGIN + 15) / 16;
      6: return value % (2 * QDEPTH);
      default: ;
    endcase
    return value;
  endfunction

  // Each bank timer's and REFI's values over time, for the device's timing
  // checks. A write is logged as it is posted, before it reaches clk_ctl.
  typedef struct {
    realtime at;
    int      index;
    int      value;
  } setting_t;

  setting_t settings [$];

  function automatic void timer_log(input int index);
    setting_t entry;
    if (index > 5) return;
    entry.at    = $realtime;
    entry.index = index;
    entry.value = reg_value[index];
    settings.push_back(entry);
    if (refresh_from != NEVER) begin
      if (index == 5 && entry.value == 0) refresh_from = NEVER;
      else if (entry.value > refresh_timer[index]) refresh_timer[index] = entry.value;
    end
  endfunction

  initial for (int i = 0; i < 6; i++) timer_log(i);

  function automatic void reg_model_write(input int addr, input int value);
    if (addr > 6) return;
    reg_before[addr] = reg_value[addr];
    reg_value[addr]  = reg_stored(addr, value);
    timer_log(addr);
  endfunction

  function automatic void reg_model_reset();
    reg_value  = REG_RESET;
    reg_before = REG_RESET;
    for (int i = 0; i < 6; i++) timer_log(i);
  endfunction

  // A command reaches the pins up to a full command FIFO of WR frames after
  // the scheduler issued it, and a timer may have changed in between. The
  // device asks for the lowest value that the register held from then on.
  function automatic realtime timer_lag();
    return (FIFO + 4) * (2 + COLN + BEATS) * slowest_mem + 16 * ctl_ns;
  endfunction

  function automatic void timer_range(input int index, input realtime since, output int low, output int high);
    realtime from;
    from = since - timer_lag();
    low  = 256;
    high = 0;
    for (int i = settings.size() - 1; i >= 0; i--)
      if (settings[i].index == index) begin
        if (settings[i].value < low) low = settings[i].value;
        if (settings[i].value > high) high = settings[i].value;
        if (settings[i].at <= from) break;
      end
  endfunction

  function automatic int timer_floor(input int index, input realtime since);
    int low, high;
    timer_range(index, since, low, high);
    return low;
  endfunction

  localparam string TIMER_NAME [5] = '{"TRCD", "TRP", "TRAS", "TWR", "TRFC"};
  localparam string COMMAND_NAME [8] = '{"NOP", "ACT", "RD", "WR", "PRE", "PREA", "REF", "?"};

  task automatic check_gap(input string first, input realtime since, input int index, input int bank);
    int need;
    if (since == NEVER) return;
    need = timer_floor(index, since);
    if (frame_at - since < need * ctl_ns - 0.01)
      fail($sformatf("%s to %s of bank %0d %.1f ns apart at the pins, %s %0d asks %.1f ns",
                     first, COMMAND_NAME[frame_code], bank, frame_at - since, TIMER_NAME[index],
                     need, need * ctl_ns));
  endtask

  // The bank timers of the register table, between first beats
  task automatic check_timing(input int bank);
    case (frame_code)
      ACT: begin
        check_gap("PRE or PREA", pre_at[bank], 1, bank);
        check_gap("REF", ref_at, 4, bank);
        act_at[bank] = frame_at;
        wr_at[bank]  = NEVER;
      end
      RD, WR: begin
        check_gap("ACT", act_at[bank], 0, bank);
        if (frame_code == WR) wr_at[bank] = frame_at;
      end
      PRE: begin
        check_gap("ACT", act_at[bank], 2, bank);
        check_gap("WR", wr_at[bank], 3, bank);
        pre_at[bank] = frame_at;
      end
      PREA: for (int b = 0; b < NBANK; b++) pre_at[b] = frame_at;
      REF: begin
        for (int b = 0; b < NBANK; b++) check_gap("PRE or PREA", pre_at[b], 1, b);
        ref_at = frame_at;
        refresh_watch();
      end
      default: ;
    endcase
  endtask

  // Wait bound. Each request is followed from the edge that takes its last
  // beat to the first beat of its RD or WR on the pins, and fails the run if
  // it waits longer than the specification's bound for the register values
  // and the memory clock that it met.
  typedef struct {
    int   accepted_at;
    logic write;
    int   addr;
    int   behind;
    int   timer [5];
    real  mem_period;
  } waiter_t;

  waiter_t waiting [$];
  int      longest_wait = 0, longest_bound = 0;
  real     closest = 0.0;

  function automatic real memory_period();
    return bypass ? ctl_ns : mem_ns;
  endfunction

  // the command FIFO full of the longest frames, and a line back through
  // the read data FIFO
  function automatic int drain_cycles(input real mem_period);
    int m;
    m = int'($ceil(mem_period / ctl_ns - 1e-9));
    return m * (FIFO * (2 + COLN + BEATS) + RL + BEATS + 8) + 8;
  endfunction

  function automatic int wait_bound(input waiter_t w);
    int m, drain, bank, refresh, turn, rcd, rp, ras, wr, rfc, close;
    m       = int'($ceil(w.mem_period / ctl_ns - 1e-9));
    rcd     = w.timer[0];
    rp      = w.timer[1];
    ras     = w.timer[2];
    wr      = w.timer[3];
    rfc     = w.timer[4];
    close   = ras > rcd + wr ? ras : rcd + wr;
    drain   = drain_cycles(w.mem_period);
    bank    = 2 * rcd + close + rp + 16;
    refresh = close + rp + rfc + rcd + m * (NBANK * (3 + COLN + BEATS) + 2) + 16;
    turn    = AGE_CAP + 4 + bank + refresh + 15 * drain;
    return (w.behind < 2 * QDEPTH ? w.behind : 2 * QDEPTH) * turn + drain;
  endfunction

  task automatic wait_start(input logic write, input int addr);
    waiter_t w;
    w.accepted_at = ctl_cycle;
    w.write       = write;
    w.addr        = addr;
    w.behind      = waiting.size() + 1;
    for (int i = 0; i < 5; i++)
      w.timer[i] = reg_value[i] > reg_before[i] ? reg_value[i] : reg_before[i];
    w.mem_period  = memory_period();
    waiting.push_back(w);
  endtask

  task automatic wait_done(input logic write, input int addr);
    foreach (waiting[i])
      if (waiting[i].write == write && waiting[i].addr == addr) begin
        int waited, bound;
        waited = frame_start - waiting[i].accepted_at;
        bound  = wait_bound(waiting[i]);
        if (waited > bound)
          fail($sformatf("%s of line %0h waited %0d cycles, past its bound of %0d",
                         write ? "write" : "read", addr, waited, bound));
        if (waited > longest_wait) begin
          longest_wait  = waited;
          longest_bound = bound;
        end
        if (real'(waited) / bound > closest) closest = real'(waited) / bound;
        waiting.delete(i);
        return;
      end
  endtask

  // A timer raised later, or a slower memory clock, raises the bound of
  // every request still waiting. A request whose RD or WR is still not on
  // the pins a frame after its bound has waited too long.
  always @(negedge clk_ctl)
    foreach (waiting[i]) begin
      for (int k = 0; k < 5; k++)
        if (reg_value[k] > waiting[i].timer[k]) waiting[i].timer[k] = reg_value[k];
      if (memory_period() > waiting[i].mem_period) waiting[i].mem_period = memory_period();
      if (ctl_cycle - waiting[i].accepted_at
          > wait_bound(waiting[i]) + int'($ceil(waiting[i].mem_period / ctl_ns)) * (2 + COLN + BEATS) + 2) begin
        fail($sformatf("%s of line %0h accepted at cycle %0d is still waiting past its bound of %0d",
                       waiting[i].write ? "write" : "read", waiting[i].addr, waiting[i].accepted_at,
                       wait_bound(waiting[i])));
        waiting.delete(i);
        break;
      end
    end

  // Two REFs reach the pins at most R cycles apart while refresh stays on
  // and no reset comes between them. A REF ends the watch of the one before
  // and starts its own, and REFI written 0 or either reset ends it.
  function automatic int refresh_bound();
    int m, close;
    m     = int'($ceil(slowest_mem / ctl_ns - 1e-9));
    close = refresh_timer[2] > refresh_timer[0] + refresh_timer[3]
            ? refresh_timer[2] : refresh_timer[0] + refresh_timer[3];
    return 16 * refresh_timer[5] + close + refresh_timer[1]
           + m * (NBANK * (3 + COLN + BEATS) + 2) + 6 * drain_cycles(slowest_mem) + 24;
  endfunction

  function automatic void refresh_watch();
    int low;
    if (refresh_from != NEVER) begin
      int spacing;
      spacing = int'((frame_at - refresh_from) / ctl_ns);
      if (spacing > longest_refresh) begin
        longest_refresh       = spacing;
        longest_refresh_bound = refresh_bound();
      end
    end
    refresh_from = frame_at;
    for (int i = 0; i < 6; i++) timer_range(i, frame_at, low, refresh_timer[i]);

    // REFI, the last above, was 0 at some time since the REF
    if (low == 0) refresh_from = NEVER;
  endfunction

  always @(negedge rst_ctl_n) refresh_from = NEVER;

  always @(negedge clk_ctl)
    if (started && refresh_from != NEVER && $realtime - refresh_from > refresh_bound() * ctl_ns) begin
      fail($sformatf("no REF on the pins within %0d cycles of the one at %.1f ns", refresh_bound(), refresh_from));
      refresh_from = NEVER;
    end

  function automatic logic [LINE-1:0] shadow_read(input int addr);
    if (shadow.exists(addr)) return shadow[addr];
    return fresh_line(addr);
  endfunction

  logic trace = 0;

  task automatic model_accept(input request_t request);
    accepted++;
    wait_start(request.write, request.addr);
    if (trace) $display("%0t accept %s %0h %h", $realtime, request.write ? "W" : "R", request.addr, request.line);
    if (request.write) begin
      shadow[request.addr] = request.line;
      unknown.delete(request.addr);
    end else begin
      expect_t entry;
      rob_live++;
      entry.addr  = request.addr;
      entry.known = !unknown.exists(request.addr);
      entry.line  = shadow_read(request.addr);
      expected.push_back(entry);
    end
  endtask

  // A flush loses every request not yet returned. A write that the device
  // has not applied leaves its line unknown until it is written again.
  task automatic model_flush();
    if (trace) $display("%0t flush", $realtime);
    flushed_reads += expected.size();
    expected.delete();
    waiting.delete();
    rob_live = 0;
    foreach (shadow[addr])
      if (device_read(addr) !== shadow[addr]) unknown[addr] = 1;
  endtask

  // host driver
  logic [3:0] frame [$];
  request_t   current;
  logic       busy = 0;
  int         frame_length = 0, full_stalls = 0;
  logic       just_reset = 0;
  int         stall_pct = 0;
  int         ctl_cycle = 0;
  int         pause_left = 0;

  function automatic void build_frame(input request_t request);
    logic [AW-1:0] addr;
    addr = AW'(request.addr);
    frame.delete();
    frame.push_back({request.write, addr[AW-1 -: 3]});
    for (int i = HB - 2; i >= 0; i--) frame.push_back(addr[4*i +: 4]);
    if (request.write)
      for (int i = 0; i < BEATS; i++) frame.push_back(request.line[4*i +: 4]);
    frame_length = frame.size();
  endfunction

  // Beats are driven on the falling edge. host_ready is then settled for the
  // rising edge that follows, so a beat is counted as taken when it is driven.
  always @(negedge clk_ctl) begin
    ctl_cycle++;
    if ((!rst_ctl_n || !rst_mem_n) && busy) begin
      build_frame(current);
      pause_left = 0;
    end
    if (!busy && pending.size() != 0) begin
      current = pending.pop_front();
      build_frame(current);
      busy = 1;
    end
    // The first cycle after a reset ends always offers a beat.
    if (busy && pause_left == 0 && (just_reset || ($urandom % 100) >= stall_pct)) begin
      host_valid = 1;
      host_data  = frame[0];
    end else begin
      host_valid = 0;
      host_data  = 4'($urandom);
    end
    if (pause_left > 0) pause_left--;
    if (host_valid && !host_ready && rst_ctl_n && rst_mem_n && frame.size() == frame_length)
      full_stalls++;
    just_reset = !rst_ctl_n || !rst_mem_n;
    if (host_valid && host_ready) begin
      if (frame.size() == frame_length) pause_left = current.pause;
      void'(frame.pop_front());
      if (frame.size() == 0) begin
        model_accept(current);
        busy = 0;
      end
    end
  end

  // read return checker, from the second edge in the first reset on. It
  // samples on the falling edge, half a cycle away from every change.
  logic [LINE-1:0] gathered;
  int              gathered_beats = 0;

  // A reset asserted in the time step of this falling edge may not have
  // reached the ports yet.
  realtime         reset_at = NEVER;

  always @(negedge clk_ctl) begin
    if (!started) begin
      gathered_beats = 0;
    end else if (!rst_ctl_n || !rst_mem_n) begin
      if (host_ready && $realtime != reset_at) fail("host_ready high in reset");
      if (host_rvalid && $realtime != reset_at) fail("host_rvalid high in reset");
      gathered_beats = 0;
    end else if (host_rvalid) begin
      if (gathered_beats == 0) rob_live--;
      gathered = {host_rdata, gathered[LINE-1:4]};
      gathered_beats++;
      if (gathered_beats == BEATS) begin
        gathered_beats = 0;
        returned++;
        if (expected.size() == 0) begin
          fail("read data with no read outstanding");
        end else begin
          expect_t entry;
          entry = expected.pop_front();
          if (entry.known && gathered !== entry.line)
            fail($sformatf("read of line %0h returned %h, expected %h", entry.addr, gathered, entry.line));
        end
      end
    end
    if (rob_live > RDEPTH) fail("a read was taken with the reorder buffer full");
  end

  always @(negedge clk_reg)
    if (started && !rst_reg_n && reg_ready) fail("reg_ready high in reset");

  // Release of each port, in rising edges of its clock since its reset pin
  // rose. The synchronisers release on the second edge. host_ready can rise
  // after the third, once the drain has found no read in flight, and
  // reg_ready after the fourth, since the acknowledge leaves reset high and
  // needs two more edges to fall. A test sets a due flag where nothing else
  // can hold the port, and the port must then take a beat in that cycle.
  int   ctl_edges = 0, reg_edges = 0, mem_edges = 0;
  logic host_ready_due = 0, reg_ready_due = 0;

  always @(posedge clk_ctl) ctl_edges = rst_ctl_n && rst_mem_n ? ctl_edges + 1 : 0;
  always @(posedge clk_reg) reg_edges = rst_reg_n ? reg_edges + 1 : 0;
  always @(posedge mem_clk) mem_edges = rst_mem_n ? mem_edges + 1 : 0;

  always @(negedge clk_ctl) begin
    if (started && rst_ctl_n && rst_mem_n && ctl_edges < 3 && host_ready)
      fail($sformatf("host_ready high %0d edges after the reset, before the synchroniser released", ctl_edges));
    if (host_ready_due && ctl_edges == 3) begin
      if (!host_ready) fail("host_ready low in the first cycle after the reset");
      host_ready_due = 0;
    end
  end

  always @(negedge clk_reg) begin
    if (started && rst_reg_n && reg_edges < 4 && reg_ready)
      fail($sformatf("reg_ready high %0d edges after the reset, before the acknowledge had fallen", reg_edges));
    if (reg_ready_due && reg_edges == 4) begin
      if (!reg_ready) fail("reg_ready low in the first cycle after the reset");
      reg_ready_due = 0;
    end
  end

  // mem_cmd must show NOP from the moment rst_mem_n falls, and up to the
  // third edge of the memory clock after it rises.
  always @(negedge mem_clk)
    if (started && mem_edges < 3 && mem_cmd != NOP)
      fail($sformatf("mem_cmd %0d %0d edges after rst_mem_n rose", mem_cmd, mem_edges));

  always @(negedge rst_mem_n)
    if (started) begin
      #0.1;
      if (mem_cmd != NOP) fail($sformatf("mem_cmd %0d as rst_mem_n fell", mem_cmd));
    end

  // After a controller reset host_ready must stay low while any read sent
  // before it is still on its way back from the device.
  logic watch_drain = 0;

  always @(negedge clk_ctl)
    if (watch_drain && rst_ctl_n && host_ready) begin
      if (mem_cycle < burst_start + BEATS || next_start > burst_start)
        fail("host_ready rose while old read data was still on its way");
      watch_drain = 0;
    end

  // register bus driver, one operation at a time from a queue
  typedef struct {
    logic       write;
    logic [3:0] addr;
    logic [7:0] data;
    logic       check;
  } reg_op_t;

  reg_op_t    reg_ops [$];
  reg_op_t    reg_current;
  logic       reg_busy = 0, reg_taking = 0;
  logic [3:0] reg_seen;
  logic [7:0] reg_result;
  int         reg_index = 0, reg_posted = 0, reg_finished = 0;

  always @(negedge clk_reg) begin
    if (reg_taking) begin
      if (reg_index == 1) reg_result[3:0] = reg_seen;
      if (reg_index == 2) reg_result[7:4] = reg_seen;
      reg_index++;
      if (reg_index == 3) begin
        if (reg_current.check && reg_result !== reg_current.data)
          fail($sformatf("register %0h reads %h, expected %h", reg_current.addr, reg_result, reg_current.data));
        reg_busy = 0;
        reg_finished++;
      end
    end
    if (!rst_reg_n && reg_busy) begin
      reg_busy = 0;
      reg_finished++;
    end
    if (!reg_busy && reg_ops.size() != 0 && rst_reg_n) begin
      reg_current = reg_ops.pop_front();
      reg_busy    = 1;
      reg_index   = 0;
    end
    reg_valid = reg_busy;
    reg_write = reg_current.write;
    case (reg_index)
      0:       reg_data = reg_current.addr;
      1:       reg_data = reg_current.data[3:0];
      default: reg_data = reg_current.data[7:4];
    endcase
    reg_taking = reg_valid && reg_ready;
    reg_seen   = reg_rdata;
  end

  task automatic reg_post(input logic write, input logic [3:0] addr, input logic [7:0] data);
    reg_op_t op;
    if (write) reg_model_write(addr, data);
    op.write = write;
    op.addr  = addr;
    op.data  = data;
    op.check = !write;
    reg_ops.push_back(op);
    reg_posted++;
  endtask

  task automatic reg_wait();
    while (reg_finished < reg_posted) @(posedge clk_reg);
  endtask

  task automatic reg_set(input logic [3:0] addr, input logic [7:0] value);
    reg_post(1, addr, value);
    reg_wait();
  endtask

  task automatic reg_check(input logic [3:0] addr, input logic [7:0] value);
    reg_post(0, addr, value);
    reg_wait();
  endtask

  // An unchecked read, and its value once it is done. The value stays in
  // reg_result until the next access takes its first data beat.
  task automatic reg_ask(input logic [3:0] addr, output int number);
    reg_op_t op;
    op.write = 0;
    op.addr  = addr;
    op.data  = 0;
    op.check = 0;
    reg_ops.push_back(op);
    reg_posted++;
    number = reg_posted;
  endtask

  task automatic reg_answer(input int number, output logic [7:0] value);
    while (reg_finished < number) @(posedge clk_reg);
    value = reg_result;
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [7:0] value);
    int number;
    reg_ask(addr, number);
    reg_answer(number, value);
  endtask

  // A timer clamped by the refresh range is taken as the RTL holds it.
  task automatic reg_learn(input logic [3:0] addr);
    logic [7:0] value;
    reg_read(addr, value);
    reg_value[addr] = value;
    timer_log(addr);
  endtask

  // traffic
  int window = LINES;
  int base = 0;
  int read_pct = 50;

  function automatic request_t make_request(input logic write, input int addr);
    request_t request;
    request.write = write;
    request.addr  = addr & (LINES - 1);
    request.line  = random_line();
    request.pause = 0;
    return request;
  endfunction

  function automatic request_t random_request();
    return make_request(($urandom % 100) >= read_pct, base + ($urandom % window));
  endfunction

  task automatic send(input request_t request);
    pending.push_back(request);
  endtask

  task automatic wait_idle(input int limit = 200000);
    int start;
    start = ctl_cycle;
    while (pending.size() != 0 || busy || expected.size() != 0) begin
      @(posedge clk_ctl);
      if (ctl_cycle - start > limit) begin
        fail($sformatf("no progress: %0d requests waiting, %0d reads outstanding",
                       pending.size(), expected.size()));
        $finish;
      end
    end
  endtask

  task automatic traffic(input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      send(random_request());
      if (gap != 0) repeat (gap) @(posedge clk_ctl);
      else while (pending.size() > 2) @(posedge clk_ctl);
    end
  endtask

  task automatic ctl_cycles(input int count);
    repeat (count) @(posedge clk_ctl);
  endtask

  // resets, asserted just after a rising edge of clk_ctl, or with on_command
  // in the first beat of a command on the pins
  task automatic pulse_reset(input int which, input int cycles, input logic on_command = 0);
    if (on_command) begin
      for (int wait_cycles = 0; wait_cycles < 1000; wait_cycles++) begin
        @(posedge mem_clk);
        #1;
        if (mem_cmd != NOP) break;
      end
    end else begin
      @(posedge clk_ctl);
      #1;
    end
    hold_reset(which, cycles);
  endtask

  task automatic hold_reset(input int which, input int cycles);
    reset_at = $realtime;
    case (which)
      0: rst_ctl_n = 0;
      1: rst_mem_n = 0;
      default: rst_reg_n = 0;
    endcase
    if (which != 2) begin
      model_flush();
      if (pending.size() == 0) send(random_request());
    end
    if (which == 0) begin
      reg_model_reset();
      reg_post(1, 4'h1, 8'd7);
    end

    // The pin stays low for at least two full cycles of the clock that
    // takes it, whatever its phase to that clock, because the flush
    // synchronisers have no reset of their own. rst_mem_n also stays low
    // for two cycles of the memory-side clock, so that the device, which
    // samples it on that clock, is reset too.
    case (which)
      0:       #((cycles > 2 ? cycles : 2) * ctl_ns);
      1:       #(cycles * ctl_ns > 2 * memory_period() ? cycles * ctl_ns : 2 * memory_period());
      default: #(cycles * ctl_ns > 2 * reg_ns ? cycles * ctl_ns : 2 * reg_ns);
    endcase

    // Releases fall between the edges of each synchroniser's clock, so that
    // the edge counts above are exact.
    if (which == 2) begin
      @(posedge clk_reg);
      #1;
    end else begin
      @(negedge clk_ctl);
    end
    rst_ctl_n = 1;
    rst_mem_n = 1;
    rst_reg_n = 1;
    if (which == 1) host_ready_due = 1;
  endtask

  // directed cases of the ordering model
  int mark = 0;

  function automatic int line_at(input int row, input int bank, input int col);
    return (row << (BANK_W + COL_W)) | ((bank % NBANK) << COL_W) | col;
  endfunction

  function automatic int find(input int from, input logic [2:0] code, input int addr);
    for (int i = from; i < commands.size(); i++)
      if (commands[i].code == code && commands[i].addr == addr) return i;
    return -1;
  endfunction

  task automatic begin_case(input string name);
    case_name = name;
    $display("CASE %s", name);
    mark = commands.size();
  endtask

  task automatic act_bypass();
    int a;
    begin_case("act_bypass");
    a = line_at(1, 0, 3);
    send(make_request(0, a));
    wait_idle();
    ctl_cycles(20);
    if (commands.size() != mark + 2 || commands[mark].code != ACT || commands[mark + 1].code != RD
        || commands[mark + 1].addr != a)
      fail("one read to an idle bank did not give exactly one ACT and one RD");
  endtask

  // Reads of one open row, each taken while the RD before it issues. Stage 2
  // must not pick an entry that stage 3 holds.
  task automatic rd_bypass();
    int reads;
    begin_case("rd_bypass");
    send(make_request(0, line_at(1, 0, 0)));
    wait_idle();
    mark = commands.size();
    for (int i = 1; i < QDEPTH; i++) send(make_request(0, line_at(1, 0, i)));
    wait_idle();
    reads = 0;
    for (int i = mark; i < commands.size(); i++)
      if (commands[i].code == RD) reads++;
    if (reads != QDEPTH - 1)
      fail($sformatf("%0d reads gave %0d RDs", QDEPTH - 1, reads));
  endtask

  // RDEPTH reads of one open row with the memory side 64 times faster than
  // clk_ctl, so that lines arrive faster than the ROB takes them. Only the
  // read credit keeps the read data FIFO from overflowing, which its
  // assertion reports.
  task automatic read_burst_room();
    real normal_ns;
    begin_case("read_burst_room");
    send(make_request(0, line_at(1, 1, 0)));
    wait_idle();
    normal_ns = mem_ns;
    mem_ns = ctl_ns / 64;
    for (int i = 0; i < RDEPTH; i++) send(make_request(0, line_at(1, 1, i % 16)));
    wait_idle();
    mem_ns = normal_ns;
  endtask

  // The read's RD is moved across the write's acceptance by its tRCD.
  task automatic accept_beside_retire();
    int a;
    begin_case("accept_beside_retire");
    for (int delay = 0; delay < 24; delay++) begin
      a = line_at(2 + delay % 2, 1, delay % 16);
      reg_set(4'h0, 8'(20 + delay));
      send(make_request(0, a));
      send(make_request(1, a));
      send(make_request(0, a));
      wait_idle(5000);
    end
    reg_set(4'h0, 8'd3);
  endtask

  task automatic raw_queued();
    request_t write;
    int       a;
    begin_case("raw_queued");
    a = line_at(3, 0, 7);
    reg_set(4'h0, 8'd60);
    write = make_request(1, a);
    send(write);
    send(make_request(0, a));
    wait_idle();
    reg_set(4'h0, 8'd3);
    if (find(mark, WR, a) < 0 || find(mark, RD, a) < find(mark, WR, a))
      fail("RD went out before the WR it follows");
  endtask

  task automatic war_queued();
    int a;
    begin_case("war_queued");
    a = line_at(1, 0, 8);
    reg_set(4'h0, 8'd60);
    send(make_request(0, a));
    send(make_request(1, a));
    wait_idle();
    reg_set(4'h0, 8'd3);
    if (find(mark, RD, a) < 0 || find(mark, WR, a) < find(mark, RD, a))
      fail("WR went out before the RD it follows");
  endtask

  task automatic waw_queued();
    request_t first, second;
    int       a, one, two;
    begin_case("waw_queued");
    a = line_at(2, 1, 9);
    first = make_request(1, a);
    second = make_request(1, a);
    send(first);
    send(second);
    send(make_request(0, a));
    wait_idle();
    one = find(mark, WR, a);
    two = one < 0 ? -1 : find(one + 1, WR, a);
    if (two < 0 || commands[one].line !== first.line || commands[two].line !== second.line)
      fail("the two writes did not reach the memory in host order");
  endtask

  // The write's WR is moved across the read's acceptance by its tRCD.
  task automatic raw_same_cycle();
    int a;
    begin_case("raw_same_cycle");
    for (int delay = 0; delay < 12; delay++) begin
      a = line_at(delay % 2, 0, 10);
      reg_set(4'h0, 8'(delay / 2));
      send(make_request(1, a));
      send(make_request(0, a));
      wait_idle(5000);
    end
    reg_set(4'h0, 8'd3);
  endtask

  // A fresh ACT with a long tRAS keeps the row open while the miss and the
  // hit are both queued.
  task automatic open_row_held(input int row, input int bank);
    send(make_request(0, line_at(row ^ 1, bank, 0)));
    wait_idle();
    reg_set(4'h2, 8'd20);
    send(make_request(0, line_at(row, bank, 0)));
  endtask

  task automatic reads_out_of_order();
    int miss, hit;
    begin_case("reads_out_of_order");
    miss = line_at(2, 0, 3);
    hit  = line_at(1, 0, 4);
    open_row_held(1, 0);
    send(make_request(0, miss));
    send(make_request(0, hit));
    wait_idle();
    reg_set(4'h2, 8'd6);
    if (find(mark, RD, hit) < 0 || find(mark, RD, miss) < find(mark, RD, hit))
      fail("the row hit did not pass the older miss");
  endtask

  // The stream is kept shorter than the ROB: the miss's slot at the ROB
  // head would otherwise stop the host, and with it the stream.
  localparam int STREAM = RDEPTH - 4 < 12 ? RDEPTH - 4 : 12;

  task automatic hit_stream();
    int miss, first_hit;
    begin_case("hit_stream");
    miss = line_at(2, 1, 5);
    open_row_held(1, 1);
    send(make_request(0, miss));
    for (int i = 0; i < STREAM; i++) send(make_request(0, line_at(1, 1, i + 1)));
    wait_idle();
    reg_set(4'h2, 8'd6);
    first_hit = find(mark, RD, line_at(1, 1, 1));
    if (find(mark, RD, miss) < first_hit)
      fail("no row hit passed the older miss");
  endtask

  // A write miss waits behind a stream of read hits to the open row of its
  // bank. Nothing in the stream depends on the write, so the ROB keeps
  // draining and the host keeps sending. The stream lasts several times the
  // write's bound, and the age cap must let the write out before it ends.
  localparam int LONG_STREAM = 400;

  task automatic write_starved_by_reads(input int bank);
    int a, write_at, passed, last;
    begin_case("write_starved_by_reads");
    a = line_at(2, bank, 1);
    send(make_request(0, line_at(1, bank, 0)));
    wait_idle();
    mark = commands.size();
    for (int i = 0; i < 4; i++) send(make_request(0, line_at(1, bank, 2 + i)));
    send(make_request(1, a));
    for (int i = 0; i < LONG_STREAM; i++) send(make_request(0, line_at(1, bank, 2 + i % 14)));
    send(make_request(0, a));
    wait_idle();
    write_at = find(mark, WR, a);
    passed = 0;
    last = -1;
    for (int i = mark; i < commands.size(); i++)
      if (commands[i].code == RD && commands[i].addr != a) begin
        last = i;
        if (i < write_at) passed++;
      end
    if (passed <= 4) fail("no read of the stream passed the write");
    if (write_at > last) fail("the write waited for the whole read stream");
    if (find(mark, RD, a) < write_at) fail("the read of the written line went out before its write");
  endtask

  // A read opens the row of the oldest entry's bank ahead of it, because
  // reads are preferred, and waits out a tRCD longer than the age cap. The
  // capped oldest entry, a write to another row, must leave the row to the
  // read's RD before it closes it, which the device checks.
  task automatic capped_beside_opener(input int bank);
    begin_case("capped_beside_opener");
    send(make_request(0, line_at(1, bank, 0)));
    wait_idle();
    reg_set(4'h0, 8'(AGE_CAP + 60));
    send(make_request(1, line_at(2, bank, 0)));
    send(make_request(0, line_at(3, bank, 1)));
    wait_idle();
    reg_set(4'h0, 8'd3);
  endtask

  // The same with a write as the opener, in write slot 2, and the capped
  // oldest entry a read. Two writes to the read's line hold write slots 0
  // and 1. A TRP of 40 makes the read's ACT wait until the opener is in,
  // and with WMARK at 1 the opener's ACT goes first, before the read is
  // capped.
  task automatic capped_beside_write_opener();
    begin_case("capped_beside_write_opener");
    send(make_request(0, line_at(1, 0, 0)));
    wait_idle();
    reg_set(4'h6, 8'd1);
    reg_set(4'h1, 8'd40);
    reg_set(4'h0, 8'(AGE_CAP + 60));
    send(make_request(0, line_at(2, 0, 0)));
    for (int i = 0; i < 2; i++) send(make_request(1, line_at(2, 0, 0)));
    send(make_request(1, line_at(3, 0, 1)));
    wait (pending.size() == 0 && !busy);
    reg_set(4'h1, 8'd3);
    reg_set(4'h0, 8'd3);
    wait_idle();
    reg_set(4'h6, 8'(QDEPTH * 3 / 4));
  endtask

  // Two reads of a new row of bank 1 hold read slots 0 and 1 behind a TRCD
  // of 250. A read opens a row of bank 0 with a TRCD of 100 in slot 2, and a
  // write and then a read hit that row, the read in slot 3. When bank 0 is
  // ready, the younger read must go before the older write, because reads
  // are preferred.
  task automatic read_passes_older_write();
    int write_line, read_line;
    begin_case("read_passes_older_write");
    write_line = line_at(1, 0, 5);
    read_line  = line_at(1, 0, 6);
    reg_set(4'h0, 8'd250);
    for (int i = 0; i < 2; i++) send(make_request(0, line_at(0, 1, i)));
    wait_device(mark, ACT);
    reg_set(4'h0, 8'd100);
    send(make_request(0, line_at(1, 0, 0)));
    send(make_request(1, write_line));
    send(make_request(0, read_line));
    wait (pending.size() == 0 && !busy);
    reg_set(4'h0, 8'd3);
    wait_idle();
    if (find(mark, RD, read_line) < 0 || find(mark, WR, write_line) < find(mark, RD, read_line))
      fail("the older write went out before the younger read");
  endtask

  // With the write queue at its watermark, writes go first until it falls
  // below it. One bank, so stage 2 never picks beside stage 3. The writes
  // are sent first, because the oldest entry reaches the age cap while the
  // timers run and goes first whatever its direction.
  task automatic watermark_drain();
    int marks, writes, seen;
    begin_case("watermark_drain");
    marks  = QDEPTH / 2;
    writes = marks + 2;
    send(make_request(0, line_at(1, 0, 0)));
    wait_idle();
    mark = commands.size();
    reg_set(4'h6, 8'(marks));
    reg_set(4'h1, 8'd255);
    reg_set(4'h0, 8'd255);
    for (int i = 0; i < writes; i++) send(make_request(1, line_at(3, 0, 4 + i)));
    for (int i = 0; i <= 2; i++) send(make_request(0, line_at(3, 0, i)));
    wait (pending.size() == 0 && !busy);
    reg_set(4'h1, 8'd3);
    reg_set(4'h0, 8'd3);
    wait_idle();
    reg_set(4'h6, 8'(QDEPTH * 3 / 4));
    seen = 0;
    for (int i = mark; i < commands.size() && commands[i].code != RD; i++)
      if (commands[i].code == WR) seen++;
    if (seen != writes - marks + 1)
      fail($sformatf("%0d writes went ahead of the reads, expected %0d", seen, writes - marks + 1));
  endtask

  // Sweep the start against the refresh period until an ACT is closed by
  // refresh before its RD.
  task automatic refresh_after_activate();
    int found;
    begin_case("refresh_after_activate");
    reg_set(4'h0, 8'd30);
    reg_set(4'h5, 8'd3);
    found = 0;
    for (int offset = 0; offset < 120 && found == 0; offset += 5) begin
      mark = commands.size();
      ctl_cycles(offset);
      send(make_request(0, line_at(2 + offset % 2, 0, 1)));
      send(make_request(0, line_at(2 + offset % 2, 1, 2)));
      wait_idle(5000);
      for (int i = mark; i < commands.size(); i++)
        if (commands[i].code == REF) begin
          int closed;
          closed = 0;
          for (int j = i - 1; j >= mark && commands[j].code == PRE; j--)
            for (int k = j - 1; k >= mark; k--) begin
              if (commands[k].bank == commands[j].bank && commands[k].code != ACT) break;
              if (commands[k].bank == commands[j].bank && commands[k].code == ACT) begin
                closed++;
                break;
              end
            end
          if (closed == 2) found = 1;
        end
    end
    reg_set(4'h5, 8'd0);
    reg_set(4'h0, 8'd3);
    if (found == 0) fail("refresh never closed two freshly opened rows");
  endtask

  // Refresh falls due in the cycle in which stage 2 picks an ACT. REF must
  // wait until that row is closed again, which the device checks. Each
  // round starts a read a cycle later after the last REF on the pins.
  task automatic refresh_beside_pick();
    begin_case("refresh_beside_pick");
    reg_set(4'h5, 8'd2);
    for (int delay = 0; delay < 48; delay++) begin
      wait_device(commands.size(), REF);
      ctl_cycles(delay);
      send(make_request(0, line_at(1 + delay % 2, delay % NBANK, 2)));
      wait_idle(5000);
    end
    reg_set(4'h5, 8'd0);
  endtask

  // The oldest read waits out long tRP and tRCD while younger reads and
  // dependent writes fill the queues.
  task automatic full_oldest_timer();
    int oldest, stalls_before;
    begin_case("full_oldest_timer");
    for (int b = 0; b < NBANK; b++) send(make_request(0, line_at(1, b, 0)));
    wait_idle();
    stalls_before = full_stalls;
    reg_set(4'h1, 8'd255);
    reg_set(4'h0, 8'd255);
    oldest = line_at(2, 0, 6);
    send(make_request(0, oldest));
    send(make_request(1, oldest));
    send(make_request(0, oldest));
    for (int i = 0; i < 2 * QDEPTH + 8; i++) send(make_request(0, line_at(1, 1 + i % (NBANK - 1 > 0 ? NBANK - 1 : 1), i % 16)));
    while (pending.size() != 0) @(posedge clk_ctl);
    reg_set(4'h1, 8'd3);
    reg_set(4'h0, 8'd3);
    wait_idle();
    if (full_stalls == stalls_before) fail("host_ready never fell");
  endtask

  // The host drains the ROB slower than the memory fills it.
  task automatic rob_full_in_flight();
    int stalls_before;
    begin_case("rob_full_in_flight");
    stalls_before = full_stalls;
    for (int i = 0; i < 8 * RDEPTH; i++) send(make_request(0, line_at(1, i % NBANK, i % 16)));
    send(make_request(1, line_at(3, 0, 0)));
    wait_idle();
    if (full_stalls == stalls_before) fail("host_ready never fell");
  endtask

  // A read opens a row under a long tRCD, and reads of another row of the
  // same bank fill the rest of the read queue. None of them may close the
  // row before the first read's RD, which the device checks.
  task automatic opener_keeps_row();
    begin_case("opener_keeps_row");
    send(make_request(0, line_at(3, 0, 0)));
    wait_idle();
    reg_set(4'h0, 8'd120);
    send(make_request(0, line_at(1, 0, 0)));
    for (int i = 1; i < QDEPTH; i++) send(make_request(0, line_at(2, 0, i)));
    wait (pending.size() == 0 && !busy);
    reg_set(4'h0, 8'd3);
    wait_idle();
  endtask

  // Reads of a new row of bank 0 fill all but one slot of the read queue.
  // They wait out a long tRCD and then go out one at a time as the read data
  // FIFO frees. A write to a new row of every other bank is taken meanwhile,
  // and must close that bank's old row before the last of the reads leaves.
  task automatic miss_beside_waiting_hit();
    int last_read, closed;
    begin_case("miss_beside_waiting_hit");
    for (int b = 0; b < NBANK; b++) send(make_request(0, line_at(1, b, 0)));
    wait_idle();
    mark = commands.size();
    reg_set(4'h0, 8'd255);
    for (int i = 0; i < QDEPTH - 1; i++) send(make_request(0, line_at(2, 0, i)));
    for (int b = 1; b < NBANK; b++) send(make_request(1, line_at(2, b, 0)));
    wait (pending.size() == 0 && !busy);
    reg_set(4'h0, 8'd3);
    wait_idle();
    last_read = find(mark, RD, line_at(2, 0, QDEPTH - 2));
    closed = 0;
    for (int i = mark; i < last_read; i++)
      if (commands[i].code == PRE && commands[i].bank != 0) closed++;
    if (closed != NBANK - 1)
      fail($sformatf("%0d of %0d row misses on other banks waited for the reads of bank 0",
                     NBANK - 1 - closed, NBANK - 1));
  endtask

  // Holds bank 0 for about 770 cycles. A read of row 1 replaces the open
  // row 3 with tRAS and tRCD at 255, and tRP is raised behind it. A miss to
  // row 2 then waits out tRCD for the read's RD and tRAS for its own PRE,
  // tRP for its ACT and tRCD again for its column command. Sixteen write
  // frames fit in that time.
  task automatic hold_bank_zero();
    send(make_request(0, line_at(3, 0, 0)));
    wait_idle();
    reg_set(4'h2, 8'd255);
    reg_set(4'h0, 8'd255);
    send(make_request(0, line_at(1, 0, 0)));
    reg_set(4'h1, 8'd255);
  endtask

  task automatic release_bank_zero();
    reg_set(4'h2, 8'd6);
    reg_set(4'h0, 8'd3);
    reg_set(4'h1, 8'd3);
  endtask

  // The write queue is filled with writes to one line behind the held bank,
  // and reads of the line follow. With the memory side running fast the
  // writes leave one every two cycles, and a read is taken every four, so a
  // read is taken in the cycle in which every second slot leaves. The second
  // round pauses its first read for two cycles to meet the other slots. A
  // read that kept a bit for its leaving write would never issue.
  task automatic match_beside_leave();
    int       a, taken;
    real      normal_ns;
    request_t read;
    begin_case("match_beside_leave");
    normal_ns = mem_ns;
    for (int round = 0; round < 4; round++) begin
      a = line_at(2, 0, 9 + round);
      hold_bank_zero();
      taken = accepted;
      for (int i = 0; i < QDEPTH; i++) send(make_request(1, a));
      for (int i = 0; i < QDEPTH; i++) begin
        read = make_request(0, a);
        if (i == 0) read.pause = round;
        send(read);
      end
      while (accepted < taken + QDEPTH + 1) @(posedge clk_ctl);
      mem_ns = normal_ns / 32;
      wait_idle(5000);
      mem_ns = normal_ns;
      release_bank_zero();
    end
  endtask

  task automatic wait_device(input int from, input logic [2:0] code);
    int start;
    start = ctl_cycle;
    while (find_code(from, code) < 0 && ctl_cycle - start < 5000) @(posedge clk_ctl);
  endtask

  function automatic int find_code(input int from, input logic [2:0] code);
    for (int i = from; i < commands.size(); i++)
      if (commands[i].code == code) return i;
    return -1;
  endfunction

  task automatic epoch_double_reset();
    int after;
    begin_case("epoch_double_reset");
    send(make_request(0, line_at(1, 0, 1)));
    send(make_request(0, line_at(1, 0, 2)));
    wait_device(mark, ACT);
    pulse_reset(0, 2);
    ctl_cycles(1);
    pulse_reset(0, 2);
    watch_drain = 1;
    send(make_request(0, line_at(2, 1, 3)));
    wait_idle();
    if (watch_drain) fail("host_ready never rose after the resets");
  endtask

  // WR frames begun on the pins, and their number when rst_ctl_n falls
  int write_starts = 0, writes_at_reset = 0;

  always @(mem_cmd)
    if (started && mem_cmd == WR) write_starts++;

  always @(negedge rst_ctl_n) writes_at_reset = write_starts;

  // wait for an empty write queue
  task automatic wait_write_queue(output logic [7:0] fill);
    for (int poll = 0; poll < 500; poll++) begin
      reg_read(4'h7, fill);
      if (fill == 0) return;
    end
  endtask

  task automatic ctl_reset_mid_traffic();
    request_t   writes [2];
    logic [7:0] fill;
    int         starts;
    logic       held;
    real        normal_ns;
    begin_case("ctl_reset_mid_traffic");

    // A read sent once the write queue is empty goes out behind every
    // earlier command, so its return leaves the command FIFO empty.
    wait_write_queue(fill);
    send(make_request(0, line_at(1, 1, 0)));
    wait_idle();
    mark   = commands.size();
    starts = write_starts;

    // We run clk_mem twenty times slower until the reset, so that a WR frame
    // lasts microseconds. The write queued behind it then stays in the
    // command FIFO while write_fill is read over the register bus.
    normal_ns = mem_ns;
    mem_ns    = 20 * normal_ns;
    for (int i = 0; i < 2; i++) send(make_request(0, line_at(2, 0, 6 + i)));
    for (int i = 0; i < 2; i++) begin
      writes[i] = make_request(1, line_at(2, 0, 4 + i));
      send(writes[i]);
    end
    wait (pending.size() == 0 && !busy);
    wait_write_queue(fill);

    // reset with reads queued and offered
    for (int i = 0; i < 4; i++) send(make_request(0, line_at(1, i % NBANK, 8 + i)));
    pulse_reset(0, 4);
    mem_ns = normal_ns;

    held = fill == 0 && writes_at_reset - starts < 2;
    if (fill != 0)
      fail("the writes never left the write queue, so the reset found them in the scheduler");
    else if (!held)
      fail("both writes had begun on the pins before the reset, so none was held in the command FIFO");

    watch_drain = 1;
    wait_idle();
    if (!held) return;
    foreach (writes[i]) begin
      int at;
      at = find(mark, WR, writes[i].addr);
      if (at < 0) fail($sformatf("the write of line %0h held in the command FIFO was lost", writes[i].addr));
      else if (commands[at].line !== writes[i].line)
        fail($sformatf("the write of line %0h reached the device with the wrong data", writes[i].addr));
      send(make_request(0, writes[i].addr));
    end
    wait_idle();
  endtask

  task automatic mem_reset_mid_traffic();
    begin_case("mem_reset_mid_traffic");
    reg_set(4'h0, 8'd40);
    for (int i = 0; i < 8; i++) send(make_request(i % 3 == 0, line_at(1 + i % 2, i % NBANK, i)));
    wait_device(mark, RD);
    ctl_cycles(3);
    pulse_reset(1, 5);
    reg_set(4'h0, 8'd3);
    send(make_request(0, line_at(1, 0, 0)));
    wait_idle();
    if (flushed_reads == 0) fail("the reset met no read in flight");
  endtask

  // With the memory side at four times its speed, lines come back faster
  // than the host takes them and the ROB fills. At twice its speed the two
  // read credits of the reduced configuration come back about as fast as
  // the host takes a line, and with some seeds the ROB stays a slot short.
  // The memory side is then reset in the middle of a line, when no slot is
  // being freed, so every slot is taken as the reset falls, and host_ready
  // must still rise on time. The ROB frees its next slot at the end of the
  // line's last beat, and the reset falls a cycle after the state below is
  // seen, so the line has at least two beats left at the reset. In the
  // reduced configuration the read that takes the last slot is accepted as
  // the fifth of eight beats leaves.
  task automatic rob_full_reset();
    real normal_ns;
    int  start;
    begin_case("rob_full_reset");
    normal_ns = mem_ns;
    mem_ns    = normal_ns / 4;
    for (int i = 0; i < 3 * RDEPTH; i++) send(make_request(0, line_at(1, i % NBANK, i % 16)));
    start = ctl_cycle;
    do begin
      @(posedge clk_ctl);
      #1;
    end while (!(rob_live == RDEPTH && gathered_beats >= 1 && gathered_beats <= BEATS - 3)
               && ctl_cycle - start < 20000);
    if (rob_live != RDEPTH) fail("the reorder buffer never filled");
    pulse_reset(1, 3);
    mem_ns = normal_ns;
    wait_idle();
  endtask

  // Refresh at the limit of its range, with misses to every bank taken
  // just after a REF, so that their rows open together. TRFC is written as
  // 255 and clamped. Every request must issue within its wait bound, which
  // the bench checks, and one that never issues fails when its bound and a
  // frame have passed. The wait below is about twice the longest bound.
  task automatic refresh_limit();
    begin_case("refresh_limit");
    reg_set(4'h5, 8'd0);
    reg_set(4'h1, 8'd0);
    reg_set(4'h2, 8'd0);
    reg_set(4'h3, 8'd0);
    for (int interval = 1; interval <= 6; interval++)
      for (int rcd = 0; rcd <= 2; rcd++) begin
        reg_set(4'h5, 8'd0);
        reg_set(4'h4, 8'd0);
        reg_set(4'h0, 8'(rcd));
        reg_set(4'h5, 8'(interval));
        reg_set(4'h4, 8'd255);
        reg_learn(4'h4);
        wait_device(commands.size(), REF);
        for (int b = 0; b < NBANK; b++)
          send(make_request(b % 2 == 0, line_at(1 + (interval + rcd) % 3, b, rcd)));
        wait_idle(20000);
      end
    reg_set(4'h5, 8'd0);
  endtask

  // A write hit holds the pins for its whole frame, and the PRE and ACT of
  // a read miss to another bank queue behind it. The device's timing check
  // must still see TRP between them.
  task automatic precharge_behind_write();
    int write_at, close_at;
    begin_case("precharge_behind_write");
    reg_set(4'h1, 8'd8);
    send(make_request(0, line_at(0, 0, 0)));
    send(make_request(0, line_at(0, 1, 0)));
    wait_idle();

    // Wait until TRP is 8 over the device's whole look-back.
    #(timer_lag());
    mark = commands.size();
    send(make_request(1, line_at(0, 0, 1)));
    send(make_request(0, line_at(1, 1, 0)));
    wait_idle();
    reg_set(4'h1, 8'd3);
    write_at = find(mark, WR, line_at(0, 0, 1));
    close_at = -1;
    for (int i = mark; i < commands.size() && close_at < 0; i++)
      if (commands[i].code == PRE && commands[i].bank == 1) close_at = i;
    if (write_at < 0 || close_at < write_at)
      fail("the PRE of bank 1 did not follow the write on the pins");
  endtask

  // Each bank in turn has a row open and long past its timers. Once the
  // next bank's ACT is on the pins, a read hit to the open row is sent and
  // then a read hit to the row that ACT opens. Both are hits and reads, so
  // the older one must reach the pins first.
  task automatic hit_after_other_activate();
    int other, row, older, younger;
    begin_case("hit_after_other_activate");
    for (int b = 0; b < NBANK; b++) begin
      other = (b + 1) % NBANK;
      send(make_request(0, line_at(1, b, 0)));
      wait_idle();
      row  = bank_row[other] == 2 ? 3 : 2;
      mark = commands.size();
      send(make_request(0, line_at(row, other, 0)));
      wait_device(mark, ACT);
      older   = line_at(1, b, 1);
      younger = line_at(row, other, 1);
      send(make_request(0, older));
      send(make_request(0, younger));
      wait_idle();
      if (find(mark, RD, older) < 0 || find(mark, RD, younger) < find(mark, RD, older))
        fail($sformatf("the read hit of bank %0d went out after a younger hit of bank %0d", b, other));
    end
  endtask

  // A write miss taken into empty queues, with a stream of read hits to the
  // open row of its bank behind it. Nothing waits ahead of the write, so its
  // bound is T + D, which the stream outlasts several times, and the age cap
  // must let it out within that.
  task automatic lone_write_starved();
    int a, write_at, passed;
    begin_case("lone_write_starved");
    a = line_at(2, 1, 3);
    send(make_request(0, line_at(1, 1, 0)));
    wait_idle();
    mark = commands.size();
    send(make_request(1, a));
    for (int i = 0; i < LONG_STREAM; i++) send(make_request(0, line_at(1, 1, 1 + i % 15)));
    wait_idle();
    write_at = find(mark, WR, a);
    passed = 0;
    for (int i = mark; i < write_at; i++)
      if (commands[i].code == RD) passed++;
    if (write_at < 0) fail("the write was still queued after the whole read stream");
    else if (passed == 0) fail("no read of the stream passed the write");
  endtask

  // A controller reset asserted at the clk_ctl edge that pushes a command
  // into the command FIFO or pops a line from the read data FIFO. Rounds
  // assert it just before, at and just after each edge from the one that
  // takes the request until its WR is on the pins or its line on
  // host_rdata, so both the push and the pop are met. After each, the
  // drain must end, host_ready rise within its limit, and the next read of
  // the line return the right data.
  task automatic reset_at_edge(input logic write);
    int   a, taken, lines_back, start, limit;
    logic done;
    begin_case(write ? "reset_at_push" : "reset_at_pop");
    a = line_at(1, 0, write ? 5 : 6);
    limit = 2 * drain_cycles(memory_period()) + 8;
    done = 0;
    for (int edges = 1; !done; edges++) begin
      if (edges > 400) begin
        fail("the request never finished ahead of the reset");
        return;
      end
      for (int shift = -1; shift <= 1; shift++) begin
        send(make_request(0, a));
        wait_idle();
        mark   = commands.size();
        taken  = accepted;
        lines_back = returned;
        send(make_request(write, a));
        while (accepted == taken) @(posedge clk_ctl);
        repeat (shift < 0 ? edges - 1 : edges) @(posedge clk_ctl);
        if (shift < 0) #(ctl_ns - 0.2);
        if (shift > 0) #0.2;
        done = write ? find(mark, WR, a) >= 0 : returned > lines_back || gathered_beats != 0;
        watch_drain = 1;
        hold_reset(0, 2);
        start = ctl_cycle;
        while (!host_ready && ctl_cycle - start < limit) @(posedge clk_ctl);
        if (!host_ready) begin
          fail($sformatf("host_ready still low %0d cycles after a controller reset %0d edges after the request",
                         limit, edges));
          return;
        end
      end
    end
    send(make_request(0, a));
    wait_idle();
  endtask

  // A read of TRAS meets a controller reset 0 to 90 ns after its address
  // beat, 1 ns later in each round. It must return the value written before
  // or the reset value.
  task automatic read_beside_reset();
    int         number, wrong, first;
    logic [7:0] value, first_value;
    begin_case("read_beside_reset");
    wrong = 0;
    for (int delay = 0; delay <= 90; delay++) begin
      reg_set(4'h2, 8'd42);
      reg_ask(4'h2, number);
      do @(posedge clk_reg);
      while (!(reg_taking && reg_index == 0 && reg_posted - reg_ops.size() == number));
      #(delay);
      hold_reset(0, 2);
      reg_answer(number, value);
      if (value != 42 && value != REG_RESET[2]) begin
        if (wrong == 0) begin
          first = delay;
          first_value = value;
        end
        wrong++;
      end
      wait_idle();
    end
    if (wrong != 0)
      fail($sformatf("%0d of 91 reads of TRAS returned neither 42 nor %0d, the first %0d with the reset %0d ns after the address beat",
                     wrong, REG_RESET[2], first_value, first));
  endtask

  // A controller reset of 30 cycles, so that the register write posted
  // with it crosses to clk_ctl while the reset is still on. The write must
  // be carried out once the reset ends.
  task automatic write_during_reset();
    begin_case("write_during_reset");
    pulse_reset(0, 30);
    if (reg_finished != reg_posted) fail("the register write was still on the bus when the reset ended");
    reg_check(4'h1, 8'd7);
    wait_idle();
  endtask

  // A write to each read-write register is cut by rst_reg_n while its high
  // data beat is offered. The frame is dropped, and the register keeps its
  // value.
  task automatic write_cut_by_reset();
    int kept;
    begin_case("write_cut_by_reset");
    for (int addr = 0; addr < 7; addr++) begin
      reg_set(4'(addr), 8'(3 + addr));
      kept = reg_value[addr];
      reg_post(1, 4'(addr), 8'(kept ^ 8'h5a));
      do begin
        @(negedge clk_reg);
        #1;
      end while (!(reg_busy && reg_current.write && reg_index == 2));
      hold_reset(2, 4);
      reg_model_write(addr, kept);
      reg_check(4'(addr), 8'(kept));
    end
  endtask

  // The command counters against the device's counts since the last
  // controller reset, once every command has reached the pins
  int since_ctl_reset [8];

  localparam logic [2:0] COUNTED [4] = '{RD, WR, ACT, REF};

  // Writes can still be queued after the last read has returned, and up to
  // four commands can wait in the command FIFO after that.
  task automatic settle();
    logic [7:0] fill;
    wait_idle();
    wait_write_queue(fill);
    ctl_cycles(200);
  endtask

  task automatic check_counters();
    logic [2:0] code [4] = COUNTED;
    int         count;
    settle();
    for (int i = 0; i < 4; i++) begin
      count = device_count[code[i]] - since_ctl_reset[code[i]];
      reg_check(4'(8 + 2 * i), 8'(count));
      reg_check(4'(9 + 2 * i), 8'(count >> 8));
    end
    reg_check(4'h7, 8'd0);
  endtask

  // A memory-side reset alone keeps the counters, and a controller reset
  // clears them.
  task automatic counters_across_resets();
    begin_case("counters_across_resets");
    pulse_reset(1, 2);
    check_counters();
    since_ctl_reset = device_count;
    pulse_reset(0, 2);
    reg_set(4'h5, 8'd0);
    check_counters();
  endtask

  // NRD, NWR, NACT and NREF count a command when stage 3 issues it. With
  // the memory side eight times slower the command FIFO fills, and each
  // reset below meets commands on their way. A memory-side
  // reset keeps counted the commands that it empties, at most FIFO + 2, and
  // after a controller reset the device still receives up to FIFO + 1
  // commands that were counted before it.
  int at_ctl_reset [8];

  always @(negedge rst_ctl_n) at_ctl_reset = device_count;

  task automatic read_counters(output int count [4]);
    logic [7:0] low, high;
    for (int i = 0; i < 4; i++) begin
      reg_read(4'(8 + 2 * i), low);
      reg_read(4'(9 + 2 * i), high);
      count[i] = {high, low};
    end
  endtask

  task automatic reset_in_traffic(input int which);
    real normal_ns;
    normal_ns = mem_ns;
    mem_ns = 8 * normal_ns;
    for (int i = 0; i < 4 * NBANK; i++) send(make_request(i % 3 == 0, line_at(1 + i % 3, i, i % 16)));
    ctl_cycles(400);
    pulse_reset(which, 2, which == 1);
    mem_ns = normal_ns;

    // A controller reset sets REFI back to 32.
    reg_set(4'h5, 8'd0);
    settle();
  endtask

  // The counters against the device's counts since base. After a
  // memory-side reset they may only be ahead, after a controller reset only
  // behind, and gap is by how much, all four together.
  task automatic counter_gap(input int base [8], input logic ahead, input string after, output int gap);
    int count [4];
    read_counters(count);
    gap = 0;
    for (int i = 0; i < 4; i++) begin
      int seen, step;
      seen = device_count[COUNTED[i]] - base[COUNTED[i]];
      step = ahead ? count[i] - seen : seen - count[i];
      if (step < 0)
        fail($sformatf("%s counter %0d after %s, %s the %0d that the device received", COMMAND_NAME[COUNTED[i]],
                       count[i], after, ahead ? "below" : "above", seen));
      gap += step;
      since_ctl_reset[COUNTED[i]] = device_count[COUNTED[i]] - count[i];
    end
  endtask

  task automatic counters_mid_traffic();
    int lost, late;
    begin_case("counters_mid_traffic");

    reset_in_traffic(1);
    counter_gap(since_ctl_reset, 1, "a memory-side reset", lost);
    if (lost == 0) fail("the memory-side reset emptied no counted command");
    if (lost > FIFO + 2) fail($sformatf("the memory-side reset left %0d counted commands unsent, more than FIFO + 2", lost));

    reset_in_traffic(0);
    counter_gap(at_ctl_reset, 0, "a controller reset", late);
    if (late == 0) fail("the controller reset left no counted command in the command FIFO");
    if (late > FIFO + 1)
      fail($sformatf("%0d commands counted before the controller reset reached the device, more than FIFO + 1", late));
    $display("counters_mid_traffic: %0d counted commands emptied by rst_mem_n, %0d sent after rst_ctl_n", lost, late);
  endtask

  // watchdog
  initial begin
    #50ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    int seed;
    logic [7:0] value;

    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("bypass")) bypass = 1;
    if ($test$plusargs("trace")) trace = 1;

    #1;
    rst_ctl_n = 0;
    rst_mem_n = 0;
    rst_reg_n = 0;
    #(reg_ns);
    started = 1;
    #(2 * reg_ns);
    @(negedge clk_ctl);
    rst_ctl_n = 1;
    rst_mem_n = 1;
    @(posedge clk_reg);
    #1;
    rst_reg_n = 1;
    ctl_cycles(10);

    case (test)
      "workload": begin
        int start;
        window = 256;
        read_pct = 67;
        reg_set(4'h5, 8'd16);
        start = ctl_cycle;
        traffic(`ifdef MEMCTL_SMALL 200 `else 300 `endif, 40);
        wait_idle();
        $display("FIGURE cycles %0d", ctl_cycle - start);
      end

      "random": begin
        stall_pct = 20;
        window = 48;
        base = $urandom;
        reg_set(4'h0, 8'($urandom_range(1, 6)));
        reg_set(4'h1, 8'($urandom_range(1, 6)));
        reg_set(4'h2, 8'($urandom_range(2, 10)));
        reg_set(4'h3, 8'($urandom_range(1, 6)));
        reg_set(4'h5, 8'd2);
        traffic(400, 0);
        wait_idle();
        refresh_limit();
      end

      "full": begin
        // Slow bank timing lets the queues and the reorder buffer fill.
        reg_set(4'h0, 8'd60);
        reg_set(4'h1, 8'd60);
        reg_set(4'h2, 8'd80);
        window = 16;
        read_pct = 80;
        traffic(3 * (QDEPTH + RDEPTH), 0);
        ctl_cycles(200);
        if (full_stalls == 0) fail("the queues never filled");
        reg_set(4'h0, 8'd2);
        reg_set(4'h1, 8'd2);
        reg_set(4'h2, 8'd4);
        wait_idle();
      end

      "reset_ctl", "reset_mem": begin
        int which;
        which = (test == "reset_ctl") ? 0 : 1;
        stall_pct = 10;
        window = 32;
        for (int round = 0; round < 3; round++) begin
          for (int i = 0; i < 60; i++) send(random_request());
          ctl_cycles(300 + 150 * round);
          pulse_reset(which, 5 + round, which == 1);
          wait_idle();
        end
        if (flushed_reads == 0) fail("no reset met a read in flight");

        // from idle, with no read in flight to drain
        ctl_cycles(20);
        pulse_reset(which, 2);
        host_ready_due = 1;
        wait_idle();
        reg_check(4'h0, 8'd3);
        reg_check(4'h1, which == 0 ? 8'd7 : 8'd3);
        if (which == 0) write_during_reset();
      end

      "reset_reg": begin
        reg_set(4'h0, 8'd5);
        for (int i = 0; i < 80; i++) send(random_request());
        reg_set(4'h1, 8'd4);
        reg_post(1, 4'h2, 8'd9);
        repeat (3) @(posedge clk_reg);
        if (reg_finished == reg_posted) fail("the register write ended before the reset");
        pulse_reset(2, 4);
        reg_check(4'h0, 8'd5);
        reg_check(4'h1, 8'd4);
        wait_idle();

        // from idle, with no acknowledge left to fall
        pulse_reset(2, 2);
        reg_ready_due = 1;
        reg_check(4'h0, 8'd5);
        write_cut_by_reset();
      end

      "regs": begin
        for (int addr = 0; addr < 7; addr++) begin
          value = 8'($urandom_range(1, addr == 6 ? QDEPTH : 20));
          reg_post(1, 4'(addr), value);
          reg_post(0, 4'(addr), 8'(reg_value[addr]));
        end
        reg_wait();

        // The refresh range clamps each of REFI, TRFC and TRCD in turn, and
        // does not apply while refresh is off.
        reg_set(4'h0, 8'd3);
        reg_set(4'h4, 8'd8);
        reg_set(4'h5, 8'd1);
        reg_check(4'h5, 8'd2);
        reg_set(4'h4, 8'd200);
        reg_check(4'h4, 8'd21);
        reg_set(4'h4, 8'd4);
        reg_set(4'h0, 8'd200);
        reg_check(4'h0, 8'd20);
        reg_set(4'h5, 8'd0);
        reg_set(4'h0, 8'd200);
        reg_check(4'h0, 8'd200);
        reg_set(4'h5, 8'd1);
        reg_check(4'h5, 8'd14);
        reg_set(4'h5, 8'd0);
        reg_set(4'h0, 8'd3);
        reg_set(4'h4, 8'd8);
        reg_set(4'h5, 8'd4);
        window = 64;
        traffic(100, 0);
        wait_idle();
        reg_set(4'h5, 8'd0);

        check_counters();
        counters_across_resets();
        counters_mid_traffic();
        read_beside_reset();
      end

      "directed": begin
        reg_set(4'h5, 8'd0);
        act_bypass();
        rd_bypass();
        read_burst_room();
        accept_beside_retire();
        raw_queued();
        war_queued();
        waw_queued();
        raw_same_cycle();
        reads_out_of_order();
        hit_stream();
        write_starved_by_reads(0);
        write_starved_by_reads(1);
        capped_beside_opener(0);
        capped_beside_opener(1);
        capped_beside_write_opener();
        read_passes_older_write();
        watermark_drain();
        refresh_after_activate();
        refresh_beside_pick();
        full_oldest_timer();
        rob_full_in_flight();
        opener_keeps_row();
        miss_beside_waiting_hit();
        match_beside_leave();
        precharge_behind_write();
        hit_after_other_activate();
        lone_write_starved();
      end

      "directed_reset": begin
        reg_set(4'h5, 8'd0);
        epoch_double_reset();
        ctl_reset_mid_traffic();
        mem_reset_mid_traffic();
        rob_full_reset();
        reset_at_edge(1);
        reset_at_edge(0);
      end

      default: fail({"unknown test ", test});
    endcase

    ctl_cycles(20);
    if (expected.size() != 0) fail("reads still outstanding at the end");
    if (accepted == 0) fail("no request was accepted");
    $display("accepted %0d requests, %0d reads returned, device %0d ACT %0d RD %0d WR %0d PRE %0d REF",
             accepted, returned, device_count[ACT], device_count[RD], device_count[WR],
             device_count[PRE], device_count[REF]);
    $display("WAIT longest %0d cycles (bound %0d), closest to its bound %.3f", longest_wait, longest_bound, closest);
    $display("REFRESH longest spacing %0d cycles (bound %0d)", longest_refresh, longest_refresh_bound);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
