const
  ENTRIES : 2;
  PACKET_RECORDS : 2;
  RECORDS : 3;
  SLOTS : 2;
  SEQS : 4;
  FABRIC : 2;
  QUEUE : 2;
  RESETS : 1;

  -- rule switches: 1 is the rule of the specification, 0 reproduces a counterexample
  TAIL_TAKEOVER : 1;
  QUIET_COVERS_FABRIC : 1;

type
  entry_t : 0..ENTRIES-1;
  seq_t : 0..SEQS-1;
  rsn_t : 0..RECORDS-1;
  slot_t : scalarset(SLOTS);
  pos_t : 0..PACKET_RECORDS-1;
  count_t : 0..PACKET_RECORDS;
  live_t : 0..ENTRIES;
  queue_t : 0..QUEUE-1;
  fabric_t : scalarset(FABRIC);
  mask_t : array [pos_t] of boolean;

  word_r : record
    count : count_t;
    rsn : array [pos_t] of rsn_t;
    slot : array [pos_t] of slot_t;
  end;

  entry_state_t : enum { FREE, RESERVED, LIVE };
  entry_r : record
    state : entry_state_t;
    seq : seq_t;
    bitmap : mask_t;
    pending : boolean;
  end;

  source_t : enum { NONE, FRESH, REPLAY };
  packer_r : record
    source : source_t;
    entry : entry_t;
    seq : seq_t;
    word : word_r;
    data : array [pos_t] of rsn_t;
  end;

  sched_state_t : enum { IDLE, PICKED, HANDOVER };
  sched_r : record
    state : sched_state_t;
    old : entry_t;
    entry : entry_t;
    seq : seq_t;
    copy : mask_t;
    word : word_r;
  end;

  request_r : record
    entry : entry_t;
    mask : mask_t;
  end;

  kind_t : enum { PACKET, ACK };
  message_r : record
    used : boolean;
    kind : kind_t;
    seq : seq_t;
    stale : boolean;
    count : count_t;
    data : array [pos_t] of rsn_t;
    mask : mask_t;
    nack : boolean;
  end;

var
  tail : seq_t;
  live : live_t;
  table : array [entry_t] of entry_r;
  manifest : array [entry_t] of word_r;
  packer : packer_r;
  sched : sched_r;
  queue : array [queue_t] of request_r;
  queued : 0..QUEUE;
  store : array [slot_t] of rsn_t;
  in_use : array [slot_t] of boolean;
  next_rsn : 0..RECORDS;
  quiet : boolean;
  resets : 0..RESETS;
  lossy : boolean;
  fabric : array [fabric_t] of message_r;
  received : array [rsn_t] of boolean;
  completed : array [rsn_t] of boolean;

-- helpers

function entry_of(s : seq_t) : entry_t;
begin
  return s % ENTRIES;
end;

function head() : seq_t;
begin
  return (tail + live) % SEQS;
end;

function offset(s : seq_t) : 0..SEQS-1;
begin
  return (s + SEQS - tail) % SEQS;
end;

function any(m : mask_t) : boolean;
begin
  return exists i : pos_t do m[i] end;
end;

function fabric_room() : boolean;
begin
  return exists f : fabric_t do !fabric[f].used end;
end;

function owes_completion(e : entry_t) : boolean;
begin
  return exists q : queue_t do q < queued & queue[q].entry = e end;
end;

function owes_replay_read(e : entry_t) : boolean;
begin
  return sched.state = PICKED & sched.old = e;
end;

function pickable(e : entry_t) : boolean;
begin
  return table[e].state = LIVE & table[e].pending & any(table[e].bitmap);
end;

-- oldest pickable entry, and whether the window lets the scheduler take it now
function pick_ok(e : entry_t) : boolean;
begin
  if !pickable(e) then
    return false;
  end;
  if exists o : entry_t do pickable(o) & offset(table[o].seq) < offset(table[e].seq) end then
    return false;
  end;
  if live < ENTRIES then
    return true;
  end;
  return TAIL_TAKEOVER = 1 & table[e].seq = tail & !owes_completion(e);
