// Testbench of the filter bank: sample and register drivers, and a reference
// model of every filter that each output and register read is checked against
`timescale 1ns/1ps

module dsp_tb;

`ifdef DSP_SMALL
  localparam int CHANNELS = 2, BLOCK = 2;
`else
  localparam int CHANNELS = 3, BLOCK = 4;
`endif
  localparam int MAX_TAPS  = 256 - 2 * BLOCK;
  localparam int MAX_SHIFT = 24;
  localparam int RESULTS   = CHANNELS * BLOCK;

  // clock, resets and straps
  real  period = 10.0;
  logic clk = 0, rst_n = 1, rst_reg_n = 1, test_mode = 0, start = 0;
  int   cycle = 0, seed = 1;

  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($test$plusargs("test_mode")) test_mode = 1;
    void'($urandom(seed));
    forever #(period / 2) clk = !clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic       in_valid = 0, in_ready, out_valid;
  logic [7:0] in_data = 0;
  logic [3:0] out_data;
  logic       reg_valid = 0, reg_write = 0, reg_ready, reg_phase;
  logic [3:0] reg_data = 0, reg_rdata;

`ifdef DSP_SMALL
  dsp_small dut (.*, .reg_phase);
`else
  dsp dut (.*, .reg_phase);
`endif

  // failures
  int    errors = 0;
  string test = "workload";

  task automatic fail(input string what);
    $display("BENCH FAIL %s at cycle %0d: %s", test, cycle, what);
    errors++;
    if (errors > 5) $finish;
  endtask

  // reference model
  int coef [CHANNELS][256];
  int history [$];
  int expected [$];
  int expected_channel [$];
  bit expected_clip [$];
  int taps_m1, shift, coef_sel, coef_addr, coef_low;
  int blocks, saturations, taken_total;

  function automatic void model_reset();
    history.delete();
    expected.delete();
    expected_channel.delete();
    expected_clip.delete();
    taps_m1 = 15;
    shift = 15;
    coef_sel = 0;
    coef_addr = 0;
    coef_low = 0;
    blocks = 0;
    saturations = 0;
  endfunction

  function automatic int round_clip(input longint sum, input int amount, output bit clipped);
    longint value = sum;
    if (amount != 0) value += longint'(1) << (amount - 1);
    value = value >>> amount;
    clipped = value > 32767 || value < -32768;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return int'(value);
  endfunction

  // A block's outputs, channel by channel and oldest first, once its last
  // sample is taken
  function automatic void model_block();
    int n = history.size() - BLOCK;
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < BLOCK; p++) begin
        longint sum = 0;
        bit clipped;
        for (int k = 0; k <= taps_m1; k++)
          if (n + p - k >= 0) sum += longint'(coef[c][k]) * longint'(history[n + p - k]);
        expected.push_back(round_clip(sum, shift, clipped));
        expected_channel.push_back(c);
        expected_clip.push_back(clipped);
      end
    blocks = (blocks + 1) % 256;
  endfunction

  // sample driver: a sample is two beats, low byte first
  int  samples [$];
  int  gap = 0, stall_pct = 0, since = 1000;
  bit  high_beat = 0, ready_seen = 0;

  always @(negedge clk) begin
    if (!rst_n && in_ready !== 1'b0) fail("in_ready high in reset");
    if (in_valid && ready_seen && rst_n) begin
      if (high_beat) begin
        history.push_back(samples.pop_front());
        taken_total++;
        since = 0;
        if (history.size() % BLOCK == 0) model_block();
      end
      high_beat = !high_beat;
    end
    if (!rst_n) high_beat = 0;
    since++;
    if (samples.size() != 0 && (high_beat || since >= gap) && $urandom_range(99) >= stall_pct) begin
      in_valid = 1;
      in_data  = high_beat ? samples[0][15:8] : samples[0][7:0];
    end else begin
      in_valid = 0;
      in_data  = 8'($urandom);
    end
    ready_seen = in_ready;
  end

  // output monitor: four nibbles a result, low first
  int          out_beat = 0, out_count = 0;
  logic [15:0] out_word;

  always @(negedge clk) begin
    int value, want, channel;
    bit clipped;
    if (!rst_n) begin
      if (out_valid !== 1'b0) fail("out_valid high in reset");
      out_beat = 0;
    end else if (out_valid) begin
      out_word[4 * out_beat +: 4] = out_data;
      if (out_beat == 3) begin
        value = int'($signed(out_word));
        if (expected.size() == 0) fail($sformatf("unexpected output %0d", value));
        else begin
          want    = expected.pop_front();
          channel = expected_channel.pop_front();
          clipped = expected_clip.pop_front();
          if (value != want) fail($sformatf("channel %0d output %0d: %0d, expected %0d", channel, out_count, value, want));
          if (clipped && saturations != 255) saturations++;
        end
        out_count++;
      end
      out_beat = (out_beat + 1) % 4;
    end
  end

  // A beat that sends a request must have been taken once, and reg_ready is
  // then low at the next register clock edge.
  bit request_sent = 0;

  always @(negedge clk)
    if (request_sent && reg_phase === 1'b1) begin
      if (reg_ready !== 1'b0) fail("reg_ready high at the register clock edge after a request");
      request_sent = 0;
    end

  // reg_phase alternates in func mode and is high in every cycle of test
  // mode once the bus is up. It is held high in the core reset, where
  // reg_ready is low and no beat moves.
  bit phase_before = 0, bus_up = 0;

  always @(negedge clk) begin
    if (!rst_n) bus_up = 0;
    else if (reg_ready === 1'b1) bus_up = 1;
    if (bus_up) begin
      if (reg_phase !== 1'b0 && reg_phase !== 1'b1) fail("reg_phase unknown");
      else if (test_mode && reg_phase !== 1'b1) fail("reg_phase low in test mode");
      else if (!test_mode && (reg_phase === 1'b1) == phase_before)
        fail(phase_before ? "reg_phase high in two cycles running" : "reg_phase low in two cycles running");
    end
    phase_before = reg_phase === 1'b1;
  end

  // Register master. A beat moves at the rising edge of clk that ends a
  // cycle with reg_phase high, so the master never counts edges from a reset.
  bit reg_abort = 0, cut = 0;

  task automatic reg_beat(input logic write, input logic [3:0] data, output logic [3:0] seen);
    bit taken = 0;
    while (!taken && !reg_abort) begin
      @(negedge clk);
      reg_valid = 1;
      reg_write = write;
      reg_data  = data;
      if (reg_phase === 1'b1 && reg_ready === 1'b1) begin
        taken = 1;
        seen  = reg_rdata;
      end
    end
    @(posedge clk);
  endtask

  task automatic reg_idle();
    @(negedge clk);
    reg_valid = 0;
    reg_data  = 4'($urandom);
  endtask

  function automatic void model_write(input int addr, input int value);
    case (addr)
      0: taps_m1 = value > MAX_TAPS - 1 ? MAX_TAPS - 1 : value;
      1: shift = value > MAX_SHIFT ? MAX_SHIFT : value & 31;
      2: coef_addr = value;
      3: coef_sel = value > CHANNELS - 1 ? CHANNELS - 1 : value & 3;
      4: coef_low = value;
      5: begin
        coef[coef_sel][coef_addr] = int'($signed(16'((value << 8) | coef_low)));
        coef_addr = (coef_addr + 1) % 256;
      end
      8: saturations = 0;
      default: ;
    endcase
  endfunction

  task automatic reg_write_word(input int addr, input int value);
    logic [3:0] seen;
    reg_beat(1, 4'(addr), seen);
    reg_beat(1, 4'(value), seen);
    reg_beat(1, 4'(value >> 4), seen);
    request_sent = 1;
    reg_idle();
    model_write(addr, value);
  endtask

  task automatic reg_read_word(input int addr, output int value);
    logic [3:0] low, high, seen;
    reg_beat(0, 4'(addr), seen);
    request_sent = 1;
    reg_beat(0, 4'($urandom), low);
    reg_beat(0, 4'($urandom), high);
    reg_idle();
    value = {high, low};
  endtask

  function automatic int model_read(input int addr);
    case (addr)
      0: return taps_m1;
      1: return shift;
      2: return coef_addr;
      3: return coef_sel;
      4: return coef_low;
      6: return start;
      7: return blocks;
      8: return saturations;
      default: return 0;
    endcase
  endfunction

  // A read of 0x5 returns a coefficient's high byte, leaves its low byte in
  // 0x4 and moves the address on.
  task automatic reg_check(input int addr);
    int value, want;
    reg_read_word(addr, value);
    if (addr == 5) begin
      want = (coef[coef_sel][coef_addr] >> 8) & 255;
      coef_low = coef[coef_sel][coef_addr] & 255;
      coef_addr = (coef_addr + 1) % 256;
    end else begin
      want = model_read(addr);
    end
    if (value != want) fail($sformatf("register 0x%0h read 0x%02h, expected 0x%02h", addr, value, want));
  endtask

  task automatic load_coefficients(input int channel, input int count, input int low, input int high);
    reg_write_word(3, channel);
    reg_write_word(2, 0);
    for (int k = 0; k < count; k++) begin
      int value = $urandom_range(high - low) + low;
      reg_write_word(4, value & 255);
      reg_write_word(5, (value >> 8) & 255);
    end
  endtask

  task automatic load_ramp(input int channel, input int step);
    reg_write_word(3, channel);
    reg_write_word(2, 0);
    for (int k = 0; k < 256; k++) begin
      reg_write_word(4, (step * (k + 1)) & 255);
      reg_write_word(5, ((step * (k + 1)) >> 8) & 255);
    end
  endtask

  // sequencing
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain(input int limit = 200000);
    int deadline = cycle + limit;
    while ((samples.size() != 0 || expected.size() != 0 || high_beat) && cycle < deadline) @(negedge clk);
    wait_cycles(40);
    if (samples.size() != 0 || expected.size() != 0 || high_beat)
      fail($sformatf("traffic did not drain: %0d samples, %0d outputs, beat %0d", samples.size(), expected.size(), high_beat));
  endtask

  task automatic send(input int count, input int low = -32768, input int high = 32767);
    for (int i = 0; i < count; i++) samples.push_back($urandom_range(high - low) + low);
  endtask

  task automatic send_whole_blocks(input int count, input int low = -32768, input int high = 32767);
    send(count, low, high);
    send((BLOCK - (history.size() + samples.size()) % BLOCK) % BLOCK, low, high);
  endtask

  // Both resets are asserted a little after a falling edge. The ports must
  // stay closed until the logic behind them is out of reset, and an access
  // is offered in the first cycle after each reset ends.
  task automatic core_reset(input int length);
    @(negedge clk);
    #1 rst_n = 0;
    model_reset();
    wait_cycles(length);
    #1 rst_n = 1;
  endtask

  task automatic reg_reset(input int length);
    @(negedge clk);
    #1 rst_reg_n = 0;
    reg_abort = 1;
    cut = 1;
    wait_cycles(length);
    #1 rst_reg_n = 1;
    reg_abort = 0;
  endtask

  // A bus reset a set time after the last beat, with the master idle. It
  // stays low over three falling edges of clk.
  task automatic cut_after(input int delay_ns);
    fork
      reg_idle();
      begin
        #(delay_ns) rst_reg_n = 0;
        wait_cycles(3);
        #1 rst_reg_n = 1;
      end
    join
  endtask

  // A write frame cut by a bus reset. The model is left alone, since the
  // write may or may not be done.
  task automatic reg_write_cut(input int addr, input int value, input int delay_ns);
    logic [3:0] seen;
    reg_beat(1, 4'(addr), seen);
    reg_beat(1, 4'(value), seen);
    reg_beat(1, 4'(value >> 4), seen);
    cut_after(delay_ns);
  endtask

  // Short bus resets on CHIGH accesses. Each pulse starts offset_ns after
  // the access's last beat and lasts length_ns, and both ends fall between
  // clock edges. The sweep runs from a 1 ns pulse to eight clk cycles, at
  // offsets over the whole of the access's service.
  int pulse_lengths [] = '{1, 5, 10, 15, 20, 30, 50, 80};
  localparam int PULSE_OFFSETS = 40;

  function automatic real pulse_offset(input int step);
    return 0.5 + 4.0 * step;
  endfunction

  task automatic pulse_after(input real offset_ns, input real length_ns);
    fork
      reg_idle();
      begin
        #(offset_ns) rst_reg_n = 0;
        #(length_ns) rst_reg_n = 1;
      end
    join
  endtask

  // The first access after the pulse reads TAPS (0x2f). A late acknowledge
  // would end it with the byte of the last read instead, which here is a
  // coefficient's high byte (0xf0 to 0x0f) or, around the writes, a byte
  // from 64 to 191.
  task automatic first_after_pulse(input string access, input real offset_ns, input real length_ns);
    int value;
    reg_read_word(0, value);
    if (value != taps_m1)
      fail($sformatf("first read after a %0.1f ns bus reset %0.1f ns after a %s: TAPS reads 0x%02h, expected 0x%02h",
                     length_ns, offset_ns, access, value, taps_m1));
  endtask

  // A CHIGH read whose request has reached clk runs on there: CADDR moves
  // on and CLOW takes the coefficient's low byte, while the master gets
  // nothing. Otherwise neither changes. The master then writes CADDR again
  // and reads the coefficient once more.
  task automatic chigh_read_cut();
    int         channel, first, address, low, want, served, cuts;
    real        offset;
    logic [3:0] seen;
    channel = CHANNELS - 1;
    served  = 0;
    cuts    = 0;
    reg_write_word(3, channel);
    foreach (pulse_lengths[i])
      for (int step = 0; step < PULSE_OFFSETS; step++) begin
        offset = pulse_offset(step);
        first  = cuts % 40;
        want   = coef[channel][first];
        cuts++;
        reg_write_word(2, first);
        reg_write_word(4, ~want & 255);
        reg_beat(0, 4'h5, seen);
        request_sent = 1;
        pulse_after(offset, pulse_lengths[i]);
        first_after_pulse("CHIGH read's address beat", offset, pulse_lengths[i]);

        reg_read_word(2, address);
        reg_read_word(4, low);
        if (address == first + 1) begin
          served++;
          if (low != (want & 255))
            fail($sformatf("CHIGH read cut by a %0d ns bus reset %0.1f ns after its address beat moved CADDR on, but CLOW reads 0x%02h, expected 0x%02h",
                           pulse_lengths[i], offset, low, want & 255));
        end else if (address != first)
          fail($sformatf("CHIGH read cut by a %0d ns bus reset %0.1f ns after its address beat left CADDR at %0d, expected %0d or %0d",
                         pulse_lengths[i], offset, address, first, first + 1));
        else if (low != (~want & 255))
          fail($sformatf("CHIGH read cut by a %0d ns bus reset %0.1f ns after its address beat left CADDR alone, but CLOW reads 0x%02h, expected 0x%02h",
                         pulse_lengths[i], offset, low, ~want & 255));
        coef_low = low;

        reg_write_word(2, first);
        reg_check(5);
        reg_check(4);
      end
    if (served == 0) fail("no cut CHIGH read had reached clk");
    $display("chigh_read_cut: %0d of %0d cut reads had reached clk", served, cuts);
  endtask

  // A CHIGH write cut the same way is done whole, with CADDR moved on, or
  // not at all. It goes to coefficients past TAPS, since the bank runs.
  task automatic chigh_write_cut();
    int         address, moved, held, written, high, low, word, done, cuts;
    real        offset;
    logic [3:0] seen;
    done = 0;
    cuts = 0;
    reg_write_word(3, 0);
    reg_write_word(2, 64);
    reg_check(2);
    foreach (pulse_lengths[i])
      for (int step = 0; step < PULSE_OFFSETS; step++) begin
        offset  = pulse_offset(step);
        address = 64 + cuts % 128;
        held    = 16'h5a00 | address;
        written = 16'ha500 | (~address & 255);
        cuts++;
        reg_write_word(2, address);
        reg_write_word(4, held & 255);
        reg_write_word(5, held >> 8);
        reg_write_word(2, address);
        reg_write_word(4, written & 255);
        reg_beat(1, 4'h5, seen);
        reg_beat(1, 4'(written >> 8), seen);
        reg_beat(1, 4'(written >> 12), seen);
        request_sent = 1;
        pulse_after(offset, pulse_lengths[i]);
        first_after_pulse("CHIGH write's last beat", offset, pulse_lengths[i]);

        reg_read_word(2, moved);
        reg_write_word(2, address);
        reg_read_word(5, high);
        reg_read_word(4, low);
        word = high << 8 | low;
        if (word == written && moved == address + 1) done++;
        else if (!(word == held && moved == address))
          fail($sformatf("CHIGH write cut by a %0d ns bus reset %0.1f ns after its last beat: coefficient %0d reads 0x%04h with CADDR %0d, expected 0x%04h with %0d or 0x%04h with %0d",
                         pulse_lengths[i], offset, address, word, moved, held, address, written, address + 1));
        coef[0][address] = int'($signed(16'(word)));
        coef_addr = address + 1;
        coef_low = low;
      end
    if (done == 0) fail("no cut CHIGH write was done");
    $display("chigh_write_cut: %0d of %0d cut writes were done", done, cuts);
  endtask

  always @(negedge clk)
    if ((!rst_n || !rst_reg_n) && reg_ready !== 1'b0) fail("reg_ready high in reset");

  task automatic check_idle_registers();
    for (int addr = 0; addr < 16; addr++) if (addr != 5) reg_check(addr);
  endtask

  // runs
  task automatic run_workload();
    int first, rate_cycles;
    int full = CHANNELS == 3 ? 1200 : 400;
    for (int c = 0; c < CHANNELS; c++) load_coefficients(c, 64, -1024, 1023);
    reg_write_word(0, 63);
    reg_write_word(1, 15);
    // A sample every 20 cycles: the low beat is offered 19 cycles after the
    // last high beat was taken.
    gap = 19;
    first = cycle;
    send(full);
    drain();
    rate_cycles = cycle - first - 40;
    $display("FIGURE cycles %0d", rate_cycles);
    $display("FIGURE samples %0d", taken_total);
    $display("FIGURE outputs %0d", out_count);
    $display("FIGURE cycles_per_sample %0.2f", real'(rate_cycles) / taken_total);
    check_idle_registers();
  endtask

  task automatic run_impulse();
    int taps [] = '{1, 16, MAX_TAPS};
    for (int c = 0; c < CHANNELS; c++) load_ramp(c, (c + 1) * (c % 2 ? -1 : 1));
    reg_write_word(1, 0);
    foreach (taps[i]) begin
      reg_write_word(0, taps[i] - 1);
      for (int n = 0; n < 2 * taps[i] + 300; n++) samples.push_back(n % (taps[i] + 7) == 0 ? 1 : 0);
      send_whole_blocks(BLOCK);
      drain();
    end
    for (int i = 0; i < 300; i++) samples.push_back(i % 2 ? 32767 : -32768);
    send_whole_blocks(BLOCK);
    drain();
    check_idle_registers();
  endtask

  task automatic run_random();
    for (int round = 0; round < 6; round++) begin
      int taps = $urandom_range(MAX_TAPS + 10);
      int loaded = taps >= MAX_TAPS ? MAX_TAPS : taps + 1;
      for (int c = 0; c < CHANNELS; c++) load_coefficients(c, loaded, -32768, 32767);
      reg_write_word(0, taps);
      reg_write_word(1, $urandom_range(40));
      reg_write_word(3, $urandom_range(CHANNELS - 1));
      gap = $urandom_range(24);
      stall_pct = $urandom_range(40);
      send(40 + $urandom_range(160));
      // Coefficient reads while the bank runs, of written ones only, since
      // the SRAMs start with any content
      reg_write_word(2, loaded > 4 ? $urandom_range(loaded - 4) : 0);
      for (int i = 0; i < 4 && i < loaded; i++) reg_check(5);
      drain();
      check_idle_registers();
    end
  endtask

  task automatic run_reset_core();
    for (int c = 0; c < CHANNELS; c++) load_coefficients(c, 40, -4096, 4095);
    for (int round = 0; round < 6; round++) begin
      reg_write_word(0, 39);
      reg_write_word(1, 15 + round);
      gap = round % 3;
      send(200);
      wait_cycles(100 + 37 * round);
      core_reset(1 + round);
      // the bank starts again from an empty history, with the registers at
      // their reset values and the coefficients kept
      for (int addr = 0; addr < 5; addr++) reg_check(addr);
      drain();
      check_idle_registers();
    end
    samples.delete();
    check_idle_registers();
  endtask

  task automatic run_reset_reg();
    logic [3:0] seen;
    for (int c = 0; c < CHANNELS; c++) load_coefficients(c, 48, -4096, 4095);
    reg_write_word(0, 47);
    reg_write_word(1, 12);
    for (int round = 0; round < 5; round++) begin
      gap = 4;
      send(120);
      wait_cycles(50);
      // a register read cut short at each of its beats
      fork
        begin
          cut = 0;
          reg_beat(0, 4'h7, seen);
          if (round > 0 && !cut) reg_beat(0, 4'h0, seen);
          if (round > 1 && !cut) reg_beat(0, 4'h0, seen);
        end
        begin
          wait_cycles(3 + 6 * round);
          reg_reset(2 + round);
        end
      join
      reg_idle();
      // the registers keep their values, and the outputs keep coming
      reg_check(0);
      reg_check(1);
      drain();
      check_idle_registers();
    end
    send(120);
    chigh_read_cut();
    chigh_write_cut();
    drain();
    check_idle_registers();
  endtask

  // Writes cut by a bus reset 0 to 80 ns after their last beat. A write that
  // had reached clk must be done whole, and CHIGH moves CADDR on only then.
  task automatic run_reset_write();
    int registers [3] = '{0, 1, 3};
    int held [3] = '{8'h21, 5, CHANNELS - 2};
    int written [3] = '{8'h5a, 19, CHANNELS - 1};
    int address, low, high, word, value;

    for (int delay = 0; delay <= 80; delay++) begin
      reg_write_word(3, 0);
      reg_write_word(2, 200);
      reg_write_word(4, 8'h78);
      reg_write_word(5, 8'h56);

      reg_write_word(3, 0);
      reg_write_word(2, 200);
      reg_write_word(4, 8'h34);
      reg_write_cut(5, 8'h12, delay);

      reg_read_word(2, address);
      reg_check(4);
      reg_write_word(2, 200);
      reg_read_word(5, high);
      reg_read_word(4, low);
      word = high << 8 | low;
      if (!(word == 16'h5678 && address == 200) && !(word == 16'h1234 && address == 201))
        fail($sformatf("reset %0d ns after the last beat of CHIGH: coefficient 200 reads 0x%04h with CADDR %0d, expected 0x5678 with 200 or 0x1234 with 201",
                       delay, word, address));
      coef[0][200] = int'($signed(16'(word)));
      coef_addr = 201;
      coef_low = low;
    end
    check_idle_registers();

    foreach (registers[i])
      for (int delay = 0; delay <= 80; delay++) begin
        reg_write_word(registers[i], held[i]);
        reg_write_cut(registers[i], written[i], delay);
        reg_read_word(registers[i], value);
        if (value != held[i] && value != written[i])
          fail($sformatf("reset %0d ns after the last beat of register 0x%0h: reads 0x%02h, expected 0x%02h or 0x%02h",
                         delay, registers[i], value, held[i], written[i]));
        model_write(registers[i], value);
      end
    check_idle_registers();
  endtask

  // Core resets released 0 to 19.5 ns after a rising edge of clk, so that
  // either of two edges takes each release and the divider starts in either
  // phase, in func mode and then in test mode. test_mode changes only while
  // rst_n is low. A frame is offered in the first cycle after each release.
  task automatic run_reset_release();
    for (int mode = 0; mode < 2; mode++)
      for (int step = 0; step < 40; step++) begin
        @(negedge clk);
        #1 rst_n = 0;
        model_reset();
        test_mode = mode;
        wait_cycles(2 + step % 3);
        @(posedge clk);
        #(0.5 * step) rst_n = 1;

        reg_write_word(0, 16 + step);
        reg_check(0);
        reg_write_word(1, 16 + step % 8);
        reg_check(1);
        reg_write_word(3, step % CHANNELS);
        reg_write_word(2, 5 * step);
        reg_write_word(4, (37 * step) & 255);
        reg_write_word(5, (11 * step + 3) & 255);
        reg_write_word(2, 5 * step);
        reg_check(5);
        reg_check(4);
        check_idle_registers();
      end
  endtask

  task automatic run_regs();
    int values [] = '{0, 1, 23, 24, 25, 31, 100, 127, 128, MAX_TAPS - 1, MAX_TAPS, 255};
    check_idle_registers();
    foreach (values[i]) begin
      for (int addr = 0; addr < 16; addr++)
        if (addr != 5 && addr != 8) begin
          reg_write_word(addr, values[i]);
          reg_check(addr);
        end
    end
    for (int c = 0; c < CHANNELS + 2; c++) begin
      reg_write_word(3, c);
      reg_write_word(2, 250);
      for (int k = 0; k < 8; k++) begin
        reg_write_word(4, $urandom_range(255));
        reg_write_word(5, $urandom_range(255));
      end
      reg_write_word(2, 250);
      for (int k = 0; k < 8; k++) begin
        reg_check(5);
        reg_check(4);
      end
      reg_check(2);
    end
    start = 0;
    wait_cycles(10);
    reg_check(6);
    start = 1;
    wait_cycles(10);
    for (int c = 0; c < CHANNELS; c++) load_coefficients(c, 8, -256, 255);
    reg_write_word(0, 7);
    // SHIFT is taken when a block's results enter the chain, so a write
    // while they leave changes only the next block.
    for (int amount = 4; amount < 8; amount++) begin
      send_whole_blocks(BLOCK);
      while (!out_valid) @(negedge clk);
      reg_write_word(1, amount);
      drain();
    end
    for (int i = 0; i < 270; i++) begin
      send_whole_blocks(BLOCK);
      drain(4000);
    end
    check_idle_registers();
  endtask

  task automatic run_saturate();
    for (int c = 0; c < CHANNELS; c++) load_coefficients(c, 16, 20000, 32767);
    reg_write_word(0, 15);
    reg_write_word(1, 0);
    for (int i = 0; i < 30; i++) samples.push_back(i % 4 < 2 ? 32767 : -32768);
    send_whole_blocks(BLOCK);
    drain();
    check_idle_registers();
    reg_write_word(8, 0);
    check_idle_registers();
    reg_write_word(1, 24);
    send_whole_blocks(8 * BLOCK);
    drain();
    reg_write_word(1, 0);
    for (int i = 0; i < 400; i++) samples.push_back(i % 2 ? 32767 : -32768);
    send_whole_blocks(BLOCK);
    drain();
    check_idle_registers();
  endtask

  // watchdog
  initial begin
    #(period * 3000000);
    fail("watchdog");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test)) ;
    model_reset();
    start = 1;
    #1 rst_n = 0;
    rst_reg_n = 0;
    wait_cycles(3);
    #1 rst_n = 1;
    rst_reg_n = 1;
    case (test)
      "workload":      run_workload();
      "impulse":       run_impulse();
      "random":        run_random();
      "reset_core":    run_reset_core();
      "reset_reg":     run_reset_reg();
      "reset_write":   run_reset_write();
      "reset_release": run_reset_release();
      "regs":          run_regs();
      "saturate":      run_saturate();
      default:         fail({"no test named ", test});
    endcase
    if (expected.size() != 0) fail($sformatf("%0d outputs never came", expected.size()));
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
