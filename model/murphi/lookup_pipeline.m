const
  -- seeded faults (0 = the design as specified)
  --   1  no merge: every entry takes a slot of its own, and a new image
  --      takes the other way from the SRAM row alone
  --   2  an entry made before a restart in the same step keeps its valid
  --      bit and stays in flight
  --   3  the queue-full test ignores slots claimed earlier in the step
  --   4  a slot that an in-flight entry merges into is not deferred
  --   5  lookups ignore the valid bits
  FAULT: 0;

  -- bucket mapping: 0 is the lane hash cut to two index bits
  HASH: 0;

  BYTES: 2;
  FIRST: 2;
  LAST: 9;
  BANKS: 2;
  BUCKETS: 4;
  SLOTS: 2;
  ENTRIES: 3;
  KEYS: (LAST + 1) * BYTES * BYTES;
  NOKEY: KEYS;

type
  byte_t: 0..BYTES - 1;
  code_t: 0..LAST;
  key_t: 0..NOKEY;
  bucket_t: 0..BUCKETS - 1;
  bank_t: 0..BANKS - 1;
  way_t: 0..1;
  slot_t: 0..SLOTS - 1;
  slot_count: 0..SLOTS;
  entry_t: 0..ENTRIES - 1;
  entry_count: 0..ENTRIES;
  table_t: enum { T1, T2 };
  lookup_t: enum { L1A, L2, L1B };
  token_t: enum { FIRST_ONE, FIRST_TWO, MIDDLE, LAST_ONE, LAST_TWO };
  phase_t: enum { ADDRESS, CYCLE_A, CYCLE_B };

  way_image: record
    key: key_t;
    code: code_t;
  end;
  row_image: array [way_t] of way_image;
  sram_t: array [bucket_t] of row_image;
  way_flags: array [way_t] of boolean;

  slot_state: record
    bucket: bucket_t;
    image: row_image;
    fresh: way_flags;
    need_read: boolean;
    reading: boolean;
  end;

  queue_state: record
    used: slot_count;
    slot: array [slot_t] of slot_state;
  end;

  entry_state: record
    tab: table_t;
    key: key_t;
    code: code_t;
    bucket: bucket_t;
    way: way_t;
    need_read: boolean;
    other: way_image;
  end;

  answer: record
    hit: boolean;
    code: code_t;
  end;

  choice_t: array [bank_t] of slot_count;

var
  phase: phase_t;
  strip_open: boolean;
  token: token_t;
  b0: byte_t;
  b1: byte_t;

  -- step engine
  w: code_t;
  w_parent: code_t;
  w_last: byte_t;
  next_code: code_t;

  -- tables
  ram_t1a: sram_t;
  ram_t1b: sram_t;
  ram_t2: sram_t;
  valid: array [table_t] of array [bucket_t] of way_flags;

  -- insert queues, slot 0 the oldest
  queue: array [table_t] of queue_state;
  inflight: array [entry_t] of entry_state;
  inflight_used: entry_count;

  -- pipeline registers
  rdata: array [lookup_t] of row_image;
  hit: array [lookup_t] of boolean;
  hit_code: array [lookup_t] of code_t;
  seen: array [lookup_t] of row_image;
  rmw_data: array [table_t] of array [bank_t] of row_image;

  -- reference: the entry that set each valid way
  dictionary: array [table_t] of array [bucket_t] of row_image;

-- keys and buckets

function xor2(a: 0..3; b: 0..3): 0..3;
begin
  return (a % 2 + b % 2) % 2 + 2 * ((a / 2 + b / 2) % 2);
end;

function t1_key(p: code_t; c: byte_t): key_t;
begin
  return p * BYTES + c;
end;

function t2_key(p: code_t; c0: byte_t; c1: byte_t): key_t;
begin
  return (p * BYTES + c0) * BYTES + c1;
end;

function bucket_of(t: table_t; k: key_t): bucket_t;
var
  p: 0..LAST;
  c0: byte_t;
  c1: byte_t;
