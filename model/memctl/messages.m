-- Memory controller ordering rules, one message at a time

const
  NADDR: 2;
  NDATA: 2;
  QDEPTH: 2;
  RDEPTH: 2;
  CDEPTH: 2;
  DDEPTH: 1;

  -- Commands wait in STAGED stages between their issue and the command FIFO
  -- (stage 3 and the write data read). The room and the read credit count
  -- them from their issue.
  STAGED: 2;

  -- After a controller reset, host_ready stays low until every read issued
  -- before the reset has come back and been dropped. Set it false to see
  -- why the epoch bit alone is not enough.
  DRAIN_AFTER_RESET: true;
  RESETS: true;

type
  addr_t: 0..NADDR-1;
  data_t: 0..NDATA-1;
  slot_t: 0..2*QDEPTH-1;
  wslot_t: 0..QDEPTH-1;
  order_count_t: 0..2*QDEPTH;
  rob_t: 0..RDEPTH-1;
  rob_count_t: 0..RDEPTH;
  seq_t: 0..RDEPTH;
  cmd_index_t: 0..CDEPTH-1;
  cmd_count_t: 0..CDEPTH;
  staged_index_t: 0..STAGED-1;
  staged_count_t: 0..STAGED;
  ret_index_t: 0..DDEPTH-1;
  ret_count_t: 0..DDEPTH;
  flight_t: 0..CDEPTH+DDEPTH+STAGED;
  epoch_t: 0..1;
  kind_t: enum { READ, WRITE };
  rob_state_t: enum { WAITING, FILLED };

  entry_t: record
    valid: boolean;
    addr: addr_t;
    rob: rob_t;
  end;

  rob_entry_t: record
    used: boolean;
    state: rob_state_t;
    data: data_t;
    expect_known: boolean;
    expect: data_t;
    seq: seq_t;
  end;

  command_t: record
    kind: kind_t;
    addr: addr_t;
    data: data_t;
    rob: rob_t;
    epoch: epoch_t;
    stale: boolean;
  end;

  return_t: record
    rob: rob_t;
    epoch: epoch_t;
    data: data_t;
    stale: boolean;
  end;

var
  -- controller, clk_ctl
  entry: array[slot_t] of entry_t;
  dep: array[slot_t] of array[slot_t] of boolean;
  age: array[slot_t] of slot_t;
  age_count: order_count_t;
  wdata: array[wslot_t] of data_t;
  rob: array[rob_t] of rob_entry_t;
  rob_head: rob_t;
  rob_count: rob_count_t;
  epoch: epoch_t;
  draining: boolean;
  staged: array[staged_index_t] of command_t;
  staged_count: staged_count_t;

  -- crossing, reset only by the memory side
  cmd: array[cmd_index_t] of command_t;
  cmd_count: cmd_count_t;
  ret: array[ret_index_t] of return_t;
  ret_count: ret_count_t;
  in_flight: flight_t;

  -- memory side and device
  mem_reset: boolean;
  ctl_sees_mem_reset: boolean;
  mem: array[addr_t] of data_t;

  -- ghost host view
  shadow: array[addr_t] of data_t;
  known: array[addr_t] of boolean;
  accept_seq: seq_t;
  return_seq: seq_t;

function is_write(s: slot_t): boolean;
begin
  return s >= QDEPTH;
end;

function next_seq(q: seq_t): seq_t;
begin
  if q = RDEPTH then return 0; else return q + 1; endif;
end;

function rob_index(k: rob_count_t): rob_t;
begin
  return (rob_head + k) % RDEPTH;
end;

function older(a: slot_t; b: slot_t): boolean;
begin
  if a = b then return false; endif;
  for i: slot_t do
    if i < age_count then
      if age[i] = a then return true; endif;
      if age[i] = b then return false; endif;
    endif;
  endfor;
  return false;
end;

function blocked(s: slot_t): boolean;
begin
  return exists j: slot_t do dep[s][j] endexists;
end;

function queue_full(write: boolean): boolean;
begin
  return forall s: slot_t do (is_write(s) != write) | entry[s].valid endforall;
end;

function host_ready(): boolean;
begin
  return !queue_full(false) & !queue_full(true) & rob_count < RDEPTH
         & !ctl_sees_mem_reset & !draining;
end;

