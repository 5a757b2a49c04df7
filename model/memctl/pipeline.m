-- Memory controller scheduler pipeline, one rule per clk_ctl cycle

const
  NBANK: 2;
  NROW: 2;
  READ_SLOTS: 2;
  WRITE_SLOTS: 2;
  WATERMARK: 2;

  -- bank timer loads, in cycles
  T_ACT: 1;
  T_PRE: 1;
  T_WR: 1;
  T_REF: 1;
  TIMER_MAX: 1;

  REFRESH: true;
  REFRESH_INTERVAL: 8;

  -- Stage 1 hides the entry and bank that stage 3 holds. Stage 2 hides
  -- them once more from the candidates that stage 1 found a cycle earlier.
  HIDE_IN_STAGE1: true;
  HIDE_IN_STAGE2: true;

  -- REF waits until stages 2 and 3 are empty.
  REF_WAITS_FOR_PIPE: true;

  -- The new entry's dependency bits ignore the entry that stage 3 retires
  -- in the cycle in which they are found.
  ACCEPT_MASK: true;

  -- An entry that has been the oldest for AGE_CAP cycles goes first, its
  -- bank takes no other entry but a hit on a row still unused that it does
  -- not hit itself, and it may close a used row whatever hits wait.
  AGE_CAP: 4;
  CAP_KEEPS_UNUSED_ROW: true;

  -- No entry stays the oldest for longer than WAIT_LIMIT cycles, and while
  -- anything is queued some entry retires every STALL_LIMIT cycles.
  WAIT_LIMIT: 27;
  STALL_LIMIT: 23;

type
  bank_t: 0..NBANK-1;
  row_t: 0..NROW-1;
  addr_t: 0..NBANK*NROW-1;
  slot_t: 0..READ_SLOTS+WRITE_SLOTS-1;
  count_t: 0..READ_SLOTS+WRITE_SLOTS;
  queue_count_t: 0..READ_SLOTS+WRITE_SLOTS;
  timer_t: 0..TIMER_MAX;
  refresh_t: 0..REFRESH_INTERVAL;
  age_wait_t: 0..AGE_CAP;
  wait_t: 0..WAIT_LIMIT;
  stall_t: 0..STALL_LIMIT;
  kind_t: enum { READ, WRITE };
  command_t: enum { ACT, PRE, RD, WR, REF };

  entry_t: record
    valid: boolean;
    entered: boolean;
    addr: addr_t;
  end;

  bank_state_t: record
    open: boolean;
    used: boolean;
    keep: boolean;
    row: row_t;
    timer: timer_t;
  end;

  -- what stage 1 hands to stage 2: ready entries, or one refresh command
  candidates_t: record
    ready: array[slot_t] of boolean;
    hit: array[slot_t] of boolean;
    refresh: boolean;
    command: command_t;
    bank: bank_t;
  end;

  stage_t: record
    valid: boolean;
    command: command_t;
    refresh: boolean;
    slot: slot_t;
    bank: bank_t;
    row: row_t;
  end;

  oldest_t: record
    valid: boolean;
    slot: slot_t;
    bank: bank_t;
  end;

var
  entry: array[slot_t] of entry_t;
  dep: array[slot_t] of array[slot_t] of boolean;
  age: array[slot_t] of slot_t;
  age_count: count_t;
  bank: array[bank_t] of bank_state_t;
  refresh_timer: refresh_t;
  stage2: candidates_t;
  stage3: stage_t;
  oldest: oldest_t;
  oldest_wait: age_wait_t;

  -- ghost
  stall: stall_t;
  turn: wait_t;

function is_write(s: slot_t): boolean;
begin
  return s >= READ_SLOTS;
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
  return READ_SLOTS + WRITE_SLOTS;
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

function row_hit(s: slot_t): boolean;
begin
  return bank[bank_of(entry[s].addr)].open
         & bank[bank_of(entry[s].addr)].row = row_of(entry[s].addr);
end;