begin
  if t = T1 then
    p := k / BYTES;
    c0 := k % BYTES;
    c1 := 0;
  else
    p := k / (BYTES * BYTES);
    c0 := (k / BYTES) % BYTES;
    c1 := k % BYTES;
  end;
  if HASH = 0 then
    return xor2(p % 4, c0);
  elsif t = T1 then
    return xor2(p % 4, 2 * c0);
  else
    return xor2(p % 4, xor2(c0, 2 * c1));
  end;
end;

function bank_of(b: bucket_t): bank_t;
begin
  return b % BANKS;
end;

function lookup_table(l: lookup_t): table_t;
begin
  if l = L2 then
    return T2;
  end;
  return T1;
end;

function lookup_key(l: lookup_t): key_t;
begin
  switch l
    case L1A: return t1_key(w, b0);
    case L2: return t2_key(w, b0, b1);
  else
    return t1_key(b0, b1);
  end;
end;

function lookup_used(l: lookup_t): boolean;
begin
  if token = MIDDLE | token = LAST_TWO then
    return true;
  end;
  return token = LAST_ONE & l = L1A;
end;

function garbage(): way_image;
var
  g: way_image;
begin
  g.key := NOKEY;
  g.code := 0;
  return g;
end;

-- way x of a stale row holds the x-th key of its bucket under a code of
-- another key
function stale_way(t: table_t; b: bucket_t; x: way_t): way_image;
var
  g: way_image;
  found: 0..2;
  last_key: key_t;
begin
  g := garbage();
  found := 0;
  if t = T1 then
    last_key := t1_key(LAST, BYTES - 1);
  else
    last_key := t2_key(LAST, BYTES - 1, BYTES - 1);
  end;
  for k: key_t do
    if k <= last_key & found <= x then
      if bucket_of(t, k) = b then
        if found = x then
          g.key := k;
          g.code := FIRST + (b + x) % (LAST - FIRST);
        end;
        found := found + 1;
      end;
    end;
  end;
  return g;
end;

procedure stale_rows();
begin
  for b: bucket_t do
    for x: way_t do
      ram_t1a[b][x] := stale_way(T1, b, x);
      ram_t1b[b][x] := stale_way(T1, b, x);
      ram_t2[b][x] := stale_way(T2, b, x);
    end;
  end;
end;

-- cycle A: bucket as seen through queue and in-flight entries

function overlay(t: table_t; b: bucket_t; r: row_image): row_image;
var
  v: row_image;
begin
  v := r;
  for i: slot_t do
    if i < queue[t].used then
      if queue[t].slot[i].bucket = b then
        for x: way_t do
          if queue[t].slot[i].fresh[x] then
            v[x] := queue[t].slot[i].image[x];
          end;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if e < inflight_used then
      if inflight[e].tab = t & inflight[e].bucket = b then
        v[inflight[e].way].key := inflight[e].key;
        v[inflight[e].way].code := inflight[e].code;
      end;
    end;
  end;
  return v;
end;

-- way 0 wins when both ways match
function compare(t: table_t; b: bucket_t; k: key_t; v: row_image): answer;
var
  a: answer;
begin
  a.hit := false;
  undefine a.code;
  for x := 1 to 0 by -1 do
    if (valid[t][b][x] | FAULT = 5) & v[x].key = k then
      a.hit := true;
      a.code := v[x].code;
    end;
  end;
  return a;
end;

function expected(t: table_t; k: key_t): answer;
var
  a: answer;
  b: bucket_t;
begin
  b := bucket_of(t, k);
  a.hit := false;
  undefine a.code;
  for x := 1 to 0 by -1 do
    if !isundefined(dictionary[t][b][x].key) then
      if dictionary[t][b][x].key = k then
        a.hit := true;
        a.code := dictionary[t][b][x].code;
      end;
    end;
  end;
  return a;
end;

