const
  ENTRIES : 2;
  PACKET_RECORDS : 2;
  RECORDS : 2;
  SLOTS : 2;
  SEQS : 4;
  QUEUE : 3;
  SPARE : 2;
  QUIET : 2;
  RESETS : 0;
  PROGRESS : 1;

  -- rule switches: these values are the rules of the specification, and each variant changes one
  OWED_INCLUDES_RESULT : 1;
  TAIL_TAKEOVER : 1;
  DRAIN_IN_PICK_CYCLE : 0;

type
  entry_t : 0..ENTRIES-1;
  seq_t : 0..SEQS-1;
  rsn_t : 0..RECORDS-1;
  slot_t : scalarset(SLOTS);
  pos_t : 0..PACKET_RECORDS-1;
  count_t : 0..PACKET_RECORDS;
  queue_t : 0..QUEUE-1;
  mask_t : array [pos_t] of boolean;
  gen_t : 0..1;

  word_r : record
    count : count_t;
    rsn : array [pos_t] of rsn_t;
    slot : array [pos_t] of slot_t;
    gen : gen_t;
  end;

  entry_state_t : enum { FREE, RESERVED, LIVE };
  entry_r : record
    state : entry_state_t;
    seq : seq_t;
    gen : gen_t;
    bitmap : mask_t;
    pending : boolean;
  end;

  ack_r : record
    valid : boolean;
    old : boolean;
    seq : seq_t;
    entry : entry_t;
    in_window : boolean;
    mask : mask_t;
    nack : boolean;
    gen : gen_t;
  end;

  request_r : record
    entry : entry_t;
    mask : mask_t;
    gen : gen_t;
  end;

  read_state_t : enum { IDLE, RESULT, DRAIN, REQUEST, WAIT1, WAIT2, BUSY };
  completion_r : record
    state : read_state_t;
    request : request_r;
    word : word_r;
    seq_ok : boolean;
  end;

  sched_r : record
    state : read_state_t;
    old : entry_t;
    gen : gen_t;
    entry : entry_t;
    seq : seq_t;
    copy : mask_t;
    word : word_r;
  end;

  source_t : enum { NONE, FRESH, REPLAY };
  packer_r : record
    source : source_t;
    entry : entry_t;
    seq : seq_t;
    word : word_r;
  end;

  record_state_t : enum { ABSENT, PRESENT };

var
  tail : seq_t;
  live : 0..ENTRIES;
  table : array [entry_t] of entry_r;
  manifest : array [entry_t] of word_r;
  word_seq : array [entry_t] of seq_t;
  port : ack_r;
  decode : ack_r;
  result : request_r;
  result_valid : boolean;
  places : 0..QUEUE;
  ack_ready : boolean;
  queue : array [queue_t] of request_r;
  queued : 0..QUEUE;
  cpl : completion_r;
  sched : sched_r;
  packer : packer_r;
  store : array [slot_t] of rsn_t;
  in_use : array [slot_t] of boolean;
  next_rsn : rsn_t;
  records : array [rsn_t] of record_state_t;
  quiet : 0..QUIET;
  resets : 0..RESETS;

-- helpers

function entry_of(s : seq_t) : entry_t;
begin
  return s % ENTRIES;
end;

function offset(s : seq_t) : seq_t;
begin
  return (s + SEQS - tail) % SEQS;
end;

function any(m : mask_t) : boolean;
begin
  return exists i : pos_t do m[i] end;
end;

function mask_of(k : 0..(1 << PACKET_RECORDS) - 1) : mask_t;
var m : mask_t;
begin
  for i : pos_t do
    m[i] := ((k >> i) & 1) = 1;
  end;
  return m;
end;

function entry_offset(e : entry_t) : entry_t;
begin
  return (e + ENTRIES - entry_of(tail)) % ENTRIES;
end;

