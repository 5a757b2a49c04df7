-- Memory controller scheduler pipeline, one rule per clk_ctl cycle

const
  NBANK: 2;
  NROW: 2;
  QDEPTH: 2;
  WATERMARK: 2;

  -- bank timer loads, in cycles
  T_ACT: 1;
  T_PRE: 1;
  T_WR: 1;
  T_REF: 1;
  TIMER_MAX: 1;

  REFRESH: true;
  REFRESH_INTERVAL: 6;

  -- Stage 2 hands its entry and bank to stage 1 in the same cycle.
  BYPASS: true;

  -- The accept compare ignores the entry that stage 2 retires in the same
  -- cycle. Without it the new entry keeps a dependency bit on a freed slot.
  ACCEPT_MASK: true;

  -- While anything is queued some entry must retire every STALL_LIMIT
  -- cycles. The oldest entry has no bound of its own while requests keep
  -- coming (row hits and the write watermark go first), so its wait is
  -- only checked when STARVATION_CHECK is set.
  STALL_LIMIT: 16;
  STARVATION_CHECK: false;
  WAIT_LIMIT: 16;

type
  bank_t: 0..NBANK-1;
  row_t: 0..NROW-1;
  addr_t: 0..NBANK*NROW-1;
  slot_t: 0..2*QDEPTH-1;
  count_t: 0..2*QDEPTH;
  queue_count_t: 0..QDEPTH;
  timer_t: 0..TIMER_MAX;
  refresh_t: 0..REFRESH_INTERVAL;
  wait_t: 0..WAIT_LIMIT;
  stall_t: 0..STALL_LIMIT;
  kind_t: enum { READ, WRITE };
  command_t: enum { ACT, PRE, RD, WR, REF };

  entry_t: record
    valid: boolean;
    addr: addr_t;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    timer: timer_t;
  end;

  stage_t: record
    valid: boolean;
    command: command_t;
    slot: slot_t;
    bank: bank_t;
    row: row_t;
  end;

var
  entry: array[slot_t] of entry_t;
  dep: array[slot_t] of array[slot_t] of boolean;
  age: array[slot_t] of slot_t;
  age_count: count_t;
  bank: array[bank_t] of bank_state_t;
  refresh_timer: refresh_t;
  stage2: stage_t;

  -- ghost
  stall: stall_t;
  oldest_wait: wait_t;

function is_write(s: slot_t): boolean;
begin
  return s >= QDEPTH;
end;

function bank_of(a: addr_t): bank_t;
begin
  return a % NBANK;
end;

function row_of(a: addr_t): row_t;
begin
  return a / NBANK;
end;

function conflict(i: slot_t; j: slot_t): boolean;
begin
  return entry[i].valid & entry[j].valid & i != j
         & entry[i].addr = entry[j].addr & (is_write(i) | is_write(j));
end;

function age_position(s: slot_t): count_t;
begin
  for i: slot_t do
    if i < age_count then
      if age[i] = s then return i; endif;
    endif;
  endfor;
  return 2*QDEPTH;
end;

function blocked(s: slot_t): boolean;
begin
  return exists j: slot_t do dep[s][j] endexists;
end;

function queue_count(write: boolean): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for s: slot_t do
    if entry[s].valid & is_write(s) = write then n := n + 1; endif;
  endfor;
  return n;
end;

function excluded_slot(s: slot_t): boolean;
begin
  return BYPASS & stage2.valid & (stage2.command = RD | stage2.command = WR)
         & stage2.slot = s;
end;

function excluded_bank(b: bank_t): boolean;
begin
  return BYPASS & stage2.valid & (stage2.command = REF | stage2.bank = b);
end;

function row_hit(s: slot_t): boolean;
begin
  return bank[bank_of(entry[s].addr)].open
         & bank[bank_of(entry[s].addr)].row = row_of(entry[s].addr);
end;