end;

function pick_waiting() : boolean;
begin
  return exists e : entry_t do pick_ok(e) end;
end;

procedure clear_message(f : fabric_t);
begin
  fabric[f].used := false;
  undefine fabric[f].kind;
  undefine fabric[f].seq;
  undefine fabric[f].stale;
  undefine fabric[f].count;
  undefine fabric[f].data;
  undefine fabric[f].mask;
  undefine fabric[f].nack;
end;

procedure clear_entry(e : entry_t);
begin
  table[e].state := FREE;
  undefine table[e].seq;
  undefine table[e].bitmap;
  undefine table[e].pending;
end;

procedure clear_packer();
begin
  packer.source := NONE;
  undefine packer.entry;
  undefine packer.seq;
  undefine packer.word;
  undefine packer.data;
end;

procedure clear_sched();
begin
  sched.state := IDLE;
  undefine sched.old;
  undefine sched.entry;
  undefine sched.seq;
  undefine sched.copy;
  undefine sched.word;
end;

-- nothing of a packet is delivered once the packet SEQS later has opened
procedure age_fabric(s : seq_t);
begin
  for f : fabric_t do
    if fabric[f].used then
      if !fabric[f].stale & fabric[f].seq = s then
        clear_message(f);
      end;
    end;
  end;
end;

procedure reserve(var e : entry_t; var s : seq_t);
begin
  s := head();
  e := entry_of(s);
  assert table[e].state = FREE "reserved entry still in use";
  table[e].state := RESERVED;
  table[e].seq := s;
  for i : pos_t do
    table[e].bitmap[i] := false;
  end;
  table[e].pending := false;
  live := live + 1;
  age_fabric(s);
end;

procedure send(m : message_r);
var done : boolean;
begin
  done := false;
  for f : fabric_t do
    if !done & !fabric[f].used then
      fabric[f] := m;
      done := true;
    end;
  end;
  assert done "fabric overflow";
end;

procedure core_reset();
begin
  tail := 0;
  live := 0;
  for e : entry_t do
    clear_entry(e);
  end;
  undefine manifest;
  clear_packer();
  clear_sched();
  undefine queue;
  queued := 0;
  undefine store;
  for s : slot_t do
    in_use[s] := false;
  end;
  next_rsn := 0;
  for r : rsn_t do
    received[r] := false;
    completed[r] := false;
  end;
end;

startstate
begin
  core_reset();
  quiet := false;
  resets := 0;
  lossy := true;
  for f : fabric_t do
    clear_message(f);
  end;
end;

-- packer: fresh source

ruleset s : slot_t do
  rule "fresh open"
    packer.source = NONE & !quiet & next_rsn < RECORDS & !in_use[s]
    & live < ENTRIES & !pick_waiting() & sched.state != HANDOVER
  ==>
  var e : entry_t;
      q : seq_t;
  begin
    reserve(e, q);
    packer.source := FRESH;
    packer.entry := e;
    packer.seq := q;
    packer.word.count := 1;
    packer.word.rsn[0] := next_rsn;
    packer.word.slot[0] := s;
    store[s] := next_rsn;
    in_use[s] := true;
    packer.data[0] := store[s];
    next_rsn := next_rsn + 1;
  end;

  rule "fresh record"
    packer.source = FRESH & packer.word.count < PACKET_RECORDS
    & next_rsn < RECORDS & !in_use[s] & sched.state != HANDOVER
  ==>
  var c : pos_t;
  begin
    c := packer.word.count;
    packer.word.rsn[c] := next_rsn;
    packer.word.slot[c] := s;
    store[s] := next_rsn;
    in_use[s] := true;
    packer.data[c] := store[s];
    packer.word.count := c + 1;
    next_rsn := next_rsn + 1;
  end;
end;

-- packer: close, manifest write and packet send

rule "close"
  packer.source != NONE & fabric_room()
  & (packer.source = FRESH | !any(sched.copy))