-- 0 SRAM row, 1 queued image, 2 in-flight entry
function source(t: table_t; b: bucket_t; x: way_t): 0..2;
var
  from: 0..2;
begin
  from := 0;
  for i: slot_t do
    if i < queue[t].used then
      if queue[t].slot[i].bucket = b & queue[t].slot[i].fresh[x] then
        from := 1;
      end;
    end;
  end;
  for e: entry_t do
    if e < inflight_used then
      if inflight[e].tab = t & inflight[e].bucket = b & inflight[e].way = x then
        from := 2;
      end;
    end;
  end;
  return from;
end;

-- e1 queue operations

function merge_target(t: table_t; b: bucket_t): boolean;
begin
  for e: entry_t do
    if e < inflight_used then
      if inflight[e].tab = t & inflight[e].bucket = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- oldest slot of the bank that may operate, SLOTS when none
function choose(t: table_t; bank: bank_t): slot_count;
begin
  for i: slot_t do
    if i < queue[t].used then
      if bank_of(queue[t].slot[i].bucket) = bank then
        if FAULT = 4 | !merge_target(t, queue[t].slot[i].bucket) then
          return i;
        end;
      end;
    end;
  end;
  return SLOTS;
end;

function chosen_for_write(t: table_t; i: slot_t): boolean;
var
  c: slot_count;
begin
  c := choose(t, bank_of(queue[t].slot[i].bucket));
  return c = i & !queue[t].slot[i].need_read;
end;

-- a slot for the bucket that is still queued after the e1 writes
function kept_slot(t: table_t; b: bucket_t): boolean;
begin
  for i: slot_t do
    if i < queue[t].used then
      if queue[t].slot[i].bucket = b & !chosen_for_write(t, i) then
        return true;
      end;
    end;
  end;
  return false;
end;

function earlier_inflight(e: entry_t): boolean;
begin
  for f: entry_t do
    if f < e then
      if inflight[f].tab = inflight[e].tab & inflight[f].bucket = inflight[e].bucket then
        return true;
      end;
    end;
  end;
  return false;
end;

function merge_fits(t: table_t): boolean;
var
  free: 0..SLOTS + BANKS;
  wanted: entry_count;
begin
  free := SLOTS - queue[t].used;
  for i: slot_t do
    if i < queue[t].used then
      if chosen_for_write(t, i) then
        free := free + 1;
      end;
    end;
  end;
  wanted := 0;
  for e: entry_t do
    if e < inflight_used then
      if inflight[e].tab = t then
        if FAULT = 1 | (!kept_slot(t, inflight[e].bucket) & !earlier_inflight(e)) then
          wanted := wanted + 1;
        end;
      end;
    end;
  end;
  return wanted <= free;
end;

procedure write_row(t: table_t; b: bucket_t; r: row_image);
begin
  if t = T1 then
    ram_t1a[b] := r;
    ram_t1b[b] := r;
  else
    ram_t2[b] := r;
  end;
end;

procedure queue_operations(t: table_t);
var
  pick: choice_t;
  q: queue_state;
  s: slot_state;
begin
  for bank: bank_t do
    pick[bank] := choose(t, bank);
  end;
  cover pick[0] < SLOTS & pick[1] < SLOTS "both banks of a table operate at e1";
  for i: slot_t do
    if i < queue[t].used then
      cover pick[bank_of(queue[t].slot[i].bucket)] > i "slot deferred for an in-flight merge";
    end;
  end;

  undefine q;
  q.used := 0;
  for i: slot_t do
    if i < queue[t].used then
      s := queue[t].slot[i];
      if pick[bank_of(s.bucket)] = i & !s.need_read then
        assert !s.reading "slot written before its read for modify returned";
        for x: way_t do
          if valid[t][s.bucket][x] then
            assert s.image[x] = dictionary[t][s.bucket][x] "row write restores a stale way";
          end;
        end;
        write_row(t, s.bucket, s.image);
        cover true "row written at e1";
        cover phase = CYCLE_A & (lookup_used(L1A) | lookup_used(L1B)) & t = T1
          & (bucket_of(T1, lookup_key(L1A)) = s.bucket
             | (lookup_used(L1B) & bucket_of(T1, lookup_key(L1B)) = s.bucket))
          "row written at e1 after its lookup read at e0";
      else
        if pick[bank_of(s.bucket)] = i then
          if t = T1 then
            rmw_data[t][bank_of(s.bucket)] := ram_t1a[s.bucket];
          else
            rmw_data[t][bank_of(s.bucket)] := ram_t2[s.bucket];
          end;
          s.reading := true;
          cover true "read for modify at e1";
        end;
        q.slot[q.used] := s;
        q.used := q.used + 1;
      end;
    end;
  end;
  queue[t] := q;