function eligible(s: slot_t): boolean;
begin
  return entry[s].valid & !blocked(s) & !excluded_slot(s)
         & !excluded_bank(bank_of(entry[s].addr))
         & bank[bank_of(entry[s].addr)].timer = 0;
end;

-- first-ready, first-come: hits, then the preferred kind, then age
function better(a: slot_t; b: slot_t; writes_first: boolean): boolean;
begin
  if row_hit(a) != row_hit(b) then return row_hit(a); endif;
  if is_write(a) != is_write(b) then return is_write(a) = writes_first; endif;
  return age_position(a) < age_position(b);
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.command;
  undefine stage.slot;
  undefine stage.bank;
  undefine stage.row;
end;

-- Stage 1 reads the tables as they stand at the clock edge, apart from what
-- the bypass hides.
procedure stage1_pick(var pick: stage_t);
var found: boolean; best: slot_t; writes_first: boolean; b: bank_t;
    all_idle: boolean;
begin
  clear_stage(pick);

  if REFRESH & refresh_timer = 0 then
    all_idle := true;
    for i: bank_t do
      if bank[i].open | bank[i].timer != 0 | excluded_bank(i) then all_idle := false; endif;
    endfor;
    if all_idle then
      pick.valid := true;
      pick.command := REF;
    else
      for i: bank_t do
        if !pick.valid & bank[i].open & bank[i].timer = 0 & !excluded_bank(i) then
          pick.valid := true;
          pick.command := PRE;
          pick.bank := i;
        endif;
      endfor;
    endif;
    return;
  endif;

  writes_first := queue_count(true) >= WATERMARK;
  found := false;
  for s: slot_t do
    if eligible(s) then
      if !found then
        best := s;
        found := true;
      elsif better(s, best, writes_first) then
        best := s;
      endif;
    endif;
  endfor;
  if !found then return; endif;

  b := bank_of(entry[best].addr);
  pick.valid := true;
  pick.slot := best;
  pick.bank := b;
  pick.row := row_of(entry[best].addr);
  if row_hit(best) then
    pick.command := is_write(best) ? WR : RD;
  elsif bank[b].open then
    pick.command := PRE;
    undefine pick.row;
  else
    pick.command := ACT;
  endif;
end;

-- Stage 2 issues one command and updates the bank and the entry.
procedure stage2_issue(var retired: boolean; var loaded: array[bank_t] of boolean);
var b: bank_t; s: slot_t;
begin
  retired := false;
  for i: bank_t do loaded[i] := false; endfor;
  if !stage2.valid then return; endif;

  if stage2.command = REF then
    for i: bank_t do
      if bank[i].open then error "REF with a bank open"; endif;
      if bank[i].timer != 0 then error "REF before a bank timer expired"; endif;
      bank[i].timer := T_REF;
      loaded[i] := true;
    endfor;
    refresh_timer := REFRESH_INTERVAL;
    return;
  endif;

  b := stage2.bank;
  if bank[b].timer != 0 then error "command before the bank timer expired"; endif;
  loaded[b] := true;

  switch stage2.command
  case ACT:
    if bank[b].open then error "ACT to an open bank"; endif;
    bank[b].open := true;
    bank[b].row := stage2.row;
    bank[b].timer := T_ACT;
  case PRE:
    if !bank[b].open then error "PRE to an idle bank"; endif;
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].timer := T_PRE;
  case RD, WR:
    s := stage2.slot;
    if !entry[s].valid then error "entry issued twice"; endif;
    if (stage2.command = WR) != is_write(s) then error "wrong command for the entry"; endif;
    if !bank[b].open then error "RD or WR to an idle bank"; endif;
    if bank[b].row != stage2.row then error "RD or WR to a row that is not open"; endif;
    for j: slot_t do
      if conflict(s, j) & age_position(j) < age_position(s) then
        error "same-address order broken";
      endif;
    endfor;
    if stage2.command = WR then bank[b].timer := T_WR; endif;
    retired := true;
  endswitch;
end;

