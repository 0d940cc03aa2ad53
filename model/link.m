const
  BANKS: 2;
  CAPACITY: 6;
  BANK_LIMIT: 3;
  REQUEST_SLOTS: 3;
  BANK_SLOTS: 2;
  MIN_GAP: 4;
  MAX_GAP: 12;
  CHOICE_AGE: 5;
  SEND_AGE: 6;
  SEEN_AGE: 14;
  DONE_AGE: 5;
  OUTPUT_AGE: 4;
  CAPTURE_AGE: 7;
  PICK_AGE: 8;
  STALL_LIMIT: 8;

  -- proposed changes, false gives the text as written
  QUEUE_BEHIND_SPLIT: true;
  SEEN_AFTER_BUSY: true;
  SPACING_AT_EFFECTIVE: true;

type
  bank_t: 0..BANKS-1;
  slot_t: 0..CAPACITY-1;
  count_t: 0..CAPACITY;
  request_slot_t: 0..REQUEST_SLOTS-1;
  bank_slot_t: 0..BANK_SLOTS-1;
  seen_t: 0..BANK_SLOTS;

  place_t: enum { AT_TOP, ON_LINK, IN_INPUT, IN_ENGINE, STALLED, QUEUED };
  op_t: enum { OP_REQUEST, OP_INSERT };
  kind_t: enum { KIND_CANDIDATE, KIND_REPORT };

  -- an insert between acceptance and completion
  entry_t: record
    valid: boolean;
    bank: bank_t;
    place: place_t;
    age: 0..SEEN_AGE;
    engine_age: 0..DONE_AGE;
    late: boolean;
    delayed: boolean;
  end;

  request_t: record
    valid: boolean;
    age: 0..PICK_AGE;
    offered: array [bank_t] of boolean;
  end;

  down_t: record
    valid: boolean;
    op: op_t;
    late: boolean;
    outcome_valid: boolean;
    outcome_taken: boolean;
  end;

  up_t: record
    kind: kind_t;
    offered: boolean;
    busy: boolean;
  end;

  -- stored[j] counts completed entries first seen by request j, the last index those seen by none
  bank_state_t: record
    request_valid: array [bank_slot_t] of boolean;
    request_age: array [bank_slot_t] of 0..OUTPUT_AGE;
    stored: array [seen_t] of 0..BANK_LIMIT;
    awaiting: boolean;
    request_gap: 0..MIN_GAP;
    insert_gap: 0..MIN_GAP;
    stall_age: 0..STALL_LIMIT;
    extracting: 0..2;
  end;

var
  gap: 0..MAX_GAP;
  accept_gap: 0..MIN_GAP;
  released_last: boolean;
  occupancy: array [bank_t] of count_t;
  top_busy: array [bank_t] of boolean;
  entries: array [slot_t] of entry_t;
  requests: array [request_slot_t] of request_t;
  down: array [bank_t] of down_t;
  up: array [bank_t] of up_t;
  banks: array [bank_t] of bank_state_t;
  chosen: boolean;
  next_offer: array [bank_t] of boolean;
  next_pick: bank_t;

-- helpers

function in_bank(i: slot_t; b: bank_t): boolean;
begin
  if !entries[i].valid then return false; endif;
  if isundefined(entries[i].bank) then return false; endif;
  return entries[i].bank = b;
end;

function in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if entries[i].valid then n := n + 1; endif;
  end;
  return n;
end;