end;

procedure merge_entry(e: entry_t);
var
  t: table_t;
  joined: boolean;
  s: slot_state;
begin
  t := inflight[e].tab;
  joined := false;
  if FAULT != 1 then
    for i: slot_t do
      if i < queue[t].used & !joined then
        if queue[t].slot[i].bucket = inflight[e].bucket then
          queue[t].slot[i].image[inflight[e].way].key := inflight[e].key;
          queue[t].slot[i].image[inflight[e].way].code := inflight[e].code;
          queue[t].slot[i].fresh[inflight[e].way] := true;
          joined := true;
        end;
      end;
    end;
  end;
  if !joined then
    assert queue[t].used < SLOTS "no slot for an in-flight entry";
    s.bucket := inflight[e].bucket;
    s.image[inflight[e].way].key := inflight[e].key;
    s.image[inflight[e].way].code := inflight[e].code;
    s.image[1 - inflight[e].way] := inflight[e].other;
    s.fresh[inflight[e].way] := true;
    s.fresh[1 - inflight[e].way] := false;
    s.need_read := inflight[e].need_read;
    s.reading := false;
    queue[t].slot[queue[t].used] := s;
    queue[t].used := queue[t].used + 1;
  end;
end;

-- e2 read data, restart and entry creation

procedure fill_reads();
begin
  for t: table_t do
    for i: slot_t do
      if i < queue[t].used then
        if queue[t].slot[i].reading then
          for x: way_t do
            if !queue[t].slot[i].fresh[x] then
              queue[t].slot[i].image[x] := rmw_data[t][bank_of(queue[t].slot[i].bucket)][x];
            end;
          end;
          queue[t].slot[i].need_read := false;
          queue[t].slot[i].reading := false;
        end;
      end;
    end;
  end;
  undefine rmw_data;
end;

procedure restart();
begin
  for t: table_t do
    for b: bucket_t do
      for x: way_t do
        valid[t][b][x] := false;
      end;
    end;
    undefine queue[t];
    queue[t].used := 0;
  end;
  undefine dictionary;

  -- Every row is replaced by a fixed stale row. No way is read without its
  -- valid bit, so this hides nothing and keeps the state count small.
  stale_rows();

  if FAULT = 2 then
    for e: entry_t do
      if e < inflight_used then
        valid[inflight[e].tab][inflight[e].bucket][inflight[e].way] := true;
      end;
    end;
  else
    undefine inflight;
    inflight_used := 0;
  end;
  next_code := FIRST;
end;

function held(t: table_t; b: bucket_t): boolean;
begin
  if FAULT = 1 then
    return false;
  end;
  for i: slot_t do
    if i < queue[t].used then
      if queue[t].slot[i].bucket = b then
        return true;
      end;
    end;
  end;
  for e: entry_t do
    if e < inflight_used then
      if inflight[e].tab = t & inflight[e].bucket = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- slots that this step's earlier entries will take
function claims(t: table_t): entry_count;
var
  c: entry_count;
