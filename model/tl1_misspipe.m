-- Amarante-TL1 miss-path pipeline

const
  REQUESTS: 3;
  KEYS: 3;
  BANKS: 2;
  QUEUE_DEPTH: 2;
  ENTRIES: 2;
  RECORDS: 4;

  -- bypasses and rules under check
  FORWARD_ALLOCATION: true;
  FORWARD_APPEND_TO_WALK: true;

type
  request_id: 0..REQUESTS-1;
  key_id: 0..KEYS-1;
  bank_id: 0..BANKS-1;
  entry_id: 0..ENTRIES-1;
  record_id: 0..RECORDS-1;
  slot_id: 0..QUEUE_DEPTH-1;
  queue_count: 0..QUEUE_DEPTH;

  request_state: enum { IDLE, BANK, QUEUED, TABLE, LISTED, REPLAY };

  op_kind: enum { NO_OP, LOOKUP, BEAT0, BEAT1 };
  bank_op: record
    kind: op_kind;
    request: request_id;
    entry: entry_id;
  end;

  queue_slot: record
    request: request_id;
    marked: boolean;
  end;

  bank_t: record
    valid: boolean;
    half0: boolean;
    half1: boolean;
    b0: bank_op;
    b1: bank_op;
    b2: bank_op;
    count: queue_count;
    queue: array [slot_id] of queue_slot;
    beat1_due: 0..2;
    beat_entry: entry_id;
  end;

  stage_t: record
    full: boolean;
    request: request_id;
    matched: boolean;
    entry: entry_id;
  end;

  record_kind: enum { FREE_RECORD, PLACEHOLDER, WAITING };
  record_t: record
    kind: record_kind;
    request: request_id;
    next: record_id;
  end;

  entry_t: record
    live: boolean;
    key: key_id;
    tail: record_id;
    filled: boolean;
    writing: boolean;
    written: boolean;
    walk: record_id;
    walk_seen: record_kind;
  end;

var
  request: array [request_id] of record
    state: request_state;
    key: key_id;
  end;
  bank: array [bank_id] of bank_t;
  intake_turn: bank_id;
  intake: stage_t;
  compare: stage_t;
  merge: stage_t;
  entry: array [entry_id] of entry_t;
  list: array [record_id] of record_t;
  replay: record
    full: boolean;
    request: request_id;
  end;