==>
var e : entry_t;
    m : message_r;
begin
  e := packer.entry;
  assert table[e].state = RESERVED "close into an entry not reserved";
  assert !owes_completion(e) "manifest word rewritten before its completion read";
  assert !owes_replay_read(e) "manifest word rewritten before its replay read";
  manifest[e] := packer.word;
  table[e].state := LIVE;
  for i : pos_t do
    table[e].bitmap[i] := i < packer.word.count;
  end;

  m.used := true;
  m.kind := PACKET;
  m.seq := packer.seq;
  m.stale := false;
  m.count := packer.word.count;
  undefine m.data;
  for i : pos_t do
    if i < m.count then
      m.data[i] := packer.data[i];
    end;
  end;
  undefine m.mask;
  undefine m.nack;
  send(m);

  if packer.source = REPLAY then
    clear_sched();
  end;
  clear_packer();
end;

-- scheduler: pick, manifest read, hand-over

ruleset e : entry_t do
  rule "pick"
    sched.state = IDLE & !quiet & pick_ok(e)
  ==>
  var n : entry_t;
      q : seq_t;
  begin
    sched.state := PICKED;
    sched.old := e;
    sched.copy := table[e].bitmap;
    for i : pos_t do
      table[e].bitmap[i] := false;
    end;
    table[e].pending := false;
    if live = ENTRIES then
      -- full window: the replay takes over the tail's own entry
      clear_entry(e);
      tail := (tail + 1) % SEQS;
      live := live - 1;
    end;
    reserve(n, q);
    sched.entry := n;
    sched.seq := q;
  end;
end;

rule "replay manifest read"
  sched.state = PICKED
==>
begin
  sched.word := manifest[sched.old];
  sched.state := HANDOVER;
end;

ruleset i : pos_t do
  rule "hand-over"
    sched.state = HANDOVER & sched.copy[i]
    & !exists j : pos_t do j < i & sched.copy[j] end
    & packer.source != FRESH
  ==>
  var c : pos_t;
      r : rsn_t;
      s : slot_t;
  begin
    if packer.source = NONE then
      packer.source := REPLAY;
      packer.entry := sched.entry;
      packer.seq := sched.seq;
      packer.word.count := 0;
    end;
    c := packer.word.count;
    r := sched.word.rsn[i];
    s := sched.word.slot[i];
    assert in_use[s] & store[s] = r "replay reads a slot that no longer holds its record";
    packer.word.rsn[c] := r;
    packer.word.slot[c] := s;
    packer.data[c] := store[s];
    packer.word.count := c + 1;
    sched.copy[i] := false;
  end;
end;

-- ack side

ruleset e : entry_t do
  rule "timeout"
    table[e].state = LIVE & any(table[e].bitmap) & !table[e].pending
  ==>
  begin
    table[e].pending := true;
  end;
end;

ruleset f : fabric_t do
  rule "ack arrives"
    fabric[f].used & fabric[f].kind = ACK & queued < QUEUE
  ==>
  var e : entry_t;
      cleared : mask_t;
  begin
    if !quiet & offset(fabric[f].seq) < live then
      e := entry_of(fabric[f].seq);
      for i : pos_t do
        cleared[i] := fabric[f].mask[i] & table[e].bitmap[i];
        if cleared[i] then
          table[e].bitmap[i] := false;
        end;
      end;
      if any(cleared) then
        queue[queued].entry := e;
        queue[queued].mask := cleared;
        queued := queued + 1;
      end;
      if !any(table[e].bitmap) then
        table[e].pending := false;
      elsif fabric[f].nack then
        table[e].pending := true;
      end;
    end;
    clear_message(f);
  end;
end;

rule "completion"
  queued > 0
==>
var w : word_r;
    r : rsn_t;
    s : slot_t;