-- whatever stage 3 holds is hidden: its entry and its bank, or every bank
-- for REF
function stage3_hides_slot(s: slot_t): boolean;
begin
  if !stage3.valid then return false; endif;
  if stage3.command = REF then return true; endif;
  if (stage3.command = RD | stage3.command = WR) & stage3.slot = s then return true; endif;
  return entry[s].valid & stage3.bank = bank_of(entry[s].addr);
end;

function stage3_hides_bank(b: bank_t): boolean;
begin
  return stage3.valid & (stage3.command = REF | stage3.bank = b);
end;

function pending_hit(b: bank_t): boolean;
begin
  return exists s: slot_t do
    entry[s].valid & !blocked(s) & bank_of(entry[s].addr) = b & row_hit(s)
  endexists;
end;

function capped(): boolean;
begin
  return oldest.valid & oldest_wait = AGE_CAP;
end;

function oldest_hits(): boolean;
begin
  return entry[oldest.slot].valid & row_hit(oldest.slot);
end;

function refresh_due(): boolean;
begin
  return REFRESH & refresh_timer = 0;
end;

function ready(s: slot_t): boolean;
var b: bank_t;
begin
  if !entry[s].valid | entry[s].entered | blocked(s) then return false; endif;
  if HIDE_IN_STAGE1 & stage3_hides_slot(s) then return false; endif;
  b := bank_of(entry[s].addr);
  if bank[b].timer != 0 then return false; endif;
  if capped() & oldest.slot != s & oldest.bank = b
     & !(row_hit(s) & !bank[b].used & !oldest_hits()) then
    return false;
  endif;
  if refresh_due() & !(row_hit(s) & bank[b].keep) then return false; endif;
  if bank[b].open & !row_hit(s) & pending_hit(b) then
    return capped() & oldest.slot = s & (bank[b].used | !CAP_KEEPS_UNUSED_ROW);
  endif;
  return true;
end;

-- row hits, then the preferred kind, then age
function better(a: slot_t; b: slot_t; writes_first: boolean): boolean;
begin
  if stage2.hit[a] != stage2.hit[b] then return stage2.hit[a]; endif;
  if is_write(a) != is_write(b) then return is_write(a) = writes_first; endif;
  return age_position(a) < age_position(b);
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.command;
  undefine stage.refresh;
  undefine stage.slot;
  undefine stage.bank;
  undefine stage.row;
end;

procedure clear_candidates(var c: candidates_t);
begin
  for s: slot_t do
    c.ready[s] := false;
    c.hit[s] := false;
  endfor;
  c.refresh := false;
  undefine c.command;
  undefine c.bank;
end;

function stage2_empty(): boolean;
begin
  return !stage2.refresh & forall s: slot_t do !stage2.ready[s] endforall;
end;

-- Stage 1 reads the tables as they stand at the clock edge.
-- While refresh is due, kept rows serve their first column command, and
-- refresh closes an unused row only once no kept row is left.
procedure stage1(var next: candidates_t);
var all_idle: boolean; any_kept: boolean;
begin
  clear_candidates(next);

  if refresh_due() then
    all_idle := true;
    any_kept := false;
    for i: bank_t do
      if bank[i].open | bank[i].timer != 0 then all_idle := false; endif;
      if bank[i].open & bank[i].keep then any_kept := true; endif;
    endfor;
    if all_idle then
      if !REF_WAITS_FOR_PIPE | (!stage3.valid & stage2_empty()) then
        next.refresh := true;
        next.command := REF;
      endif;
    else
      for i: bank_t do
        if !next.refresh & bank[i].open & !bank[i].keep & (bank[i].used | !any_kept)
           & bank[i].timer = 0 & !stage3_hides_bank(i) then
          next.refresh := true;
          next.command := PRE;
          next.bank := i;
        endif;
      endfor;
    endif;
  endif;

  for s: slot_t do
    if ready(s) then
      next.ready[s] := true;
      next.hit[s] := row_hit(s);
    endif;
  endfor;
end;

