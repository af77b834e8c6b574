-- Amarante-TL1 miss-path messages

const
  REQUESTS: 2;
  ENTRIES: 2;
  RECORDS: 2;
  WAYS: 2;
  LINES: 2;
  TEXTURES: 2;
  QUEUE_DEPTH: 2;
  RESETS: 0;
  PARTITIONS: 2;
  CONFIG_OPS: 2;

  -- rules chosen from counterexamples
  HOLD_READS_UNTIL_RESYNC_ANSWER: true;
  RESEND_CONFIG_AT_RESYNC_ANSWER: true;
  OPEN_ENTRY_WAITS_FOR_TRANSIT_ONLY: true;

type
  request_id: scalarset(REQUESTS);
  entry_id: scalarset(ENTRIES);
  stage_id: scalarset(ENTRIES);
  way_id: 0..WAYS-1;
  line_id: 0..LINES-1;
  texture_id: 0..TEXTURES-1;
  version: 0..1;
  way_mask: 0..3;
  partition_id: 0..PARTITIONS-1;

  request_state: enum { IDLE, ISSUED, QUEUED, REISSUE, TRANSIT, LISTED, ANSWERED };
  request_t: record
    state: request_state;
    paired: boolean;
    line: line_id;
    texture: texture_id;
    need: version;
    entry: entry_id;
  end;

  entry_state: enum { FREE, READING, STAGED };
  entry_t: record
    state: entry_state;
    line: line_id;
    texture: texture_id;
    sent: boolean;
    closed: boolean;
    partition: partition_id;
    stage: stage_id;
    written: boolean;
  end;

  stage_t: record
    owned: boolean;
    owner: entry_id;
    full: boolean;
    data: version;
  end;

  way_t: record
    valid: boolean;
    tag: line_id;
    data: version;
  end;

  miss_kind: enum { NO_MESSAGE, LINE_READ, RESYNC, CONFIG_ANSWER };
  config_op: enum { NO_CONFIG, PARTITION, INVALIDATE };
  fabric_config_state: enum { CONFIG_IDLE, CONFIG_SENT, CONFIG_RESEND };

var
  -- address unit side
  request: array [request_id] of request_t;

  -- bank, one set
  way: array [way_id] of way_t;
  lru: way_id;
  fill_busy: boolean;
  fill_entry: entry_id;
  fill_way: way_id;

  -- miss table and staging
  entry: array [entry_id] of entry_t;
  stage: array [stage_id] of stage_t;

  -- configuration
  partition: partition_id;
  config_pending: config_op;
  config_cleared: boolean;

  -- miss link offer and link state
  miss_offer: miss_kind;
  miss_entry: entry_id;
  resync_due: boolean;
  resync_wait: boolean;
  in_reset: boolean;
  resets_left: 0..RESETS;

  -- L2 fabric
  l2_version: array [line_id] of version;
  floor: array [line_id] of version;
  fabric_read: array [entry_id] of boolean;
  fabric_read_old: array [entry_id] of boolean;
  fabric_resync: boolean;
  fabric_config: fabric_config_state;
  fabric_config_op: config_op;
  fabric_config_floor: version;
  fabric_config_partition: partition_id;

-- partition table
function partition_mask(p: partition_id; t: texture_id): way_mask;
begin
  if p = 0 then return 3; endif;
  if t = 0 then return 1; else return 0; endif;
end;

function has_way(m: way_mask; w: way_id): boolean;
begin
  if w = 0 then return m = 1 | m = 3; else return m = 2 | m = 3; endif;
end;