begin
  w := manifest[queue[0].entry];
  for i : pos_t do
    if queue[0].mask[i] then
      assert i < w.count "completion for a position the packet does not have";
      r := w.rsn[i];
      s := w.slot[i];
      assert received[r] "record completed before it was received";
      assert !completed[r] "record completed twice";
      completed[r] := true;
      assert in_use[s] & store[s] = r "completion frees a slot of another record";
      in_use[s] := false;
      undefine store[s];
    end;
  end;
  for q : queue_t do
    if q + 1 < queued then
      queue[q] := queue[q + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

rule "tail leaves"
  live > 0 & table[entry_of(tail)].state = LIVE
  & !any(table[entry_of(tail)].bitmap)
  & !owes_completion(entry_of(tail)) & !owes_replay_read(entry_of(tail))
==>
begin
  clear_entry(entry_of(tail));
  tail := (tail + 1) % SEQS;
  live := live - 1;
end;

-- receiver

ruleset f : fabric_t; k : 0..(1 << PACKET_RECORDS) - 1; nack : boolean do
  rule "packet arrives"
    fabric[f].used & fabric[f].kind = PACKET & k < (1 << fabric[f].count)
    & !(nack & k = (1 << fabric[f].count) - 1)
    & (lossy | (k = (1 << fabric[f].count) - 1))
  ==>
  begin
    for i : pos_t do
      if i < fabric[f].count & ((k >> i) & 1) = 1 then
        fabric[f].mask[i] := true;
        if !fabric[f].stale then
          received[fabric[f].data[i]] := true;
        end;
      else
        fabric[f].mask[i] := false;
      end;
    end;
    fabric[f].kind := ACK;
    fabric[f].nack := nack;
    undefine fabric[f].count;
    undefine fabric[f].data;
  end;
end;

-- fabric faults, until the fabric stops losing

ruleset f : fabric_t do
  rule "lose"
    lossy & fabric[f].used
  ==>
  begin
    clear_message(f);
  end;

  rule "duplicate"
    lossy & fabric[f].used & fabric_room()
  ==>
  begin
    send(fabric[f]);
  end;
end;

rule "fabric stops losing"
  lossy
==>
begin
  lossy := false;
end;

-- core reset and quiet time

rule "core reset"
  resets < RESETS
==>
begin
  core_reset();
  for f : fabric_t do
    if fabric[f].used then
      fabric[f].stale := true;
    end;
  end;
  quiet := true;
  resets := resets + 1;
end;

rule "quiet ends"
  quiet & (QUIET_COVERS_FABRIC = 0 | !exists f : fabric_t do fabric[f].used & fabric[f].stale end)
==>
begin
  quiet := false;
end;

rule "finished"
  next_rsn = RECORDS & forall r : rsn_t do completed[r] end
==>
begin
end;

-- properties

function owners(r : rsn_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if packer.source != NONE then
    for i : pos_t do
      if i < packer.word.count & packer.word.rsn[i] = r then
        n := n + 1;
      end;
    end;
  end;
  for e : entry_t do
    if table[e].state = LIVE then
      for i : pos_t do
        if table[e].bitmap[i] & manifest[e].rsn[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  if sched.state != IDLE then
    for i : pos_t do
      if sched.copy[i] then
        if sched.state = PICKED then
          if manifest[sched.old].rsn[i] = r then
            n := n + 1;
          end;
        elsif sched.word.rsn[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  for q : queue_t do
    if q < queued then
      for i : pos_t do
        if queue[q].mask[i] & manifest[queue[q].entry].rsn[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "a record belongs to exactly one owner"
  forall r : rsn_t do
    owners(r) = ((r < next_rsn & !completed[r]) ? 1 : 0)
  end;

function in_use_entries() : live_t;
var n : live_t;
begin
  n := 0;
  for e : entry_t do
    if table[e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "window matches the table"
  in_use_entries() = live
  & forall k : entry_t do
      k < live -> table[entry_of((tail + k) % SEQS)].seq = (tail + k) % SEQS
    end;

liveness "every record completes"
  next_rsn = RECORDS & forall r : rsn_t do completed[r] end;
