-- Learning and aging messages between two slices and the top

const
  SLICE_COUNT: 2;
  KEY_COUNT: 3;
  VP_COUNT: 2;
  PENDING_DEPTH: 2;
  LEARN_CREDITS: 1;
  INFLIGHT_ENTRIES: 2;
  UPSTREAM_DEPTH: 2;

  -- Every key hashes to slot 0 (bank 0) and slot 1 (bank 1), one slot a
  -- bucket, so a third key finds both buckets full and its install fails.
  SLOT_COUNT: 2;

type
  slice_t: 0..SLICE_COUNT-1;
  key_t: scalarset(KEY_COUNT);
  vp_t: scalarset(VP_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  tag_t: 0..INFLIGHT_ENTRIES-1;
  queue_index_t: 0..PENDING_DEPTH-1;
  buffer_index_t: 0..LEARN_CREDITS-1;
  upstream_index_t: 0..UPSTREAM_DEPTH-1;

  age_t: enum { FREE, FRESH, OLD, EXPIRING };
  status_t: enum { ABSENT, FOUND, DONE, PRESENT, FAILED, KEPT };
  op_t: enum { QUERY, INSTALL, DELETE, DELETE_IF_IDLE, SET_OLD, EGRESS_WRITE };
  message_kind_t: enum { LEARN, ANSWER, REPORT };
  purpose_t: enum { LEARNING, AGING };
  step_t: enum { QUERYING, WRITING_EGRESS, INSTALLING, DELETING, CONDITIONAL, REINSTALLING, SETTING_OLD };

  ingress_entry_t: record
    valid: boolean;
    key: key_t;
    vp: vp_t;
    age: age_t;
  end;

  egress_entry_t: record
    valid: boolean;
    key: key_t;
  end;

  operation_t: record
    op: op_t;
    key: key_t;
    vp: vp_t;
    tag: tag_t;
  end;

  message_t: record
    kind: message_kind_t;
    key: key_t;
    vp: vp_t;
    tag: tag_t;
    status: status_t;
    age: age_t;
  end;

  slice_state_t: record
    table: array [slot_t] of ingress_entry_t;
    queue: array [queue_index_t] of key_t;
    queue_count: 0..PENDING_DEPTH;
    learn_credit: 0..LEARN_CREDITS;
    pending: array [queue_index_t] of operation_t;
    pending_count: 0..PENDING_DEPTH;
    egress_pending: 0..PENDING_DEPTH;
    report_valid: boolean;
    report_key: key_t;
    report_vp: vp_t;
    upstream: array [upstream_index_t] of message_t;
    upstream_count: 0..UPSTREAM_DEPTH;
  end;

  flight_entry_t: record
    busy: boolean;
    purpose: purpose_t;
    key: key_t;
    vp: vp_t;
    mask: array [slice_t] of boolean;
    step: step_t;
    unsent: boolean;
    target: array [slice_t] of boolean;
    waiting: array [slice_t] of boolean;
    status: array [slice_t] of status_t;
    age: array [slice_t] of age_t;
    bound: boolean;
  end;

var
  slices: array [slice_t] of slice_state_t;
  credit_ingress: array [slice_t] of 0..PENDING_DEPTH;
  credit_egress: array [slice_t] of 0..PENDING_DEPTH;
  learn_buffer: array [slice_t] of array [buffer_index_t] of key_t;
  learn_count: array [slice_t] of 0..LEARN_CREDITS;
  flight: array [tag_t] of flight_entry_t;
  egress: array [vp_t] of egress_entry_t;
  free_list: array [vp_t] of boolean;
  software: array [vp_t] of boolean;
  lag_mask: array [slice_t] of boolean;

-- Slice table

function held(s: slice_t; k: key_t): boolean;
begin
  return exists j: slot_t do slices[s].table[j].valid & slices[s].table[j].key = k endexists;
end;

function slot_of(s: slice_t; k: key_t): slot_t;
begin
  for j: slot_t do
    if slices[s].table[j].valid & slices[s].table[j].key = k then
      return j;
    endif;
  endfor;
  error "slot_of on a key that is not held";
end;

function queued(s: slice_t; k: key_t): boolean;
begin
  return exists i: queue_index_t do i < slices[s].queue_count & slices[s].queue[i] = k endexists;
end;

function install_pending(s: slice_t; k: key_t): boolean;
begin
  return exists i: queue_index_t do
    i < slices[s].pending_count
    & slices[s].pending[i].op = INSTALL
    & slices[s].pending[i].key = k
  endexists;
end;

procedure clear_slot(s: slice_t; j: slot_t);
begin
  slices[s].table[j].valid := false;
  undefine slices[s].table[j].key;
  undefine slices[s].table[j].vp;
  slices[s].table[j].age := FREE;
end;

procedure send_up(s: slice_t; m: message_t);
begin
  assert slices[s].upstream_count < UPSTREAM_DEPTH "upstream overflow";
  slices[s].upstream[slices[s].upstream_count] := m;
  slices[s].upstream_count := slices[s].upstream_count + 1;
end;

procedure remove_queued(s: slice_t; k: key_t);
var
  kept: 0..PENDING_DEPTH;
begin
  kept := 0;
  for i: queue_index_t do
    if i < slices[s].queue_count & slices[s].queue[i] != k then
      slices[s].queue[kept] := slices[s].queue[i];
      kept := kept + 1;
    endif;
  endfor;
  for i: queue_index_t do
    if i >= kept then
      undefine slices[s].queue[i];
    endif;
  endfor;
  slices[s].queue_count := kept;
end;

-- Decision of the oldest operation, with its answer

function decide(s: slice_t): message_t;
var
  o: operation_t;
  j: slot_t;
  placed: boolean;
  m: message_t;
begin
  o := slices[s].pending[0];
  undefine m;
  m.kind := ANSWER;
  m.tag := o.tag;

  if !held(s, o.key) then
    if o.op = INSTALL then
      placed := false;
      for n: slot_t do
        if !placed & !slices[s].table[n].valid then
          slices[s].table[n].valid := true;
          slices[s].table[n].key := o.key;
          slices[s].table[n].vp := o.vp;
          slices[s].table[n].age := FRESH;
          placed := true;
        endif;
      endfor;
      if placed then
        m.status := DONE;
        m.vp := o.vp;
      else
        m.status := FAILED;
      endif;
    else
      m.status := ABSENT;
    endif;
  else
    j := slot_of(s, o.key);
    m.vp := slices[s].table[j].vp;
    switch o.op
    case QUERY:
      m.status := FOUND;
      m.age := slices[s].table[j].age;
    case INSTALL:
      m.status := PRESENT;
    case DELETE:
      m.status := DONE;
      clear_slot(s, j);
    case DELETE_IF_IDLE:
      if slices[s].table[j].age = OLD | slices[s].table[j].age = EXPIRING then
        m.status := DONE;
        clear_slot(s, j);
      else
        m.status := KEPT;
      endif;
    case SET_OLD:
      if slices[s].table[j].age = EXPIRING then
        m.status := DONE;
        slices[s].table[j].age := OLD;
      else
        m.status := KEPT;
      endif;
    else
      error "egress operation in the ingress pending buffer";
    endswitch;
  endif;

  return m;
end;

-- Top

function in_flight(k: key_t): boolean;
begin
  return exists t: tag_t do flight[t].busy & flight[t].key = k endexists;
end;

function flight_free(): boolean;
begin
  return exists t: tag_t do !flight[t].busy endexists;
end;

function first_free_entry(): tag_t;
begin
  for t: tag_t do
    if !flight[t].busy then
      return t;
    endif;
  endfor;
  error "in-flight table full";
end;

function answered_by(t: tag_t; s: slice_t; wanted: status_t): boolean;
begin
  return !isundefined(flight[t].status[s]) & flight[t].status[s] = wanted;
end;

function answered(t: tag_t; wanted: status_t): boolean;
begin
  return exists s: slice_t do answered_by(t, s, wanted) endexists;
end;

function all_answered(t: tag_t): boolean;
begin
  return forall s: slice_t do !flight[t].waiting[s] endforall;
end;

function no_free_vp(): boolean;
begin
  return forall v: vp_t do !free_list[v] endforall;
end;

procedure close_entry(t: tag_t);
begin
  undefine flight[t];
  flight[t].busy := false;
end;

procedure open_entry(t: tag_t; p: purpose_t; k: key_t; s: slice_t);
begin
  undefine flight[t];
  flight[t].busy := true;
  flight[t].purpose := p;
  flight[t].key := k;
  flight[t].bound := false;
  for n: slice_t do
    flight[t].mask[n] := lag_mask[n];
  endfor;
end;

-- Next step to the slices in target; an empty target ends the exchange
procedure start_step(t: tag_t; step: step_t; target: array [slice_t] of boolean);
begin
  if forall s: slice_t do !target[s] endforall then
    close_entry(t);
  else
    flight[t].step := step;
    flight[t].unsent := true;
    for s: slice_t do
      flight[t].target[s] := target[s];
      flight[t].waiting[s] := false;
      undefine flight[t].status[s];
      undefine flight[t].age[s];
    endfor;
  endif;
end;

procedure release_to_software(v: vp_t);
begin
  assert !software[v] & !free_list[v] "VP handed to software twice";
  software[v] := true;
end;

-- INSTALL_FAILED is queued only after the deletes have been answered
procedure fail_install(v: vp_t; bound: boolean);
begin
  if !bound then
    release_to_software(v);
  endif;
end;

procedure remove_buffered(s: slice_t; k: key_t);
var
  kept: 0..LEARN_CREDITS;
begin
  kept := 0;
  for i: buffer_index_t do
    if i < learn_count[s] then
      if learn_buffer[s][i] = k then
        -- the removed request returns its credit as if taken
        slices[s].learn_credit := slices[s].learn_credit + 1;
      else
        learn_buffer[s][kept] := learn_buffer[s][i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: buffer_index_t do
    if i >= kept then
      undefine learn_buffer[s][i];
    endif;
  endfor;
  learn_count[s] := kept;
end;

function operation_of(step: step_t): op_t;
begin
  switch step
  case QUERYING: return QUERY;
  case WRITING_EGRESS: return EGRESS_WRITE;
  case INSTALLING, REINSTALLING: return INSTALL;
  case DELETING: return DELETE;
  case CONDITIONAL: return DELETE_IF_IDLE;
  case SETTING_OLD: return SET_OLD;
  endswitch;
end;

-- Egress writes take effect in every slice as they leave the top, ahead of
-- any later install, so one egress table stands for the eight identical ones
procedure write_egress(s: slice_t; v: vp_t; e: egress_entry_t);
begin
  assert slices[s].egress_pending < PENDING_DEPTH "egress write without a credit";
  assert credit_egress[s] > 0 "egress write without a credit";
  slices[s].egress_pending := slices[s].egress_pending + 1;
  credit_egress[s] := credit_egress[s] - 1;
  egress[v] := e;
end;

-- Ingress operations enter the pending buffer as they leave the top
procedure push_broadcast(s: slice_t; o: operation_t);
begin
  assert slices[s].pending_count < PENDING_DEPTH "ingress operation without a credit";
  assert credit_ingress[s] > 0 "ingress operation without a credit";
  credit_ingress[s] := credit_ingress[s] - 1;
  if o.op = INSTALL then
    remove_queued(s, o.key);
  endif;
  slices[s].pending[slices[s].pending_count] := o;
  slices[s].pending_count := slices[s].pending_count + 1;
end;

-- Step ends when every addressed slice has answered
procedure conclude(t: tag_t; v: vp_t);
var
  target: array [slice_t] of boolean;
  found: boolean;
  idle: boolean;
begin
  switch flight[t].step

  case QUERYING:
    found := answered(t, FOUND);

    if flight[t].purpose = LEARNING then
      if found then
        flight[t].bound := true;
        start_step(t, INSTALLING, flight[t].mask);
      elsif no_free_vp() then
        close_entry(t);
      else
        free_list[v] := false;
        flight[t].vp := v;
        for s: slice_t do
          target[s] := true;
        endfor;
        start_step(t, WRITING_EGRESS, target);
      endif;
    else
      idle := forall s: slice_t do
        answered_by(t, s, FOUND) -> (flight[t].age[s] = OLD | flight[t].age[s] = EXPIRING)
      endforall;

      -- a report whose copy has gone ends here
      if !found then
        close_entry(t);
      elsif idle then
        for s: slice_t do
          target[s] := answered_by(t, s, FOUND);
        endfor;
        start_step(t, CONDITIONAL, target);
      else
        for s: slice_t do
          target[s] := answered_by(t, s, FOUND) & flight[t].age[s] = EXPIRING;
        endfor;
        start_step(t, SETTING_OLD, target);
      endif;
    endif;

  case INSTALLING:
    if !answered(t, FAILED) then
      close_entry(t);
    else
      for s: slice_t do
        target[s] := answered_by(t, s, DONE);
      endfor;
      if !answered(t, DONE) then
        fail_install(flight[t].vp, flight[t].bound);
      endif;
      start_step(t, DELETING, target);
    endif;

  case DELETING:
    fail_install(flight[t].vp, flight[t].bound);
    close_entry(t);

  case SETTING_OLD, REINSTALLING:
    close_entry(t);

  case CONDITIONAL:
    if !answered(t, KEPT) then
      release_to_software(flight[t].vp);
      close_entry(t);
    else
      for s: slice_t do
        target[s] := answered_by(t, s, DONE);
      endfor;
      start_step(t, REINSTALLING, target);
    endif;

  else
    error "conclude in a step without answers";
  endswitch;
end;

-- Lookups

ruleset s: slice_t; k: key_t do

  rule "hit"
    held(s, k) & slices[s].table[slot_of(s, k)].age != FRESH
  ==>
    slices[s].table[slot_of(s, k)].age := FRESH;
  endrule;

  rule "miss"
    !held(s, k)
    & slices[s].queue_count < PENDING_DEPTH
    & !queued(s, k)
    & !install_pending(s, k)
  ==>
    slices[s].queue[slices[s].queue_count] := k;
    slices[s].queue_count := slices[s].queue_count + 1;
  endrule;

endruleset;

-- Slice engine

ruleset s: slice_t do

  rule "send learn request"
    slices[s].queue_count > 0
    & slices[s].learn_credit > 0
    & slices[s].upstream_count < UPSTREAM_DEPTH
  ==>
  var
    m: message_t;
  begin
    undefine m;
    m.kind := LEARN;
    m.key := slices[s].queue[0];
    send_up(s, m);
    slices[s].learn_credit := slices[s].learn_credit - 1;
    remove_queued(s, m.key);
  endrule;

  -- Decision and retirement are one step here, the pipeline model splits them
  rule "decide and retire"
    slices[s].pending_count > 0
    & slices[s].upstream_count < UPSTREAM_DEPTH
  ==>
    send_up(s, decide(s));

    for i: queue_index_t do
      if i + 1 < slices[s].pending_count then
        slices[s].pending[i] := slices[s].pending[i + 1];
      endif;
    endfor;
    slices[s].pending_count := slices[s].pending_count - 1;
    undefine slices[s].pending[slices[s].pending_count];
    credit_ingress[s] := credit_ingress[s] + 1;
  endrule;

  rule "retire egress"
    slices[s].egress_pending > 0
  ==>
    slices[s].egress_pending := slices[s].egress_pending - 1;
    credit_egress[s] := credit_egress[s] + 1;
  endrule;

  rule "send expiring report"
    slices[s].report_valid
    & slices[s].upstream_count < UPSTREAM_DEPTH
  ==>
  var
    m: message_t;
  begin
    undefine m;
    m.kind := REPORT;
    m.key := slices[s].report_key;
    m.vp := slices[s].report_vp;
    send_up(s, m);
    slices[s].report_valid := false;
    undefine slices[s].report_key;
    undefine slices[s].report_vp;
  endrule;

endruleset;

-- Sweep

ruleset s: slice_t; j: slot_t do

  rule "sweep step"
    slices[s].table[j].valid & slices[s].table[j].age != EXPIRING
  ==>
    if slices[s].table[j].age = FRESH then
      slices[s].table[j].age := OLD;
    else
      slices[s].table[j].age := EXPIRING;
    endif;
  endrule;

  rule "sweep reads report"
    slices[s].table[j].valid
    & slices[s].table[j].age = EXPIRING
    & !slices[s].report_valid
  ==>
    slices[s].report_valid := true;
    slices[s].report_key := slices[s].table[j].key;
    slices[s].report_vp := slices[s].table[j].vp;
  endrule;

endruleset;

-- Top receivers

ruleset s: slice_t do

  rule "receive"
    slices[s].upstream_count > 0
  ==>
  var
    m: message_t;
    t: tag_t;
  begin
    m := slices[s].upstream[0];
    for i: upstream_index_t do
      if i + 1 < slices[s].upstream_count then
        slices[s].upstream[i] := slices[s].upstream[i + 1];
      endif;
    endfor;
    slices[s].upstream_count := slices[s].upstream_count - 1;
    undefine slices[s].upstream[slices[s].upstream_count];

    switch m.kind
    case LEARN:
      if learn_count[s] >= LEARN_CREDITS then
        error "learn request without a buffer entry";
      endif;
      learn_buffer[s][learn_count[s]] := m.key;
      learn_count[s] := learn_count[s] + 1;

    case ANSWER:
      t := m.tag;
      if !flight[t].busy then
        error "answer to a free in-flight entry";
      endif;
      if !flight[t].waiting[s] then
        error "answer from a slice that owes none";
      endif;
      flight[t].waiting[s] := false;
      flight[t].status[s] := m.status;
      if m.status = FOUND then
        flight[t].age[s] := m.age;
        if isundefined(flight[t].vp) then
          flight[t].vp := m.vp;
        endif;
        assert flight[t].vp = m.vp "found copies disagree on the VP";
      endif;
      remove_buffered(s, flight[t].key);

    case REPORT:
      if !in_flight(m.key) & flight_free() then
        t := first_free_entry();
        open_entry(t, AGING, m.key, s);
        start_step(t, QUERYING, flight[t].mask);
      endif;
    endswitch;
  endrule;

  rule "take learn request"
    learn_count[s] > 0
    & (in_flight(learn_buffer[s][0]) | !lag_mask[s] | flight_free())
  ==>
  var
    k: key_t;
    t: tag_t;
  begin
    k := learn_buffer[s][0];
    for i: buffer_index_t do
      if i + 1 < learn_count[s] then
        learn_buffer[s][i] := learn_buffer[s][i + 1];
      endif;
    endfor;
    learn_count[s] := learn_count[s] - 1;
    undefine learn_buffer[s][learn_count[s]];
    slices[s].learn_credit := slices[s].learn_credit + 1;

    if !in_flight(k) & lag_mask[s] then
      t := first_free_entry();
      open_entry(t, LEARNING, k, s);
      start_step(t, QUERYING, flight[t].mask);
    endif;
  endrule;

endruleset;

-- Learn unit

ruleset t: tag_t do

  rule "broadcast step"
    flight[t].busy
    & flight[t].unsent
    & forall s: slice_t do
        flight[t].target[s] ->
          (operation_of(flight[t].step) = EGRESS_WRITE & credit_egress[s] > 0)
          | (operation_of(flight[t].step) != EGRESS_WRITE & credit_ingress[s] > 0)
      endforall
  ==>
  var
    o: operation_t;
    binding: egress_entry_t;
  begin
    undefine o;
    binding.valid := true;
    binding.key := flight[t].key;
    o.op := operation_of(flight[t].step);
    o.key := flight[t].key;
    o.tag := t;
    if o.op = INSTALL | o.op = EGRESS_WRITE then
      o.vp := flight[t].vp;
    endif;

    for s: slice_t do
      if flight[t].target[s] then
        if o.op = EGRESS_WRITE then
          write_egress(s, o.vp, binding);
        else
          push_broadcast(s, o);
        endif;
      endif;
    endfor;

    flight[t].unsent := false;
    if o.op = EGRESS_WRITE then
      start_step(t, INSTALLING, flight[t].mask);
    else
      for s: slice_t do
        flight[t].waiting[s] := flight[t].target[s];
        undefine flight[t].target[s];
      endfor;
    endif;
  endrule;

  ruleset v: vp_t do
    rule "conclude step"
      flight[t].busy
      & !flight[t].unsent
      & all_answered(t)
      & ((flight[t].purpose = LEARNING & flight[t].step = QUERYING & !answered(t, FOUND) & !no_free_vp())
          -> free_list[v])
    ==>
      conclude(t, v);
    endrule;
  endruleset;

endruleset;

-- Software

ruleset v: vp_t do
  rule "software frees VP"
    software[v] & forall s: slice_t do credit_egress[s] > 0 endforall
  ==>
  var
    invalid: egress_entry_t;
  begin
    undefine invalid;
    invalid.valid := false;
    for s: slice_t do
      write_egress(s, v, invalid);
    endfor;
    software[v] := false;
    free_list[v] := true;
  endrule;
endruleset;

rule "software adds slice 1 to the LAG"
  !lag_mask[1]
==>
  lag_mask[1] := true;
endrule;

startstate "after the table clear"
  undefine slices;
  for s: slice_t do
    for j: slot_t do
      clear_slot(s, j);
    endfor;
    slices[s].queue_count := 0;
    slices[s].learn_credit := LEARN_CREDITS;
    slices[s].pending_count := 0;
    slices[s].egress_pending := 0;
    slices[s].report_valid := false;
    slices[s].upstream_count := 0;
    credit_ingress[s] := PENDING_DEPTH;
    credit_egress[s] := PENDING_DEPTH;
    learn_count[s] := 0;
    lag_mask[s] := s = 0;
  endfor;
  undefine learn_buffer;
  for t: tag_t do
    close_entry(t);
  endfor;
  for v: vp_t do
    egress[v].valid := false;
    free_list[v] := true;
    software[v] := false;
  endfor;
endstartstate;

-- Table properties

invariant "no key in two slots of a slice"
  forall s: slice_t do forall i: slot_t do forall j: slot_t do
    (i != j & slices[s].table[i].valid & slices[s].table[j].valid)
      -> slices[s].table[i].key != slices[s].table[j].key
  endforall endforall endforall;

invariant "valid entry has a nonzero age"
  forall s: slice_t do forall j: slot_t do
    slices[s].table[j].valid = (slices[s].table[j].age != FREE)
  endforall endforall;

invariant "one VP for each key"
  forall a: slice_t do forall b: slice_t do forall i: slot_t do forall j: slot_t do
    (slices[a].table[i].valid & slices[b].table[j].valid & slices[a].table[i].key = slices[b].table[j].key)
      -> slices[a].table[i].vp = slices[b].table[j].vp
  endforall endforall endforall endforall;

invariant "one key for each VP"
  forall a: slice_t do forall b: slice_t do forall i: slot_t do forall j: slot_t do
    (slices[a].table[i].valid & slices[b].table[j].valid & slices[a].table[i].vp = slices[b].table[j].vp)
      -> slices[a].table[i].key = slices[b].table[j].key
  endforall endforall endforall endforall;

invariant "binding matches the ingress entry"
  forall s: slice_t do forall j: slot_t do
    slices[s].table[j].valid
      -> (egress[slices[s].table[j].vp].valid
          & egress[slices[s].table[j].vp].key = slices[s].table[j].key)
  endforall endforall;

-- VP ownership

function vp_in_table(v: vp_t): boolean;
begin
  return exists s: slice_t do exists j: slot_t do
    slices[s].table[j].valid & slices[s].table[j].vp = v
  endexists endexists;
end;

function vp_in_flight(v: vp_t): boolean;
begin
  return exists t: tag_t do
    flight[t].busy & !isundefined(flight[t].vp) & flight[t].vp = v
  endexists;
end;

invariant "free VP is unused"
  forall v: vp_t do
    free_list[v] -> (!software[v] & !vp_in_table(v) & !vp_in_flight(v))
  endforall;

invariant "VP held by software is unused"
  forall v: vp_t do
    software[v] -> (!vp_in_table(v) & !vp_in_flight(v))
  endforall;

invariant "every VP is accounted for"
  forall v: vp_t do
    free_list[v] | software[v] | vp_in_table(v) | vp_in_flight(v)
  endforall;

invariant "one in-flight entry for each key"
  forall a: tag_t do forall b: tag_t do
    (a != b & flight[a].busy & flight[b].busy) -> flight[a].key != flight[b].key
  endforall endforall;

-- Credits

function learn_in_transit(s: slice_t): 0..UPSTREAM_DEPTH;
var
  n: 0..UPSTREAM_DEPTH;
begin
  n := 0;
  for i: upstream_index_t do
    if i < slices[s].upstream_count & slices[s].upstream[i].kind = LEARN then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "ingress credits conserved"
  forall s: slice_t do
    credit_ingress[s] + slices[s].pending_count = PENDING_DEPTH
  endforall;

invariant "egress credits conserved"
  forall s: slice_t do
    credit_egress[s] + slices[s].egress_pending = PENDING_DEPTH
  endforall;

invariant "learn credits conserved"
  forall s: slice_t do
    slices[s].learn_credit + learn_in_transit(s) + learn_count[s] = LEARN_CREDITS
  endforall;

-- Progress

liveness "every exchange can drain"
  forall s: slice_t do
    slices[s].queue_count = 0
    & slices[s].pending_count = 0
    & slices[s].egress_pending = 0
    & slices[s].upstream_count = 0
    & learn_count[s] = 0
    & slices[s].learn_credit = LEARN_CREDITS
  endforall
  & forall t: tag_t do !flight[t].busy endforall;
