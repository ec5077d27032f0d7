const
  -- seeded faults (0 = the design as specified)
  --   1  responses carry no restart epoch
  --   2  a slot is freed when its write is sent, not when it is done
  --   3  an entry that joins a slot under write does not re-arm it
  --   4  the view of a looked-up bucket misses the entries made after it
  FAULT: 0;

  BUCKETS: 3;
  KEYS: 6;
  FIRST: 1;
  LAST: 4;
  SLOTS: 2;
  ENGINE_DEPTH: 3;
  SRAM_DEPTH: 2;

type
  bucket_t: 0..BUCKETS - 1;
  key_t: 0..KEYS - 1;
  code_t: 0..LAST;
  way_t: 0..1;
  slot_t: 0..SLOTS - 1;
  slot_count: 0..SLOTS;

  -- key STALE marks a way written in an earlier dictionary
  way_image: record
    stale: boolean;
    key: key_t;
    code: code_t;
  end;
  row_image: array [way_t] of way_image;
  way_flags: array [way_t] of boolean;

  slot_phase: enum { READY, NEED_READ, READING, WRITING };
  slot_state: record
    bucket: bucket_t;
    image: row_image;
    fresh: way_flags;
    phase: slot_phase;
    rearm: boolean;
  end;

  -- engine to queue unit
  command_kind: enum { LOOKUP, INSERT, STEP_END, RESTART };
  command: record
    kind: command_kind;
    key: key_t;
    code: code_t;
  end;

  -- queue unit to SRAM and back
  request_kind: enum { READ_LOOKUP, READ_MODIFY, WRITE };
  request: record
    kind: request_kind;
    bucket: bucket_t;
    row: row_image;
    epoch: boolean;
  end;
  response_kind: enum { DATA_LOOKUP, DATA_MODIFY, WRITE_DONE };
  response: record
    kind: response_kind;
    bucket: bucket_t;
    row: row_image;
    epoch: boolean;
  end;

  engine_phase: enum { STEP_START, WAIT_RESULT, RESOLVE };

var
  -- step engine
  engine: engine_phase;
  lookup_key: key_t;
  inserts: 0..2;
  next_code: code_t;

  -- channels, element 0 at the head
  to_queue: array [0..ENGINE_DEPTH - 1] of command;
  to_queue_used: 0..ENGINE_DEPTH;
  to_sram: array [0..SRAM_DEPTH - 1] of request;
  to_sram_used: 0..SRAM_DEPTH;
  from_sram: array [0..SRAM_DEPTH - 1] of response;
  from_sram_used: 0..SRAM_DEPTH;
  result_full: boolean;
  result_hit: boolean;
  result_code: code_t;

  -- lookup and queue unit
  epoch: boolean;
  valid: array [bucket_t] of way_flags;
  slot: array [slot_t] of slot_state;
  slot_used: slot_count;
  waiting: boolean;
  waiting_key: key_t;
  seen: array [bucket_t] of row_image;
  seen_known: array [bucket_t] of boolean;

  -- SRAM bank
  ram: array [bucket_t] of row_image;

  -- reference: the entry that set each valid way
  dictionary: array [bucket_t] of row_image;

function bucket_of(k: key_t): bucket_t;
begin
  return k % BUCKETS;
end;

function stale_way(): way_image;
var
  v: way_image;
begin
  v.stale := true;
  undefine v.key;
  undefine v.code;
  return v;
end;

function in_dictionary(k: key_t): boolean;
begin
  for x: way_t do
    if valid[bucket_of(k)][x] then
      if !dictionary[bucket_of(k)][x].stale & dictionary[bucket_of(k)][x].key = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function matches(v: way_image; k: key_t): boolean;
begin
  if v.stale then
    return false;
  end;
  return v.key = k;
end;

function same_entry(a: way_image; b: way_image): boolean;
begin
  if a.stale | b.stale then
    return false;
  end;
  return a.key = b.key & a.code = b.code;
end;

function slot_of(b: bucket_t): slot_count;
begin
  for i: slot_t do
    if i < slot_used then
      if slot[i].bucket = b then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

