const
  SUBLISTS: 3;
  SLOTS: 2;
  FLOWS: 4;
  RANKS: 2;
  TIMES: 4;
  BANK_LIMIT: 3;
  MERGE_FREE: 2;
  BUFFER_WORDS: 4;
  HOLD: 3;
  INSERT_SLOTS: 4;
  MIN_GAP: 4;
  DONE_STAGE: 5;
  CHOICE_AGE: 5;
  ARRIVAL_AGE: 8;
  BUSY_LIMIT: 40;

  -- proposed changes, false gives the text as written
  EXTRACT_BYPASS: true;
  LATE_INSERT_SEARCH: true;
  TRACK_HELD: true;
  RECORD_MIN_RANK: true;
  PARK_SPLIT: true;
  QUEUE_INSERTS: true;

type
  addr_t: scalarset(SUBLISTS);
  slot_t: 0..SLOTS-1;
  position_t: 0..SUBLISTS-1;
  position_count_t: 0..SUBLISTS;
  count_t: 0..SLOTS;
  list_t: 0..SLOTS + 1;
  flow_t: scalarset(FLOWS);
  rank_t: 0..RANKS-1;
  time_t: 0..TIMES-1;
  buffer_slot_t: 0..BUFFER_WORDS-1;
  buffer_count_t: 0..BUFFER_WORDS;
  insert_slot_t: 0..INSERT_SLOTS-1;
  insert_count_t: 0..INSERT_SLOTS;
  order_t: 0..BANK_LIMIT;

  entry_t: record
    flow: flow_t;
    rank: rank_t;
    elig: time_t;
  end;

  word_t: array [slot_t] of entry_t;
  mask_t: array [slot_t] of boolean;

  descriptor_t: record
    used: boolean;
    addr: addr_t;
    mask: mask_t;
    count: count_t;
    min_rank: rank_t;
    min_elig: time_t;
  end;

  copy_t: record
    valid: boolean;
    addr: addr_t;
    word: word_t;
    age: 0..HOLD;
  end;

  choice_t: record
    valid: boolean;
    addr: addr_t;
    mask: mask_t;
  end;

  result_t: record
    valid: boolean;
    entry: entry_t;
    addr: addr_t;
    slot: slot_t;
    rest_count: count_t;
    rest_min_rank: rank_t;
    rest_min_elig: time_t;
  end;

  mode_t: enum { READ_WORD, HELD_OR_WORD };

  request_t: record
    valid: boolean;
    t: time_t;
    seen: order_t;
    first: choice_t;
    second: choice_t;
    read: choice_t;
    mode: mode_t;
    word: word_t;
    taken: result_t;
    kept: result_t;
  end;

  insert_t: record
    valid: boolean;
    stage: 0..DONE_STAGE;
    rank: rank_t;
    target: addr_t;
    read_done: boolean;
    word: word_t;
    waiting: boolean;
  end;

  reference_t: record
    live: boolean;
    taken: boolean;
    rank: rank_t;
    elig: time_t;
    order: order_t;
  end;

  enqueue_t: record
    valid: boolean;
    age: 0..ARRIVAL_AGE-1;
  end;

  -- an entry on its way to a new word, with where it came from
  moved_t: record
    entry: entry_t;
    fresh: boolean;
    addr: addr_t;
    slot: slot_t;
  end;
  moved_list_t: array [0..SLOTS] of moved_t;

var
  -- bank
  descriptors: array [position_t] of descriptor_t;
  memory: array [addr_t] of word_t;
  write_buffer: array [buffer_slot_t] of copy_t;
  at_input: request_t;
  at_search: request_t;
  at_encode: request_t;
  at_read: request_t;
  at_select: request_t;
  held: result_t;
  answered: boolean;
  outcome_valid: boolean;
  outcome_taken: boolean;
  outcome_committed: boolean;
  inserts: array [insert_slot_t] of insert_t;
  insert_gap: 0..MIN_GAP;
  busy: boolean;
  busy_age: 0..BUSY_LIMIT;

  -- top and reference
  now: time_t;
  gap: 0..MIN_GAP;
  accept_gap: 0..MIN_GAP;
  enqueues: array [0..1] of enqueue_t;
  top_count: 0..BANK_LIMIT;
  top_busy: boolean;
  candidate_valid: boolean;
  candidate_age: 0..1;
  candidate_flow: flow_t;
  dn_outcome_valid: boolean;
  dn_outcome_taken: boolean;
  reference: array [flow_t] of reference_t;

  -- choices for the next edge
  value_chosen: boolean;
  value_flow: flow_t;
  value_elig: time_t;
  env_chosen: boolean;
  arrival_rank: rank_t;
  pick_taken: boolean;

-- descriptors and words

function position_of(a: addr_t): position_count_t;
begin
  for i: position_t do
    if descriptors[i].addr = a then return i; endif;
  end;
  return SUBLISTS;
end;

function first_free(): position_count_t;
begin
  for i: position_t do
    if !descriptors[i].used then return i; endif;
  end;
  return SUBLISTS;
end;

function free_count(): position_count_t;
var n: position_count_t;
begin
  n := 0;
  for i: position_t do
    if !descriptors[i].used then n := n + 1; endif;
  end;
  return n;
end;

function newest_word(a: addr_t): word_t;
var w: word_t;
begin
  w := memory[a];
  for i: buffer_slot_t do
    if write_buffer[i].valid then
      if write_buffer[i].addr = a then w := write_buffer[i].word; endif;
    endif;
  end;
  return w;