procedure clear_entry(s: slot_t);
begin
  entry[s].valid := false;
  undefine entry[s].addr;
  undefine entry[s].rob;
  if is_write(s) then undefine wdata[s - QDEPTH]; endif;
  for i: slot_t do
    dep[s][i] := false;
    dep[i][s] := false;
  endfor;
end;

procedure clear_rob(r: rob_t);
begin
  rob[r].used := false;
  undefine rob[r].state;
  undefine rob[r].data;
  undefine rob[r].expect_known;
  undefine rob[r].expect;
  undefine rob[r].seq;
end;

procedure remove_age(s: slot_t);
var found: boolean;
begin
  found := false;
  for i: slot_t do
    if i < age_count then
      if age[i] = s then found := true; endif;
      if found & i + 1 < age_count then age[i] := age[i + 1]; endif;
    endif;
  endfor;
  assert found "retired entry missing from the age list";
  age_count := age_count - 1;
  undefine age[age_count];
end;

procedure pop_command();
begin
  for i: cmd_index_t do
    if i + 1 < cmd_count then cmd[i] := cmd[i + 1]; endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmd[cmd_count];
end;

procedure pop_return();
begin
  for i: ret_index_t do
    if i + 1 < ret_count then ret[i] := ret[i + 1]; endif;
  endfor;
  ret_count := ret_count - 1;
  undefine ret[ret_count];
end;

function staged_reads(): staged_count_t;
var n: staged_count_t;
begin
  n := 0;
  for i: staged_index_t do
    if i < staged_count then
      if staged[i].kind = READ then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function room(): boolean;
begin
  return cmd_count + staged_count < CDEPTH;
end;

function read_credit(): boolean;
begin
  return in_flight + staged_reads() < DDEPTH;
end;

-- Drop every accepted request, the staged commands too. A queued write
-- never reaches the memory, so the ghost no longer knows what its address
-- holds.
procedure flush_controller();
begin
  for s: slot_t do
    if entry[s].valid & is_write(s) then known[entry[s].addr] := false; endif;
  endfor;
  for i: staged_index_t do
    if i < staged_count then
      if staged[i].kind = WRITE then known[staged[i].addr] := false; endif;
    endif;
  endfor;
  undefine staged;
  staged_count := 0;
  for s: slot_t do clear_entry(s); endfor;
  for i: slot_t do undefine age[i]; endfor;
  age_count := 0;
  for r: rob_t do clear_rob(r); endfor;
  rob_head := 0;
  rob_count := 0;
  accept_seq := 0;
  return_seq := 0;
end;

startstate
begin
  for s: slot_t do
    entry[s].valid := false;
    undefine entry[s].addr;
    undefine entry[s].rob;
    for j: slot_t do dep[s][j] := false; endfor;
    undefine age[s];
  endfor;
  age_count := 0;
  undefine wdata;
  for r: rob_t do clear_rob(r); endfor;
  rob_head := 0;
  rob_count := 0;
  epoch := 0;
  draining := false;
  undefine staged;
  staged_count := 0;
  undefine cmd;
  cmd_count := 0;
  undefine ret;
  ret_count := 0;
  in_flight := 0;
  mem_reset := false;
  ctl_sees_mem_reset := false;
  for a: addr_t do
    mem[a] := 0;
    shadow[a] := 0;
    known[a] := true;
  endfor;
  accept_seq := 0;
  return_seq := 0;
end;

-- Host request

ruleset k: kind_t; a: addr_t; d: data_t do
  rule "host request"
    host_ready() & (k = WRITE | d = 0)
  ==>
  var s: slot_t; found: boolean; r: rob_t;
  begin
    found := false;
    for i: slot_t do
      if !found & !entry[i].valid & (is_write(i) = (k = WRITE)) then
        s := i;
        found := true;
      endif;
    endfor;
    assert found "request accepted with its queue full";

    -- reads wait only for older writes; writes wait for everything older
    for j: slot_t do
      if entry[j].valid & entry[j].addr = a & (k = WRITE | is_write(j)) then
        dep[s][j] := true;
      endif;
    endfor;

    entry[s].valid := true;
    entry[s].addr := a;
    age[age_count] := s;
    age_count := age_count + 1;

    if k = WRITE then
      wdata[s - QDEPTH] := d;
      shadow[a] := d;
      known[a] := true;
    else
      r := rob_index(rob_count);
      assert !rob[r].used "ROB slot allocated twice";
      entry[s].rob := r;
      rob[r].used := true;
      rob[r].state := WAITING;
      rob[r].expect_known := known[a];
      if known[a] then rob[r].expect := shadow[a]; endif;
      rob[r].seq := accept_seq;
      accept_seq := next_seq(accept_seq);
      rob_count := rob_count + 1;
    endif;
  end;