-- a request or response of the previous dictionary is still under way
function earlier_epoch_pending(): boolean;
begin
  for i := 0 to SRAM_DEPTH - 1 do
    if i < to_sram_used then
      if to_sram[i].epoch != epoch then
        return true;
      end;
    end;
    if i < from_sram_used then
      if from_sram[i].epoch != epoch then
        return true;
      end;
    end;
  end;
  return false;
end;

-- channels

procedure send_command(kind: command_kind; k: key_t; code: code_t);
begin
  assert to_queue_used < ENGINE_DEPTH "engine channel overflow";
  to_queue[to_queue_used].kind := kind;
  if kind = LOOKUP | kind = INSERT then
    to_queue[to_queue_used].key := k;
  end;
  if kind = INSERT then
    to_queue[to_queue_used].code := code;
  end;
  to_queue_used := to_queue_used + 1;
end;

procedure pop_command();
begin
  for i := 0 to ENGINE_DEPTH - 2 do
    to_queue[i] := to_queue[i + 1];
  end;
  undefine to_queue[ENGINE_DEPTH - 1];
  to_queue_used := to_queue_used - 1;
end;

procedure send_request(kind: request_kind; b: bucket_t; r: row_image);
begin
  assert to_sram_used < SRAM_DEPTH "SRAM request channel overflow";
  to_sram[to_sram_used].kind := kind;
  to_sram[to_sram_used].bucket := b;
  if kind = WRITE then
    to_sram[to_sram_used].row := r;
  end;
  to_sram[to_sram_used].epoch := epoch;
  to_sram_used := to_sram_used + 1;
end;

procedure pop_request();
begin
  for i := 0 to SRAM_DEPTH - 2 do
    to_sram[i] := to_sram[i + 1];
  end;
  undefine to_sram[SRAM_DEPTH - 1];
  to_sram_used := to_sram_used - 1;
end;

procedure pop_response();
begin
  for i := 0 to SRAM_DEPTH - 2 do
    from_sram[i] := from_sram[i + 1];
  end;
  undefine from_sram[SRAM_DEPTH - 1];
  from_sram_used := from_sram_used - 1;
end;