begin
  c := 0;
  if FAULT = 3 then
    return 0;
  end;
  for e: entry_t do
    if e < inflight_used then
      if inflight[e].tab = t then
        if FAULT = 1 then
          c := c + 1;
        elsif !earlier_inflight(e) then
          c := c + 1;
          for i: slot_t do
            if i < queue[t].used then
              if queue[t].slot[i].bucket = inflight[e].bucket then
                c := c - 1;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return c;
end;

-- known: the step looked up this key, and seen holds its bucket
procedure enter(t: table_t; k: key_t; code: code_t; known: boolean; view: row_image);
var
  b: bucket_t;
  x: way_t;
  joins: boolean;
  e: entry_state;
begin
  b := bucket_of(t, k);
  if valid[t][b][0] & valid[t][b][1] then
    cover true "entry dropped, bucket full";
    return;
  end;
  if valid[t][b][0] then
    x := 1;
  else
    x := 0;
  end;

  joins := held(t, b);
  if !joins then
    if queue[t].used + claims(t) >= SLOTS then
      cover true "entry dropped, queue full";
      return;
    end;
  end;
  cover joins & merge_target(t, b) "two entries of one step share a bucket";
  cover joins & !merge_target(t, b) "entry joins a queued slot";

  e.tab := t;
  e.key := k;
  e.code := code;
  e.bucket := b;
  e.way := x;
  e.need_read := !joins & valid[t][b][1 - x] & !known;
  cover e.need_read "new slot needs a read for modify";
  cover !joins & valid[t][b][1 - x] & known "new slot takes the other way from its lookup";
  if known & !joins then
    e.other := view[1 - x];
  else
    e.other := garbage();
  end;
  inflight[inflight_used] := e;
  inflight_used := inflight_used + 1;

  valid[t][b][x] := true;
  dictionary[t][b][x].key := k;
  dictionary[t][b][x].code := code;
end;

procedure close_strip();
begin
  strip_open := false;
  undefine w;
  undefine w_parent;
  undefine w_last;
  undefine next_code;
end;

procedure restart_with_pair();
var
  none: row_image;
begin
  restart();
  undefine none;
  enter(T1, t1_key(b0, b1), FIRST, false, none);
  next_code := FIRST + 1;
  w := b1;
  undefine w_parent;
  undefine w_last;
end;

procedure resolve();
var
  n: code_t;
  none: row_image;
  t1b_hit: boolean;
  t1b_code: code_t;
begin
  undefine none;
  undefine n;
  if strip_open then
    n := next_code;
  end;

  switch token
  case FIRST_ONE:
    restart();
    close_strip();

  case FIRST_TWO:
    restart_with_pair();
    strip_open := true;

  case LAST_ONE:
    if hit[L1A] then
      w := hit_code[L1A];
    elsif n = LAST then
      cover true "restart in a one-byte step";
      restart();
    else
      enter(T1, t1_key(w, b0), n, true, seen[L1A]);
    end;
    close_strip();

  else
    t1b_hit := hit[L1B];
    undefine t1b_code;
    if t1b_hit then
      t1b_code := hit_code[L1B];
    end;
    if !hit[L1A] & w < FIRST & w = b0 & b1 = b0 then
      t1b_hit := true;
      t1b_code := n;
      cover true "same-step rule";
    end;

    if hit[L2] then
      cover true "row 1";
      w := hit_code[L2];
      if hit[L1A] then
        w_parent := hit_code[L1A];
      else
        undefine w_parent;
      end;
      w_last := b1;

    elsif hit[L1A] then
      if n = LAST then
        cover true "restart in row 2";
        restart();
      else
        enter(T1, t1_key(hit_code[L1A], b1), n, false, none);
        enter(T2, t2_key(w, b0, b1), n, true, seen[L2]);
        next_code := n + 1;
      end;
      w := b1;
      undefine w_parent;
      undefine w_last;

    elsif n = LAST then
      cover t1b_hit "restart in row 3";
      cover !t1b_hit "restart in row 4, first code";
      restart_with_pair();

    else
      enter(T1, t1_key(w, b0), n, true, seen[L1A]);
      if !isundefined(w_parent) then
        enter(T2, t2_key(w_parent, w_last, b0), n, false, none);
      end;
      next_code := n + 1;
      if t1b_hit then
        w := t1b_code;
        w_parent := b0;
        w_last := b1;
      elsif n + 1 = LAST then
        cover true "restart in row 4, second code";
        restart();
        w := b1;
        undefine w_parent;
        undefine w_last;
      else
        enter(T1, t1_key(b0, b1), n + 1, true, seen[L1B]);
        next_code := n + 2;
        w := b1;
        undefine w_parent;
        undefine w_last;
      end;
    end;

    if token = LAST_TWO then
      close_strip();
    end;
  end;
