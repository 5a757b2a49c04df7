// Testbench of the ECC datapath: host and register drivers, and a cycle
// model of the block that every return and register read is checked against
`timescale 1ns/1ps

module ecc_tb;

`ifdef ECC_SMALL
  localparam int DATA_W = 32, LANES = 2, DEPTH = 4;
`else
  localparam int DATA_W = 128, LANES = 4, DEPTH = 4;
`endif
  localparam int HOST_W = 8;

  function automatic int check_bits(input int data_width);
    int r = 1;
    while ((1 << (r - 1)) - r < data_width) r++;
    return r;
  endfunction

  localparam int R      = check_bits(DATA_W);
  localparam int N      = DATA_W + R;
  localparam int WORD_W = LANES * DATA_W;
  localparam int STORED = LANES * N;
  localparam int DB     = WORD_W / 8;
  localparam int RB     = 1 + DB;
  localparam int LANE_W = $clog2(LANES);

  typedef logic [N-1:0]      code_t;
  typedef logic [DATA_W-1:0] data_t;
  typedef logic [WORD_W-1:0] word_t;
  typedef code_t             stored_t [LANES];

  localparam int CLEAN = 0, SINGLE = 1, DOUBLE = 2;

  // clock and reset
  real  period = 10.0;
  logic clk = 0, rst_n = 1;
  int   cycle = 0, seed = 1;

  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    forever #(period / 2) clk = !clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic              host_valid = 0, host_ready, host_rvalid;
  logic [HOST_W-1:0] host_data = 0, host_rdata;
  logic              reg_valid = 0, reg_write = 0, reg_ready;
  logic [3:0]        reg_data = 0, reg_rdata;

`ifdef ECC_SMALL
  ecc_small dut (.*);
`else
  ecc dut (.*);