procedure free_slot(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < slot_used then
      slot[j] := slot[j + 1];
    end;
  end;
  undefine slot[slot_used - 1];
  slot_used := slot_used - 1;
end;

procedure forget_views();
begin
  undefine seen;
  for b: bucket_t do
    seen_known[b] := false;
  end;
end;

-- queue unit: insert, with way choice, drops, merge and need_read

procedure insert(k: key_t; code: code_t);
var
  b: bucket_t;
  x: way_t;
  i: slot_count;
begin
  b := bucket_of(k);
  if valid[b][0] & valid[b][1] then
    cover true "entry dropped, bucket full";
    return;
  end;
  if valid[b][0] then
    x := 1;
  else
    x := 0;
  end;

  i := slot_of(b);
  if i = SLOTS then
    if slot_used = SLOTS then
      cover true "entry dropped, queue full";
      return;
    end;
    i := slot_used;
    slot_used := slot_used + 1;
    slot[i].bucket := b;
    slot[i].fresh[1 - x] := false;
    slot[i].rearm := false;
    if seen_known[b] then
      cover valid[b][1 - x] "new slot takes the other way from the lookup";
      slot[i].image[1 - x] := seen[b][1 - x];
      slot[i].phase := READY;
    elsif valid[b][1 - x] then
      slot[i].image[1 - x] := stale_way();
      slot[i].phase := NEED_READ;
    else
      slot[i].image[1 - x] := stale_way();
      slot[i].phase := READY;
    end;
  elsif slot[i].phase = WRITING & FAULT != 3 then
    cover true "entry joins a slot under write";
    slot[i].rearm := true;
  end;

  slot[i].image[x].stale := false;
  slot[i].image[x].key := k;
  slot[i].image[x].code := code;
  slot[i].fresh[x] := true;
  valid[b][x] := true;
  dictionary[b][x] := slot[i].image[x];

  -- the slot can be written and freed before the next entry of the step
  -- arrives, so the view takes this entry too
  if seen_known[b] & FAULT != 4 then
    seen[b][x] := slot[i].image[x];
  end;
end;

procedure restart();
begin
  epoch := !epoch;
  for b: bucket_t do
    for x: way_t do
      valid[b][x] := false;
      ram[b][x] := stale_way();
    end;
  end;
  undefine slot;
  slot_used := 0;
  forget_views();
  undefine dictionary;
end;

-- reset

startstate "reset"
begin
  engine := STEP_START;
  undefine lookup_key;
  inserts := 0;
  next_code := FIRST;
  undefine to_queue;
  to_queue_used := 0;
  undefine to_sram;
  to_sram_used := 0;
  undefine from_sram;
  from_sram_used := 0;
  result_full := false;
  undefine result_hit;
  undefine result_code;
  epoch := false;
  undefine slot;
  slot_used := 0;
  waiting := false;
  undefine waiting_key;
  forget_views();
  undefine dictionary;
  for b: bucket_t do
    for x: way_t do
      valid[b][x] := false;
      ram[b][x] := stale_way();
    end;
  end;
end;

-- step engine

ruleset k: key_t do
  rule "engine looks up"
    engine = STEP_START & to_queue_used < ENGINE_DEPTH
  ==>
  begin
    send_command(LOOKUP, k, 0);
    lookup_key := k;
    engine := WAIT_RESULT;
  end;
end;

rule "engine takes the result"
  engine = WAIT_RESULT & result_full
==>
var
  expect_code: code_t;
  expect_hit: boolean;
  b: bucket_t;
begin
  b := bucket_of(lookup_key);
  expect_hit := false;
  undefine expect_code;
  for x := 1 to 0 by -1 do
    if valid[b][x] then
      if matches(dictionary[b][x], lookup_key) then
        expect_hit := true;
        expect_code := dictionary[b][x].code;
      end;
    end;
  end;
  assert result_hit = expect_hit "lookup hit differs from the dictionary";
  if result_hit then
    assert result_code = expect_code "lookup code differs from the dictionary";
  end;
  result_full := false;
  undefine result_hit;
  undefine result_code;
  inserts := 0;
  engine := RESOLVE;
end;

ruleset k: key_t do
  rule "engine enters a key"
    engine = RESOLVE & inserts < 2 & to_queue_used < ENGINE_DEPTH
    & next_code < LAST & !in_dictionary(k)
  ==>
  begin
    send_command(INSERT, k, next_code);
    next_code := next_code + 1;
    inserts := inserts + 1;
  end;
end;

rule "engine ends the step"
  engine = RESOLVE & to_queue_used < ENGINE_DEPTH
==>
begin
  send_command(STEP_END, 0, 0);
  undefine lookup_key;
  inserts := 0;
  engine := STEP_START;
end;

rule "engine restarts the dictionary"
  (engine = STEP_START | engine = RESOLVE) & to_queue_used < ENGINE_DEPTH
==>
begin
  send_command(RESTART, 0, 0);
  undefine lookup_key;
  inserts := 0;
  next_code := FIRST;
  engine := STEP_START;
end;

-- lookup and queue unit: commands

rule "queue takes a command"
  to_queue_used > 0
  & (to_queue[0].kind != LOOKUP | to_sram_used < SRAM_DEPTH)
  & (to_queue[0].kind != RESTART | !earlier_epoch_pending())
==>
var
  c: command;
  none: row_image;
begin
  c := to_queue[0];
  pop_command();
  undefine none;
  switch c.kind
  case LOOKUP:
    assert !waiting "lookup while a lookup is outstanding";
    waiting := true;
    waiting_key := c.key;
    send_request(READ_LOOKUP, bucket_of(c.key), none);
  case INSERT:
    assert !waiting "insert while a lookup is outstanding";
    insert(c.key, c.code);
  case STEP_END:
    forget_views();
  case RESTART:
    assert !waiting "restart while a lookup is outstanding";
    restart();
  end;
end;

-- lookup and queue unit: SRAM operations in any order

ruleset i: slot_t do
  rule "queue writes a slot"
    i < slot_used & to_sram_used < SRAM_DEPTH & slot[i].phase = READY
  ==>
  begin
    for x: way_t do
      if valid[slot[i].bucket][x] then
        assert same_entry(slot[i].image[x], dictionary[slot[i].bucket][x]) "row write restores a stale way";
      end;
    end;
    send_request(WRITE, slot[i].bucket, slot[i].image);
    if FAULT = 2 then
      free_slot(i);
    else
      slot[i].phase := WRITING;
    end;
  end;

  rule "queue reads a slot for modify"
    i < slot_used & to_sram_used < SRAM_DEPTH & slot[i].phase = NEED_READ
  ==>
  var
    none: row_image;
  begin
    undefine none;
    send_request(READ_MODIFY, slot[i].bucket, none);
    slot[i].phase := READING;
    cover true "read for modify";
  end;
end;

-- lookup and queue unit: SRAM responses

rule "queue takes a response"
  from_sram_used > 0 & !result_full
==>
var
  r: response;
  i: slot_count;
  v: row_image;
  b: bucket_t;
begin
  r := from_sram[0];
  pop_response();
  b := r.bucket;
  if r.epoch = epoch | FAULT = 1 then
    i := slot_of(b);
    switch r.kind
    case DATA_LOOKUP:
      assert waiting "lookup data without a lookup";
      assert bucket_of(waiting_key) = b "lookup data for another bucket";
      v := r.row;
      if i < SLOTS then
        for x: way_t do
          if slot[i].fresh[x] then
            v[x] := slot[i].image[x];
          end;
        end;
      end;
      result_hit := false;
      undefine result_code;
      for x := 1 to 0 by -1 do
        if valid[b][x] & matches(v[x], waiting_key) then
          result_hit := true;
          result_code := v[x].code;
        end;
      end;
      cover result_hit & i < SLOTS "lookup answered while its bucket is queued";
      result_full := true;
      seen[b] := v;
      seen_known[b] := true;
      waiting := false;
      undefine waiting_key;

    case DATA_MODIFY:
      assert i < SLOTS "read data without a slot";
      assert slot[i].phase = READING "read data for a slot that did not read";
      for x: way_t do
        if !slot[i].fresh[x] then
          slot[i].image[x] := r.row[x];
        end;
      end;
      slot[i].phase := READY;

    case WRITE_DONE:
      if FAULT != 2 then
        assert i < SLOTS "write done without a slot";
        assert slot[i].phase = WRITING "write done for a slot that did not write";
        if slot[i].rearm then
          slot[i].rearm := false;
          slot[i].phase := READY;
        else
          free_slot(i);
        end;
      end;
    end;
  else
    assert r.kind != DATA_LOOKUP "lookup data from before a restart";
    cover true "response from before a restart dropped";
  end;
end;

-- SRAM bank: one request at a time, in order

rule "SRAM serves a request"
  to_sram_used > 0 & from_sram_used < SRAM_DEPTH
==>
var
  q: request;
  r: response;
begin
  q := to_sram[0];
  pop_request();
  undefine r;
  r.bucket := q.bucket;
  r.epoch := q.epoch;
  switch q.kind
  case READ_LOOKUP:
    r.kind := DATA_LOOKUP;
    r.row := ram[q.bucket];
  case READ_MODIFY:
    r.kind := DATA_MODIFY;
    r.row := ram[q.bucket];
  case WRITE:
    r.kind := WRITE_DONE;
    -- a row of an earlier dictionary is only stale data to the model
    if q.epoch = epoch then
      ram[q.bucket] := q.row;
    else
      for x: way_t do
        ram[q.bucket][x] := stale_way();
      end;
    end;
  end;
  from_sram[from_sram_used] := r;
  from_sram_used := from_sram_used + 1;
end;

-- checks

function newest(b: bucket_t; x: way_t): way_image;
var
  i: slot_count;
begin
  i := slot_of(b);
  if i < SLOTS then
    if slot[i].fresh[x] then
      return slot[i].image[x];
    end;
  end;
  return ram[b][x];
end;

function ways_hold_entries(): boolean;
var
  v: way_image;
begin
  for b: bucket_t do
    for x: way_t do
      if valid[b][x] then
        v := newest(b, x);
        if !same_entry(v, dictionary[b][x]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every valid way holds the entry that set it"
  ways_hold_entries();

invariant "one slot for each bucket"
  forall i: slot_t do
    forall j: slot_t do
      i >= j | j >= slot_used | slot[i].bucket != slot[j].bucket
    endforall
  endforall;