endruleset;

-- Scheduler: any entry without a dependency bit may issue, while the
-- command FIFO has room and, for a read, the read data FIFO has a credit

ruleset s: slot_t do
  rule "issue"
    entry[s].valid & !blocked(s) & staged_count < STAGED & room()
    & (is_write(s) | read_credit()) & !ctl_sees_mem_reset
  ==>
  begin
    staged[staged_count].addr := entry[s].addr;
    staged[staged_count].epoch := epoch;
    staged[staged_count].stale := false;
    if is_write(s) then
      staged[staged_count].kind := WRITE;
      staged[staged_count].data := wdata[s - QDEPTH];
    else
      staged[staged_count].kind := READ;
      staged[staged_count].rob := entry[s].rob;
    endif;
    staged_count := staged_count + 1;
    remove_age(s);
    clear_entry(s);
  end;
endruleset;

-- The oldest staged command is pushed into the command FIFO. A read is
-- counted in flight from its push to the pop of its data.
rule "push"
  staged_count > 0
==>
begin
  if cmd_count = CDEPTH then error "push into a full command FIFO"; endif;
  cmd[cmd_count] := staged[0];
  if staged[0].kind = READ then in_flight := in_flight + 1; endif;
  cmd_count := cmd_count + 1;
  for i: staged_index_t do
    if i + 1 < staged_count then staged[i] := staged[i + 1]; endif;
  endfor;
  staged_count := staged_count - 1;
  undefine staged[staged_count];
end;

-- Memory side executes in order

rule "memory executes"
  cmd_count > 0 & !mem_reset
==>
begin
  if cmd[0].kind = WRITE then
    mem[cmd[0].addr] := cmd[0].data;
  else
    if ret_count = DDEPTH then error "read data FIFO overflow"; endif;
    ret[ret_count].rob := cmd[0].rob;
    ret[ret_count].epoch := cmd[0].epoch;
    ret[ret_count].data := mem[cmd[0].addr];
    ret[ret_count].stale := cmd[0].stale;
    ret_count := ret_count + 1;
  endif;
  pop_command();
end;

-- Read data into the ROB

rule "read data returns"
  ret_count > 0 & !ctl_sees_mem_reset
==>
var r: rob_t;
begin
  assert in_flight > 0 "read data with no read in flight";
  in_flight := in_flight - 1;
  if draining | ret[0].epoch != epoch then
    if !ret[0].stale then error "live read data dropped"; endif;
  else
    if ret[0].stale then error "stale read data reached the ROB"; endif;
    r := ret[0].rob;
    if !rob[r].used then error "read data for a free ROB slot"; endif;
    if rob[r].state != WAITING then error "read data for a filled ROB slot"; endif;
    rob[r].state := FILLED;
    rob[r].data := ret[0].data;
  endif;
  if draining & in_flight = 0 then draining := false; endif;
  pop_return();
end;

rule "host takes read data"
  rob_count > 0 & rob[rob_head].state = FILLED
==>
begin
  if rob[rob_head].seq != return_seq then error "read data out of host order"; endif;
  if rob[rob_head].expect_known & rob[rob_head].data != rob[rob_head].expect then
    error "read returned data other than the last earlier write";
  endif;
  return_seq := next_seq(return_seq);
  clear_rob(rob_head);
  rob_head := rob_index(1);
  rob_count := rob_count - 1;
end;

-- Reset of one domain alone

rule "controller reset"
  RESETS
==>
begin
  flush_controller();
  epoch := 1 - epoch;
  for i: cmd_index_t do
    if i < cmd_count then cmd[i].stale := true; endif;
  endfor;
  for i: ret_index_t do
    if i < ret_count then ret[i].stale := true; endif;
  endfor;
  draining := DRAIN_AFTER_RESET & in_flight > 0;
end;

-- rst_mem_n reaches clk_ctl through a reset synchroniser that asserts at
-- once, so host_ready falls with the memory side and nothing is accepted
-- into a crossing that is being flushed.
rule "memory reset asserted"
  RESETS & !mem_reset & !ctl_sees_mem_reset