-- Stage 2 picks from what stage 1 found a cycle earlier, a capped oldest
-- entry first.
procedure stage2_pick(var pick: stage_t);
var found: boolean; best: slot_t; writes_first: boolean; b: bank_t;
begin
  clear_stage(pick);

  if stage2.refresh
     & !(stage2.command = PRE & HIDE_IN_STAGE2 & stage3_hides_bank(stage2.bank)) then
    pick.valid := true;
    pick.refresh := true;
    pick.command := stage2.command;
    if stage2.command = PRE then pick.bank := stage2.bank; endif;
    return;
  endif;

  writes_first := queue_count(true) >= WATERMARK;
  found := false;
  for s: slot_t do
    if stage2.ready[s] & !(HIDE_IN_STAGE2 & stage3_hides_slot(s)) then
      if !found then
        best := s;
        found := true;
      elsif better(s, best, writes_first) then
        best := s;
      endif;
    endif;
  endfor;
  if !found then return; endif;
  if capped() then
    if stage2.ready[oldest.slot] & !(HIDE_IN_STAGE2 & stage3_hides_slot(oldest.slot)) then
      best := oldest.slot;
    endif;
  endif;

  -- Only a missing hide can leave a retired entry among the candidates.
  -- Its column command goes on, and stage 3 reports it.
  if !entry[best].valid then
    pick.valid := true;
    pick.refresh := false;
    pick.slot := best;
    pick.command := is_write(best) ? WR : RD;
    return;
  endif;

  b := bank_of(entry[best].addr);
  pick.valid := true;
  pick.refresh := false;
  pick.slot := best;
  pick.bank := b;
  pick.row := row_of(entry[best].addr);
  if stage2.hit[best] then
    pick.command := is_write(best) ? WR : RD;
  elsif bank[b].open then
    pick.command := PRE;
    undefine pick.row;
  else
    pick.command := ACT;
  endif;
end;

-- Stage 3 issues one command and updates the bank and the entry.
procedure stage3_issue(var retired: boolean; var loaded: array[bank_t] of boolean);
var b: bank_t; s: slot_t;
begin
  retired := false;
  for i: bank_t do loaded[i] := false; endfor;
  if !stage3.valid then return; endif;

  if stage3.command = REF then
    for i: bank_t do
      if bank[i].open then error "REF with a bank open"; endif;
      if bank[i].timer != 0 then error "REF before a bank timer expired"; endif;
      bank[i].timer := T_REF;
      loaded[i] := true;
    endfor;
    refresh_timer := REFRESH_INTERVAL;
    return;
  endif;

  if (stage3.command = RD | stage3.command = WR) & !entry[stage3.slot].valid then
    error "entry issued twice";
  endif;

  b := stage3.bank;
  if bank[b].timer != 0 then error "command before the bank timer expired"; endif;
  loaded[b] := true;

  switch stage3.command
  case ACT:
    if bank[b].open then error "ACT to an open bank"; endif;
    bank[b].open := true;
    bank[b].used := false;
    -- kept through refresh until its first column command
    bank[b].keep := refresh_timer > T_ACT;
    bank[b].row := stage3.row;
    bank[b].timer := T_ACT;
  case PRE:
    if !bank[b].open then error "PRE to an idle bank"; endif;
    if !bank[b].used & (!stage3.refresh | bank[b].keep) then
      error "row closed before its first column command";
    endif;
    bank[b].open := false;
    undefine bank[b].used;
    bank[b].keep := false;
    undefine bank[b].row;
    bank[b].timer := T_PRE;
  case RD, WR:
    s := stage3.slot;
    if (stage3.command = WR) != is_write(s) then error "wrong command for the entry"; endif;
    if !bank[b].open then error "RD or WR to an idle bank"; endif;
    if bank[b].row != stage3.row then error "RD or WR to a row that is not open"; endif;
    for j: slot_t do
      if conflict(s, j) & age_position(j) < age_position(s) then
        error "same-address order broken";
      endif;
    endfor;
    bank[b].used := true;
    bank[b].keep := false;
    if stage3.command = WR then bank[b].timer := T_WR; endif;
    retired := true;
  endswitch;
end;

