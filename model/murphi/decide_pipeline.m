-- Stripe tracker decide pipeline, cycle by cycle
--
-- Stage 0 port register, stage 1 context bank read, stage 2 bitmap update,
-- survivor count and decision, stage 3 write from the decide register. The
-- write register keeps the stage 3 result one more cycle for the bypass.
-- Three slots share two banks by slot bit 0 (slots 0 and 2 in bank 0).
-- Completions go to slots 0 and 2, slot 1 only takes new-slot writes. The
-- stripe is cut to 2 shards, decode at 2 survivors, at most 1 erasure, and
-- each shard completes at most once a generation.

const
  NEED: 2;
  MAX_ERASURES: 1;
  FIX_FREE_AFTER_WRITE: true;

type
  slot_t: 0..2;
  shard_t: 0..1;
  bank_t: 0..1;
  index_t: 0..1;
  count_t: 0..2;

  kind_t: enum {Completion, Timeout};
  decision_t: enum {Wait, ParityRead, Decode, TooMany};

  context_t: record
    arrival: array [shard_t] of boolean;
    erased: array [shard_t] of boolean;
  end;

  entry_t: record
    valid: boolean;
    slot: slot_t;
    current: boolean;
    kind: kind_t;
    shard: shard_t;
    ok: boolean;
    expect_decision: decision_t;
  end;

  result_t: record
    valid: boolean;
    slot: slot_t;
    context: context_t;
  end;

var
  banks: array [bank_t] of array [index_t] of context_t;
  port_reg: entry_t;
  read_reg: entry_t;
  decide_in: entry_t;
  read_data: context_t;
  decide_reg: result_t;
  write_reg: result_t;
  reference: array [slot_t] of context_t;

function bank_of(s: slot_t): bank_t;
begin
  return s % 2;
end;

function index_of(s: slot_t): index_t;
begin
  return s / 2;
end;

procedure clear_context(var c: context_t);
begin
  for sh: shard_t do
    c.arrival[sh] := false;
    c.erased[sh] := false;
  end;
end;

procedure update(var c: context_t; kind: kind_t; sh: shard_t; ok: boolean);
begin
  if kind = Timeout then
    for x: shard_t do
      if !c.arrival[x] then
        c.erased[x] := true;
      end;
    end;
  elsif ok then
    c.arrival[sh] := true;
  else
    c.erased[sh] := true;
  end;
end;

function decide(before: context_t; after: context_t): decision_t;
var errors_before: count_t;
    errors: count_t;
    survivors: count_t;
begin
  errors_before := 0;
  errors := 0;
  survivors := 0;
  for x: shard_t do
    if before.erased[x] then
      errors_before := errors_before + 1;
    end;
    if after.erased[x] then
      errors := errors + 1;
    elsif after.arrival[x] then
      survivors := survivors + 1;
    end;
  end;
  if errors > MAX_ERASURES then
    return TooMany;
  elsif survivors >= NEED then
    return Decode;
  elsif errors > errors_before & errors_before = 0 then
    return ParityRead;
  else
    return Wait;
  end;
end;

function slot_in_pipeline(s: slot_t): boolean;
begin
  return (port_reg.valid & port_reg.current & port_reg.slot = s)
       | (read_reg.valid & read_reg.slot = s)
       | (decide_in.valid & decide_in.slot = s)
       | (decide_reg.valid & decide_reg.slot = s)
       | (write_reg.valid & write_reg.slot = s);
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

startstate "reset"
begin
  for s: slot_t do
    clear_context(reference[s]);
  end;
  for b: bank_t do
    for i: index_t do
      clear_context(banks[b][i]);
    end;
  end;
  clear_entry(port_reg);
  clear_entry(read_reg);
  clear_entry(decide_in);
  undefine read_data;
  clear_result(decide_reg);
  clear_result(write_reg);
end;

-- One clock. input 0 none, 1 completion, 2 completion of the previous
-- generation, 3 timeout or CRC update in a cycle without a completion.
-- new_slot 3 means no descriptor this cycle.