end;

-- newest copy at least this many edges old, as a request's snapshot sees it
function snapshot_word(a: addr_t; age: 0..HOLD): word_t;
var w: word_t;
begin
  w := memory[a];
  for i: buffer_slot_t do
    if write_buffer[i].valid then
      if write_buffer[i].addr = a & write_buffer[i].age >= age then w := write_buffer[i].word; endif;
    endif;
  end;
  return w;
end;

procedure push_word(a: addr_t; w: word_t);
var placed: boolean;
begin
  placed := false;
  for i: buffer_slot_t do
    if !write_buffer[i].valid & !placed then
      write_buffer[i].valid := true;
      write_buffer[i].addr := a;
      write_buffer[i].word := w;
      write_buffer[i].age := 0;
      placed := true;
    endif;
  end;
  if !placed then error "write buffer overflow"; endif;
end;

procedure drain_word();
begin
  if write_buffer[0].valid then
    if write_buffer[0].age = HOLD then
      memory[write_buffer[0].addr] := write_buffer[0].word;
      for i: buffer_slot_t do
        if i < BUFFER_WORDS - 1 then write_buffer[i] := write_buffer[i + 1]; endif;
      end;
      undefine write_buffer[BUFFER_WORDS - 1];
      write_buffer[BUFFER_WORDS - 1].valid := false;
    endif;
  endif;
end;

function no_result(): result_t;
var r: result_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

-- rest of a sublist without one slot and without an optional second one
procedure rest_of(w: word_t; m: mask_t; skip: slot_t; other: boolean; other_slot: slot_t; var r: result_t);
var n: count_t;
begin
  n := 0;
  undefine r.rest_min_rank;
  undefine r.rest_min_elig;
  for p: slot_t do
    if m[p] & p != skip & !(other & p = other_slot) then
      if n = 0 then
        r.rest_min_rank := w[p].rank;
        r.rest_min_elig := w[p].elig;
      elsif w[p].elig < r.rest_min_elig then
        r.rest_min_elig := w[p].elig;
      endif;
      n := n + 1;
    endif;
  end;
  r.rest_count := n;
end;

-- locate an entry by flow among the valid slots of the newest words
procedure locate(f: flow_t; var found: boolean; var a: addr_t; var p: slot_t);
var w: word_t;
begin
  found := false;
  for i: position_t do
    if descriptors[i].used & !found then
      w := newest_word(descriptors[i].addr);
      for q: slot_t do
        if descriptors[i].mask[q] & !found then
          if w[q].flow = f then
            found := true;
            a := descriptors[i].addr;
            p := q;
          endif;
        endif;
      end;
    endif;
  end;
end;

-- the record as a write leaves it, found again from its flow
procedure resolve(var r: result_t);
var
  found: boolean;
  a: addr_t;
  p: slot_t;
  i: position_count_t;
begin
  if r.valid then
    locate(r.entry.flow, found, a, p);
    if found then
      r.addr := a;
      r.slot := p;
      i := position_of(a);
      rest_of(newest_word(a), descriptors[i].mask, p, false, p, r);
    endif;
  endif;
end;

-- the record follows its entry into a word written with list[from..upto) from slot start
procedure follow(var r: result_t; list: moved_list_t; from: list_t; upto: list_t; a: addr_t; start: slot_t);
var
  i: position_count_t;
  moved: boolean;
begin
  if r.valid & !isundefined(r.addr) then
    moved := false;
    for k: 0..SLOTS do
      if k >= from & k < upto & !moved then
        if !list[k].fresh & list[k].addr = r.addr & list[k].slot = r.slot then
          r.addr := a;
          r.slot := start + k - from;
          moved := true;
        endif;
      endif;
    end;
    i := position_of(r.addr);
    if i != SUBLISTS then
      if descriptors[i].used then
        rest_of(newest_word(r.addr), descriptors[i].mask, r.slot, false, r.slot, r);
      endif;
    endif;
  endif;
end;

procedure set_minima(i: position_t; list: moved_list_t; from: list_t; upto: list_t);
begin
  descriptors[i].count := upto - from;
  undefine descriptors[i].min_rank;
  undefine descriptors[i].min_elig;
  for k: 0..SLOTS do
    if k >= from & k < upto then
      if k = from then
        descriptors[i].min_rank := list[k].entry.rank;
        descriptors[i].min_elig := list[k].entry.elig;
      elsif list[k].entry.elig < descriptors[i].min_elig then
        descriptors[i].min_elig := list[k].entry.elig;
      endif;
    endif;
  end;
end;

-- list[from..upto) written to address a from slot start
procedure set_descriptor(i: position_t; a: addr_t; list: moved_list_t; from: list_t; upto: list_t; start: slot_t);
var w: word_t;
begin
  undefine w;
  descriptors[i].used := true;
  descriptors[i].addr := a;
  for p: slot_t do
    descriptors[i].mask[p] := p >= start & p < start + upto - from;
  end;
  for k: 0..SLOTS do
    if k >= from & k < upto then w[start + k - from] := list[k].entry; endif;
  end;
  set_minima(i, list, from, upto);
  push_word(a, w);
end;

