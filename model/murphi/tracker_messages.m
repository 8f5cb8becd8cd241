-- Stripe tracker completion protocol, message level
--
-- Two slots, two engines with one landing set each, a stripe of 2 data and
-- 2 parity shards (so up to two erasures) and parent reads of both data
-- shards over two segment sets. At this size the check runs past five
-- minutes, so run.sh cuts it down to two configurations by editing these
-- constants. The FIX_ constants select the rules that the first runs showed
-- to be needed, and run.sh also checks each one switched off.

const
  SLOTS: 2;
  ENGINES: 2;
  PARITY: 2;
  NEED: 2;
  SEGMENTS: 2;
  SURVIVOR_PENDING_MAX: 8;
  ENTRIES: 1;
  GENERATIONS: 4;
  CORE_RESET: true;
  SURVIVOR_FAULTS: true;
  SURVIVOR_ERRORS: true;
  ABANDON: true;

  FIX_WAIT_ORIGINALS: true;
  FIX_BEAT_QUARANTINE: true;
  FIX_ATTEMPT_WAIT: true;

type
  slot_t: scalarset(SLOTS);
  engine_t: scalarset(ENGINES);
  shard_t: 0..3;
  data_t: 0..1;
  seg_t: 0..SEGMENTS-1;
  seg_count_t: 0..SEGMENTS;
  gen_t: 0..GENERATIONS-1;
  pos_t: 0..1;
  entry_t: 0..ENTRIES-1;
  bit_t: 0..1;

  phase_t: enum {Free, Busy, Draining, Quarantine};
  orig_t: enum {OrigWait, OrigOk, OrigErased};

  slot_state_t: record
    phase: phase_t;
    gen: gen_t;
    orig: array [data_t] of orig_t;
    orig_out: array [data_t] of boolean;
    failed: array [shard_t] of boolean;
    committed: array [data_t] of boolean;
    has_set: boolean;
    engine: engine_t;
    mask: array [shard_t] of boolean;
    attempt: bit_t;
    used: array [bit_t] of boolean;
    dirty: boolean;
    seg: seg_count_t;
    misses: bit_t;
    landed: array [pos_t] of boolean;
    survivor_out: 0..SURVIVOR_PENDING_MAX;
    jobs_pending: seg_count_t;
    error_pending: boolean;
    -- ghost: segments rebuilt of each data shard
    rebuilt: array [data_t] of seg_count_t;
  end;

  engine_state_t: record
    owned: boolean;
    claimed: boolean;
    owner_slot: slot_t;
    owner_gen: gen_t;
    owner_attempt: bit_t;
    owner_seg: seg_t;
    present: array [pos_t] of boolean;
    word_shard: array [pos_t] of shard_t;
    busy: boolean;
    job_slot: slot_t;
    job_gen: gen_t;
    job_rows: array [data_t] of boolean;
  end;

  original_msg_t: record
    valid: boolean;
    gen: gen_t;
    live: boolean;
  end;

  survivor_msg_t: record
    valid: boolean;
    gen: gen_t;
    seg: seg_t;
    attempt: bit_t;
    engine: engine_t;
    pos: pos_t;
    live: boolean;
  end;

var
  slots: array [slot_t] of slot_state_t;
  engines: array [engine_t] of engine_state_t;
  original_net: array [slot_t] of array [data_t] of original_msg_t;
  completion_net: array [slot_t] of array [shard_t] of array [entry_t] of survivor_msg_t;
  beat_net: array [slot_t] of array [shard_t] of array [entry_t] of survivor_msg_t;
  quiet: boolean;

-- common functions

function erased(s: slot_t; sh: shard_t): boolean;
begin
  if slots[s].failed[sh] then
    return true;
  end;
  if sh <= 1 then
    return slots[s].orig[sh] = OrigErased | slots[s].committed[sh];
  end;
  return false;
end;