ruleset input: 0..3; s: slot_t; sh: shard_t; ok: boolean; new_slot: 0..3 do
  rule "clock"
    (input != 0 | (s = 0 & sh = 0 & ok)) & s != 1
    & ((input != 3 & input != 2) | (sh = 0 & ok))
    & (input != 1 | !(reference[s].arrival[sh] | reference[s].erased[sh]))
    & (input != 3 | exists x: shard_t do !(reference[s].arrival[x] | reference[s].erased[x]) end)
    & (new_slot = 3
       | (!(decide_reg.valid & bank_of(decide_reg.slot) = bank_of(new_slot))
          & (!FIX_FREE_AFTER_WRITE | !slot_in_pipeline(new_slot))))
  ==>
  var next_decide: result_t;
      merged: context_t;
      updated: context_t;
      verdict: decision_t;
      next_read: entry_t;
      next_port: entry_t;
      next_read_data: context_t;
  begin
    -- stage 2: bypass, update, decide
    clear_result(next_decide);
    if decide_in.valid then
      if decide_reg.valid & decide_reg.slot = decide_in.slot then
        merged := decide_reg.context;
      elsif write_reg.valid & write_reg.slot = decide_in.slot then
        merged := write_reg.context;
      else
        merged := read_data;
      end;
      updated := merged;
      update(updated, decide_in.kind, decide_in.shard, decide_in.ok);
      verdict := decide(merged, updated);
      assert verdict = decide_in.expect_decision "decision differs from the serial order";
      next_decide.valid := true;
      next_decide.slot := decide_in.slot;
      next_decide.context := updated;
    end;

    -- stage 1: generation check, reference in acceptance order, bank read
    clear_entry(next_read);
    undefine next_read_data;
    if port_reg.valid then
      if port_reg.current then
        next_read := port_reg;
        merged := reference[port_reg.slot];
        update(reference[port_reg.slot], port_reg.kind, port_reg.shard, port_reg.ok);
        next_read.expect_decision := decide(merged, reference[port_reg.slot]);
      end;
    end;
    -- read during write of the same entry returns the old contents; data
    -- that the bypass will replace is left undefined to keep states down
    if read_reg.valid
       & !(next_decide.valid & next_decide.slot = read_reg.slot)
       & !(decide_reg.valid & decide_reg.slot = read_reg.slot) then
      next_read_data := banks[bank_of(read_reg.slot)][index_of(read_reg.slot)];
    end;

    -- stage 0: port register
    clear_entry(next_port);
    if input != 0 then
      next_port.valid := true;
      next_port.slot := s;
      next_port.shard := sh;
      next_port.ok := ok;
      next_port.kind := Completion;
      next_port.current := true;
      if input = 2 then
        undefine next_port;
        next_port.valid := true;
        next_port.slot := s;
        next_port.current := false;
      elsif input = 3 then
        next_port.kind := Timeout;
      end;
      undefine next_port.expect_decision;
    end;

    -- stage 3: write from the decide register
    if decide_reg.valid then
      banks[bank_of(decide_reg.slot)][index_of(decide_reg.slot)] := decide_reg.context;
    end;

    -- new slot: generation change and a cleared entry in the free bank
    -- the generation flop is modelled by the current bit of each tag
    if new_slot != 3 then
      if next_port.valid & next_port.slot = new_slot then
        next_port.current := false;
      end;
      clear_context(banks[bank_of(new_slot)][index_of(new_slot)]);
      clear_context(reference[new_slot]);
    end;

    -- the write register keeps its data only where a bypass can use it
    write_reg := decide_reg;
    if write_reg.valid
       & !(read_reg.valid & read_reg.slot = write_reg.slot
           & !(next_decide.valid & next_decide.slot = write_reg.slot)) then
      undefine write_reg.context;
    end;
    decide_reg := next_decide;
    decide_in := read_reg;
    read_data := next_read_data;
    read_reg := next_read;
    port_reg := next_port;
  end;
end;

-- a bank entry equals the serial order once no update of its slot is in flight
invariant "bank equals the serial order when idle"
  forall s: slot_t do
    !slot_in_pipeline(s)
      -> banks[bank_of(s)][index_of(s)] = reference[s]
  end;