-- list[from..upto) left unwritten in its old word at address a, only the mask cut
procedure keep_descriptor(i: position_t; a: addr_t; list: moved_list_t; from: list_t; upto: list_t);
begin
  descriptors[i].used := true;
  descriptors[i].addr := a;
  for p: slot_t do descriptors[i].mask[p] := false; end;
  for k: 0..SLOTS do
    if k >= from & k < upto then
      if list[k].fresh then error "a kept half holds the new entry"; endif;
      if list[k].addr != a then error "a kept half holds an entry of another word"; endif;
      descriptors[i].mask[list[k].slot] := true;
    endif;
  end;
  set_minima(i, list, from, upto);
end;

procedure free_descriptor(i: position_t);
var a: addr_t;
begin
  a := descriptors[i].addr;
  for j: position_t do
    if j >= i & j < SUBLISTS - 1 then descriptors[j] := descriptors[j + 1]; endif;
  end;
  undefine descriptors[SUBLISTS - 1];
  descriptors[SUBLISTS - 1].used := false;
  descriptors[SUBLISTS - 1].addr := a;
end;

-- searches

function eligible_descriptor(d: descriptor_t; t: time_t): boolean;
begin
  if !d.used then return false; endif;
  if d.count = 0 then return false; endif;
  return d.min_elig <= t;
end;

function insert_target(r: rank_t): addr_t;
var
  last: position_count_t;
begin
  last := SUBLISTS;
  for i: position_t do
    if descriptors[i].used & descriptors[i].count > 0 then
      if descriptors[i].min_rank <= r then last := i; endif;
    endif;
  end;
  if last = SUBLISTS then return descriptors[0].addr; endif;
  return descriptors[last].addr;
end;

-- the reference, one sorted list

function expected(x: request_t): result_t;
var
  r: result_t;
  best: flow_t;
  found: boolean;
begin
  found := false;
  for f: flow_t do
    if reference[f].live & reference[f].order < x.seen then
      if reference[f].elig <= x.t then
        if !found then
          best := f;
          found := true;
        elsif reference[f].rank < reference[best].rank
              | (reference[f].rank = reference[best].rank & reference[f].order < reference[best].order) then
          best := f;
        endif;
      endif;
    endif;
  end;
  r := no_result();
  if found then
    r.valid := true;
    r.entry.flow := best;
    r.entry.rank := reference[best].rank;
    r.entry.elig := reference[best].elig;
  endif;
  return r;
end;

procedure forget_seen(var x: request_t; o: order_t);
begin
  if x.valid then
    if o < x.seen then x.seen := x.seen - 1; endif;
  endif;
end;

function live_count(): order_t;
var n: order_t;
begin
  n := 0;
  for f: flow_t do
    if reference[f].live | reference[f].taken then n := n + 1; endif;
  end;
  return n;
end;

-- request stages

procedure stage_search(var x: request_t; extract_due: boolean);
var
  d: descriptor_t;
  c: choice_t;
begin
  undefine x.first;
  undefine x.second;
  x.first.valid := false;
  x.second.valid := false;
  for i: position_t do
    d := descriptors[i];
    if EXTRACT_BYPASS & extract_due & held.valid & d.used then
      if d.addr = held.addr then
        d.mask[held.slot] := false;
        d.count := held.rest_count;
        if held.rest_count > 0 then d.min_elig := held.rest_min_elig; endif;
      endif;
    endif;
    if eligible_descriptor(d, x.t) then
      c.valid := true;
      c.addr := d.addr;
      c.mask := d.mask;
      if !x.first.valid then
        x.first := c;
      elsif !x.second.valid then
        x.second := c;
      endif;
    endif;
  end;
end;

procedure stage_encode(var x: request_t);
var
  w: word_t;
  in_first: boolean;
  rest_ok: boolean;
begin
  x.read := x.first;
  x.mode := READ_WORD;
  if held.valid & x.first.valid then
    if TRACK_HELD then
      w := snapshot_word(x.first.addr, HOLD - 1);
      in_first := false;
      rest_ok := false;
      for p: slot_t do
        if x.first.mask[p] then
          if w[p].flow = held.entry.flow then
            in_first := true;
          elsif w[p].elig <= x.t then
            rest_ok := true;
          endif;
        endif;
      end;
    else
      in_first := x.first.addr = held.addr;
      rest_ok := held.rest_count > 0;
      if rest_ok then rest_ok := held.rest_min_elig <= x.t; endif;
    endif;
    if in_first & !rest_ok then
      x.read := x.second;
      x.mode := HELD_OR_WORD;
    endif;
  endif;
  undefine x.first;
  undefine x.second;
end;

procedure stage_read(var x: request_t);
begin
  undefine x.word;
  if x.read.valid then
    x.word := snapshot_word(x.read.addr, HOLD);
  endif;
end;

procedure pick_slot(x: request_t; skip: boolean; skip_slot: slot_t; var r: result_t);
var done: boolean;
begin
  r := no_result();
  done := false;
  if x.read.valid then
    for p: slot_t do
      if x.read.mask[p] & !done & !(skip & p = skip_slot) then
        if x.word[p].elig <= x.t then
          r.valid := true;
          r.entry := x.word[p];
          r.addr := x.read.addr;
          r.slot := p;
          rest_of(x.word, x.read.mask, p, skip, skip_slot, r);
          done := true;
        endif;
      endif;
    end;
  endif;
end;

-- with tracking by flow the place and rest of a result follow from the state
procedure strip(var r: result_t);
begin
  if r.valid then
    undefine r.addr;
    undefine r.slot;
    undefine r.rest_count;
    undefine r.rest_min_rank;
    undefine r.rest_min_elig;
  endif;
