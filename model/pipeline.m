-- Ingress pipeline of one slice, I3 to I6, cycle by cycle

const
  KEY_COUNT: 2;

  -- slot 0 and 1 form the bucket of bank 0, slot 2 and 3 that of bank 1;
  -- every key hashes to both buckets
  SLOT_COUNT: 4;

  -- the entry stays in the pending buffer this many cycles after its write
  HOLD: 2;

type
  key_t: 0..KEY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  bank_t: 0..1;
  half_t: 0..1;

  age_t: enum { FREE, FRESH, OLD, EXPIRING };
  op_t: enum { INSTALL, DELETE, DELETE_IF_IDLE };
  phase_t: enum { WAITING, READING, AGE_READ, AGE_DATA, DECIDED };
  input_t: enum { IDLE_SLOT, LOOKUP_0, LOOKUP_1 };
  arrival_t: enum { NO_OPERATION, INSTALL_0, INSTALL_1, DELETE_0, DELETE_1, CONDITIONAL_0, CONDITIONAL_1 };

  entry_t: record
    valid: boolean;
    key: key_t;
  end;

  stage_t: record
    lookup: boolean;
    engine: boolean;
    key: key_t;
    mask: array [slot_t] of boolean;
    install_seen: boolean;
    data: array [slot_t] of entry_t;
  end;

  operation_t: record
    present: boolean;
    op: op_t;
    key: key_t;
    phase: phase_t;
    changes: boolean;
    slot: slot_t;
    written: boolean;
    since_write: 0..HOLD;
    age_written: boolean;
    hit_in_window: boolean;
    age_seen: age_t;
  end;

  sweep_t: record
    reading: boolean;
    holding: boolean;
    word: bank_t;
    stepped: array [half_t] of age_t;
    written_since: array [half_t] of boolean;
  end;

var
  ram: array [slot_t] of entry_t;
  age: array [slot_t] of age_t;
  truth: array [slot_t] of entry_t;
  i3: stage_t;
  i4: stage_t;
  i5: stage_t;
  i6_hit: boolean;
  i6_slot: slot_t;
  hit_write: boolean;
  hit_write_slot: slot_t;
  pending: operation_t;
  sweep: sweep_t;
  stays_hit: array [key_t] of boolean;
  hit_since_step: array [slot_t] of boolean;

function bank_of(j: slot_t): bank_t;
begin
  return j / 2;
end;

function held_in(table: array [slot_t] of entry_t; k: key_t): boolean;
begin
  return exists j: slot_t do table[j].valid & table[j].key = k endexists;
end;