-- manifest reads an entry still owes
function owes_completion(e : entry_t) : boolean;
begin
  return (exists q : queue_t do q < queued & queue[q].entry = e end)
    | (cpl.state = REQUEST & cpl.request.entry = e)
    | (OWED_INCLUDES_RESULT = 1 & result_valid & result.entry = e);
end;

function sched_owes(e : entry_t) : boolean;
begin
  return (sched.state = RESULT | sched.state = DRAIN | sched.state = REQUEST) & sched.old = e;
end;

function owes_read(e : entry_t) : boolean;
begin
  return owes_completion(e) | sched_owes(e);
end;

function pickable(e : entry_t) : boolean;
begin
  return table[e].state = LIVE & table[e].pending & any(table[e].bitmap);
end;

function pick_ok(e : entry_t) : boolean;
begin
  if !pickable(e) | quiet > 0 | sched.state != IDLE then
    return false;
  end;
  if exists o : entry_t do pickable(o) & offset(table[o].seq) < offset(table[e].seq) end then
    return false;
  end;
  if live < ENTRIES then
    return true;
  end;
  return TAIL_TAKEOVER = 1 & table[e].seq = tail;
end;

procedure clear_ack(var a : ack_r);
begin
  a.valid := false;
  undefine a.old;
  undefine a.seq;
  undefine a.entry;
  undefine a.in_window;
  undefine a.mask;
  undefine a.nack;
  undefine a.gen;
end;

procedure clear_entry(e : entry_t);
begin
  table[e].state := FREE;
  undefine table[e].seq;
  undefine table[e].bitmap;
  undefine table[e].pending;
end;

procedure clear_sched();
begin
  sched.state := IDLE;
  undefine sched.old;
  undefine sched.gen;
  undefine sched.entry;
  undefine sched.seq;
  undefine sched.copy;
  undefine sched.word;
end;

procedure clear_completion();
begin
  cpl.state := IDLE;
  undefine cpl.request;
  undefine cpl.word;
  undefine cpl.seq_ok;
end;

procedure clear_packer();
begin
  packer.source := NONE;
  undefine packer.entry;
  undefine packer.seq;
  undefine packer.word;
end;

procedure reserve(var e : entry_t; var s : seq_t);
begin
  s := (tail + live) % SEQS;
  e := entry_of(s);
  assert table[e].state = FREE "reserved entry still in use";
  table[e].state := RESERVED;
  table[e].seq := s;
  table[e].gen := 1 - table[e].gen;
  for i : pos_t do
    table[e].bitmap[i] := false;
  end;
  table[e].pending := false;
  live := live + 1;
end;

procedure core_reset();
begin
  tail := 0;
  live := 0;
  for e : entry_t do
    clear_entry(e);
    table[e].gen := 0;
  end;
  undefine manifest;
  undefine word_seq;
  clear_ack(port);
  clear_ack(decode);
  result_valid := false;
  undefine result;
  places := QUEUE;
  ack_ready := true;
  undefine queue;
  queued := 0;
  clear_completion();
  clear_sched();
  clear_packer();
  undefine store;
  for s : slot_t do
    in_use[s] := false;
  end;
  next_rsn := 0;
  for r : rsn_t do
    records[r] := ABSENT;
  end;
end;

startstate
begin
  core_reset();
  quiet := 0;
  resets := 0;
end;

rule "core reset"
  resets < RESETS
==>
begin
  core_reset();
  quiet := QUIET;
  resets := resets + 1;
end;