end;

procedure stage_select(var x: request_t);
var
  skip: boolean;
  skip_slot: slot_t;
begin
  pick_slot(x, false, 0, x.kept);
  x.taken := x.kept;
  if held.valid then
    if x.mode = HELD_OR_WORD then
      x.kept := held;
    else
      skip := false;
      skip_slot := 0;
      if x.read.valid then
        if TRACK_HELD then
          for p: slot_t do
            if x.read.mask[p] then
              if x.word[p].flow = held.entry.flow then
                skip := true;
                skip_slot := p;
              endif;
            endif;
          end;
        elsif x.read.addr = held.addr then
          skip := true;
          skip_slot := held.slot;
        endif;
      endif;
      if skip then pick_slot(x, true, skip_slot, x.taken); endif;
    endif;
  endif;
  if TRACK_HELD then
    strip(x.taken);
    strip(x.kept);
  endif;
  undefine x.read;
  undefine x.mode;
  undefine x.word;
end;

-- commits

procedure commit_extract();
var
  i: position_count_t;
  found: boolean;
  a: addr_t;
  p: slot_t;
begin
  if TRACK_HELD then
    locate(held.entry.flow, found, a, p);
    if !found then error "extract finds no held entry"; endif;
    i := position_of(a);
    descriptors[i].mask[p] := false;
    rest_of(newest_word(a), descriptors[i].mask, p, false, p, held);
  else
    i := position_of(held.addr);
    descriptors[i].mask[held.slot] := false;
  endif;
  descriptors[i].count := held.rest_count;
  if held.rest_count = 0 then
    undefine descriptors[i].min_rank;
    undefine descriptors[i].min_elig;
  else
    descriptors[i].min_elig := held.rest_min_elig;
    if RECORD_MIN_RANK | isundefined(descriptors[i].min_rank) then
      descriptors[i].min_rank := held.rest_min_rank;
    endif;
  endif;
end;

-- an insert completes, false when its split finds no free sublist
function complete_insert(k: insert_slot_t; f: flow_t; e: time_t): boolean;
var
  a: addr_t;
  b: addr_t;
  i: position_count_t;
  j: position_count_t;
  list: moved_list_t;
  n: list_t;
  placed: boolean;
  fresh_at: list_t;
  x: moved_t;
  m: position_count_t;
begin
  a := inserts[k].target;
  i := position_of(a);
  if i = SUBLISTS then error "insert target has no descriptor"; endif;
  if !descriptors[i].used then
    undefine descriptors[i].mask;
    for p: slot_t do descriptors[i].mask[p] := false; end;
  endif;

  -- entries in rank order with the new one after its equals
  undefine list;
  n := 0;
  placed := false;
  x.entry.flow := f;
  x.entry.rank := inserts[k].rank;
  x.entry.elig := e;
  x.fresh := true;
  undefine x.addr;
  undefine x.slot;
  for p: slot_t do
    if descriptors[i].mask[p] then
      if !placed & inserts[k].word[p].rank > inserts[k].rank then
        list[n] := x;
        fresh_at := n;
        n := n + 1;
        placed := true;
      endif;
      list[n].entry := inserts[k].word[p];
      list[n].fresh := false;
      list[n].addr := a;
      list[n].slot := p;
      n := n + 1;
    endif;
  end;
  if !placed then
    list[n] := x;
    fresh_at := n;
    n := n + 1;
  endif;

  if n <= SLOTS then
    set_descriptor(i, a, list, 0, n, 0);
    follow(held, list, 0, n, a, 0);
  else
    j := first_free();
    if j = SUBLISTS then return false; endif;
    b := descriptors[j].addr;
    m := j;
    while m > i + 1 do
      descriptors[m] := descriptors[m - 1];
      m := m - 1;
    end;

    -- the half with the new entry goes to the free sublist, the other half keeps its word
    if fresh_at <= SLOTS / 2 then
      set_descriptor(i, b, list, 0, SLOTS / 2 + 1, 0);
      keep_descriptor(i + 1, a, list, SLOTS / 2 + 1, n);
      follow(held, list, 0, SLOTS / 2 + 1, b, 0);
    else
      keep_descriptor(i, a, list, 0, SLOTS / 2);
      set_descriptor(i + 1, b, list, SLOTS / 2, n, SLOTS / 2 - 1);
      follow(held, list, SLOTS / 2, n, b, SLOTS / 2 - 1);
    endif;
  endif;
  if TRACK_HELD then resolve(held); endif;
  return true;
end;

procedure engine_op();
var
  list: moved_list_t;
  n: list_t;
  w: word_t;
  done: boolean;
  a: addr_t;
begin
  done := false;

  -- reclaim
  for i: position_t do
    if !done & descriptors[i].used then
      if descriptors[i].count = 0 then
        free_descriptor(i);
        done := true;
      endif;
    endif;
  end;

  -- merge
  if !done & free_count() < MERGE_FREE then
    for i: position_t do
      if !done & i < SUBLISTS - 1 then
        if descriptors[i].used & descriptors[i + 1].used then
          if descriptors[i].count + descriptors[i + 1].count <= SLOTS then
            undefine list;
            n := 0;
            for h: 0..1 do
              w := newest_word(descriptors[i + h].addr);
              for p: slot_t do
                if descriptors[i + h].mask[p] then
                  list[n].entry := w[p];
                  list[n].fresh := false;
                  list[n].addr := descriptors[i + h].addr;
                  list[n].slot := p;
                  n := n + 1;
                endif;
              end;
            end;
            a := descriptors[i].addr;
            free_descriptor(i + 1);
            set_descriptor(i, a, list, 0, n, 0);
            follow(held, list, 0, n, a, 0);
            if TRACK_HELD then resolve(held); endif;
            done := true;
          endif;
        endif;
      endif;
    end;
  endif;