procedure clock(offer: boolean; kind: kind_t; a: addr_t);
var pick: stage_t; retired: boolean; retiring: slot_t; oldest: slot_t;
    accept: boolean; s: slot_t; new_dep: array[slot_t] of boolean;
    loaded: array[bank_t] of boolean; position: count_t;
begin
  -- decisions from the state at the clock edge
  stage1_pick(pick);

  accept := false;
  if offer & queue_count(false) < QDEPTH & queue_count(true) < QDEPTH then
    accept := true;
    for i: slot_t do
      if !entry[i].valid & is_write(i) = (kind = WRITE) then s := i; endif;
    endfor;
    for j: slot_t do
      new_dep[j] := entry[j].valid & entry[j].addr = a & (kind = WRITE | is_write(j))
                    & !(ACCEPT_MASK & stage2.valid & (stage2.command = RD | stage2.command = WR)
                        & stage2.slot = j);
    endfor;
  endif;

  if age_count > 0 then oldest := age[0]; endif;

  if REFRESH & refresh_timer > 0 then refresh_timer := refresh_timer - 1; endif;
  stage2_issue(retired, loaded);

  -- a timer loaded this cycle starts counting at the next edge
  for i: bank_t do
    if !loaded[i] & bank[i].timer > 0 then bank[i].timer := bank[i].timer - 1; endif;
  endfor;

  if retired then
    retiring := stage2.slot;
    position := age_position(retiring);
    entry[retiring].valid := false;
    undefine entry[retiring].addr;
    for i: slot_t do
      dep[i][retiring] := false;
      dep[retiring][i] := false;
    endfor;
    for i: slot_t do
      if i >= position & i + 1 < age_count then
        age[i] := age[i + 1];
      endif;
    endfor;
    age_count := age_count - 1;
    undefine age[age_count];
  endif;

  if accept then
    entry[s].valid := true;
    entry[s].addr := a;
    for j: slot_t do dep[s][j] := new_dep[j]; endfor;
    age[age_count] := s;
    age_count := age_count + 1;
  endif;

  stage2 := pick;

  -- ghost drain and wait counters
  if age_count = 0 | retired then
    stall := 0;
  elsif stall = STALL_LIMIT then
    error "no entry retired within the stall limit";
  else
    stall := stall + 1;
  endif;

  if !STARVATION_CHECK | age_count = 0 then
    oldest_wait := 0;
  elsif retired & retiring = oldest then
    oldest_wait := 0;
  elsif oldest_wait = WAIT_LIMIT then
    error "oldest entry waited past the limit";
  else
    oldest_wait := oldest_wait + 1;
  endif;
end;

startstate
begin
  for s: slot_t do
    entry[s].valid := false;
    undefine entry[s].addr;
    for j: slot_t do dep[s][j] := false; endfor;
    undefine age[s];
  endfor;
  age_count := 0;
  for b: bank_t do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].timer := 0;
  endfor;
  refresh_timer := REFRESH_INTERVAL;
  clear_stage(stage2);
  stall := 0;
  oldest_wait := 0;
end;

rule "clock, no request"
  true
==>
begin
  clock(false, READ, 0);
end;

ruleset kind: kind_t; a: addr_t do
  rule "clock with a request"
    true
  ==>
  begin
    clock(true, kind, a);
  end;
endruleset;

invariant "dependency bits name only older conflicting entries"
  forall i: slot_t do forall j: slot_t do
    dep[i][j] -> conflict(i, j) & age_position(j) < age_position(i)
  endforall endforall;

invariant "every conflicting older entry has its dependency bit"
  forall i: slot_t do forall j: slot_t do
    (conflict(i, j) & age_position(j) < age_position(i)) -> dep[i][j]
  endforall endforall;

invariant "oldest entry is never blocked"
  age_count > 0 -> !blocked(age[0]);

invariant "age list holds exactly the queued entries"
  forall s: slot_t do entry[s].valid = (age_position(s) < age_count) endforall
  & age_count = queue_count(false) + queue_count(true);