function count_in(table: array [slot_t] of entry_t; b: bank_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for j: slot_t do
    if bank_of(j) = b & table[j].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.lookup := false;
  s.engine := false;
end;

-- Slot that an entry decided before this cycle replaces or removes. Once the
-- word is written the read data is already new, and a mask taken then would
-- outlive the entry's hold and hide the new entry at I5.
function masks(j: slot_t): boolean;
begin
  return pending.present & pending.phase = DECIDED & pending.changes & pending.slot = j
    & !pending.written;
end;

function install_visible(k: key_t): boolean;
begin
  return pending.present & pending.phase = DECIDED & pending.changes
    & pending.op = INSTALL & pending.key = k;
end;

-- Decision of an install or delete from the engine's read in I5
procedure decide_from_read(data: array [slot_t] of entry_t);
var
  found: boolean;
  chosen: boolean;
  bank: bank_t;
begin
  found := held_in(data, pending.key);
  pending.changes := false;
  if pending.op = INSTALL & !found then
    if count_in(data, 1) < count_in(data, 0) then
      bank := 1;
    else
      bank := 0;
    endif;
    chosen := false;
    for j: slot_t do
      if !chosen & bank_of(j) = bank & !data[j].valid then
        pending.slot := j;
        chosen := true;
      endif;
    endfor;
    pending.changes := chosen;
  elsif pending.op != INSTALL & found then
    for j: slot_t do
      if data[j].valid & data[j].key = pending.key then
        pending.slot := j;
      endif;
    endfor;
    pending.changes := true;
  endif;
end;

procedure take_effect();
begin
  pending.phase := DECIDED;
  if pending.changes then
    if pending.op = INSTALL then
      truth[pending.slot].valid := true;
      truth[pending.slot].key := pending.key;
    else
      assert pending.op != DELETE_IF_IDLE | !hit_since_step[pending.slot]
        "DELETE_IF_IDLE removes a copy hit after its last sweep step";
      undefine truth[pending.slot];
      truth[pending.slot].valid := false;
      stays_hit[pending.key] := false;
    endif;
  else
    pending.written := true;
    pending.since_write := HOLD;
    pending.age_written := true;
  endif;
end;

ruleset input: input_t; arrival: arrival_t; sweep_start: 0..2 do
rule "cycle"
  (arrival = NO_OPERATION | !pending.present)
  & (sweep_start = 0 | (!sweep.reading & !sweep.holding))
==>
var
  next_i3: stage_t;
  next_i4: stage_t;
  next_i5: stage_t;
  hit: boolean;
  j: slot_t;
  k: key_t;
  expected: boolean;
  age_before: array [slot_t] of age_t;
  engine_reads_age: boolean;
  engine_writes_age: boolean;
  sweep_writes: boolean;
  decided_now: boolean;
  writing: boolean;
  writing_slot: slot_t;
begin
  age_before := age;
  decided_now := false;

  -- I6: hit age write leaves in the next cycle
  writing := hit_write;
  if hit_write then
    writing_slot := hit_write_slot;
  endif;
  if hit_write then
    age[hit_write_slot] := FRESH;
    if sweep.holding & bank_of(hit_write_slot) = sweep.word then
      sweep.written_since[hit_write_slot % 2] := true;
    endif;
  endif;
  hit_write := i6_hit;
  if i6_hit then
    hit_write_slot := i6_slot;
  else
    undefine hit_write_slot;
  endif;
  if i6_hit & pending.present & pending.op = DELETE_IF_IDLE
     & (pending.phase = AGE_READ | pending.phase = AGE_DATA) & pending.slot = i6_slot then
    pending.hit_in_window := true;
  endif;

  -- I5: compare against the six entries and the installs that took effect
  i6_hit := false;
  undefine i6_slot;
  if i5.lookup then
    hit := false;
    for n: slot_t do
      if !i5.mask[n] & i5.data[n].valid & i5.data[n].key = i5.key then
        hit := true;
        i6_slot := n;
      endif;
    endfor;
    if install_visible(i5.key) then
      hit := true;
      i6_slot := pending.slot;
    endif;

    expected := held_in(truth, i5.key);
    assert hit = expected "lookup differs from the table at its decision point";
    assert !stays_hit[i5.key] | hit "key stopped hitting without a delete";
    if hit then
      stays_hit[i5.key] := true;
      hit_since_step[i6_slot] := true;
      i6_hit := true;
      if pending.present & pending.op = DELETE_IF_IDLE
         & (pending.phase = AGE_READ | pending.phase = AGE_DATA) & pending.slot = i6_slot then
        pending.hit_in_window := true;
      endif;
    endif;
  endif;

  -- I5 of the engine's slot: decide, or go on to the age read
  if i5.engine & pending.present & pending.phase = READING then
    decide_from_read(i5.data);
    if pending.op = DELETE_IF_IDLE & pending.changes then
      pending.phase := AGE_READ;
      pending.hit_in_window := false;
    else
      take_effect();
      decided_now := true;
    endif;
  endif;

  -- age read data registered: conditional delete decided once
  if pending.present & pending.phase = AGE_DATA then
    if !(pending.age_seen = OLD | pending.age_seen = EXPIRING) | pending.hit_in_window
       | (hit_write & hit_write_slot = pending.slot) then
      pending.changes := false;
    endif;
    take_effect();
    decided_now := true;
  endif;

  -- age read port: engine first, then the sweep
  engine_reads_age := pending.present & pending.phase = AGE_READ;
  -- A hit whose age write has not landed before the read is counted here,
  -- because the read returns the old data under a write in the same cycle.
  if engine_reads_age then
    pending.phase := AGE_DATA;
    pending.age_seen := age_before[pending.slot];
    if (writing & writing_slot = pending.slot) | (hit_write & hit_write_slot = pending.slot) then
      pending.hit_in_window := true;
    endif;
  endif;
  if sweep.reading then
    for h: half_t do
      j := sweep.word * 2 + h;
      switch age_before[j]
      case FRESH: sweep.stepped[h] := OLD;
      case OLD: sweep.stepped[h] := EXPIRING;
      else sweep.stepped[h] := age_before[j];
      endswitch;
      -- The read returns the old age under a hit write in the same cycle, so
      -- that write starts the mask, or the step would overwrite the hit.
      sweep.written_since[h] := writing & writing_slot = j;
    endfor;
    sweep.reading := false;
    sweep.holding := true;
  endif;
  if sweep_start != 0 & !engine_reads_age then
    sweep.reading := true;
    sweep.word := sweep_start - 1;
  endif;

  -- age write port: hit, then engine, then the sweep
  engine_writes_age := false;
  if !hit_write & pending.present & pending.phase = DECIDED & !pending.age_written then
    if pending.op = INSTALL then
      age[pending.slot] := FRESH;
    else
      age[pending.slot] := FREE;
    endif;
    pending.age_written := true;
    engine_writes_age := true;
    if sweep.holding & bank_of(pending.slot) = sweep.word then
      sweep.written_since[pending.slot % 2] := true;
    endif;
  endif;
  if !hit_write & !engine_writes_age & sweep.holding then
    for h: half_t do
      j := sweep.word * 2 + h;
      if !sweep.written_since[h] & sweep.stepped[h] != age_before[j] then
        age[j] := sweep.stepped[h];
        -- a hit that the step did not read counts as after it
        if !(writing & writing_slot = j) & !(hit_write & hit_write_slot = j) & !(i6_hit & i6_slot = j) then
          hit_since_step[j] := false;
        endif;
      endif;
    endfor;
    undefine sweep;
    sweep.reading := false;
    sweep.holding := false;
  endif;

  -- I4: read data registered, second index compare
  -- The I4 compare also takes decisions made in the lookup's I3 cycle, which
  -- the I3 compare found not yet registered.
  next_i5 := i4;
  if i4.lookup & pending.present && (decided_now | masks(pending.slot)) & pending.changes then
    next_i5.mask[pending.slot] := true;
  endif;
  for n: slot_t do
    if i4.lookup | i4.engine then
      next_i5.data[n] := ram[n];
    endif;
  endfor;
  next_i4 := i3;

  -- I3: index compare, macro access
  clear_stage(next_i3);
  if input != IDLE_SLOT then
    next_i3.lookup := true;
    if input = LOOKUP_0 then
      next_i3.key := 0;
    else
      next_i3.key := 1;
    endif;
  endif;
  i5 := next_i5;
  i4 := next_i4;
  i3 := next_i3;
  if i3.lookup then
    for n: slot_t do
      i3.mask[n] := masks(n) & !decided_now;
    endfor;
  else
    -- idle slot: engine read or write
    if pending.present & pending.phase = WAITING then
      i3.engine := true;
      pending.phase := READING;
    elsif pending.present & pending.phase = DECIDED & !pending.written & !decided_now then
      if pending.op = INSTALL then
        ram[pending.slot].valid := true;
        ram[pending.slot].key := pending.key;
      else
        undefine ram[pending.slot];
        ram[pending.slot].valid := false;
      endif;
      pending.written := true;
      pending.since_write := 0;
    endif;
  endif;

  -- retire two cycles after the word write
  if pending.present & pending.phase = DECIDED & pending.written & pending.age_written
     & pending.since_write = HOLD then
    undefine pending;
    pending.present := false;
  elsif pending.present & pending.phase = DECIDED & pending.written & pending.since_write < HOLD then
    pending.since_write := pending.since_write + 1;
  endif;

  -- arrival from the broadcast port
  if arrival != NO_OPERATION then
    undefine pending;
    pending.present := true;
    pending.phase := WAITING;
    pending.written := false;
    pending.age_written := false;
    switch arrival
    case INSTALL_0, INSTALL_1: pending.op := INSTALL;
    case DELETE_0, DELETE_1: pending.op := DELETE;
    else pending.op := DELETE_IF_IDLE;
    endswitch;
    switch arrival
    case INSTALL_0, DELETE_0, CONDITIONAL_0: pending.key := 0;
    else pending.key := 1;
    endswitch;
  endif;
endrule;
endruleset;

startstate "after the table clear"
  undefine ram;
  undefine truth;
  for j: slot_t do
    ram[j].valid := false;
    truth[j].valid := false;
    age[j] := FREE;
    hit_since_step[j] := false;
  endfor;
  clear_stage(i3);
  clear_stage(i4);
  clear_stage(i5);
  i6_hit := false;
  undefine i6_slot;
  hit_write := false;
  undefine hit_write_slot;
  undefine pending;
  pending.present := false;
  undefine sweep;
  sweep.reading := false;
  sweep.holding := false;
  for k: key_t do
    stays_hit[k] := false;
  endfor;
endstartstate;

invariant "no key in two slots"
  forall a: slot_t do forall b: slot_t do
    (a != b & ram[a].valid & ram[b].valid) -> ram[a].key != ram[b].key
  endforall endforall;

invariant "retired entry has a nonzero age"
  forall j: slot_t do
    (!pending.present & ram[j].valid) -> age[j] != FREE
  endforall;

invariant "table matches its decisions once retired"
  !pending.present -> forall j: slot_t do ram[j] = truth[j] endforall;