end;

function engine_work(): boolean;
begin
  for i: position_t do
    if descriptors[i].used then
      if descriptors[i].count = 0 then return true; endif;
    endif;
  end;
  if free_count() >= MERGE_FREE then return false; endif;
  for i: position_t do
    if i < SUBLISTS - 1 then
      if descriptors[i].used & descriptors[i + 1].used then
        if descriptors[i].count + descriptors[i + 1].count <= SLOTS then return true; endif;
      endif;
    endif;
  end;
  return false;
end;

procedure remove_insert(k: insert_slot_t);
begin
  for j: insert_slot_t do
    if j >= k & j < INSERT_SLOTS - 1 then inserts[j] := inserts[j + 1]; endif;
  end;
  undefine inserts[INSERT_SLOTS - 1];
  inserts[INSERT_SLOTS - 1].valid := false;
end;

function first_waiting(): insert_count_t;
begin
  for k: insert_slot_t do
    if inserts[k].valid then
      if inserts[k].waiting then return k; endif;
    endif;
  end;
  return INSERT_SLOTS;
end;

function active_inserts(): boolean;
begin
  for k: insert_slot_t do
    if inserts[k].valid then
      if !inserts[k].waiting then return true; endif;
    endif;
  end;
  return false;
end;

function completion_due(): boolean;
begin
  for k: insert_slot_t do
    if inserts[k].valid then
      if !inserts[k].waiting & inserts[k].stage = DONE_STAGE then return true; endif;
    endif;
  end;
  return false;
end;

-- words no reader can reach are forgotten

function referenced(a: addr_t): boolean;
begin
  if at_search.valid then
    if at_search.first.valid then
      if at_search.first.addr = a then return true; endif;
    endif;
    if at_search.second.valid then
      if at_search.second.addr = a then return true; endif;
    endif;
  endif;
  if at_encode.valid then
    if at_encode.read.valid then
      if at_encode.read.addr = a then return true; endif;
    endif;
  endif;
  return false;
end;

procedure forget();
var
  newest: buffer_count_t;
  i: position_count_t;
begin
  for a: addr_t do
    if !referenced(a) then
      newest := BUFFER_WORDS;
      for k: buffer_slot_t do
        if write_buffer[k].valid then
          if write_buffer[k].addr = a then
            if newest != BUFFER_WORDS then undefine write_buffer[newest].word; endif;
            newest := k;
          endif;
        endif;
      end;
      i := position_of(a);
      if newest != BUFFER_WORDS then
        undefine memory[a];
      endif;
      if !descriptors[i].used then
        undefine memory[a];
        if newest != BUFFER_WORDS then undefine write_buffer[newest].word; endif;
      else
        for p: slot_t do
          if !descriptors[i].mask[p] then
            if newest != BUFFER_WORDS then
              undefine write_buffer[newest].word[p];
            else
              undefine memory[a][p];
            endif;
          endif;
        end;
      endif;
    endif;
  end;
end;

-- time values are kept relative to the oldest request in flight

function lower(e: time_t; m: time_t): time_t;
begin
  return (e > m ? e - m : 0);
end;

procedure lower_word(var w: word_t; m: time_t);
begin
  for p: slot_t do
    if !isundefined(w[p].elig) then w[p].elig := lower(w[p].elig, m); endif;
  end;
end;

procedure lower_result(var r: result_t; m: time_t);
begin
  if r.valid then
    r.entry.elig := lower(r.entry.elig, m);
    if !isundefined(r.rest_count) then
      if r.rest_count > 0 then r.rest_min_elig := lower(r.rest_min_elig, m); endif;
    endif;
  endif;
end;

procedure rebase();
var m: time_t;
begin
  m := now;
  if at_input.valid & at_input.t < m then m := at_input.t; endif;
  if at_search.valid & at_search.t < m then m := at_search.t; endif;
  if at_encode.valid & at_encode.t < m then m := at_encode.t; endif;
  if at_read.valid & at_read.t < m then m := at_read.t; endif;
  if at_select.valid & at_select.t < m then m := at_select.t; endif;
  if m = 0 then return; endif;

  now := now - m;
  if at_input.valid then at_input.t := at_input.t - m; endif;
  if at_search.valid then at_search.t := at_search.t - m; endif;
  if at_encode.valid then at_encode.t := at_encode.t - m; endif;
  if at_read.valid then
    at_read.t := at_read.t - m;
    if at_read.read.valid then lower_word(at_read.word, m); endif;
  endif;
  if at_select.valid then
    at_select.t := at_select.t - m;
    lower_result(at_select.taken, m);
    lower_result(at_select.kept, m);
  endif;
  lower_result(held, m);
  for i: position_t do
    if descriptors[i].used then
      if descriptors[i].count > 0 then descriptors[i].min_elig := lower(descriptors[i].min_elig, m); endif;
    endif;
  end;
  for a: addr_t do
    lower_word(memory[a], m);
  end;
  for k: buffer_slot_t do
    if write_buffer[k].valid then lower_word(write_buffer[k].word, m); endif;
  end;
  for k: insert_slot_t do
    if inserts[k].valid then
      if inserts[k].read_done then lower_word(inserts[k].word, m); endif;
    endif;
  end;
  for f: flow_t do
    if reference[f].live | reference[f].taken then reference[f].elig := lower(reference[f].elig, m); endif;
  end;