function erased_count(s: slot_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for sh: shard_t do
    if erased(s, sh) then
      n := n + 1;
    end;
  end;
  return n;
end;

function row_needed(s: slot_t; d: data_t): boolean;
begin
  return slots[s].orig[d] = OrigErased | slots[s].committed[d];
end;

function any_row(s: slot_t): boolean;
begin
  return exists d: data_t do row_needed(s, d) end;
end;

function survivor_of(s: slot_t; p: pos_t): shard_t;
var n: 0..2;
begin
  n := 0;
  for sh: shard_t do
    if !slots[s].mask[sh] then
      if n = p then
        return sh;
      end;
      n := n + 1;
    end;
  end;
  error "mask leaves too few survivors";
end;

function slot_traffic(s: slot_t): boolean;
begin
  return (exists d: data_t do original_net[s][d].valid end)
       | (exists sh: shard_t do exists i: entry_t do
            completion_net[s][sh][i].valid | beat_net[s][sh][i].valid end end);
end;

function beats_in_flight(s: slot_t): boolean;
begin
  return exists sh: shard_t do exists i: entry_t do beat_net[s][sh][i].valid end end;
end;

function attempt_in_flight(s: slot_t; a: bit_t): boolean;
begin
  return exists sh: shard_t do exists i: entry_t do
    (completion_net[s][sh][i].valid & completion_net[s][sh][i].gen = slots[s].gen
       & completion_net[s][sh][i].seg = slots[s].seg & completion_net[s][sh][i].attempt = a)
    | (beat_net[s][sh][i].valid & beat_net[s][sh][i].gen = slots[s].gen
       & beat_net[s][sh][i].seg = slots[s].seg & beat_net[s][sh][i].attempt = a)
  end end;
end;

-- room for one more read of every shard that the next claim would read
function room_for_claim(s: slot_t): boolean;
var n: 0..2;
begin
  n := 0;
  for sh: shard_t do
    if !erased(s, sh) & n < NEED then
      n := n + 1;
      if completion_net[s][sh][ENTRIES - 1].valid | beat_net[s][sh][ENTRIES - 1].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

function outstanding(s: slot_t): boolean;
begin
  return (exists d: data_t do slots[s].orig_out[d] end) | slots[s].survivor_out > 0;
end;

-- keep a message list packed, oldest first
procedure pack(var list: array [entry_t] of survivor_msg_t);
begin
  for i: entry_t do
    if i < ENTRIES - 1 then
      if !list[i].valid & list[i + 1].valid then
        list[i] := list[i + 1];
        undefine list[i + 1];
        list[i + 1].valid := false;
      end;
    end;
  end;
end;

procedure add_survivor(var list: array [entry_t] of survivor_msg_t; m: survivor_msg_t);
begin
  for i: entry_t do
    if !list[i].valid then
      list[i] := m;
      return;
    end;
  end;
  error "more reads of one shard of one slot in flight than the model holds";
end;

procedure kill_messages(s: slot_t; only_survivors: boolean);
begin
  if !only_survivors then
    for d: data_t do
      if original_net[s][d].valid then
        original_net[s][d].live := false;
      end;
    end;
  end;
  for sh: shard_t do
    for i: entry_t do
      if completion_net[s][sh][i].valid then
        completion_net[s][sh][i].live := false;
      end;
      if beat_net[s][sh][i].valid then
        beat_net[s][sh][i].live := false;
      end;
    end;
  end;
end;

-- messages that will only be dropped keep nothing but their valid bit
procedure strip_messages(s: slot_t);
begin
  for d: data_t do
    if original_net[s][d].valid then
      undefine original_net[s][d];
      original_net[s][d].valid := true;
    end;
  end;
  for sh: shard_t do
    for i: entry_t do
      if completion_net[s][sh][i].valid then
        undefine completion_net[s][sh][i];
        completion_net[s][sh][i].valid := true;
      end;
      if beat_net[s][sh][i].valid then
        undefine beat_net[s][sh][i];
        beat_net[s][sh][i].valid := true;
      end;
    end;
  end;
end;

procedure clear_engine(e: engine_t);
begin
  engines[e].owned := false;
  engines[e].claimed := false;
  undefine engines[e].owner_slot;
  undefine engines[e].owner_gen;
  undefine engines[e].owner_attempt;
  undefine engines[e].owner_seg;
  for p: pos_t do
    engines[e].present[p] := false;
    undefine engines[e].word_shard[p];
  end;
end;

-- CLEAR of the slot's landing set; its reads in flight are now stale
procedure release_set(s: slot_t);
begin
  if slots[s].has_set then
    slots[s].dirty := true;
    clear_engine(slots[s].engine);
    slots[s].has_set := false;
    undefine slots[s].engine;
    undefine slots[s].mask;
    for p: pos_t do
      slots[s].landed[p] := false;
    end;
    kill_messages(s, true);
  end;
end;

-- fields that no longer matter once the outcome is known
procedure forget_parent(s: slot_t);
begin
  undefine slots[s].orig;
  undefine slots[s].failed;
  undefine slots[s].committed;
  undefine slots[s].rebuilt;
  undefine slots[s].attempt;
  undefine slots[s].used;
  undefine slots[s].seg;
  undefine slots[s].misses;
  undefine slots[s].landed;
end;

-- the record status (too many erasures, deadline twice) is not kept
procedure error_record(s: slot_t);
begin
  if !slots[s].error_pending then
    slots[s].error_pending := true;
    release_set(s);
    forget_parent(s);
  end;
end;

-- new erasure or a late shard: re-issue, drop or error
procedure reassess(s: slot_t);
begin
  if slots[s].phase != Busy | slots[s].error_pending then
    return;
  end;
  if erased_count(s) > PARITY then
    error_record(s);
    return;
  end;
  if slots[s].has_set then
    if exists sh: shard_t do erased(s, sh) & !slots[s].mask[sh] end then
      release_set(s);
    elsif !any_row(s) then
      release_set(s);
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  kill_messages(s, false);
  slots[s].phase := Free;
  slots[s].gen := (slots[s].gen + 1) % GENERATIONS;
  for d: data_t do
    undefine slots[s].orig[d];
    slots[s].orig_out[d] := false;
    undefine slots[s].committed[d];
    undefine slots[s].rebuilt[d];
  end;
  undefine slots[s].failed;
  slots[s].has_set := false;
  undefine slots[s].engine;
  undefine slots[s].mask;
  undefine slots[s].attempt;
  undefine slots[s].used;
  undefine slots[s].dirty;
  undefine slots[s].seg;
  undefine slots[s].misses;
  undefine slots[s].landed;
  slots[s].survivor_out := 0;
  slots[s].jobs_pending := 0;
  undefine slots[s].error_pending;
end;

procedure reset_slot(s: slot_t);
begin
  slots[s].gen := 0;
  free_slot(s);
  slots[s].gen := 0;
end;

-- start state

startstate "reset"
begin
  quiet := false;
  for s: slot_t do
    for d: data_t do
      original_net[s][d].valid := false;
      undefine original_net[s][d].gen;
      undefine original_net[s][d].live;
    end;
    for sh: shard_t do
      for i: entry_t do
        undefine completion_net[s][sh][i];
        completion_net[s][sh][i].valid := false;
        undefine beat_net[s][sh][i];
        beat_net[s][sh][i].valid := false;
      end;
    end;
    reset_slot(s);
  end;
  for e: engine_t do
    clear_engine(e);
    engines[e].busy := false;
    undefine engines[e].job_slot;
    undefine engines[e].job_gen;
    undefine engines[e].job_rows;
  end;
end;

-- host: a descriptor for data shards 0..1, segments 0..1

ruleset s: slot_t do
  rule "descriptor"
    !quiet & slots[s].phase = Free
  ==>
  begin
    slots[s].phase := Busy;
    for d: data_t do
      if original_net[s][d].valid then
        error "original read of a free slot still in flight";
      end;
      original_net[s][d].valid := true;
      original_net[s][d].gen := slots[s].gen;
      original_net[s][d].live := true;
      slots[s].orig[d] := OrigWait;
      slots[s].orig_out[d] := true;
      slots[s].committed[d] := false;
      slots[s].rebuilt[d] := 0;
    end;
    for sh: shard_t do
      slots[s].failed[sh] := false;
    end;
    slots[s].attempt := 0;
    slots[s].used[0] := false;
    slots[s].used[1] := false;
    slots[s].dirty := false;
    slots[s].seg := 0;
    slots[s].misses := 0;
    for p: pos_t do
      slots[s].landed[p] := false;
    end;
    slots[s].error_pending := false;
  end;
end;

-- original read completion

ruleset s: slot_t; d: data_t; ok: boolean do
  rule "original completion"
    original_net[s][d].valid
  ==>
  var m: original_msg_t;
  begin
    m := original_net[s][d];
    original_net[s][d].valid := false;
    undefine original_net[s][d].gen;
    undefine original_net[s][d].live;

    if quiet then
      return;
    end;
    if !((slots[s].phase = Busy | slots[s].phase = Draining)
         & m.gen = slots[s].gen & slots[s].orig_out[d]) then
      -- stale, counted and dropped
      return;
    end;
    assert m.live "completion of an old read taken as live";
    slots[s].orig_out[d] := false;

    if slots[s].phase != Busy | slots[s].error_pending then
      return;
    end;

    if ok then
      -- a committed shard is superseded and its data not used
      if !slots[s].committed[d] then
        slots[s].orig[d] := OrigOk;
      end;
    elsif slots[s].orig[d] = OrigWait then
      slots[s].orig[d] := OrigErased;
    end;
    reassess(s);
  end;
end;

-- first deadline: originals time out, then survivors miss once, then twice

ruleset s: slot_t do
  rule "deadline"
    !quiet & slots[s].phase = Busy & !slots[s].error_pending
    & ((exists d: data_t do slots[s].orig[d] = OrigWait end)
       | (SURVIVOR_FAULTS & slots[s].has_set & exists p: pos_t do !slots[s].landed[p] end))
  ==>
  begin
    if exists d: data_t do slots[s].orig[d] = OrigWait end then
      for d: data_t do
        if slots[s].orig[d] = OrigWait then
          slots[s].orig[d] := OrigErased;
        end;
      end;
      reassess(s);
    elsif slots[s].misses = 0 then
      slots[s].misses := 1;
      release_set(s);
    else
      error_record(s);
    end;
  end;

  rule "abandon deadline"
    ABANDON & !quiet & (slots[s].phase = Busy | slots[s].phase = Draining)
    & outstanding(s) & slots[s].jobs_pending = 0
  ==>
  begin
    if slots[s].phase = Busy then
      -- record sent at once, status abandoned unless an error was decided
      release_set(s);
      if !slots[s].error_pending then
        forget_parent(s);
      end;
      undefine slots[s].error_pending;
    end;
    strip_messages(s);
    slots[s].phase := Quarantine;
  end;

  rule "quarantine ends"
    slots[s].phase = Quarantine & !slot_traffic(s)
  ==>
  begin
    free_slot(s);
  end;
end;

-- claim a landing set and issue the survivor reads of the next segment set

ruleset s: slot_t; e: engine_t do
  rule "claim"
    !quiet & slots[s].phase = Busy & !slots[s].error_pending & !slots[s].has_set
    & slots[s].seg < SEGMENTS & any_row(s) & erased_count(s) <= PARITY
    & !engines[e].claimed & room_for_claim(s)
    & (!FIX_ATTEMPT_WAIT | !slots[s].used[1 - slots[s].attempt]
       | !attempt_in_flight(s, 1 - slots[s].attempt))
  ==>
  var m: survivor_msg_t;
      sh: shard_t;
  begin
    slots[s].attempt := 1 - slots[s].attempt;
    slots[s].used[slots[s].attempt] := true;
    slots[s].has_set := true;
    slots[s].engine := e;
    for x: shard_t do
      slots[s].mask[x] := erased(s, x);
    end;
    for p: pos_t do
      slots[s].landed[p] := false;
    end;

    clear_engine(e);
    engines[e].owned := true;
    engines[e].claimed := true;
    engines[e].owner_slot := s;
    engines[e].owner_gen := slots[s].gen;
    engines[e].owner_attempt := slots[s].attempt;
    engines[e].owner_seg := slots[s].seg;

    for p: pos_t do
      sh := survivor_of(s, p);
      m.valid := true;
      m.gen := slots[s].gen;
      m.seg := slots[s].seg;
      m.attempt := slots[s].attempt;
      m.engine := e;
      m.pos := p;
      m.live := true;
      add_survivor(completion_net[s][sh], m);
      add_survivor(beat_net[s][sh], m);
      assert slots[s].survivor_out < SURVIVOR_PENDING_MAX "survivor read count overflow";
      slots[s].survivor_out := slots[s].survivor_out + 1;
    end;
  end;
end;

-- survivor read completion

ruleset s: slot_t; sh: shard_t; i: entry_t; ok: boolean do
  rule "survivor completion"
    completion_net[s][sh][i].valid & (ok | (SURVIVOR_FAULTS & SURVIVOR_ERRORS))
  ==>
  var m: survivor_msg_t;
  begin
    m := completion_net[s][sh][i];
    undefine completion_net[s][sh][i];
    completion_net[s][sh][i].valid := false;
    pack(completion_net[s][sh]);

    if quiet then
      return;
    end;
    if !((slots[s].phase = Busy | slots[s].phase = Draining)
         & m.gen = slots[s].gen & slots[s].survivor_out > 0) then
      return;
    end;
    slots[s].survivor_out := slots[s].survivor_out - 1;
    if slots[s].phase != Busy | slots[s].error_pending then
      return;
    end;

    if slots[s].has_set & m.seg = slots[s].seg & m.attempt = slots[s].attempt
       & m.engine = slots[s].engine then
      assert m.live "completion of a stale survivor read taken as current";
      if !ok & !slots[s].landed[m.pos] then
        slots[s].failed[sh] := true;
        reassess(s);
      end;
    end;
  end;
end;

-- survivor data: the engine lands it if the owner matches, then reports it

ruleset s: slot_t; sh: shard_t; i: entry_t; crc_ok: boolean do
  rule "survivor data"
    beat_net[s][sh][i].valid & (crc_ok | SURVIVOR_FAULTS)
  ==>
  var m: survivor_msg_t;
      e: engine_t;
  begin
    m := beat_net[s][sh][i];
    undefine beat_net[s][sh][i];
    beat_net[s][sh][i].valid := false;
    pack(beat_net[s][sh]);

    if quiet | slots[s].phase = Quarantine then
      -- an abandoned slot holds no landing set, so the engine discards it
      assert !(exists x: engine_t do engines[x].claimed & engines[x].owner_slot = s end)
        "abandoned slot still holds a landing set";
      return;
    end;
    e := m.engine;
    if !(engines[e].owned & engines[e].owner_slot = s & engines[e].owner_gen = m.gen
         & engines[e].owner_attempt = m.attempt & engines[e].owner_seg = m.seg) then
      return;
    end;
    assert !engines[e].present[m.pos] "second write to a valid landing word stalls ingress";
    assert m.live "landing set takes data of a stale owner";
    engines[e].present[m.pos] := true;
    engines[e].word_shard[m.pos] := sh;

    -- landing event
    assert engines[e].claimed "landing event for a set that no slot holds";
    assert slots[s].phase = Busy & slots[s].has_set & slots[s].engine = e
      "landing event that the owning slot does not expect";
    if slots[s].error_pending then
      return;
    end;
    if crc_ok then
      slots[s].landed[m.pos] := true;
    else
      slots[s].failed[sh] := true;
      reassess(s);
    end;
  end;
end;

-- decode start, the commit point

ruleset s: slot_t do
  rule "decode start"
    !quiet & slots[s].phase = Busy & !slots[s].error_pending & slots[s].has_set
    & (forall p: pos_t do slots[s].landed[p] end)
    & !engines[slots[s].engine].busy
    & (!FIX_WAIT_ORIGINALS | forall d: data_t do slots[s].orig[d] != OrigWait end)
  ==>
  var e: engine_t;
  begin
    e := slots[s].engine;
    assert any_row(s) "decode with no row";
    for p: pos_t do
      assert engines[e].present[p] & engines[e].word_shard[p] = survivor_of(s, p)

        "decode reads a word that is not the survivor of its position";
    end;

    engines[e].busy := true;
    engines[e].job_slot := s;
    engines[e].job_gen := slots[s].gen;
    for d: data_t do
      engines[e].job_rows[d] := row_needed(s, d);
      if row_needed(s, d) then
        slots[s].committed[d] := true;
      end;
    end;

    -- the decode read clears the valid bits and the credit returns
    engines[e].claimed := false;
    for p: pos_t do
      engines[e].present[p] := false;
      undefine engines[e].word_shard[p];
      end;
    slots[s].has_set := false;
    undefine slots[s].engine;
    undefine slots[s].mask;
    for p: pos_t do
      slots[s].landed[p] := false;
    end;
    slots[s].seg := slots[s].seg + 1;
    slots[s].attempt := 0;
    slots[s].used[0] := false;
    slots[s].used[1] := false;
    slots[s].misses := 0;
    slots[s].jobs_pending := slots[s].jobs_pending + 1;
  end;
end;

-- last egress beat of a job accepted by the merge

ruleset e: engine_t do
  rule "decode done"
    engines[e].busy
  ==>
  var s: slot_t;
  begin
    s := engines[e].job_slot;
    assert slots[s].phase = Busy & slots[s].gen = engines[e].job_gen
      "rebuilt data of a read that has already ended";
    if !slots[s].error_pending then
      for d: data_t do
        if engines[e].job_rows[d] then
          slots[s].rebuilt[d] := slots[s].rebuilt[d] + 1;
        end;
      end;
    end;
    slots[s].jobs_pending := slots[s].jobs_pending - 1;
    engines[e].busy := false;
    undefine engines[e].job_slot;
    undefine engines[e].job_gen;
    undefine engines[e].job_rows;
  end;
end;

-- completion record

ruleset s: slot_t do
  rule "record"
    slots[s].phase = Busy & slots[s].jobs_pending = 0
    & (slots[s].error_pending
       | (!slots[s].has_set
          & (forall d: data_t do slots[s].orig[d] = OrigOk | slots[s].committed[d] end)
          & (!(exists d: data_t do slots[s].committed[d] end) | slots[s].seg = SEGMENTS)))
  ==>
  begin
    if !slots[s].error_pending then
      for d: data_t do
        if slots[s].committed[d] then
          assert slots[s].rebuilt[d] = SEGMENTS "committed shard not rebuilt in every segment";
        else
          assert slots[s].orig[d] = OrigOk & slots[s].rebuilt[d] = 0
            "shard delivered neither once from itself nor from its reconstruction";
        end;
      end;
    end;
    release_set(s);
    if !slots[s].error_pending then
      forget_parent(s);
    end;
    undefine slots[s].error_pending;
    slots[s].phase := Draining;
  end;

  rule "slot free"
    slots[s].phase = Draining & !outstanding(s)
    & (!FIX_BEAT_QUARANTINE | !slots[s].dirty | !beats_in_flight(s))
  ==>
  begin
    free_slot(s);
  end;
end;

-- core reset with traffic in flight, then the quiet time

rule "core reset"
  CORE_RESET & !quiet & ((exists s: slot_t do slots[s].phase != Free | slot_traffic(s) end))
==>
begin
  quiet := true;
  for s: slot_t do
    reset_slot(s);
    strip_messages(s);
  end;
  for e: engine_t do
    clear_engine(e);
    engines[e].busy := false;
    undefine engines[e].job_slot;
    undefine engines[e].job_gen;
    undefine engines[e].job_rows;
  end;
end;

-- the quiet time outlasts the transport
rule "quiet time ends"
  quiet & !(exists s: slot_t do slot_traffic(s) end)
==>
begin
  quiet := false;
end;

-- properties

invariant "one slot per landing set"
  forall e: engine_t do
    forall s1: slot_t do forall s2: slot_t do
      (slots[s1].has_set & slots[s2].has_set & slots[s1].engine = e & slots[s2].engine = e)
        -> s1 = s2
    end end
  end;

invariant "a held set is owned by its slot"
  forall s: slot_t do
    slots[s].has_set ->
      (engines[slots[s].engine].claimed & engines[slots[s].engine].owner_slot = s
       & engines[slots[s].engine].owner_gen = slots[s].gen
       & engines[slots[s].engine].owner_attempt = slots[s].attempt)
  end;

liveness "every slot can drain"
  forall s: slot_t do slots[s].phase = Free end;