end;

-- reset: queues empty, valid bits clear, SRAM rows stale

ruleset pattern: 0..2 do
  startstate "reset"
  var
    zero: way_image;
  begin
    phase := ADDRESS;
    strip_open := false;
    undefine token;
    undefine b0;
    undefine b1;
    undefine w;
    undefine w_parent;
    undefine w_last;
    undefine next_code;

    stale_rows();
    zero.code := 0;
    for b: bucket_t do
      for x: way_t do
        -- an all-zero row reads as key (bucket, 0) or (bucket, 0, 0) with code 0
        if pattern >= 1 then
          zero.key := t1_key(b, 0);
          ram_t1b[b][x] := zero;
          if pattern = 2 then
            ram_t1a[b][x] := zero;
          end;
          zero.key := t2_key(b, 0, 0);
          ram_t2[b][x] := zero;
        end;
        valid[T1][b][x] := false;
        valid[T2][b][x] := false;
      end;
    end;

    for t: table_t do
      undefine queue[t];
      queue[t].used := 0;
    end;
    undefine inflight;
    inflight_used := 0;
    undefine rdata;
    undefine hit;
    undefine hit_code;
    undefine seen;
    undefine rmw_data;
    undefine dictionary;
  end;
end;

-- e0: token taken, read addresses captured

ruleset kind: token_t; first: byte_t; second: byte_t do
  rule "e0"
    phase = ADDRESS
    & (strip_open = (kind != FIRST_ONE & kind != FIRST_TWO))
    & ((kind != FIRST_ONE & kind != LAST_ONE) | second = 0)
  ==>
  begin
    token := kind;
    b0 := first;
    if kind = FIRST_ONE | kind = LAST_ONE then
      undefine b1;
    else
      b1 := second;
    end;
    for l: lookup_t do
      if lookup_used(l) then
        switch l
          case L1A: rdata[l] := ram_t1a[bucket_of(T1, lookup_key(l))];
          case L2: rdata[l] := ram_t2[bucket_of(T2, lookup_key(l))];
        else
          rdata[l] := ram_t1b[bucket_of(T1, lookup_key(l))];
        end;
      end;
    end;
    phase := CYCLE_A;
  end;
end;

-- e1: compares registered, queue operations, in-flight entries merged
-- The edge waits for a free slot for every merge, so a slot that was
-- promised at creation and is missing shows as a deadlock.

rule "e1"
  phase = CYCLE_A & merge_fits(T1) & merge_fits(T2)
==>
var
  t: table_t;
  b: bucket_t;
  k: key_t;
  a: answer;
  r: answer;
  v: row_image;
  from: 0..2;