end;

-- one edge

procedure step(request: boolean; advance: boolean; accept: boolean);
var
  next_search: request_t;
  next_encode: request_t;
  next_read: request_t;
  next_select: request_t;
  out: result_t;
  wanted: result_t;
  outputs: boolean;
  extract_due: boolean;
  request_read: boolean;
  insert_read: boolean;
  completed: boolean;
  engine_allowed: boolean;
  k: insert_count_t;
  old_dn_valid: boolean;
  old_dn_taken: boolean;
  old_top_busy: boolean;
begin
  old_dn_valid := dn_outcome_valid;
  undefine old_dn_taken;
  if dn_outcome_valid then old_dn_taken := dn_outcome_taken; endif;
  old_top_busy := top_busy;
  dn_outcome_valid := false;
  undefine dn_outcome_taken;
  if gap < MIN_GAP then gap := gap + 1; endif;
  if accept_gap < MIN_GAP then accept_gap := accept_gap + 1; endif;
  if insert_gap < MIN_GAP then insert_gap := insert_gap + 1; endif;
  for i: buffer_slot_t do
    if write_buffer[i].valid & write_buffer[i].age < HOLD then write_buffer[i].age := write_buffer[i].age + 1; endif;
  end;
  extract_due := outcome_valid & outcome_taken & !outcome_committed;

  -- request stages, from the state before this edge
  undefine next_search;
  next_search.valid := false;
  if at_input.valid then
    next_search := at_input;
    stage_search(next_search, extract_due);
  endif;
  undefine next_encode;
  next_encode.valid := false;
  if at_search.valid then
    next_encode := at_search;
    stage_encode(next_encode);
  endif;
  undefine next_read;
  next_read.valid := false;
  request_read := false;
  if at_encode.valid then
    next_read := at_encode;
    stage_read(next_read);
    request_read := at_encode.read.valid;
  endif;
  undefine next_select;
  next_select.valid := false;
  if at_read.valid then
    next_select := at_read;
    stage_select(next_select);
  endif;
  outputs := at_select.valid;
  out := no_result();
  if outputs then
    if answered & !outcome_valid then error "outcome missing at the output stage"; endif;
    if answered & outcome_taken then
      out := at_select.taken;
    else
      out := at_select.kept;
    endif;
    wanted := expected(at_select);
    if wanted.valid != out.valid then error "candidate differs from the reference"; endif;
    if wanted.valid then
      if wanted.entry.flow != out.entry.flow | wanted.entry.rank != out.entry.rank
         | wanted.entry.elig != out.entry.elig then
        error "candidate differs from the reference";
      endif;
    endif;
  endif;

  -- insert stages
  insert_read := false;
  for j: insert_slot_t do
    if inserts[j].valid & !inserts[j].waiting then
      if inserts[j].stage = 0 & !LATE_INSERT_SEARCH then
        inserts[j].target := insert_target(inserts[j].rank);
      endif;
      if (inserts[j].stage = 2 & !request_read) | (inserts[j].stage = 3 & !inserts[j].read_done) then
        if inserts[j].stage = 3 & request_read then error "insert read meets a request read twice"; endif;
        if LATE_INSERT_SEARCH then
          inserts[j].target := insert_target(inserts[j].rank);
        endif;
        inserts[j].word := newest_word(inserts[j].target);
        inserts[j].read_done := true;
        insert_read := true;
      endif;
    endif;
  end;

  -- commits, each seeing the one before
  engine_allowed := !extract_due & !active_inserts() & (PARK_SPLIT | first_waiting() = INSERT_SLOTS);
  if extract_due then
    commit_extract();
    outcome_committed := true;
    if TRACK_HELD then strip(held); endif;
    for f: flow_t do
      if reference[f].taken then
        reference[f].taken := false;
        for g: flow_t do
          if (reference[g].live | reference[g].taken) & reference[g].order > reference[f].order then
            reference[g].order := reference[g].order - 1;
          endif;
        end;
        forget_seen(next_search, reference[f].order);
        forget_seen(next_encode, reference[f].order);
        forget_seen(next_read, reference[f].order);
        forget_seen(next_select, reference[f].order);
        undefine reference[f].order;
        undefine reference[f].rank;
        undefine reference[f].elig;
      endif;
    end;
  endif;

  k := INSERT_SLOTS;
  for j: insert_slot_t do
    if inserts[j].valid & !inserts[j].waiting & k = INSERT_SLOTS then
      if inserts[j].stage = DONE_STAGE then k := j; endif;
    endif;
  end;
  if k != INSERT_SLOTS then
    if !value_chosen then error "completion without a value"; endif;
    if QUEUE_INSERTS & first_waiting() < k then
      inserts[k].waiting := true;
    elsif first_waiting() < k then
      error "insert completes while an earlier split waits";
    else
      completed := complete_insert(k, value_flow, value_elig);
      if completed then
        reference[value_flow].live := true;
        reference[value_flow].taken := false;
        reference[value_flow].rank := inserts[k].rank;
        reference[value_flow].elig := value_elig;
        reference[value_flow].order := live_count() - 1;
        remove_insert(k);
      else
        inserts[k].waiting := true;
      endif;
    endif;
  endif;

  if engine_allowed & engine_work() then
    engine_op();
  endif;

  -- a waiting insert starts again once a sublist is free and the engine is idle
  k := first_waiting();
  if k != INSERT_SLOTS & PARK_SPLIT then
    if first_free() != SUBLISTS & !active_inserts() & insert_gap >= MIN_GAP then
      inserts[k].waiting := false;
      inserts[k].stage := 0;
      inserts[k].read_done := false;
      undefine inserts[k].word;
      undefine inserts[k].target;
      insert_gap := 0;
    endif;
  endif;

  for j: insert_slot_t do
    if inserts[j].valid & !inserts[j].waiting then
      if inserts[j].stage < DONE_STAGE then
        if j != k | first_waiting() = INSERT_SLOTS then
          inserts[j].stage := inserts[j].stage + 1;
        endif;
      endif;
    endif;
  end;

  -- registers of the request stages
  if outputs then
    held := out;
    if TRACK_HELD then resolve(held); endif;
    answered := true;
    outcome_valid := false;
    undefine outcome_taken;
    undefine outcome_committed;
    candidate_valid := true;
    candidate_age := 0;
    if out.valid then candidate_flow := out.entry.flow; else undefine candidate_flow; endif;
  elsif candidate_valid then
    if candidate_age = 0 then
      candidate_age := 1;
    else
      -- pick
      dn_outcome_valid := true;
      dn_outcome_taken := !isundefined(candidate_flow);
      if dn_outcome_taken then dn_outcome_taken := pick_taken; endif;
      if dn_outcome_taken then
        reference[candidate_flow].live := false;
        reference[candidate_flow].taken := true;
        top_count := top_count - 1;
      endif;
      candidate_valid := false;
      undefine candidate_age;
      undefine candidate_flow;
    endif;
  endif;
  at_select := next_select;
  at_read := next_read;
  at_encode := next_encode;
  at_search := next_search;
  undefine at_input;
  at_input.valid := false;

  -- outcome register
  if old_dn_valid then
    if answered & outcome_valid then error "outcome arrives before the last one was used"; endif;
    outcome_valid := true;
    outcome_taken := old_dn_taken;
    outcome_committed := false;
  endif;

  -- write buffer
  if !request_read & !insert_read then drain_word(); endif;

  -- top side
  top_busy := busy;
  for e: 0..1 do
    if enqueues[e].valid then
      if enqueues[e].age = ARRIVAL_AGE - 1 then
        -- effective arrival at the bank
        k := INSERT_SLOTS;
        for j: insert_slot_t do
          if !inserts[j].valid & k = INSERT_SLOTS then k := j; endif;
        end;
        if k = INSERT_SLOTS then error "more inserts than the bank holds"; endif;
        undefine inserts[k];
        inserts[k].valid := true;
        inserts[k].stage := 0;
        inserts[k].rank := arrival_rank;
        inserts[k].read_done := false;
        inserts[k].waiting := false;
        if QUEUE_INSERTS & (first_waiting() != INSERT_SLOTS | insert_gap < MIN_GAP) then
          inserts[k].waiting := true;
        endif;
        if !inserts[k].waiting & insert_gap < MIN_GAP then error "inserts closer than four cycles"; endif;
        insert_gap := 0;
        undefine enqueues[e];
        enqueues[e].valid := false;
      else
        enqueues[e].age := enqueues[e].age + 1;
        if enqueues[e].age = CHOICE_AGE then
          if top_count < BANK_LIMIT then
            top_count := top_count + 1;
          else
            undefine enqueues[e];
            enqueues[e].valid := false;
          endif;
        endif;
      endif;
    endif;
  end;
  if !enqueues[0].valid & enqueues[1].valid then
    enqueues[0] := enqueues[1];
    undefine enqueues[1];
    enqueues[1].valid := false;
  endif;
  if accept then
    if accept_gap < MIN_GAP | old_top_busy then error "enqueue accepted while enq_ready is low"; endif;
    k := (enqueues[0].valid ? 1 : 0);
    enqueues[k].valid := true;
    enqueues[k].age := 0;
    accept_gap := 0;
  endif;

  -- request arrival
  if advance then now := now + 1; endif;
  if request then
    if gap < MIN_GAP then error "requests closer than four cycles"; endif;
    gap := 0;
    at_input.valid := true;
    at_input.t := now;
    at_input.seen := live_count();
  endif;

  -- busy
  busy := first_waiting() != INSERT_SLOTS;
  if busy then
    if busy_age = BUSY_LIMIT then error "busy for longer than the limit"; endif;
    busy_age := busy_age + 1;
  else
    busy_age := 0;
  endif;

  value_chosen := false;
  undefine value_flow;
  undefine value_elig;
  env_chosen := false;
  undefine arrival_rank;
  undefine pick_taken;

  -- a settled record is no longer read by any search or select
  if TRACK_HELD & answered & outcome_valid & !at_search.valid & !at_encode.valid & !at_read.valid & !at_select.valid then
    if !outcome_taken | outcome_committed then
      held := no_result();
      outcome_taken := false;
      undefine outcome_committed;
    endif;
  endif;

  forget();
  rebase();