function stored_count(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for j: seen_t do
    n := n + banks[b].stored[j];
  end;
  return n;
end;

function held(): count_t;
begin
  return in_flight() + stored_count(0) + stored_count(1);
end;

-- entries in the bank's memory, a taken one until its extract commits
function bank_count(b: bank_t): count_t;
var n: count_t;
begin
  n := stored_count(b) + (banks[b].extracting > 0 ? 1 : 0);
  for i: slot_t do
    if in_bank(i, b) then
      if entries[i].place != AT_TOP & entries[i].place != ON_LINK then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function chosen_in_flight(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if in_bank(i, b) then n := n + 1; endif;
  end;
  return n;
end;

function has_place(b: bank_t; p: place_t): boolean;
begin
  for i: slot_t do
    if in_bank(i, b) then
      if entries[i].place = p then return true; endif;
    endif;
  end;
  return false;
end;

procedure remove_entry(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < CAPACITY - 1 then
      entries[j] := entries[j + 1];
    endif;
  end;
  undefine entries[CAPACITY - 1];
  entries[CAPACITY - 1].valid := false;
end;

procedure remove_oldest_request();
begin
  for k: request_slot_t do
    if k < REQUEST_SLOTS - 1 then
      requests[k] := requests[k + 1];
    endif;
  end;
  undefine requests[REQUEST_SLOTS - 1];
  requests[REQUEST_SLOTS - 1].valid := false;
end;

-- entries seen by the retiring request are seen by every later one
procedure retire_bank_request(b: bank_t);
begin
  banks[b].stored[0] := banks[b].stored[0] + banks[b].stored[1];
  banks[b].stored[1] := 0;
  banks[b].request_valid[0] := banks[b].request_valid[1];
  if isundefined(banks[b].request_age[1]) then
    undefine banks[b].request_age[0];
  else
    banks[b].request_age[0] := banks[b].request_age[1];
  endif;
  banks[b].request_valid[1] := false;
  undefine banks[b].request_age[1];
  if !banks[b].request_valid[0] then
    banks[b].stored[BANK_SLOTS] := banks[b].stored[BANK_SLOTS] + banks[b].stored[0];
    banks[b].stored[0] := 0;
  endif;
end;

-- completion keeps the acceptance order of one bank
procedure store(i: slot_t);
var b: bank_t;
begin
  b := entries[i].bank;
  for j: slot_t do
    if j < i & in_bank(j, b) then
      if entries[j].place != AT_TOP & entries[j].place != ON_LINK then
        error "insert completes ahead of an earlier insert to its bank";
      endif;
    endif;
  end;
  if entries[i].age < SEEN_AGE & !entries[i].delayed then
    error "insert completes before the visibility rule shows it";
  endif;
  banks[b].stored[BANK_SLOTS] := banks[b].stored[BANK_SLOTS] + 1;
  remove_entry(i);
end;

function first_in_place(b: bank_t; p: place_t): count_t;
begin
  for i: slot_t do
    if in_bank(i, b) then
      if entries[i].place = p then return i; endif;
    endif;
  end;
  return CAPACITY;
end;

-- one bank for one edge

procedure bank_edge(b: bank_t; dn: down_t; stall: boolean; release: boolean);
var
  was_awaiting: boolean;
  blocked: boolean;
  removed: boolean;
  i: count_t;
  n: 0..BANK_SLOTS;
  reference: boolean;
begin
  was_awaiting := banks[b].awaiting;
  if banks[b].request_gap < MIN_GAP then banks[b].request_gap := banks[b].request_gap + 1; endif;
  if banks[b].insert_gap < MIN_GAP then banks[b].insert_gap := banks[b].insert_gap + 1; endif;

  -- outcome
  if banks[b].extracting > 0 then banks[b].extracting := banks[b].extracting - 1; endif;
  if dn.outcome_valid then
    if !banks[b].awaiting then error "outcome reaches a bank that returned no candidate"; endif;
    banks[b].awaiting := false;
  endif;

  -- stalled split and the inserts behind it
  blocked := QUEUE_BEHIND_SPLIT & (has_place(b, STALLED) | has_place(b, QUEUED));
  i := first_in_place(b, STALLED);
  if i != CAPACITY then
    if release | banks[b].stall_age = STALL_LIMIT then
      store(i);
    endif;
  elsif QUEUE_BEHIND_SPLIT then
    i := first_in_place(b, QUEUED);
    if i != CAPACITY then
      if stall then
        entries[i].place := STALLED;
      else
        store(i);
      endif;
    endif;
  endif;

  -- engine
  i := 0;
  while i < CAPACITY do
    removed := false;
    if in_bank(i, b) then
      if entries[i].place = IN_ENGINE then
        if entries[i].engine_age < DONE_AGE then
          entries[i].engine_age := entries[i].engine_age + 1;
        elsif blocked then
          entries[i].place := QUEUED;
          entries[i].delayed := true;
          undefine entries[i].engine_age;
        elsif stall & !has_place(b, STALLED) then
          entries[i].place := STALLED;
          entries[i].delayed := true;
          undefine entries[i].engine_age;
        else
          store(i);
          removed := true;
        endif;
      elsif entries[i].place = IN_INPUT then
        if SPACING_AT_EFFECTIVE then
          if banks[b].insert_gap < MIN_GAP then error "inserts take effect closer than four cycles"; endif;
          banks[b].insert_gap := 0;
        endif;
        entries[i].place := IN_ENGINE;
        entries[i].engine_age := 0;
      endif;
    endif;
    if !removed then i := i + 1; endif;
  end;
  if has_place(b, STALLED) then
    if isundefined(banks[b].stall_age) then
      banks[b].stall_age := 0;
    elsif banks[b].stall_age < STALL_LIMIT then
      banks[b].stall_age := banks[b].stall_age + 1;
    endif;
  else
    undefine banks[b].stall_age;
  endif;

  -- request pipeline and up link
  up[b].kind := KIND_REPORT;
  up[b].offered := false;
  if banks[b].request_valid[0] then
    if banks[b].request_age[0] = OUTPUT_AGE then
      if was_awaiting then error "candidate due before the previous outcome"; endif;
      up[b].kind := KIND_CANDIDATE;
      up[b].offered := next_offer[b];
      banks[b].awaiting := true;
      retire_bank_request(b);
    endif;
  endif;
  for j: bank_slot_t do
    if banks[b].request_valid[j] then
      banks[b].request_age[j] := banks[b].request_age[j] + 1;
    endif;
  end;

  -- down link
  if dn.valid then
    if dn.op = OP_REQUEST then
      if banks[b].request_gap < MIN_GAP then error "requests closer than four cycles"; endif;
      banks[b].request_gap := 0;
      n := (banks[b].request_valid[0] ? 1 : 0);
      if banks[b].request_valid[1] then error "more requests in the bank than its pipeline holds"; endif;
      banks[b].request_valid[n] := true;
      banks[b].request_age[n] := 0;
      banks[b].stored[n] := banks[b].stored[BANK_SLOTS];
      banks[b].stored[BANK_SLOTS] := 0;
      for j: slot_t do
        if in_bank(j, b) then
          reference := entries[j].age >= SEEN_AGE;
          if SEEN_AFTER_BUSY & entries[j].delayed then
            reference := false;
          endif;
          if reference then
            error "request misses an insert that the visibility rule shows";
          endif;
        endif;
      end;
    else
      if !SPACING_AT_EFFECTIVE then
        if banks[b].insert_gap < MIN_GAP then error "inserts on the link closer than four cycles"; endif;
        banks[b].insert_gap := 0;
      endif;
      i := first_in_place(b, ON_LINK);
      if i = CAPACITY then error "insert on the link without an entry"; endif;
      if entries[i].late then
        if SPACING_AT_EFFECTIVE then
          if banks[b].insert_gap < MIN_GAP then error "inserts take effect closer than four cycles"; endif;
          banks[b].insert_gap := 0;
        endif;
        entries[i].place := IN_ENGINE;
        entries[i].engine_age := 0;
      else
        entries[i].place := IN_INPUT;
      endif;
      undefine entries[i].late;
    endif;
  endif;

  if QUEUE_BEHIND_SPLIT then
    up[b].busy := has_place(b, STALLED) | has_place(b, QUEUED);
  else
    up[b].busy := has_place(b, STALLED);
  endif;
end;

-- one edge of the whole system

procedure step(issue: boolean; accept: boolean; stall: boolean; release: 0..BANKS);
var
  old_down: array [bank_t] of down_t;
  old_up: array [bank_t] of up_t;
  old_occupancy: array [bank_t] of count_t;
  old_busy: boolean;
  old_released: boolean;
  captured: boolean;
  picked: boolean;
  n: count_t;
  k: 0..REQUEST_SLOTS;
  choice: bank_t;
begin
  old_down := down;
  old_up := up;
  old_occupancy := occupancy;
  old_busy := top_busy[0] | top_busy[1];
  old_released := released_last;
  if gap < MAX_GAP then gap := gap + 1; endif;
  if accept_gap < MIN_GAP then accept_gap := accept_gap + 1; endif;

  -- acceptance ages
  for i: slot_t do
    if entries[i].valid & entries[i].age < SEEN_AGE then
      entries[i].age := entries[i].age + 1;
    endif;
  end;

  -- banks
  for b: bank_t do
    bank_edge(b, old_down[b], stall, release = b);
  end;

  -- capture
  for b: bank_t do
    top_busy[b] := old_up[b].busy;
  end;
  captured := false;
  for j: request_slot_t do
    if requests[j].valid then
      requests[j].age := requests[j].age + 1;
      if requests[j].age = CAPTURE_AGE then
        captured := true;
        for b: bank_t do
          if old_up[b].kind != KIND_CANDIDATE then error "no candidate in the capture cycle"; endif;
          requests[j].offered[b] := old_up[b].offered;
        end;
      endif;
    endif;
  end;
  for b: bank_t do
    if old_up[b].kind = KIND_CANDIDATE & !captured then error "candidate outside the capture cycle"; endif;
  end;

  -- pick and outcome
  for b: bank_t do
    down[b].valid := false;
    undefine down[b].op;
    undefine down[b].late;
    down[b].outcome_valid := false;
    undefine down[b].outcome_taken;
  end;
  picked := false;
  if requests[0].valid then
    if requests[0].age = PICK_AGE then
      picked := requests[0].offered[0] | requests[0].offered[1];
      for b: bank_t do
        down[b].outcome_valid := true;
        down[b].outcome_taken := picked & next_pick = b;
      end;
      if picked then
        if banks[next_pick].request_valid[0] & banks[next_pick].stored[0] > 0 then
          banks[next_pick].stored[0] := banks[next_pick].stored[0] - 1;
        elsif banks[next_pick].stored[BANK_SLOTS] > 0 & !banks[next_pick].request_valid[0] then
          banks[next_pick].stored[BANK_SLOTS] := banks[next_pick].stored[BANK_SLOTS] - 1;
        else
          error "released entry is not held";
        endif;
        occupancy[next_pick] := occupancy[next_pick] - 1;
        banks[next_pick].extracting := 2;
      endif;
      remove_oldest_request();
    endif;
  endif;
  released_last := picked;

  -- issue
  if issue then
    if gap < MIN_GAP then error "request issued too early"; endif;
    k := REQUEST_SLOTS;
    for j: request_slot_t do
      if !requests[j].valid & k = REQUEST_SLOTS then k := j; endif;
    end;
    if k = REQUEST_SLOTS then error "more requests in flight than the top holds"; endif;
    undefine requests[k];
    requests[k].valid := true;
    requests[k].age := 0;
    for b: bank_t do
      down[b].valid := true;
      down[b].op := OP_REQUEST;
    end;
    gap := 0;
  endif;

  -- enqueue pipeline
  for i: slot_t do
    if entries[i].valid then
      if entries[i].place = AT_TOP then
        if entries[i].age = CHOICE_AGE then
          choice := 0;
          for b: bank_t do
            if old_occupancy[b] < old_occupancy[choice] then choice := b; endif;
          end;
          entries[i].bank := choice;
          occupancy[choice] := occupancy[choice] + 1;
        elsif entries[i].age = SEND_AGE & !issue then
          down[entries[i].bank].valid := true;
          down[entries[i].bank].op := OP_INSERT;
          down[entries[i].bank].late := false;
          entries[i].place := ON_LINK;
          entries[i].late := false;
        elsif entries[i].age = SEND_AGE + 1 then
          down[entries[i].bank].valid := true;
          down[entries[i].bank].op := OP_INSERT;
          down[entries[i].bank].late := true;
          entries[i].place := ON_LINK;
          entries[i].late := true;
        endif;
      endif;
    endif;
  end;

  -- accept
  if accept then
    if accept_gap < MIN_GAP | old_busy | held() + (old_released ? 1 : 0) >= CAPACITY then
      error "enqueue accepted while enq_ready is low";
    endif;
    n := in_flight();
    undefine entries[n];
    entries[n].valid := true;
    entries[n].place := AT_TOP;
    entries[n].age := 0;
    entries[n].delayed := false;
    accept_gap := 0;
  endif;

  chosen := false;
  undefine next_offer;
  undefine next_pick;
end;

-- guards

function ready(): boolean;
begin
  return accept_gap + 1 >= MIN_GAP & !top_busy[0] & !top_busy[1]
         & held() + (released_last ? 1 : 0) < CAPACITY;
end;

function output_due(b: bank_t): boolean;
begin
  if !banks[b].request_valid[0] then return false; endif;
  return banks[b].request_age[0] = OUTPUT_AGE;
end;

function pick_due(): boolean;
begin
  if !requests[0].valid then return false; endif;
  if requests[0].age != PICK_AGE - 1 then return false; endif;
  return requests[0].offered[0] | requests[0].offered[1];
end;

function needs_choice(): boolean;
begin
  return output_due(0) | output_due(1) | pick_due();
end;

function offer_ok(b: bank_t; offer: boolean): boolean;
begin
  if !output_due(b) then return !offer; endif;
  return !offer | banks[b].stored[0] > 0;
end;

function pick_ok(p: bank_t): boolean;
begin
  if !pick_due() then return p = 0; endif;
  return requests[0].offered[p];
end;

function stall_possible(): boolean;
begin
  for i: slot_t do
    if entries[i].valid then
      if entries[i].place = IN_ENGINE then
        if entries[i].engine_age = DONE_AGE then return true; endif;
      elsif entries[i].place = QUEUED then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function issue_ok(issue: boolean): boolean;
begin
  if issue then return gap + 1 >= MIN_GAP; endif;
  return gap + 1 < MAX_GAP;
end;

function release_ok(r: 0..BANKS): boolean;
begin
  if r = BANKS then return true; endif;
  return has_place(r, STALLED);
end;

ruleset o0: boolean; o1: boolean; p: bank_t do
  rule "offer and pick"
    needs_choice() & !chosen & offer_ok(0, o0) & offer_ok(1, o1) & pick_ok(p)
  ==>
  begin
    next_offer[0] := o0;
    next_offer[1] := o1;
    next_pick := p;
    chosen := true;
  end;
end;

ruleset issue: boolean; accept: boolean; stall: boolean; release: 0..BANKS do
  rule "edge"
    (chosen | !needs_choice()) & issue_ok(issue) & (!accept | ready())
    & (!stall | stall_possible()) & release_ok(release)
  ==>
  begin
    step(issue, accept, stall, release);
  end;
end;

startstate
begin
  gap := MIN_GAP;
  accept_gap := MIN_GAP;
  released_last := false;
  chosen := false;
  undefine next_offer;
  undefine next_pick;
  for b: bank_t do
    occupancy[b] := 0;
    top_busy[b] := false;
    down[b].valid := false;
    undefine down[b].op;
    undefine down[b].late;
    down[b].outcome_valid := false;
    undefine down[b].outcome_taken;
    up[b].kind := KIND_REPORT;
    up[b].offered := false;
    up[b].busy := false;
    undefine banks[b];
    for k: bank_slot_t do
      banks[b].request_valid[k] := false;
    end;
    for j: seen_t do
      banks[b].stored[j] := 0;
    end;
    banks[b].awaiting := false;
    banks[b].request_gap := MIN_GAP;
    banks[b].insert_gap := MIN_GAP;
    banks[b].extracting := 0;
  end;
  undefine entries;
  for i: slot_t do
    entries[i].valid := false;
  end;
  undefine requests;
  for k: request_slot_t do
    requests[k].valid := false;
  end;
end;

invariant "bank holds at most half its slots"
  forall b: bank_t do bank_count(b) <= BANK_LIMIT end;

invariant "top count matches the entries"
  forall b: bank_t do occupancy[b] = stored_count(b) + chosen_in_flight(b) end;