function records_used(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: request_id do
    if request[r].state = LISTED then n := n + 1; endif;
  end;
  return n;
end;

function bank_load(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: request_id do
    if request[r].state = ISSUED | request[r].state = QUEUED | request[r].state = REISSUE then
      n := n + 1;
    endif;
  end;
  return n;
end;

function live(e: entry_id): boolean;
begin
  return entry[e].state != FREE;
end;

function entry_ways(e: entry_id): way_mask;
begin
  return partition_mask(entry[e].partition, entry[e].texture);
end;

function installs(e: entry_id): boolean;
begin
  return !entry[e].closed & entry_ways(e) != 0;
end;

-- answer a request with its data
procedure answer(r: request_id; v: version);
begin
  assert v >= request[r].need "request answered with data from before an invalidate answer";
  request[r].state := ANSWERED;
  undefine request[r].line;
  undefine request[r].texture;
  undefine request[r].need;
  undefine request[r].entry;
end;

-- look a request up in the set
procedure lookup(r: request_id);
var hit: boolean;
    hit_way: way_id;
begin
  hit := false;
  for w: way_id do
    if way[w].valid & way[w].tag = request[r].line then
      hit := true;
      hit_way := w;
    endif;
  end;
  if hit then
    lru := (hit_way + 1) % WAYS;
    answer(r, way[hit_way].data);
  else
    request[r].state := QUEUED;
  endif;
end;

procedure drop_request(r: request_id);
begin
  request[r].state := IDLE;
  undefine request[r].paired;
  undefine request[r].line;
  undefine request[r].texture;
  undefine request[r].need;
  undefine request[r].entry;
end;

procedure free_entry(e: entry_id);
var s: stage_id;
begin
  s := entry[e].stage;
  assert stage[s].owned & stage[s].owner = e "staging line released apart from its entry";
  stage[s].owned := false;
  stage[s].full := false;
  undefine stage[s].owner;
  undefine stage[s].data;
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].texture;
  undefine entry[e].sent;
  undefine entry[e].closed;
  undefine entry[e].partition;
  undefine entry[e].stage;
  undefine entry[e].written;
end;

procedure clear_block();
begin
  for r: request_id do drop_request(r); end;
  for w: way_id do
    way[w].valid := false;
    undefine way[w].tag;
    undefine way[w].data;
  end;
  lru := 0;
  fill_busy := false;
  undefine fill_entry;
  undefine fill_way;
  for s: stage_id do
    stage[s].owned := false;
    stage[s].full := false;
    undefine stage[s].owner;
    undefine stage[s].data;
  end;
  for e: entry_id do
    entry[e].state := FREE;
    undefine entry[e].line;
    undefine entry[e].texture;
    undefine entry[e].sent;
    undefine entry[e].closed;
    undefine entry[e].partition;
    undefine entry[e].stage;
    undefine entry[e].written;
  end;
  partition := 0;
  config_pending := NO_CONFIG;
  config_cleared := false;
  miss_offer := NO_MESSAGE;
  undefine miss_entry;
  resync_due := true;
  resync_wait := true;
end;

startstate
begin
  clear_block();
  in_reset := false;
  resets_left := RESETS;
  for l: line_id do
    l2_version[l] := 0;
    floor[l] := 0;
  end;
  undefine fabric_config_floor;
  for e: entry_id do
    fabric_read[e] := false;
    undefine fabric_read_old[e];
  end;
  fabric_resync := false;
  fabric_config := CONFIG_IDLE;
  fabric_config_op := NO_CONFIG;
  undefine fabric_config_partition;
end;

-- address unit: unpaired request
ruleset r: request_id; l: line_id; t: texture_id do
  rule "issue request"
    !in_reset & request[r].state = IDLE & bank_load() < QUEUE_DEPTH & (l = 0 | t = 0)
  ==>
  begin
    request[r].state := ISSUED;
    request[r].paired := false;
    request[r].line := l;
    request[r].texture := t;
    request[r].need := floor[l];
  end;
end;

-- address unit: trilinear pair, one quad on each request
ruleset finer: request_id; l0: line_id; l1: line_id; t: texture_id do
  rule "issue pair"
    !in_reset & bank_load() = 0 & ((l0 = 0 & l1 = 0) | t = 0)
    & forall r: request_id do request[r].state = IDLE end
  ==>
  begin
    for r: request_id do
      request[r].state := ISSUED;
      request[r].paired := true;
      request[r].texture := t;
      if r = finer then
        request[r].line := l0;
      else
        request[r].line := l1;
      endif;
      request[r].need := floor[request[r].line];
    end;
  end;
end;

-- bank: look up a request or a re-issue
ruleset r: request_id do
  rule "bank lookup"
    !in_reset & (request[r].state = ISSUED | request[r].state = REISSUE)
  ==>
  begin
    lookup(r);
  end;

  rule "queue offers a miss"
    !in_reset & request[r].state = QUEUED
  ==>
  begin
    request[r].state := TRANSIT;
  end;

  rule "response leaves"
    request[r].state = ANSWERED & !request[r].paired
  ==>
  begin
    drop_request(r);
  end;
end;

rule "pair leaves"
  forall r: request_id do request[r].state = ANSWERED & request[r].paired end
==>
begin
  for r: request_id do drop_request(r); end;
end;

-- miss table: merge or allocate
function open_match(r: request_id; e: entry_id): boolean;
begin
  return live(e) & !entry[e].closed & entry[e].line = request[r].line & entry[e].texture = request[r].texture;
end;

ruleset r: request_id; e: entry_id do
  rule "table merges a miss"
    !in_reset & request[r].state = TRANSIT & records_used() < RECORDS & open_match(r, e)
  ==>
  begin
    request[r].state := LISTED;
    request[r].entry := e;
  end;
end;

ruleset r: request_id; e: entry_id; s: stage_id do
  rule "table allocates an entry"
    !in_reset & request[r].state = TRANSIT & records_used() < RECORDS
    & !live(e) & !stage[s].owned
    & forall x: entry_id do !open_match(r, x) end
  ==>
  begin
    entry[e].state := READING;
    entry[e].line := request[r].line;
    entry[e].texture := request[r].texture;
    entry[e].sent := false;
    entry[e].closed := false;
    entry[e].written := false;
    entry[e].stage := s;
    stage[s].owned := true;
    stage[s].owner := e;
    request[r].state := LISTED;
    request[r].entry := e;
  end;
end;

-- miss link: resynchronization first, then answers and reads
rule "send resynchronization"
  !in_reset & resync_due & miss_offer = NO_MESSAGE
==>
begin
  miss_offer := RESYNC;
  resync_due := false;
end;

rule "send configuration answer"
  !in_reset & !resync_due & miss_offer = NO_MESSAGE & config_pending != NO_CONFIG
  & (config_pending = PARTITION | config_cleared)
==>
begin
  miss_offer := CONFIG_ANSWER;
end;

ruleset e: entry_id do
  rule "send line read"
    !in_reset & !resync_due & miss_offer = NO_MESSAGE & entry[e].state = READING & !entry[e].sent
    & (!HOLD_READS_UNTIL_RESYNC_ANSWER | !resync_wait)
  ==>
  begin
    miss_offer := LINE_READ;
    miss_entry := e;
    entry[e].sent := true;
    entry[e].partition := partition;
  end;
end;

-- fabric takes the miss-link offer
rule "fabric takes miss message"
  !in_reset & miss_offer != NO_MESSAGE
==>
begin
  switch miss_offer
  case LINE_READ:
    assert !fabric_read[miss_entry] "line read sent with a miss tag in flight";
    fabric_read[miss_entry] := true;
    fabric_read_old[miss_entry] := false;
  case RESYNC:
    assert !fabric_resync "second resynchronization in flight";
    fabric_resync := true;
    for e: entry_id do
      if fabric_read[e] then fabric_read_old[e] := true; endif;
    end;
    if fabric_config = CONFIG_SENT then fabric_config := CONFIG_RESEND; endif;
  case CONFIG_ANSWER:
    assert fabric_config = CONFIG_SENT "configuration answer without a packet";
    assert fabric_config_op = config_pending "configuration answer for another operation";
    if fabric_config_op = INVALIDATE then
      floor[0] := fabric_config_floor;
    endif;
    fabric_config := CONFIG_IDLE;
    fabric_config_op := NO_CONFIG;
    undefine fabric_config_partition;
    undefine fabric_config_floor;
    config_pending := NO_CONFIG;
    config_cleared := false;
  endswitch;
  miss_offer := NO_MESSAGE;
  undefine miss_entry;
end;

-- fabric returns a fill
ruleset e: entry_id do
  rule "fabric sends fill"
    fabric_read[e]
  ==>
  var v: version;
      s: stage_id;
  begin
    fabric_read[e] := false;
    undefine fabric_read_old[e];
    if !in_reset & !resync_wait then
      v := l2_version[entry[e].line];
      assert entry[e].state = READING & entry[e].sent "fill for a miss tag that waits for none";
      s := entry[e].stage;
      assert stage[s].owned & stage[s].owner = e & !stage[s].full "fill into a staging line it does not own";
      stage[s].full := true;
      stage[s].data := v;
      entry[e].state := STAGED;
    endif;
  end;
end;

rule "fabric answers resynchronization"
  fabric_resync & forall e: entry_id do !(fabric_read[e] & fabric_read_old[e]) end
==>
begin
  fabric_resync := false;
  if RESEND_CONFIG_AT_RESYNC_ANSWER & fabric_config = CONFIG_SENT then
    fabric_config := CONFIG_RESEND;
  endif;
  if !in_reset then
    assert resync_wait "resynchronization answer without a message";
    resync_wait := false;
  endif;
end;

-- fabric: texture data written in L2
rule "L2 line written"
  l2_version[0] = 0
==>
begin
  l2_version[0] := 1;
end;

-- fabric sends a configuration packet
ruleset op: config_op; p: partition_id do
  rule "fabric sends configuration"
    ((op = PARTITION & CONFIG_OPS != 2) | (op = INVALIDATE & CONFIG_OPS != 1))
    & (fabric_config = CONFIG_IDLE | (fabric_config = CONFIG_RESEND & !fabric_resync & op = fabric_config_op))
    & (op = PARTITION | p = 0)
    & (fabric_config = CONFIG_IDLE | op = INVALIDATE | p = fabric_config_partition)
  ==>
  begin
    if fabric_config = CONFIG_IDLE then
      fabric_config_op := op;
      if op = PARTITION then fabric_config_partition := p; endif;
    endif;
    fabric_config := CONFIG_SENT;
    if op = INVALIDATE then
      fabric_config_floor := l2_version[0];
    endif;
    if !in_reset & !resync_wait then
      assert config_pending = NO_CONFIG "configuration packet before the last answer";
      config_pending := op;
      if op = PARTITION then
        partition := p;
      else
        config_cleared := false;
        for e: entry_id do
          if live(e) then entry[e].closed := true; endif;
        end;
      endif;
    endif;
  end;
end;

-- invalidate: remove lines once no install is writing
rule "invalidate clears the banks"
  !in_reset & config_pending = INVALIDATE & !config_cleared & !fill_busy
==>
begin
  for w: way_id do
    way[w].valid := false;
    undefine way[w].tag;
    undefine way[w].data;
  end;
  config_cleared := true;
end;

-- bank fill: beat 0 takes the victim, beat 1 writes the tag
ruleset e: entry_id do
  rule "fill beat 0"
    !in_reset & !fill_busy & entry[e].state = STAGED & installs(e) & !entry[e].written
  ==>
  var victim: way_id;
      chosen: boolean;
  begin
    chosen := false;
    for w: way_id do
      if !chosen & way[w].valid & way[w].tag = entry[e].line then chosen := true; victim := w; endif;
    end;
    for w: way_id do
      if !chosen & !way[w].valid & has_way(entry_ways(e), w) then chosen := true; victim := w; endif;
    end;
    if !chosen then
      if has_way(entry_ways(e), lru) then victim := lru; else victim := (lru + 1) % WAYS; endif;
      assert has_way(entry_ways(e), victim) "victim outside the class's ways";
    endif;
    way[victim].valid := false;
    undefine way[victim].tag;
    undefine way[victim].data;
    lru := (victim + 1) % WAYS;
    fill_busy := true;
    fill_entry := e;
    fill_way := victim;
  end;
end;

rule "fill beat 1"
  !in_reset & fill_busy
==>
var e: entry_id;
begin
  e := fill_entry;
  way[fill_way].valid := true;
  way[fill_way].tag := entry[e].line;
  way[fill_way].data := stage[entry[e].stage].data;
  entry[e].written := true;
  for r: request_id do
    if request[r].state = QUEUED & request[r].line = entry[e].line then
      request[r].state := REISSUE;
    endif;
  end;
  fill_busy := false;
  undefine fill_entry;
  undefine fill_way;
end;

-- replay and release
ruleset r: request_id do
  rule "replay record"
    !in_reset & request[r].state = LISTED & entry[request[r].entry].state = STAGED
  ==>
  begin
    answer(r, stage[entry[request[r].entry].stage].data);
  end;
end;

ruleset e: entry_id do
  rule "release entry"
    !in_reset & entry[e].state = STAGED
    & (entry[e].written | !installs(e))
    & !(fill_busy & fill_entry = e)
    & forall r: request_id do
        !(request[r].state = LISTED & request[r].entry = e)
        & ((OPEN_ENTRY_WAITS_FOR_TRANSIT_ONLY & entry[e].closed)
           | !(request[r].state = TRANSIT & request[r].line = entry[e].line & request[r].texture = entry[e].texture))
      end
  ==>
  begin
    free_entry(e);
  end;
end;

-- reset, held until every older fill and answer has arrived
rule "reset"
  !in_reset & resets_left > 0
==>
begin
  clear_block();
  in_reset := true;
  resets_left := resets_left - 1;
end;

rule "reset ends"
  in_reset & !fabric_resync & forall e: entry_id do !fabric_read[e] end
==>
begin
  in_reset := false;
end;

-- ownership
invariant "entry and staging line owned together"
  forall e: entry_id do
    live(e) -> (stage[entry[e].stage].owned & stage[entry[e].stage].owner = e)
  end
  & forall s: stage_id do
    stage[s].owned -> (live(stage[s].owner) & entry[stage[s].owner].stage = s)
  end;

invariant "record belongs to a live entry of its key"
  forall r: request_id do
    request[r].state = LISTED ->
      (live(request[r].entry) & entry[request[r].entry].line = request[r].line
       & entry[request[r].entry].texture = request[r].texture)
  end;

invariant "one open entry for each key"
  forall e: entry_id do forall x: entry_id do
    (e != x & live(e) & live(x) & !entry[e].closed & !entry[x].closed)
    -> !(entry[e].line = entry[x].line & entry[e].texture = entry[x].texture)
  end end;

invariant "staged entry holds its fill"
  forall e: entry_id do
    entry[e].state = STAGED -> stage[entry[e].stage].full
  end;

-- data
invariant "no valid line from before an invalidate answer"
  forall w: way_id do
    way[w].valid -> way[w].data >= floor[way[w].tag]
  end;

invariant "line held once in a set"
  forall w: way_id do forall x: way_id do
    (w != x & way[w].valid & way[x].valid) -> way[w].tag != way[x].tag
  end end;

-- progress
liveness "every request and packet is answered"
  fabric_config = CONFIG_IDLE & !resync_wait & !resync_due
  & forall r: request_id do request[r].state = IDLE end;