==>
begin
  for i: cmd_index_t do
    if i < cmd_count then
      if cmd[i].kind = WRITE then known[cmd[i].addr] := false; endif;
    endif;
  endfor;
  flush_controller();
  undefine cmd;
  cmd_count := 0;
  undefine ret;
  ret_count := 0;
  in_flight := 0;
  draining := false;
  mem_reset := true;
  ctl_sees_mem_reset := true;
end;

rule "memory reset released"
  mem_reset & ctl_sees_mem_reset
==>
begin
  mem_reset := false;
end;

-- Both sides leave reset two edges of their own clock after rst_mem_n rises,
-- and the memory-side clock is never slower than clk_ctl, so the controller
-- never releases first.
rule "controller sees memory reset release"
  !mem_reset & ctl_sees_mem_reset
==>
begin
  ctl_sees_mem_reset := false;
end;

-- Slot ownership

function valid_count(): order_count_t;
var n: order_count_t;
begin
  n := 0;
  for s: slot_t do
    if entry[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function rob_references(r: rob_t): flight_t;
var n: flight_t;
begin
  n := 0;
  for s: slot_t do
    if entry[s].valid & !is_write(s) then
      if entry[s].rob = r then n := n + 1; endif;
    endif;
  endfor;
  for i: staged_index_t do
    if i < staged_count then
      if staged[i].kind = READ then
        if staged[i].rob = r then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for i: cmd_index_t do
    if i < cmd_count then
      if cmd[i].kind = READ & !cmd[i].stale then
        if cmd[i].rob = r then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for i: ret_index_t do
    if i < ret_count then
      if !ret[i].stale & ret[i].rob = r then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function reads_in_crossing(): flight_t;
var n: flight_t;
begin
  n := ret_count;
  for i: cmd_index_t do
    if i < cmd_count then
      if cmd[i].kind = READ then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "age list holds exactly the queued entries"
  age_count = valid_count()
  & forall i: slot_t do
      i < age_count -> entry[age[i]].valid
        & forall j: slot_t do (j < age_count & j != i) -> age[j] != age[i] endforall
    endforall;

invariant "write data held exactly for queued writes"
  forall w: wslot_t do entry[w + QDEPTH].valid = !isundefined(wdata[w]) endforall;

invariant "ROB slots used in one run from the head"
  forall k: rob_count_t do
    k < RDEPTH -> rob[rob_index(k)].used = (k < rob_count)
  endforall;

invariant "every waiting ROB slot has exactly one read on its way"
  forall r: rob_t do
    rob_references(r) = (rob[r].used & rob[r].state = WAITING ? 1 : 0)
  endforall;

invariant "in-flight count matches the crossing"
  in_flight = reads_in_crossing();

-- Dependency bits

invariant "dependency bits name only older conflicting entries"
  forall i: slot_t do forall j: slot_t do
    dep[i][j] -> entry[i].valid & entry[j].valid & older(j, i)
      & entry[i].addr = entry[j].addr & (is_write(i) | is_write(j))
  endforall endforall;

invariant "every conflicting older entry has its dependency bit"
  forall i: slot_t do forall j: slot_t do
    (entry[i].valid & entry[j].valid & older(j, i)) ->
      ((entry[i].addr = entry[j].addr & (is_write(i) | is_write(j))) = dep[i][j])
  endforall endforall;

-- Progress

invariant "oldest entry is never blocked"
  age_count > 0 -> !blocked(age[0]);

-- Something that moves traffic must be enabled whenever any is held, host
-- requests aside, so a full controller cannot wait on the host.
function traffic_can_move(): boolean;
begin
  return (exists j: slot_t do
            entry[j].valid & !blocked(j) & staged_count < STAGED & room()
            & (is_write(j) | read_credit()) & !ctl_sees_mem_reset
          endexists)
    | staged_count > 0
    | (cmd_count > 0 & !mem_reset)
    | (ret_count > 0 & !ctl_sees_mem_reset)
    | (rob_count > 0 & rob[rob_head].state = FILLED)
    | mem_reset | ctl_sees_mem_reset;
end;

invariant "held traffic can always move"
  (age_count > 0 | rob_count > 0 | staged_count > 0 | cmd_count > 0 | ret_count > 0)
  -> traffic_can_move();