begin
  for l: lookup_t do
    if lookup_used(l) then
      t := lookup_table(l);
      k := lookup_key(l);
      b := bucket_of(t, k);
      v := overlay(t, b, rdata[l]);
      a := compare(t, b, k, v);
      r := expected(t, k);
      assert a.hit = r.hit "lookup hit differs from the dictionary";
      if a.hit then
        assert a.code = r.code "lookup code differs from the dictionary";
      end;
      if a.hit then
        if valid[t][b][0] & v[0].key = k then
          from := source(t, b, 0);
        else
          from := source(t, b, 1);
        end;
        cover from = 0 "lookup hit on the SRAM row";
        cover from = 1 "lookup hit on a queued image";
        cover from = 2 "lookup hit on an in-flight entry";
        cover valid[t][b][1] & v[1].key = k & v[0].key != k "lookup hit in way 1";
      end;
      hit[l] := a.hit;
      if a.hit then
        hit_code[l] := a.code;
      else
        undefine hit_code[l];
      end;
      if FAULT = 1 then
        seen[l] := rdata[l];
      else
        seen[l] := v;
      end;
    end;
  end;
  undefine rdata;

  for u: table_t do
    queue_operations(u);
  end;

  for e: entry_t do
    if e < inflight_used then
      merge_entry(e);
    end;
  end;
  undefine inflight;
  inflight_used := 0;
  phase := CYCLE_B;
end;

-- e2: resolution, new entries in flight, read for modify data taken

rule "e2"
  phase = CYCLE_B
==>
begin
  fill_reads();
  resolve();
  undefine token;
  undefine b0;
  undefine b1;
  undefine hit;
  undefine hit_code;
  undefine seen;
  phase := ADDRESS;
end;

-- stalls freeze the whole pipeline, queue included

rule "token stall"
  phase = ADDRESS
==>
begin
end;

rule "output stall"
  phase = CYCLE_B
==>
begin
end;

-- checks

invariant "valid bits match the dictionary"
  forall t: table_t do
    forall b: bucket_t do
      forall x: way_t do
        valid[t][b][x] = !isundefined(dictionary[t][b][x].key)
      endforall
    endforall
  endforall;

function newest(t: table_t; b: bucket_t; x: way_t; copy: 0..1): way_image;
var
  v: way_image;
begin
  if t = T2 then
    v := ram_t2[b][x];
  elsif copy = 0 then
    v := ram_t1a[b][x];
  else
    v := ram_t1b[b][x];
  end;
  for i: slot_t do
    if i < queue[t].used then
      if queue[t].slot[i].bucket = b & queue[t].slot[i].fresh[x] then
        v := queue[t].slot[i].image[x];
      end;
    end;
  end;
  for e: entry_t do
    if e < inflight_used then
      if inflight[e].tab = t & inflight[e].bucket = b & inflight[e].way = x then
        v.key := inflight[e].key;
        v.code := inflight[e].code;
      end;
    end;
  end;
  return v;
end;

function ways_hold_entries(): boolean;
var
  v: way_image;
begin
  for t: table_t do
    for b: bucket_t do
      for x: way_t do
        if valid[t][b][x] & !isundefined(dictionary[t][b][x].key) then
          for copy := 0 to 1 do
            v := newest(t, b, x, copy);
            if v != dictionary[t][b][x] then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every valid way holds the entry that set it"
  ways_hold_entries();

invariant "one slot for each bucket"
  FAULT = 1 |
  forall t: table_t do
    forall i: slot_t do
      forall j: slot_t do
        i >= j | j >= queue[t].used | queue[t].slot[i].bucket != queue[t].slot[j].bucket
      endforall
    endforall
  endforall;

invariant "current string is a defined code"
  !strip_open | phase = CYCLE_B | w < next_code;

invariant "queued and in-flight ways are valid"
  (forall t: table_t do
     forall i: slot_t do
       forall x: way_t do
         i >= queue[t].used | !queue[t].slot[i].fresh[x] | valid[t][queue[t].slot[i].bucket][x]
       endforall
     endforall
   endforall)
  & (forall e: entry_t do
       e >= inflight_used | valid[inflight[e].tab][inflight[e].bucket][inflight[e].way]
     endforall);

invariant "way 1 is taken only after way 0"
  forall t: table_t do
    forall b: bucket_t do
      !valid[t][b][1] | valid[t][b][0]
    endforall
  endforall;