procedure clock(offer: boolean; kind: kind_t; a: addr_t);
var next2: candidates_t; next3: stage_t; retired: boolean; retiring: slot_t;
    head: slot_t; enter: boolean; s: slot_t; new_dep: array[slot_t] of boolean;
    loaded: array[bank_t] of boolean; position: count_t; oldest_now: oldest_t;
begin
  -- decisions from the state at the clock edge
  stage1(next2);
  stage2_pick(next3);

  oldest_now.valid := age_count > 0;
  if age_count > 0 then
    head := age[0];
    oldest_now.slot := head;
    oldest_now.bank := bank_of(entry[head].addr);
  else
    undefine oldest_now.slot;
    undefine oldest_now.bank;
  endif;

  -- A request enters its queue in the cycle after the host port took it,
  -- which the model folds into one step: the offer of this cycle is the
  -- request that the port took a cycle earlier. Frames have two beats at
  -- least, so no request enters right after another. Its dependency bits
  -- leave out the entry that stage 3 retires in this cycle.
  enter := offer & queue_count(kind = WRITE) < (kind = WRITE ? WRITE_SLOTS : READ_SLOTS)
           & !exists i: slot_t do entry[i].entered endexists;
  if enter then
    for i: slot_t do
      if !entry[i].valid & is_write(i) = (kind = WRITE) then s := i; endif;
    endfor;
    for j: slot_t do
      new_dep[j] := entry[j].valid & entry[j].addr = a
                    & (kind = WRITE | is_write(j))
                    & !(ACCEPT_MASK & stage3.valid & (stage3.command = RD | stage3.command = WR)
                        & stage3.slot = j);
    endfor;
  endif;
  for i: slot_t do entry[i].entered := false; endfor;

  if REFRESH & refresh_timer > 0 then refresh_timer := refresh_timer - 1; endif;
  stage3_issue(retired, loaded);

  -- a timer loaded this cycle starts counting at the next edge
  for i: bank_t do
    if !loaded[i] & bank[i].timer > 0 then bank[i].timer := bank[i].timer - 1; endif;
  endfor;

  if retired then
    retiring := stage3.slot;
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

  if enter then
    entry[s].valid := true;
    entry[s].entered := true;
    entry[s].addr := a;
    for j: slot_t do dep[s][j] := new_dep[j]; endfor;
    age[age_count] := s;
    age_count := age_count + 1;
  endif;

  -- age cap, from the oldest entry at the edge
  if !oldest_now.valid | !oldest.valid then
    oldest_wait := 0;
  elsif oldest_now.slot != oldest.slot then
    oldest_wait := 0;
  elsif oldest_wait < AGE_CAP then
    oldest_wait := oldest_wait + 1;
  endif;
  oldest := oldest_now;

  stage2 := next2;
  stage3 := next3;

  -- ghost drain and wait counters
  if age_count = 0 | retired then
    stall := 0;
  elsif stall = STALL_LIMIT then
    error "no entry retired within the stall limit";
  else
    stall := stall + 1;
  endif;

  if !oldest_now.valid | age_count = 0 then
    turn := 0;
  elsif retired & retiring = oldest_now.slot then
    turn := 0;
  elsif turn = WAIT_LIMIT then
    error "oldest entry waited past the limit";
  else
    turn := turn + 1;
  endif;
end;

startstate
begin
  for s: slot_t do
    entry[s].valid := false;
    entry[s].entered := false;
    undefine entry[s].addr;
    for j: slot_t do dep[s][j] := false; endfor;
    undefine age[s];
  endfor;
  age_count := 0;
  for b: bank_t do
    bank[b].open := false;
    undefine bank[b].used;
    bank[b].keep := false;
    undefine bank[b].row;
    bank[b].timer := 0;
  endfor;
  refresh_timer := REFRESH_INTERVAL;
  clear_candidates(stage2);
  clear_stage(stage3);
  oldest.valid := false;
  undefine oldest.slot;
  undefine oldest.bank;
  oldest_wait := 0;
  stall := 0;
  turn := 0;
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