`endif

  // failures
  int    errors = 0;
  string test = "workload";

  task automatic fail(input string what);
    $display("BENCH FAIL %s at cycle %0d: %s", test, cycle, what);
    errors++;
    if (errors > 5) $finish;
  endtask

  // reference code: columns of H by weight and then by value, unit columns last
  logic [R-1:0] columns [N];

  initial begin
    int seen = 0;
    for (int weight = 3; weight <= R && seen < DATA_W; weight += 2)
      for (int value = 0; value < (1 << R) && seen < DATA_W; value++)
        if ($countones(value) == weight) columns[seen++] = R'(value);
    for (int j = 0; j < R; j++) columns[DATA_W + j] = R'(1) << j;
  end

  function automatic logic [R-1:0] syndrome_of(input code_t code);
    logic [R-1:0] s = '0;
    for (int p = 0; p < N; p++)
      if (code[p]) s ^= columns[p];
    return s;
  endfunction

  function automatic code_t encode(input data_t data);
    return {syndrome_of({R'(0), data}), data};
  endfunction

  // kind of a stored codeword, and its corrected data
  function automatic int kind_of(input code_t code, output data_t fixed);
    logic [R-1:0] s = syndrome_of(code);
    fixed = code[DATA_W-1:0];
    if (s == 0) return CLEAN;
    for (int p = 0; p < N; p++)
      if (columns[p] == s) begin
        if (p < DATA_W) fixed[p] = !fixed[p];
        return SINGLE;
      end
    return DOUBLE;
  endfunction

  function automatic int count_kind(input stored_t word, input int kind);
    data_t fixed;
    int    found = 0;
    for (int l = 0; l < LANES; l++) found += kind_of(word[l], fixed) == kind;
    return found;
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int i = 0; i < WORD_W / 32; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // Host frames as the bench builds them, and the beats that carry them
  typedef struct {
    logic [1:0]  op;
    int          addr;
    int          pos_a, pos_b;
    word_t       data;
  } frame_t;

  typedef struct {
    logic [7:0] value;
    logic       header;
  } beat_t;

  typedef struct {
    int      addr;
    int      issue, start;
    logic    snapped;
    stored_t code;
  } read_t;

  beat_t  tx [$];
  read_t  reads [$];
  int     stall_pct = 0;

  task automatic send_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[i]) tx.push_back('{bytes[i], i == 0});
  endtask

  // beats of a frame, from the specification's table of fields
  task automatic send(input frame_t f);
    logic [7:0] bytes [$];
    bytes.push_back({f.op, 6'(f.addr)});
    if (f.op >= 2) begin
      bytes.push_back(8'(f.pos_a >> 8));
      bytes.push_back(8'(f.pos_a));
    end
    if (f.op == 3) begin
      bytes.push_back(8'(f.pos_b >> 8));
      bytes.push_back(8'(f.pos_b));
    end
    if (f.op != 0)
      for (int i = 0; i < DB; i++) bytes.push_back(f.data[8*i +: 8]);
    send_bytes(bytes);
  endtask

  function automatic frame_t write_frame(input int addr, input word_t data, input int pos_a = -1, input int pos_b = -1);
    frame_t f;
    f.op    = pos_b >= 0 ? 2'd3 : pos_a >= 0 ? 2'd2 : 2'd1;
    f.addr  = addr;
    f.pos_a = pos_a;
    f.pos_b = pos_b;
    f.data  = data;
    return f;
  endfunction

  function automatic frame_t read_frame(input int addr);
    frame_t f;
    f.op   = 2'd0;
    f.addr = addr;
    f.data = '0;
    return f;
  endfunction

  // driver: beats go out at the falling edge, and are taken at the rising edge
  logic offered = 0;

  always @(negedge clk) begin
    offered = tx.size() != 0 && ($urandom % 100) >= stall_pct;
    host_valid <= offered;
    host_data  <= offered ? tx[0].value : HOST_W'($urandom);
  end

  // register bus driver; beats go back to back or with up to two idle cycles between them
  logic       reg_taken = 0;
  logic [3:0] reg_seen;
  logic       reg_gaps = 1'b1;

  always @(posedge clk) begin
    reg_taken <= reg_valid && reg_ready;
    reg_seen  <= reg_rdata;
    if (!rst_n && reg_ready) fail("reg_ready high in reset");
  end

  task automatic reg_beat(input logic write, input logic [3:0] value, output logic [3:0] returned);
    repeat (reg_gaps ? $urandom % 3 : 0) begin
      reg_valid = 1'b0;
      reg_write = 1'($urandom);
      reg_data  = 4'($urandom);
      @(negedge clk);
    end
    reg_valid = 1'b1;
    reg_write = write;
    reg_data  = value;
    do @(negedge clk); while (!reg_taken);
    returned  = reg_seen;
  endtask

  // Cycle model. At each rising edge it takes the cycle that has just ended
  // as the RTL does: the host frame parser, the read issue, the scrubber and
  // its write-back, and the register file with its counters.
  stored_t    store_m [DEPTH];
  logic       known_bad_m [DEPTH];
  logic       enable_m;
  logic [7:0] gap_m, gap_count_m, passes_m;
  int         pointer_m;
  logic       stage_scrub_m, stage_host_m, write_pending_m, pass_end_m;
  int         stage_address_m, write_address_m;
  stored_t    stage_host_code_m, write_word_m;
  logic [2:0] status_m;
  int         count_m [4], shadow_m [4], events_m [4];
  logic       held_m, eloc_unc_m;
  int         eloc_m;
  logic [R-1:0] esyn_m;

  // host frame parser, from the specification's table of fields
  int         field_m, field_beats_m, position_m [2];
  logic [1:0] operation_m;
  int         header_address_m;
  word_t      data_m;

  // register frame parser
  int         reg_beat_m;
  logic       reg_access_write_m;
  int         reg_access_addr_m;
  logic [3:0] reg_low_m;
  logic [7:0] reg_model_value;

  // read issue, for the cycle model of host_ready
  int   issue_at = -1000, last_start = -1000;
  logic checking_ready = 0;
  int   edges_since_release = 100;

  // figures of the workload
  int   scrub_reads = 0, scrub_with_syndrome = 0, scrub_with_single = 0, flip_cycles = 0;
  int   data_beats = 0, host_reads = 0, held_scrubs = 0;

  task automatic reset_model();
    for (int a = 0; a < DEPTH; a++) begin
      for (int l = 0; l < LANES; l++) store_m[a][l] = '0;
      known_bad_m[a] = 1'b0;
    end
    enable_m        = 1'b1;
    gap_m           = '0;
    gap_count_m     = '0;
    passes_m        = '0;
    pointer_m       = 0;
    stage_scrub_m   = 1'b0;
    stage_host_m    = 1'b0;
    write_pending_m = 1'b0;
    pass_end_m      = 1'b0;
    status_m        = '0;
    held_m          = 1'b0;
    eloc_m          = 0;
    eloc_unc_m      = 1'b0;
    esyn_m          = '0;
    for (int i = 0; i < 4; i++) begin
      count_m[i]  = 0;
      shadow_m[i] = 0;
      events_m[i] = 0;
    end
    field_m    = 0;
    reg_beat_m = 0;
    issue_at   = -1000;
    last_start = -1000;
  endtask

  function automatic logic [7:0] register_m(input int addr);
    case (addr)
      0:       return {7'd0, enable_m};
      1:       return gap_m;
      2:       return {5'd0, status_m};
      3:       return passes_m;
      4, 6, 8, 10: return 8'(count_m[(addr - 4) / 2]);
      5, 7, 9, 11: return 8'(shadow_m[(addr - 4) / 2] >> 8);
      12:      return 8'(eloc_m);
      13:      return 8'(esyn_m);
      14:      return {eloc_unc_m, held_m, 6'(esyn_m >> 8)};
      default: return 8'd0;
    endcase
  endfunction

  // the stored word of a write frame: each lane encoded, the positions inverted
  function automatic stored_t written_word();
    stored_t word;
    for (int l = 0; l < LANES; l++) begin
      word[l] = encode(data_m[l*DATA_W +: DATA_W]);
      for (int p = 0; p < N; p++)
        if ((operation_m >= 2 && position_m[0] == l * N + p) || (operation_m == 3 && position_m[1] == l * N + p))
          word[l][p] = !word[l][p];
    end
    return word;
  endfunction

  function automatic stored_t corrected_word(input stored_t word);
    stored_t fixed_word = word;
    data_t   fixed;
    for (int l = 0; l < LANES; l++)
      if (kind_of(word[l], fixed) == SINGLE) fixed_word[l] = encode(fixed);
    return fixed_word;
  endfunction

  function automatic logic ready_expected();
    logic at_header = tx.size() == 0 || tx[0].header;
    logic waiting   = issue_at > cycle;
    return !(at_header && waiting);
  endfunction

  always @(posedge clk) begin
    logic       active, host_take, read_issue, write_next, write_request, writeback, scrub_read;
    logic       reg_take, read_now, write_now, release_now;
    logic [7:0] value, write_value;
    stored_t    stage_word, issued_code;
    int         reg_address, first_lane, new_events [4], next, kind;
    logic       selected;
    data_t      fixed;
    read_t      rd;

    active = rst_n && edges_since_release >= 2;
    if (!active) begin
      reset_model();
    end else begin
      if (checking_ready && host_ready !== ready_expected())
        fail($sformatf("host_ready is %b where the read issue at cycle %0d gives %b", host_ready, issue_at, ready_expected()));

      // read issued in this cycle: it reads the store as it stands
      read_issue = reads.size() != 0 && !reads[$].snapped && reads[$].issue == cycle;
      if (read_issue) begin
        issued_code      = store_m[reads[$].addr];
        reads[$].code    = issued_code;
        reads[$].snapped = 1'b1;
      end

      // host beat
      host_take  = host_valid && host_ready;
      write_next = 1'b0;
      if (host_take) begin
        if (tx.size() != 0) void'(tx.pop_front());
        else fail("host beat taken with none offered");
        case (field_m)
          0: begin
            operation_m      = host_data[7:6];
            header_address_m = host_data[5:0] % DEPTH;
            position_m[0]    = -1;
            position_m[1]    = -1;
            field_beats_m    = 0;
            if (operation_m == 0) begin
              rd.addr    = header_address_m;
              rd.issue   = cycle + 1 > last_start + RB ? cycle + 1 : last_start + RB;
              rd.start   = rd.issue + 2;
              rd.snapped = 1'b0;
              issue_at   = rd.issue;
              last_start = rd.start;
              reads.push_back(rd);
              host_reads++;
            end else
              field_m = operation_m == 1 ? 3 : 1;
          end
          1, 2: begin
            position_m[field_m - 1] = field_beats_m == 0 ? int'(host_data) << 8 : position_m[field_m - 1] | int'(host_data);
            field_beats_m++;
            if (field_beats_m == 2) begin
              field_beats_m = 0;
              field_m = field_m == 1 && operation_m == 3 ? 2 : 3;
            end
          end
          default: begin
            data_m[8*field_beats_m +: 8] = host_data;
            data_beats++;
            field_beats_m++;
            if (field_beats_m == DB) begin
              write_next = 1'b1;
              field_m    = 0;
            end
          end
        endcase
      end

      // register beat
      reg_take    = reg_valid && reg_ready;
      read_now    = reg_take && reg_beat_m == 0 && !reg_write;
      write_now   = reg_take && reg_beat_m == 2 && reg_access_write_m;
      write_value = {reg_data, reg_low_m};
      reg_address = reg_access_addr_m;
      release_now = write_now && reg_address == 2 && write_value[1:0] != 0;
      if (read_now) begin
        reg_model_value = register_m(reg_data);
        if (reg_data >= 4 && reg_data < 12 && reg_data % 2 == 0) shadow_m[(reg_data - 4) / 2] = count_m[(reg_data - 4) / 2];
      end
      if (reg_take) begin
        case (reg_beat_m)
          0: begin
            reg_access_write_m = reg_write;
            reg_access_addr_m  = reg_data;
          end
          1: reg_low_m = reg_data;
          default: ;
        endcase
        reg_beat_m = (reg_beat_m + 1) % 3;
      end

      // counters, status and passes take the events registered at the edge before
      for (int i = 0; i < 4; i++) begin
        selected = write_now && reg_address >= 4 && reg_address < 12 && (reg_address - 4) / 2 == i;
        next     = count_m[i] - (selected ? shadow_m[i] : 0) + events_m[i];
        count_m[i] = next > 16'hffff ? 16'hffff : next;
        if (selected) shadow_m[i] = 0;
      end
      status_m = (write_now && reg_address == 2 ? status_m & ~write_value[2:0] : status_m)
               | {pass_end_m, events_m[1] + events_m[3] != 0, events_m[0] + events_m[2] != 0};
      passes_m += pass_end_m;

      // scrubber
      write_request = write_pending_m;
      writeback     = stage_scrub_m;
      scrub_read    = enable_m && gap_count_m == 0 && !read_issue && !write_next && !write_request;
      if (enable_m && gap_count_m == 0 && !read_issue && (write_next || write_request)) held_scrubs++;

      // events of this cycle's write-back and of last cycle's host read
      for (int i = 0; i < 4; i++) new_events[i] = 0;
      if (writeback) begin
        stage_word    = store_m[stage_address_m];
        new_events[0] = count_kind(stage_word, SINGLE);
        new_events[1] = known_bad_m[stage_address_m] ? 0 : count_kind(stage_word, DOUBLE);
        first_lane = -1;
        for (int l = LANES - 1; l >= 0; l--) begin
          kind = kind_of(stage_word[l], fixed);
          if (kind == SINGLE || (kind == DOUBLE && !known_bad_m[stage_address_m])) first_lane = l;
        end
        if (first_lane >= 0 && (release_now || !held_m)) begin
          held_m     = 1'b1;
          eloc_m     = stage_address_m * (1 << LANE_W) + first_lane;
          esyn_m     = syndrome_of(stage_word[first_lane]);
          eloc_unc_m = kind_of(stage_word[first_lane], fixed) == DOUBLE;
        end else if (release_now)
          held_m = 1'b0;
        if (new_events[0] + new_events[1] + count_kind(stage_word, DOUBLE) != 0) scrub_with_syndrome++;
        if (new_events[0] != 0) begin
          scrub_with_single++;
          flip_cycles++;
        end
        if (count_kind(stage_word, DOUBLE) != 0) known_bad_m[stage_address_m] = 1'b1;
        store_m[stage_address_m] = corrected_word(stage_word);
      end else if (release_now)
        held_m = 1'b0;
      if (stage_host_m) begin
        new_events[2] = count_kind(stage_host_code_m, SINGLE);
        new_events[3] = count_kind(stage_host_code_m, DOUBLE);
        if (new_events[2] != 0) flip_cycles++;
      end
      events_m = new_events;

      // host write to the store
      if (write_request) begin
        store_m[write_address_m]     = write_word_m;
        known_bad_m[write_address_m] = 1'b0;
      end

      // read stage, pointer and pace for the next cycle
      pass_end_m    = scrub_read && pointer_m == DEPTH - 1;
      stage_scrub_m = scrub_read;
      if (scrub_read) begin
        scrub_reads++;
        stage_address_m = pointer_m;
        pointer_m       = (pointer_m + 1) % DEPTH;
        gap_count_m     = gap_m;
      end else if (gap_count_m != 0)
        gap_count_m--;
      stage_host_m = read_issue;
      if (read_issue) stage_host_code_m = issued_code;
      write_pending_m = write_next;
      if (write_next) begin
        write_address_m = header_address_m;
        write_word_m    = written_word();
      end

      // control registers take effect from the next cycle
      if (write_now && reg_address == 0) enable_m = write_value[0];
      if (write_now && reg_address == 1) gap_m = write_value;
    end
  end

  // read return checker: exactly the stored word of the read's issue cycle, decoded
  logic [7:0] rbeats [RB];
  logic [7:0] last_return [RB];
  int         rcount = 0, host_corr = 0, host_unc = 0;

  always @(posedge clk)
    if (!rst_n) begin
      if (host_rvalid) fail("host_rvalid high in reset");
      rcount = 0;
    end else if (host_rvalid) begin
      if (rcount == 0 && (reads.size() == 0 || cycle != reads[0].start))
        fail(reads.size() == 0 ? "return with no read outstanding"
                               : $sformatf("return starts at cycle %0d, expected %0d", cycle, reads[0].start));
      rbeats[rcount++] = host_rdata;
      if (rcount == RB) begin
        rcount = 0;
        last_return = rbeats;
        if (reads.size() != 0) check_return(reads.pop_front());
      end
    end else if (rcount != 0) begin
      fail("gap in a read return");
      rcount = 0;
    end

  task automatic check_return(input read_t rd);
    word_t       data;
    logic [7:0]  status = rbeats[0];
    for (int i = 0; i < DB; i++) data[8*i +: 8] = rbeats[1 + i];
    if (status >> (2 * LANES) != 0) fail($sformatf("status %h has bits above the lanes", status));
    for (int l = 0; l < LANES; l++) begin
      data_t fixed;
      int    kind = kind_of(rd.code[l], fixed);
      string where = $sformatf("word %0d lane %0d", rd.addr, l);
      if (data[l*DATA_W +: DATA_W] !== fixed)
        fail($sformatf("%s: data %h, expected %h", where, data[l*DATA_W +: DATA_W], fixed));
      if (status[l] !== (kind == SINGLE) || status[LANES + l] !== (kind == DOUBLE))
        fail($sformatf("%s: status %b%b, expected %0s", where, status[LANES + l], status[l],
                       kind == CLEAN ? "clean" : kind == SINGLE ? "a single error" : "uncorrectable"));
      host_corr += kind == SINGLE;
      host_unc  += kind == DOUBLE;
    end
  endtask

  // register access: every read is checked against the model
  task automatic reg_access(input logic write, input int addr, input logic [7:0] value, output logic [7:0] read_value);
    logic [3:0] low, high, idle;
    @(negedge clk);
    reg_beat(write, 4'(addr), idle);
    if (idle != 0) fail($sformatf("reg_rdata %h in an address beat", idle));
    reg_beat(1'($urandom), write ? value[3:0] : 4'($urandom), low);
    reg_beat(1'($urandom), write ? value[7:4] : 4'($urandom), high);
    reg_valid = 1'b0;
    read_value = {high, low};
    if (write && read_value != 0) fail($sformatf("reg_rdata %h in a write frame", read_value));
    if (!write && read_value !== reg_model_value)
      fail($sformatf("register %h reads %h, the model gives %h", addr, read_value, reg_model_value));
  endtask

  task automatic reg_write_value(input int addr, input logic [7:0] value);
    logic [7:0] ignored;
    reg_access(1'b1, addr, value, ignored);
  endtask

  task automatic reg_read(input int addr, output logic [7:0] value);
    reg_access(1'b0, addr, 8'd0, value);
  endtask

  task automatic reg_read16(input int addr, output int value);
    logic [7:0] low, high;
    reg_read(addr, low);
    reg_read(addr + 1, high);
    value = {high, low};
  endtask

  task automatic expect_reg(input int addr, input int expected, input string what);
    logic [7:0] value;
    reg_read(addr, value);
    if (value !== 8'(expected)) fail($sformatf("%s (register %h) reads %h, expected %h", what, addr, value, 8'(expected)));
  endtask

  task automatic expect_count(input int addr, input int expected, input string what);
    int value;
    reg_read16(addr, value);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // a counter cleared by reading it and writing back
  task automatic clear_count(input int addr);
    int value;
    reg_read16(addr, value);
    reg_write_value(addr + $urandom % 2, 8'($urandom));
  endtask

  // waits
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain();
    int limit = cycle + 200000;
    while ((tx.size() != 0 || reads.size() != 0 || rcount != 0) && cycle < limit) @(negedge clk);
    if (cycle >= limit) fail("host traffic did not drain");
    wait_cycles(2);
  endtask

  // Scrubber on for a few passes, then off again, with no host traffic.
  task automatic scrub_passes(input int passes);
    reg_write_value(0, 8'h01);
    wait_cycles(passes * DEPTH + 2);
    reg_write_value(0, 8'h00);
    wait_cycles(3);
  endtask

  task automatic check_host_counts();
    expect_count(8, host_corr, "HCORR");
    expect_count(10, host_unc, "HUNC");
  endtask

  // reset, asserted and released a nanosecond after a falling edge
  always @(posedge clk) edges_since_release <= rst_n ? edges_since_release + 1 : 0;

  always @(posedge clk)
    if (!rst_n) begin
      if (host_ready) fail("host_ready high in reset");
    end else if (edges_since_release < 2) begin
      if (host_ready) fail($sformatf("host_ready high %0d edges after reset", edges_since_release));
      if (reg_ready) fail($sformatf("reg_ready high %0d edges after reset", edges_since_release));
    end else if (edges_since_release == 2) begin
      if (!host_ready) fail("host_ready low in the first cycle after reset");
      if (!reg_ready) fail("reg_ready low in the first cycle after reset");
    end

  // The host and the register master drop any frame in progress at a reset
  // and start again with a header or an address beat.
  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    #1 rst_n = 1'b0;
    tx.delete();
    reads.delete();
    rcount    = 0;
    reg_valid = 1'b0;
    host_corr = 0;
    host_unc  = 0;
    wait_cycles(cycles);
    #1 rst_n = 1'b1;
  endtask

  // every stored codeword reads back as zero and clean, and the registers
  // hold their reset values
  task automatic check_reset_state();
    for (int a = 0; a < DEPTH; a++) send(read_frame(a));
    drain();
    expect_reg(0, 1, "CTRL");
    expect_reg(1, 0, "GAP");
    for (int addr = 4; addr < 16; addr++)
      if (addr < 8 || addr >= 12) expect_reg(addr, 0, "register after reset");
    check_host_counts();
  endtask

  // tests
  task automatic single_errors();
    int    half = STORED / 2;
    int    scorr = 0, batch = 0;
    word_t data [DEPTH];
    reg_write_value(0, 8'h00);

`ifndef ECC_SMALL
    // The specification's example, byte for byte: word 3 with stored bits 3
    // and 404 inverted, then a read of it.
    begin
      logic [7:0] frame [$] = '{8'hc3, 8'h00, 8'h03, 8'h01, 8'h94};
      for (int i = 0; i < 64; i++) frame.push_back(8'(i));
      frame.push_back(8'h03);
      send_bytes(frame);
      drain();
      if (last_return[0] !== 8'h05) fail($sformatf("the example's status is %h, expected 05", last_return[0]));
      for (int i = 0; i < 64; i++)
        if (last_return[1 + i] !== 8'(i)) fail($sformatf("the example's data byte %0d is %h", i, last_return[1 + i]));
      if (store_m[3][0] !== (encode(DATA_W'(128'h0f0e0d0c0b0a09080706050403020100)) ^ N'(1 << 3)) ||
          store_m[3][2] !== (encode(DATA_W'(128'h2f2e2d2c2b2a29282726252423222120)) ^ (N'(1) << 130)))
        fail("the example's codewords are not stored with bits 3 and 404 inverted");
    end
`endif

    // every stored bit inverted once as the first position and once as the second
    for (int start = 0; start < STORED; start += DEPTH) begin
      for (int a = 0; a < DEPTH; a++) begin
        int q = (start + a) % STORED;
        int other = (q + half) % STORED;
        data[a] = random_word();
        send(write_frame(a, data[a], q, other));
      end
      for (int a = 0; a < DEPTH; a++) send(read_frame(a));
      drain();
      if (batch % 4 == 0) begin
        scrub_passes(2);
        scorr += 2 * DEPTH;
        expect_count(4, scorr, "SCORR");
        for (int a = 0; a < DEPTH; a++) send(read_frame(a));
        drain();
        for (int a = 0; a < DEPTH; a++)
          for (int l = 0; l < LANES; l++)
            if (store_m[a][l] != encode(data[a][l*DATA_W +: DATA_W]))
              fail($sformatf("word %0d lane %0d still holds its error after two passes", a, l));
      end
      batch++;
    end
    check_host_counts();
    expect_count(6, 0, "SUNC");

    // Every stored bit's position with one high bit set lies beyond the word
    // and inverts nothing, in either field. The scrubber runs meanwhile, and
    // SCORR and SUNC must not move.
    begin
      int a = 0, scorr_before;
      reg_write_value(0, 8'h01);
      wait_cycles(DEPTH + 4);
      reg_read16(4, scorr_before);
      for (int k = $clog2(STORED); k < 16; k++) begin
        for (int q = 0; q < STORED; q++) begin
          send(write_frame(a, random_word(), q | 1 << k, (q + 1) % STORED | 1 << (15 - k + $clog2(STORED))));
          a = (a + 1) % DEPTH;
        end
        drain();
      end
      wait_cycles(DEPTH + 4);
      expect_count(4, scorr_before, "SCORR after positions beyond the word");
      expect_count(6, 0, "SUNC after positions beyond the word");
    end
  endtask

  task automatic double_errors();
    int pairs [$];
    logic [7:0] value;
    reg_write_value(0, 8'h00);
`ifdef ECC_SMALL
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < N; p++)
        for (int q = p + 1; q < N; q++) begin
          pairs.push_back(l * N + p);
          pairs.push_back(l * N + q);
        end
`else
    // every check bit with a random bit, then random pairs
    for (int j = 0; j < R; j++)
      for (int l = 0; l < LANES; l++) begin
        int p = DATA_W + j, q;
        do q = $urandom % N; while (q == p);
        pairs.push_back(l * N + p);
        pairs.push_back(l * N + q);
      end
    for (int i = 0; i < 300; i++) begin
      int l = $urandom % LANES, p = $urandom % N, q;
      do q = $urandom % N; while (q == p);
      pairs.push_back(l * N + p);
      pairs.push_back(l * N + q);
    end
`endif
    while (pairs.size() != 0) begin
      int used = 0;
      for (int a = 0; a < DEPTH && pairs.size() != 0; a++) begin
        int p = pairs.pop_front(), q = pairs.pop_front();
        send(write_frame(a, random_word(), p, q));
        used++;
      end
      for (int a = 0; a < used; a++) send(read_frame(a));
      drain();
    end
    check_host_counts();

`ifndef ECC_SMALL
    // Every bit paired with every check bit, in every lane. Their syndromes
    // differ from a column in one bit, so a comparator input stuck at either
    // value makes one of them a miscorrection. The scrubber checks them, and
    // SCORR must stay at zero.
    for (int l = 0; l < LANES; l++)
      for (int j = 0; j < R; j++)
        for (int p = 0; p < N; p++)
          if (p != DATA_W + j && !(p >= DATA_W && p - DATA_W < j)) begin
            pairs.push_back(l * N + p);
            pairs.push_back(l * N + DATA_W + j);
          end
    while (pairs.size() != 0) begin
      for (int a = 0; a < DEPTH && pairs.size() != 0; a++) begin
        int p = pairs.pop_front(), q = pairs.pop_front();
        send(write_frame(a, random_word(), p, q));
      end
      drain();
      scrub_passes(1);
    end
    expect_count(4, 0, "SCORR after the scrubber met every near-miss pair");
    for (int a = 0; a < DEPTH; a++) send(read_frame(a));
    drain();
    clear_count(6);
`endif

    // The scrubber reports a double error on the first pass after its write
    // and never again, and never changes it.
    for (int a = 0; a < DEPTH - 1; a++) send(write_frame(a, random_word()));
    send(write_frame(DEPTH - 1, random_word(), N + 1, N + DATA_W + 1));
    drain();
    scrub_passes(3);
    expect_count(4, 0, "SCORR");
    expect_count(6, 1, "SUNC after three passes over one double error");
    scrub_passes(2);
    expect_count(6, 1, "SUNC after two more passes");
    send(write_frame(DEPTH - 1, random_word(), 2, 3));
    drain();
    scrub_passes(1);
    expect_count(6, 2, "SUNC after the word was written again");
    for (int a = 0; a < DEPTH; a++) send(read_frame(a));
    drain();
    check_host_counts();
  endtask

  // Every word but a holds a single error and the scrubber is off. The host
  // then rewrites word a, and the scrubber is started at every offset from
  // a pass before the write lands to just after it, so the write meets the
  // scrub of some other word, or the scrub read or write-back of word a
  // itself. SCORR must count every error exactly once.
  task automatic collisions();
    int    a = DEPTH / 2 + 1;
    int    raced = 0, clean = 0, scorr = 0;
    reg_gaps = 1'b0;
    for (int offset = 0; offset < 2 * DEPTH + 4; offset++) begin
      reg_write_value(0, 8'h00);
      wait_cycles(3);
      for (int b = 0; b < DEPTH; b++)
        if (b != a) send(write_frame(b, random_word(), b % LANES * N + (b * 7) % N));
      send(write_frame(a, random_word()));
      drain();
      send(write_frame(a, random_word()));
      wait_cycles(DB - DEPTH - 4 + offset);
      reg_write_value(0, 8'h01);
      drain();
      wait_cycles(offset % 3);
      send(read_frame(a));
      drain();
      wait_cycles(2 * DEPTH);
      send(read_frame(a));
      drain();
      scorr += DEPTH - 1;
      expect_count(4, scorr, "SCORR, one count for each error");
    end
    reg_gaps = 1'b1;

    // a host read racing the scrubber's correction of its word
    reg_write_value(0, 8'h00);
    wait_cycles(3);
    clear_count(4);
    for (int gap = 0; gap < 2 * DEPTH + 3; gap++) begin
      int hc_before = host_corr;
      reg_write_value(0, 8'h00);
      send(write_frame(a, random_word(), 3));
      drain();
      reg_write_value(0, 8'h01);
      wait_cycles(gap % (DEPTH + 2));
      send(read_frame(a));
      drain();
      if (host_corr != hc_before) raced++;
      else clean++;
    end
    reg_write_value(0, 8'h00);
    wait_cycles(3);
    expect_count(4, 2 * DEPTH + 3, "SCORR, one correction for each round");
    check_host_counts();
    if (raced == 0 || clean == 0)
      fail($sformatf("the reads never raced the scrubber (%0d corrected, %0d clean)", raced, clean));
  endtask

  // Back-to-back write frames whose period is the scrub period, at every
  // phase. The scrubber must still correct a single error in another word
  // within two passes, counted once.
  task automatic scrub_starve();
    int victim = DEPTH - 1;
    for (int op = 1; op <= 3; op++) begin
      int length = 1 + 2 * (op - 1) + DB;
      int gap = length - 1;
      for (int phase = 0; phase <= gap; phase += op == 1 ? 1 : 7) begin
        int scorr_before, limit;
        reg_write_value(0, 8'h00);
        reg_write_value(1, 8'(gap));
        wait_cycles(gap + 2);
        send(write_frame(victim, random_word(), (phase * 5) % STORED));
        drain();
        reg_read16(4, scorr_before);
        for (int i = 0; i < 2 * DEPTH + 2; i++)
          send(write_frame(i % (DEPTH - 1), random_word(), op >= 2 ? STORED : -1, op == 3 ? STORED : -1));
        wait_cycles(length + phase);
        reg_gaps = 1'b0;
        reg_write_value(0, 8'h01);
        reg_gaps = 1'b1;
        limit = cycle + 2 * DEPTH * length + 4 * DEPTH;
        while (store_m[victim] != corrected_word(store_m[victim]) && cycle < limit) @(negedge clk);
        if (cycle >= limit) fail($sformatf("GAP %0d, phase %0d: the error in word %0d outlived two passes", gap, phase, victim));
        wait_cycles(3);
        expect_count(4, scorr_before + 1, $sformatf("SCORR at GAP %0d, phase %0d", gap, phase));
        drain();
        send(read_frame(victim));
        drain();
        reg_write_value(0, 8'h00);
      end
    end
    reg_write_value(1, 8'h00);
  endtask

  // back-to-back reads and writes with host_valid always high, then with stalls
  task automatic back_pressure();
    checking_ready = 1;
    for (int round = 0; round < 2; round++) begin
      stall_pct = round == 0 ? 0 : 30;
      for (int i = 0; i < 6; i++) send(read_frame(i));
      send(write_frame(1, random_word(), 7));
      send(read_frame(1));
      send(read_frame(2));
      send(write_frame(2, random_word()));
      for (int i = 0; i < 4; i++) send(read_frame(2));
      drain();
    end
    stall_pct = 0;
    checking_ready = 0;
  endtask

  // random traffic with stalls, scrub pace and enable changes
  task automatic random_traffic(input int frames_to_send);
    checking_ready = 1;
    stall_pct = 20;
    for (int i = 0; i < frames_to_send; i++) begin
      int a = $urandom % 64;
      if ($urandom % 4 == 0) send(read_frame(a));
      else begin
        int pa = $urandom % (STORED + 8), pb = $urandom % 4 == 0 ? pa : $urandom % (STORED + 8);
        // a high bit set puts a position far beyond the word
        if ($urandom % 8 == 0) pa |= 1 << (10 + $urandom % 6);
        if ($urandom % 8 == 0) pb |= 1 << (10 + $urandom % 6);
        case ($urandom % 3)
          0: send(write_frame(a, random_word()));
          1: send(write_frame(a, random_word(), pa));
          default: send(write_frame(a, random_word(), pa, pb));
        endcase
      end
      if (i % 40 == 39) begin
        drain();
        reg_write_value(1, 8'($urandom % 3));
        reg_write_value(0, 8'($urandom % 4 != 0));
      end
    end
    drain();
    check_host_counts();
    stall_pct = 0;
    checking_ready = 0;
  endtask

  // The workload, with SCORR and SUNC polled meanwhile against the model.
  task automatic workload();
    int   frames_to_send, first, cycles;
    logic polling = 1'b1;
`ifdef ECC_SMALL
    frames_to_send = 300;
`else
    frames_to_send = 600;
`endif
    checking_ready = 1;
    first = cycle;
    scrub_reads = 0;
    scrub_with_syndrome = 0;
    scrub_with_single = 0;
    flip_cycles = 0;
    data_beats = 0;
    held_scrubs = 0;
    host_reads = 0;
    fork
      while (polling) begin
        int value;
        wait_cycles(1000);
        if (polling) reg_read16(4, value);
        if (polling) reg_read16(6, value);
      end
      begin
        for (int i = 0; i < frames_to_send; i++) begin
          int a = $urandom % DEPTH, kind = $urandom % 8;
          if (kind < 2) send(read_frame(a));
          else if (kind < 3) send(write_frame(a, random_word()));
          else if (kind < 5) send(write_frame(a, random_word(), $urandom % STORED));
          else begin
            int l = $urandom % LANES, p = $urandom % N, q;
            do q = $urandom % N; while (q == p);
            send(write_frame(a, random_word(), l * N + p, l * N + q));
          end
          while (tx.size() > 200) @(negedge clk);
        end
        while (tx.size() != 0 || reads.size() != 0 || rcount != 0) @(negedge clk);
        cycles = cycle - first;
        polling = 1'b0;
        $display("FIGURE cycles %0d", cycles);
        $display("FIGURE data_beats %0d", data_beats);
        $display("FIGURE host_reads %0d", host_reads);
        $display("FIGURE scrub_reads %0d", scrub_reads);
        $display("FIGURE scrub_reads_held %0d", held_scrubs);
        $display("FIGURE scrub_reads_with_syndrome %0d", scrub_with_syndrome);
        $display("FIGURE scrub_reads_with_single %0d", scrub_with_single);
        $display("FIGURE cycles_with_correction %0d", flip_cycles);
      end
    join
    wait_cycles(2);
    checking_ready = 0;
    check_host_counts();
  endtask

  task automatic registers();
    logic [7:0] value;
    int         passes_before, passes_after, window, count;
    // read-write registers and read-only ones
    expect_reg(0, 1, "CTRL at reset");
    reg_write_value(1, 8'ha5);
    expect_reg(1, 8'ha5, "GAP");
    reg_write_value(0, 8'hfe);
    expect_reg(0, 0, "CTRL with bit 0 cleared");
    reg_write_value(0, 8'hff);
    expect_reg(0, 1, "CTRL with bit 0 set");
    reg_write_value(15, 8'hff);
    expect_reg(15, 0, "address 0xf");
    reg_write_value(3, 8'hff);
    reg_write_value(12, 8'hff);
    expect_reg(12, 0, "ELOC after a write");

    // scrub pace: with GAP = g a pass takes DEPTH * (g + 1) cycles, once the
    // count left from the old GAP has run out
    for (int gap = 0; gap < 3; gap++) begin
      reg_write_value(1, 8'(gap * 3));
      wait_cycles(260);
      reg_read(3, value);
      passes_before = value;
      window = 40 * DEPTH * (gap * 3 + 1);
      wait_cycles(window);
      reg_read(3, value);
      passes_after = value;
      if (8'(passes_after - passes_before) < 39 || 8'(passes_after - passes_before) > 41)
        fail($sformatf("GAP %0d: %0d passes in %0d cycles", gap * 3, 8'(passes_after - passes_before), window));
    end
    reg_write_value(1, 8'h00);
    reg_write_value(0, 8'h00);
    wait_cycles(3);
    expect_reg(2, 4, "STATUS after passes");
    reg_write_value(2, 8'h04);
    expect_reg(2, 0, "STATUS after clearing the pass bit");

    // one single error in the last lane of word 2, found by the scrubber
    send(write_frame(2, random_word(), (LANES - 1) * N + 17));
    drain();
    scrub_passes(1);
    expect_count(4, 1, "SCORR");
    expect_reg(12, 2 * LANES + LANES - 1, "ELOC");
    expect_reg(13, 8'(columns[17]), "ESYN");
    expect_reg(14, {2'b01, 6'(columns[17] >> 8)}, "EKIND");
    expect_reg(2, 5, "STATUS with a correction and a pass");

    // ELOC keeps the first error until STATUS bit 0 or 1 is cleared
    send(write_frame(DEPTH - 1, random_word(), N + 3, N + DATA_W + R - 1));
    send(write_frame(DEPTH - 2, random_word(), 100 % N));
    drain();
    scrub_passes(2);
    expect_count(4, 2, "SCORR");
    expect_count(6, 1, "SUNC");
    expect_reg(12, 2 * LANES + LANES - 1, "ELOC kept until a clear");
    reg_write_value(2, 8'h04);
    expect_reg(12, 2 * LANES + LANES - 1, "ELOC kept after clearing the pass bit");
    expect_reg(14, {2'b01, 6'(columns[17] >> 8)}, "EKIND kept after clearing the pass bit");
    reg_write_value(2, 8'h01);
    expect_reg(14, {2'b00, 6'(columns[17] >> 8)}, "EKIND after the clear");
    expect_reg(2, 2, "STATUS after clearing the correction bit");

    // the next error after the clear: a double error in lane 1 of the last word
    send(write_frame(DEPTH - 1, random_word(), N + 3, N + DATA_W + R - 1));
    drain();
    scrub_passes(1);
    expect_reg(12, (DEPTH - 1) * LANES + 1, "ELOC of the double error");
    expect_reg(13, 8'(columns[3] ^ columns[DATA_W + R - 1]), "ESYN of the double error");
    expect_reg(14, {2'b11, 6'((columns[3] ^ columns[DATA_W + R - 1]) >> 8)}, "EKIND of the double error");
    expect_reg(2, 6, "STATUS");

    // writes to the read-only and counter addresses leave STATUS alone
    for (int addr = 3; addr < 16; addr++)
      if (addr < 4 || addr == 6 || addr >= 12) reg_write_value(addr, 8'hff);
    expect_reg(2, 6, "STATUS after writes to other addresses");
    expect_reg(12, (DEPTH - 1) * LANES + 1, "ELOC after a write to it");
    reg_write_value(2, 8'h04);
    expect_reg(2, 2, "STATUS after clearing bit 2");
    reg_write_value(2, 8'h02);
    expect_reg(2, 0, "STATUS after clearing bit 1");

    // host counters; a write through either byte takes off the value read
    send(write_frame(0, random_word(), 9));
    send(write_frame(1, random_word(), N + 4, N + 5));
    for (int a = 0; a < DEPTH; a++) send(read_frame(a));
    drain();
    check_host_counts();
    scrub_passes(1);
    for (int addr = 4; addr < 12; addr += 2) begin
      reg_read16(addr, count);
      if (count == 0) fail($sformatf("counter %h is zero before its clear", addr));
      reg_write_value(addr + addr / 2 % 2, 8'($urandom));
      expect_count(addr, 0, "counter after a clear");
    end
    // Every counter to a few dozen, read, and left alone by writes to other
    // registers. A clear then takes off exactly the value read, and a
    // second write takes off nothing more.
    for (int batch = 0; batch < 24; batch++) begin
      for (int a = 0; a < DEPTH; a++) begin
        if (batch % 2 == 1) send(write_frame(a, random_word(), a + 1, a + 2));
        else send(write_frame(a, random_word(), a + 1, N + a + 2));
        send(read_frame(a));
      end
      drain();
      scrub_passes(1);
    end
    begin
      int values [4];
      for (int i = 0; i < 4; i++) begin
        reg_read16(4 + 2 * i, values[i]);
        if (values[i] < 32) fail($sformatf("counter %h only reached %0d", 4 + 2 * i, values[i]));
      end
      reg_write_value(1, 8'h00);
      reg_write_value(2, 8'h00);
      reg_write_value(0, 8'h00);
      reg_write_value(15, 8'hff);
      for (int i = 0; i < 4; i++) expect_count(4 + 2 * i, values[i], "counter after writes to other registers");
      for (int i = 0; i < 4; i++) begin
        reg_write_value(5 + 2 * i, 8'($urandom));
        reg_write_value(4 + 2 * i, 8'($urandom));
        expect_count(4 + 2 * i, 0, "counter after a clear and a second write");
      end
    end
    host_corr = 0;
    host_unc  = 0;
    reg_write_value(2, 8'h07);
    send(read_frame(DEPTH - 1));
    drain();
    check_host_counts();
    expect_reg(2, 2, "STATUS after a host read of a double error");
    reg_write_value(2, 8'h02);
    expect_reg(2, 0, "STATUS after clearing the uncorrectable bit");

    // errors in two lanes of one word: ELOC names the lower lane
    send(write_frame(DEPTH - 1, random_word()));
    send(write_frame(3, random_word(), (LANES - 1) * N + 9, (LANES - 2) * N + DATA_W));
    drain();
    scrub_passes(1);
    expect_reg(12, 3 * LANES + LANES - 2, "ELOC of a word with two lanes in error");
    expect_reg(13, 8'(columns[DATA_W]), "ESYN of the lower lane");
    reg_write_value(2, 8'h03);

    // SCORR across its carry: read at 0x00ff, one more correction, and the
    // high byte must still read the latched 0x00; the clear then leaves 1
    clear_count(4);
    count = 0;
    while (count < 254) begin
      for (int a = 0; a < DEPTH && count < 254; a++) begin
        send(write_frame(a, random_word(), (a * 11) % N, count + 1 < 254 ? N + (a * 13) % N : -1));
        count += count + 1 < 254 ? 2 : 1;
      end
      drain();
      scrub_passes(1);
    end
    send(write_frame(0, random_word(), 5));
    drain();
    scrub_passes(1);
    reg_read(4, value);
    if (value != 8'hff) fail($sformatf("SCORR low byte %h, expected ff", value));
    send(write_frame(1, random_word(), 6));
    drain();
    scrub_passes(1);
    reg_read(5, value);
    if (value != 8'h00) fail($sformatf("SCORR high byte %h after a carry, expected the latched 00", value));
    reg_write_value(5, 8'h00);
    expect_count(4, 1, "SCORR after a clear that followed a correction");

    // Scrub order: with a single error in every word and GAP = 80, each
    // correction must name the word after the one before.
    reg_write_value(1, 8'd80);
    for (int a = 0; a < DEPTH; a++) send(write_frame(a, random_word(), a % LANES * N + 11));
    drain();
    clear_count(4);
    reg_write_value(2, 8'h03);
    reg_write_value(0, 8'h01);
    begin
      int last = -1, word;
      for (int step = 1; step <= DEPTH; step++) begin
        do reg_read16(4, count); while (count < step);
        reg_read(12, value);
        reg_write_value(2, 8'h01);
        word = value / LANES;
        if (count != step) fail($sformatf("SCORR %0d after correction %0d", count, step));
        if (last >= 0 && word != (last + 1) % DEPTH)
          fail($sformatf("the scrubber corrected word %0d after word %0d", word, last));
        last = word;
      end
    end
    reg_write_value(0, 8'h00);
    reg_write_value(1, 8'd0);
  endtask

  // resets in mid-traffic, each followed by an access in the first cycle
  task automatic resets();
    logic [7:0] value;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 6; i++) begin
        send(write_frame(i, random_word(), $urandom % STORED));
        send(read_frame(i));
      end
      send(read_frame(3));
      send(read_frame(4));
      if (round < 2) begin
        // in the middle of a write frame's data
        reg_write_value(1, 8'h33);
        while (!(field_m == 3 && field_beats_m >= DB / 2)) @(negedge clk);
      end else begin
        wait_cycles(round * 47 % 150 + 20);
        reg_write_value(1, 8'h33);
      end
      pulse_reset(round % 3 + 1);
      // a frame and a register access offered from the release on
      send(write_frame(round, random_word()));
      send(read_frame(round));
      reg_gaps = 1'b0;
      reg_read(1, value);
      reg_gaps = 1'b1;
      drain();
      wait_cycles(8);
      if (value != 0) fail($sformatf("GAP %h after reset", value));
      check_reset_state();
    end

    // a reset between the beats of a register write frame
    for (int beats = 1; beats <= 2; beats++) begin
      logic [3:0] ignored;
      @(negedge clk);
      reg_beat(1'b1, 4'h1, ignored);
      if (beats == 2) reg_beat(1'b0, 4'h7, ignored);
      reg_valid = 1'b0;
      pulse_reset(2);
      wait_cycles(2);
      reg_write_value(1, 8'h2c);
      expect_reg(1, 8'h2c, "GAP written after a reset in mid-frame");
      expect_reg(0, 1, "CTRL after a reset in mid-frame");
      reg_write_value(1, 8'h00);
    end
  endtask

  // watchdog
  initial begin
    #(period * 2000000);
    fail("watchdog");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test)) ;
    // The first reset falls after time zero, so that its edge resets every
    // flip-flop from whatever value the run started with.
    #1 rst_n = 0;
    wait_cycles(3);
    #1 rst_n = 1;
    wait_cycles(4);
    case (test)
      "workload":     workload();
      "single":       single_errors();
      "double":       double_errors();
      "collide":      collisions();
      "starve":       scrub_starve();
      "backpressure": back_pressure();
      "random":       random_traffic(400);
      "regs":         registers();
      "reset":        resets();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    drain();
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