function key_bank(k: key_id): bank_id;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function free_records(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for x: record_id do
    if list[x].kind = FREE_RECORD then n := n + 1; endif;
  end;
  return n;
end;

procedure clear_op(var op: bank_op);
begin
  op.kind := NO_OP;
  undefine op.request;
  undefine op.entry;
end;

procedure clear_stage(var s: stage_t);
begin
  s.full := false;
  undefine s.request;
  undefine s.matched;
  undefine s.entry;
end;

procedure finish(r: request_id);
begin
  request[r].state := IDLE;
  undefine request[r].key;
end;

-- push a miss into the bank queue
procedure enqueue(b: bank_id; r: request_id; marked: boolean);
begin
  assert bank[b].count < QUEUE_DEPTH "hit-under-miss queue overflow";
  bank[b].queue[bank[b].count].request := r;
  bank[b].queue[bank[b].count].marked := marked;
  bank[b].count := bank[b].count + 1;
  request[r].state := QUEUED;
end;

procedure dequeue(b: bank_id; i: slot_id);
begin
  for j: slot_id do
    if j >= i & j < QUEUE_DEPTH - 1 then
      bank[b].queue[j] := bank[b].queue[j + 1];
    endif;
  end;
  undefine bank[b].queue[QUEUE_DEPTH - 1];
  bank[b].count := bank[b].count - 1;
end;

function oldest_waiting(b: bank_id): 0..QUEUE_DEPTH;
begin
  for i: slot_id do
    if i < bank[b].count & !bank[b].queue[i].marked then return i; endif;
  end;
  return QUEUE_DEPTH;
end;

function oldest_marked(b: bank_id): 0..QUEUE_DEPTH;
begin
  for i: slot_id do
    if i < bank[b].count & bank[b].queue[i].marked then return i; endif;
  end;
  return QUEUE_DEPTH;
end;

function bank_load(b: bank_id): 0..QUEUE_DEPTH + 2;
var n: 0..QUEUE_DEPTH + 2;
begin
  n := bank[b].count;
  if bank[b].b0.kind = LOOKUP then n := n + 1; endif;
  if bank[b].b1.kind = LOOKUP then n := n + 1; endif;
  return n;
end;

function in_intake(k: key_id): boolean;
begin
  return (compare.full & request[compare.request].key = k)
       | (merge.full & request[merge.request].key = k)
       | (intake.full & request[intake.request].key = k);
end;

function entry_done(e: entry_id): boolean;
begin
  return entry[e].live & entry[e].filled & entry[e].written
       & entry[e].walk_seen = PLACEHOLDER
       & !in_intake(entry[e].key);
end;

startstate
begin
  for r: request_id do
    request[r].state := IDLE;
    undefine request[r].key;
  end;
  for b: bank_id do
    bank[b].valid := false;
    bank[b].half0 := false;
    bank[b].half1 := false;
    clear_op(bank[b].b0);
    clear_op(bank[b].b1);
    clear_op(bank[b].b2);
    bank[b].count := 0;
    undefine bank[b].queue;
    bank[b].beat1_due := 0;
    undefine bank[b].beat_entry;
  end;
  intake_turn := 0;
  clear_stage(intake);
  clear_stage(compare);
  clear_stage(merge);
  for e: entry_id do
    entry[e].live := false;
    undefine entry[e].key;
    undefine entry[e].tail;
    undefine entry[e].filled;
    undefine entry[e].writing;
    undefine entry[e].written;
    undefine entry[e].walk;
    undefine entry[e].walk_seen;
  end;
  for x: record_id do
    list[x].kind := FREE_RECORD;
    undefine list[x].request;
    undefine list[x].next;
  end;
  replay.full := false;
  undefine replay.request;
end;

-- one clock cycle, with the inputs of this cycle as parameters
ruleset new_request: 0..REQUESTS; new_key: key_id; fill: 0..ENTRIES; front_ready: boolean do
rule "clock"
  (new_request = REQUESTS | request[new_request].state = IDLE)
  & (new_request < REQUESTS | new_key = 0)
  & (fill = ENTRIES | (entry[fill].live & !entry[fill].filled))
==>
var
  next_intake: stage_t;
  next_compare: stage_t;
  next_merge: stage_t;
  append_record: 0..RECORDS;
  append_data: record_t;
  stall: boolean;
  allocated: 0..ENTRIES;
  fresh: record_id;
  spare: record_id;
  found: boolean;
  seen: record_t;
  walked: 0..ENTRIES;
  done: array [entry_id] of boolean;
  i: 0..QUEUE_DEPTH;
  b: bank_id;
  taken: 0..QUEUE_DEPTH;
  taken_bank: bank_id;
  beat_bank: array [bank_id] of boolean;
  beat1_now: array [bank_id] of boolean;
  e: entry_id;
  op: bank_op;
begin
  append_record := RECORDS;
  undefine append_data;
  allocated := ENTRIES;
  walked := ENTRIES;
  for x: entry_id do done[x] := entry_done(x); end;

  -- front takes the replayed quad
  if replay.full & front_ready then
    finish(replay.request);
    replay.full := false;
    undefine replay.request;
  endif;

  -- merge stage: append to the tail placeholder or allocate
  stall := false;
  if merge.full then
    if merge.matched then
      e := merge.entry;
      assert entry[e].live & entry[e].key = request[merge.request].key "merge into an entry of another key";
      if free_records() >= 1 then
        for x: record_id do
          if list[x].kind = FREE_RECORD then fresh := x; endif;
        end;
        list[fresh].kind := PLACEHOLDER;
        append_record := entry[e].tail;
        append_data.kind := WAITING;
        append_data.request := merge.request;
        append_data.next := fresh;
        entry[e].tail := fresh;
      else
        stall := true;
      endif;
    else
      found := false;
      for x: entry_id do
        if !found & !entry[x].live then found := true; e := x; endif;
      end;
      if found & free_records() >= 2 then
        for x: record_id do
          if list[x].kind = FREE_RECORD then fresh := x; endif;
        end;
        list[fresh].kind := PLACEHOLDER;
        for x: record_id do
          if list[x].kind = FREE_RECORD then spare := x; endif;
        end;
        list[spare].kind := PLACEHOLDER;
        entry[e].live := true;
        entry[e].key := request[merge.request].key;
        entry[e].filled := false;
        entry[e].writing := false;
        entry[e].written := false;
        entry[e].walk := fresh;
        undefine entry[e].walk_seen;
        append_record := fresh;
        append_data.kind := WAITING;
        append_data.request := merge.request;
        append_data.next := spare;
        entry[e].tail := spare;
        allocated := e;
      else
        stall := true;
      endif;
    endif;
    if !stall then
      request[merge.request].state := LISTED;
    endif;
  endif;

  -- compare stage, with the allocation in flight forwarded
  taken := QUEUE_DEPTH;
  if stall then
    next_merge := merge;
    next_compare := compare;
    next_intake := intake;
  else
    next_merge := compare;
    if compare.full then
      next_merge.matched := false;
      for x: entry_id do
        if entry[x].live & x != allocated & entry[x].key = request[compare.request].key then
          assert !next_merge.matched "two live entries hold one key";
          next_merge.matched := true;
          next_merge.entry := x;
        endif;
      end;
      if FORWARD_ALLOCATION & allocated < ENTRIES then
        if entry[allocated].key = request[compare.request].key then
          next_merge.matched := true;
          next_merge.entry := allocated;
        endif;
      endif;
      if !next_merge.matched then undefine next_merge.entry; endif;
    endif;
    next_compare := intake;

    -- intake stage: bank misses, round robin
    clear_stage(next_intake);
    for turn: bank_id do
      b := (intake_turn + turn) % BANKS;
      i := oldest_waiting(b);
      if taken = QUEUE_DEPTH & i < QUEUE_DEPTH then
        taken := i;
        taken_bank := b;
      endif;
    end;
    if taken < QUEUE_DEPTH then
      next_intake.full := true;
      next_intake.request := bank[taken_bank].queue[taken].request;
      request[next_intake.request].state := TABLE;
      intake_turn := (taken_bank + 1) % BANKS;
    endif;
  endif;

  -- replay walk: the record read last cycle is replayed
  for x: entry_id do
    if walked = ENTRIES & entry[x].live & entry[x].filled & entry[x].walk_seen = WAITING & !replay.full then
      walked := x;
      seen := list[entry[x].walk];
      assert seen.kind = WAITING "walk replays a record that holds no request";
      replay.full := true;
      replay.request := seen.request;
      request[seen.request].state := REPLAY;
      list[entry[x].walk].kind := FREE_RECORD;
      undefine list[entry[x].walk].request;
      undefine list[entry[x].walk].next;
      entry[x].walk := seen.next;
    endif;
  end;

  -- list reads return the old record on a same-address write
  if fill < ENTRIES then
    entry[fill].filled := true;
  endif;
  for x: entry_id do
    if entry[x].live & entry[x].filled & (walked = x | fill = x | entry[x].walk_seen != WAITING) then
      if FORWARD_APPEND_TO_WALK & append_record = entry[x].walk then
        entry[x].walk_seen := WAITING;
      else
        entry[x].walk_seen := list[entry[x].walk].kind;
      endif;
    endif;
  end;
  if append_record < RECORDS then
    list[append_record] := append_data;
  endif;

  -- bank stage B2: data macros
  for bb: bank_id do
    op := bank[bb].b2;
    if op.kind = LOOKUP then
      assert bank[bb].half0 & bank[bb].half1 "hit reads a half-written line";
    elsif op.kind = BEAT0 then
      bank[bb].half0 := true;
    elsif op.kind = BEAT1 then
      bank[bb].half1 := true;
      entry[op.entry].written := true;
      entry[op.entry].writing := false;
    endif;
  end;

  -- bank stage B1: compare and victim
  for bb: bank_id do
    beat1_now[bb] := bank[bb].b0.kind = BEAT1;
    op := bank[bb].b1;
    if op.kind = LOOKUP then
      if bank[bb].valid then
        finish(op.request);
      else
        enqueue(bb, op.request, beat1_now[bb]);
        clear_op(bank[bb].b1);
      endif;
    elsif op.kind = BEAT0 then
      bank[bb].valid := false;
      bank[bb].half0 := false;
      bank[bb].half1 := false;
    endif;
  end;

  -- bank stage B0: beat 1 sets valid and marks the queue
  for bb: bank_id do
    if beat1_now[bb] then
      bank[bb].valid := true;
      for j: slot_id do
        if j < bank[bb].count then
          if !(taken < QUEUE_DEPTH & taken_bank = bb & taken = j) then
            bank[bb].queue[j].marked := true;
          endif;
        endif;
      end;
    endif;
  end;

  -- remove the request that the table took
  if taken < QUEUE_DEPTH then
    dequeue(taken_bank, taken);
  endif;

  -- advance bank pipelines and fill the free B0 slots
  for bb: bank_id do
    bank[bb].b2 := bank[bb].b1;
    bank[bb].b1 := bank[bb].b0;
    clear_op(bank[bb].b0);
    beat_bank[bb] := false;
    if bank[bb].beat1_due = 1 then
      bank[bb].b0.kind := BEAT1;
      bank[bb].b0.entry := bank[bb].beat_entry;
      bank[bb].beat1_due := 0;
      undefine bank[bb].beat_entry;
      beat_bank[bb] := true;
    elsif bank[bb].beat1_due = 2 then
      bank[bb].beat1_due := 1;
    else
      for x: entry_id do
        if !beat_bank[bb] & entry[x].live & entry[x].filled & !entry[x].writing & !entry[x].written
           & key_bank(entry[x].key) = bb then
          beat_bank[bb] := true;
          entry[x].writing := true;
          bank[bb].b0.kind := BEAT0;
          bank[bb].b0.entry := x;
          bank[bb].beat1_due := 2;
          bank[bb].beat_entry := x;
        endif;
      end;
    endif;
    if !beat_bank[bb] then
      i := oldest_marked(bb);
      if i < QUEUE_DEPTH then
        bank[bb].b0.kind := LOOKUP;
        bank[bb].b0.request := bank[bb].queue[i].request;
        request[bank[bb].queue[i].request].state := BANK;
        dequeue(bb, i);
      elsif new_request < REQUESTS & key_bank(new_key) = bb & bank_load(bb) < QUEUE_DEPTH then
        bank[bb].b0.kind := LOOKUP;
        bank[bb].b0.request := new_request;
        request[new_request].state := BANK;
        request[new_request].key := new_key;
      endif;
    endif;
  end;

  -- release entries whose walk has ended, with their placeholder
  for x: entry_id do
    if done[x] then
      assert entry[x].live "release of a free entry";
      list[entry[x].walk].kind := FREE_RECORD;
      undefine list[entry[x].walk].request;
      undefine list[entry[x].walk].next;
      entry[x].live := false;
      undefine entry[x].key;
      undefine entry[x].tail;
      undefine entry[x].filled;
      undefine entry[x].writing;
      undefine entry[x].written;
      undefine entry[x].walk;
      undefine entry[x].walk_seen;
    endif;
  end;

  intake := next_intake;
  compare := next_compare;
  merge := next_merge;
end;
end;

-- ownership
invariant "listed request sits in its entry's list"
  forall r: request_id do
    request[r].state = LISTED ->
      exists x: record_id do list[x].kind = WAITING & list[x].request = r end
  end;

invariant "every waiting record belongs to a live entry"
  forall x: record_id do
    list[x].kind != FREE_RECORD ->
      exists e: entry_id do entry[e].live & (entry[e].tail = x | entry[e].walk = x
        | exists y: record_id do list[y].kind = WAITING & list[y].next = x end) end
  end;

invariant "one live entry for each key"
  forall e: entry_id do forall x: entry_id do
    (e != x & entry[e].live & entry[x].live) -> entry[e].key != entry[x].key
  end end;

-- progress
liveness "every request is answered"
  forall r: request_id do request[r].state = IDLE end;