end;

-- choices

function arrival_due(): boolean;
begin
  for e: 0..1 do
    if enqueues[e].valid then
      if enqueues[e].age = ARRIVAL_AGE - 1 then return true; endif;
    endif;
  end;
  return false;
end;

function pick_due(): boolean;
begin
  if !candidate_valid then return false; endif;
  if candidate_age != 1 then return false; endif;
  return !isundefined(candidate_flow);
end;

function flow_free(f: flow_t): boolean;
begin
  if reference[f].live | reference[f].taken then return false; endif;
  if held.valid then
    if held.entry.flow = f then return false; endif;
  endif;
  return true;
end;

ruleset f: flow_t; e: time_t do
  rule "insert value"
    completion_due() & !value_chosen & flow_free(f)
  ==>
  begin
    value_flow := f;
    value_elig := e;
    value_chosen := true;
  end;
end;

ruleset r: rank_t; t: boolean do
  rule "insert rank and outcome"
    (arrival_due() | pick_due()) & !env_chosen & (arrival_due() | r = 0) & (pick_due() | !t)
  ==>
  begin
    arrival_rank := r;
    pick_taken := t;
    env_chosen := true;
  end;
end;

ruleset request: boolean; advance: boolean; accept: boolean do
  rule "edge"
    (value_chosen | !completion_due()) & (env_chosen | !(arrival_due() | pick_due()))
    & (!request | gap + 1 >= MIN_GAP)
    & (!advance | (request & now < TIMES - 1))
    & (!accept | (accept_gap + 1 >= MIN_GAP & !top_busy & !enqueues[1].valid))
  ==>
  begin
    step(request, advance, accept);
  end;