-- one clk_core cycle
--   ack: 0 none, e+1 an ack for the packet in entry e, ENTRIES+1 an ack outside the window
--   timeout: 0 none, e+1 the scan marks entry e
ruleset ack : 0..ENTRIES+1; k : 0..(1 << PACKET_RECORDS) - 1; nack : boolean;
        timeout : 0..ENTRIES; fresh : boolean; close : boolean; cpl_room : boolean do
  rule "cycle"
    (ack = 0 -> (k = 0 & !nack))
    & (ack >= 1 & ack <= ENTRIES -> (quiet = 0 & table[ack - 1].state = LIVE & k >= 1
         & k < (1 << manifest[ack - 1].count) & !(nack & k = (1 << manifest[ack - 1].count) - 1)))
    & (ack = ENTRIES + 1 -> (k = (1 << PACKET_RECORDS) - 1 & !nack))
    & (ack != 0 -> ack_ready)
    & (timeout != 0 -> (table[timeout - 1].state = LIVE & any(table[timeout - 1].bitmap) & !table[timeout - 1].pending))
    & (packer.source != FRESH -> !close)
    & (cpl.state != BUSY -> cpl_room)
  ==>
  var picked : boolean;
      pick : entry_t;
      takeover : boolean;
      reuse : boolean;
      drained : boolean;
      correct : boolean;
      closing : boolean;
      rtx_valid : boolean;
      mf_write : boolean;
      mf_retx : boolean;
      mf_cpl : boolean;
      leave : boolean;
      popped : boolean;
      release : 0..1;
      taken : 0..1;
      e : entry_t;
      s : seq_t;
      cleared : mask_t;
      pos : pos_t;
      found : boolean;
      sl : slot_t;
      r : rsn_t;
      next_port : ack_r;
      next_decode : ack_r;
      next_result : request_r;
      next_result_valid : boolean;
  begin
    -- decisions from this cycle's registers
    picked := false;
    for c : entry_t do
      if !picked & pick_ok(c) then
        picked := true;
        pick := c;
      end;
    end;
    takeover := picked & live = ENTRIES;
    reuse := sched.state = RESULT;
    drained := sched.state = DRAIN & !owes_completion(sched.old);

    rtx_valid := sched.state = BUSY;
    closing := false;
    if packer.source = FRESH then
      closing := close | packer.word.count = PACKET_RECORDS | rtx_valid;
    elsif packer.source = REPLAY then
      closing := !any(sched.copy);
    end;
    mf_write := closing;
    mf_retx := !mf_write & sched.state = REQUEST;
    mf_cpl := !mf_write & !mf_retx & cpl.state = REQUEST;

    leave := live > 0;
    if leave then
      e := entry_of(tail);
      leave := table[e].state = LIVE & !any(table[e].bitmap) & !owes_read(e);
    end;

    -- ack port register and decode
    clear_ack(next_port);
    if ack != 0 then
      next_port.valid := true;
      next_port.old := quiet > 0;
      next_port.nack := nack;
      next_port.mask := mask_of(k);
      if ack <= ENTRIES & quiet = 0 then
        next_port.seq := table[ack - 1].seq;
        next_port.gen := table[ack - 1].gen;
      else
        next_port.seq := (tail + SEQS - 1) % SEQS;
      end;
    end;
    clear_ack(next_decode);
    if port.valid & quiet = 0 & !port.old then
      next_decode := port;
      next_decode.in_window := offset(port.seq) < live;
      if next_decode.in_window then
        next_decode.entry := entry_of(port.seq);
      end;
      undefine next_decode.seq;
    end;

    -- table cycle, merged in the order retire, ack, replay-pending
    if picked then
      sched.old := pick;
      sched.gen := table[pick].gen;
      sched.copy := table[pick].bitmap;
      for i : pos_t do
        table[pick].bitmap[i] := false;
      end;
      table[pick].pending := false;
    end;

    release := 0;
    next_result_valid := false;
    undefine next_result;
    if decode.valid then
      if decode.in_window then
        e := decode.entry;
      end;
      if decode.in_window & table[e].state = LIVE then
        for i : pos_t do
          cleared[i] := decode.mask[i] & table[e].bitmap[i];
          if cleared[i] then
            table[e].bitmap[i] := false;
          end;
        end;
      else
        for i : pos_t do
          cleared[i] := false;
        end;
      end;
      if any(cleared) then
        assert decode.gen = table[e].gen "ack clears a later packet in its entry";
        next_result_valid := true;
        next_result.entry := e;
        next_result.mask := cleared;
        next_result.gen := table[e].gen;
      else
        release := 1;
      end;
      if decode.in_window & table[e].state = LIVE then
        if !any(table[e].bitmap) then
          table[e].pending := false;
        elsif decode.nack then
          table[e].pending := true;
        end;
      end;
    end;

    if timeout != 0 then
      if any(table[timeout - 1].bitmap) then
        table[timeout - 1].pending := true;
      end;
    end;

    taken := 0;
    if port.valid & quiet = 0 & !port.old then
      taken := 1;
    end;

    -- completion unit: pop, manifest read, emit
    popped := false;
    if cpl.state = IDLE & queued > 0 then
      cpl.state := REQUEST;
      cpl.request := queue[0];
      for q : queue_t do
        if q + 1 < queued then
          queue[q] := queue[q + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
      popped := true;
    elsif cpl.state = REQUEST & mf_cpl then
      e := cpl.request.entry;
      assert manifest[e].gen = cpl.request.gen "completion reads the word of a later packet";
      cpl.word := manifest[e];

      -- sequence number from the window of the grant cycle
      correct := sched.state = DRAIN | (DRAIN_IN_PICK_CYCLE = 1 & sched.state = RESULT);
      s := (tail + entry_offset(e)) % SEQS;
      if correct & e = sched.old then
        s := (s + SEQS - ENTRIES) % SEQS;
      end;
      cpl.seq_ok := s = word_seq[e];
      cpl.state := WAIT1;
    elsif cpl.state = WAIT1 then
      cpl.state := WAIT2;
    elsif cpl.state = WAIT2 then
      cpl.state := BUSY;
    elsif cpl.state = BUSY & cpl_room then
      found := false;
      for i : pos_t do
        if !found & cpl.request.mask[i] then
          found := true;
          pos := i;
        end;
      end;
      assert pos < cpl.word.count "completion for a position the packet does not have";
      assert cpl.seq_ok "completion under a wrong sequence number";
      r := cpl.word.rsn[pos];
      sl := cpl.word.slot[pos];
      assert records[r] = PRESENT "record completed twice";
      records[r] := ABSENT;
      assert in_use[sl] & store[sl] = r "completion frees a slot of another record";
      in_use[sl] := false;
      undefine store[sl];
      cpl.request.mask[pos] := false;
      if !any(cpl.request.mask) then
        clear_completion();
      end;
    end;

    -- result of the previous table cycle into the request queue
    if result_valid then
      assert queued < QUEUE "completion request queue overflows";
      queue[queued] := result;
      queued := queued + 1;
    end;
    result_valid := next_result_valid;
    result := next_result;

    -- places: taken when the ack reaches the port register, back on release or pop
    assert places >= taken "ack accepted without a place";
    places := places - taken + release + (popped ? 1 : 0);
    ack_ready := places >= SPARE | quiet > 0;

    -- scheduler: drain, manifest read and hand-over
    if drained then
      sched.state := REQUEST;
    elsif sched.state = REQUEST & mf_retx then
      assert manifest[sched.old].gen = sched.gen "replay reads the word of a later packet";
      sched.word := manifest[sched.old];
      sched.state := WAIT1;
    elsif sched.state = WAIT1 then
      sched.state := WAIT2;
    elsif sched.state = WAIT2 then
      sched.state := BUSY;
    elsif sched.state = BUSY & packer.source != FRESH & !closing then
      found := false;
      for i : pos_t do
        if !found & sched.copy[i] then
          found := true;
          pos := i;
        end;
      end;
      if found then
        if packer.source = NONE then
          packer.source := REPLAY;
          packer.entry := sched.entry;
          packer.seq := sched.seq;
          packer.word.count := 0;
        end;
        r := sched.word.rsn[pos];
        sl := sched.word.slot[pos];
        assert in_use[sl] & store[sl] = r "replay reads a slot that no longer holds its record";
        packer.word.rsn[packer.word.count] := r;
        packer.word.slot[packer.word.count] := sl;
        packer.word.count := packer.word.count + 1;
        sched.copy[pos] := false;
      end;
    end;

    -- packer close: table and manifest write
    if closing then
      e := packer.entry;
      assert table[e].state = RESERVED "close into an entry not reserved";
      assert !owes_read(e) "manifest word rewritten before a read it owes";
      manifest[e] := packer.word;
      manifest[e].gen := table[e].gen;
      word_seq[e] := table[e].seq;
      table[e].state := LIVE;
      for i : pos_t do
        table[e].bitmap[i] := i < packer.word.count;
      end;
      if packer.source = REPLAY then
        clear_sched();
      end;
      clear_packer();
    end;

    -- window: tail leaves, replay and fresh reservations
    if leave then
      clear_entry(entry_of(tail));
      tail := (tail + 1) % SEQS;
      live := live - 1;
    end;

    -- A tail takeover steps the tail only at the end of the pick's result cycle, so a completion
    -- read of the old tail granted in that cycle still maps to the old sequence number.
    if reuse then
      clear_entry(sched.old);
      tail := (tail + 1) % SEQS;
      live := live - 1;
      reserve(e, s);
      sched.entry := e;
      sched.seq := s;
      sched.state := DRAIN;
    end;

    if picked then
      if takeover then
        sched.state := RESULT;
      else
        reserve(e, s);
        sched.entry := e;
        sched.seq := s;
        sched.state := REQUEST;
      end;
    end;

    if fresh & quiet = 0 & records[next_rsn] = ABSENT
       & exists x : slot_t do !in_use[x] end
       & !picked & live < ENTRIES & !rtx_valid & sched.state != BUSY
       & (packer.source = NONE | (packer.source = FRESH & !closing)) then
      found := false;
      for x : slot_t do
        if !found & !in_use[x] then
          found := true;
          sl := x;
        end;
      end;
      if packer.source = NONE then
        reserve(e, s);
        packer.source := FRESH;
        packer.entry := e;
        packer.seq := s;
        packer.word.count := 0;
      end;
      store[sl] := next_rsn;
      in_use[sl] := true;
      records[next_rsn] := PRESENT;
      packer.word.rsn[packer.word.count] := next_rsn;
      packer.word.slot[packer.word.count] := sl;
      packer.word.count := packer.word.count + 1;
      next_rsn := (next_rsn + 1) % RECORDS;
    end;

    port := next_port;
    decode := next_decode;
    if quiet > 0 then
      quiet := quiet - 1;
    end;
  end;
end;

-- properties

function owners(r : rsn_t) : 0..16;
var n : 0..16;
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
        if sched_owes(sched.old) then
          if manifest[sched.old].rsn[i] = r then
            n := n + 1;
          end;
        elsif sched.word.rsn[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  if result_valid then
    for i : pos_t do
      if result.mask[i] & manifest[result.entry].rsn[i] = r then
        n := n + 1;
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
  if cpl.state != IDLE then
    for i : pos_t do
      if cpl.request.mask[i] then
        if cpl.state = REQUEST then
          if manifest[cpl.request.entry].rsn[i] = r then
            n := n + 1;
          end;
        elsif cpl.word.rsn[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "a record belongs to exactly one owner"
  forall r : rsn_t do
    owners(r) = (records[r] = PRESENT ? 1 : 0)
  end;

invariant "places count the acks in flight and the queue"
  places + queued + (decode.valid ? 1 : 0) + (result_valid ? 1 : 0) = QUEUE;

-- PROGRESS = 0 leaves the check out, for sizes whose liveness proof does not finish in time
liveness "every record completes"
  PROGRESS = 0 | forall r : rsn_t do records[r] = ABSENT end;