end;

startstate
var i: position_count_t;
begin
  undefine descriptors;
  i := 0;
  for a: addr_t do
    descriptors[i].used := false;
    descriptors[i].addr := a;
    i := i + 1;
  end;
  undefine memory;
  undefine write_buffer;
  for k: buffer_slot_t do write_buffer[k].valid := false; end;
  undefine at_input;
  at_input.valid := false;
  undefine at_search;
  at_search.valid := false;
  undefine at_encode;
  at_encode.valid := false;
  undefine at_read;
  at_read.valid := false;
  undefine at_select;
  at_select.valid := false;
  held := no_result();
  answered := false;
  outcome_valid := false;
  undefine outcome_taken;
  undefine outcome_committed;
  undefine inserts;
  for k: insert_slot_t do inserts[k].valid := false; end;
  insert_gap := MIN_GAP;
  busy := false;
  busy_age := 0;
  now := 0;
  gap := MIN_GAP;
  accept_gap := MIN_GAP;
  undefine enqueues;
  for e: 0..1 do enqueues[e].valid := false; end;
  top_count := 0;
  top_busy := false;
  candidate_valid := false;
  undefine candidate_age;
  undefine candidate_flow;
  dn_outcome_valid := false;
  undefine dn_outcome_taken;
  undefine reference;
  for f: flow_t do
    reference[f].live := false;
    reference[f].taken := false;
  end;
  value_chosen := false;
  undefine value_flow;
  undefine value_elig;
  env_chosen := false;
  undefine arrival_rank;
  undefine pick_taken;
end;

-- checks on the stored state

function bank_consistent(): boolean;
var
  w: word_t;
  n: count_t;
  copies: array [flow_t] of 0..SUBLISTS * SLOTS;
  first: boolean;
  low: time_t;
  seen_free: boolean;
  any: boolean;
  last_rank: rank_t;
  last_order: order_t;
  f: flow_t;
begin
  for g: flow_t do copies[g] := 0; end;
  seen_free := false;
  any := false;
  for i: position_t do
    if !descriptors[i].used then
      seen_free := true;
    else
      if seen_free then error "a used descriptor follows a free one"; endif;
      w := newest_word(descriptors[i].addr);
      n := 0;
      first := true;
      for p: slot_t do
        if descriptors[i].mask[p] then
          if isundefined(w[p].flow) then error "a valid slot holds no entry"; endif;
          f := w[p].flow;
          copies[f] := copies[f] + 1;
          if !(reference[f].live | reference[f].taken) then error "bank holds an entry that was released"; endif;
          if w[p].rank != reference[f].rank | w[p].elig != reference[f].elig then error "bank entry differs from the reference"; endif;
          if first then
            if isundefined(descriptors[i].min_rank) then error "min_rank differs from the first valid entry"; endif;
            if descriptors[i].min_rank != w[p].rank then error "min_rank differs from the first valid entry"; endif;
            low := w[p].elig;
            first := false;
          elsif w[p].elig < low then
            low := w[p].elig;
          endif;
          if any then
            if w[p].rank < last_rank | (w[p].rank = last_rank & reference[f].order < last_order) then
              error "sublists out of rank and arrival order";
            endif;
          endif;
          any := true;
          last_rank := w[p].rank;
          last_order := reference[f].order;
          n := n + 1;
        endif;
      end;
      if n != descriptors[i].count then error "count differs from the mask"; endif;
      if n > 0 then
        if isundefined(descriptors[i].min_elig) then error "min_elig differs from the valid entries"; endif;
        if descriptors[i].min_elig != low then error "min_elig differs from the valid entries"; endif;
      endif;
    endif;
  end;
  for g: flow_t do
    if (reference[g].live | reference[g].taken) & copies[g] != 1 then error "an entry of the reference is lost or doubled"; endif;
  end;
  return true;
end;

invariant "bank agrees with the reference"
  bank_consistent();
