const
  SLOTS: 3;
  ENTRIES: 2;
  BEATS: 2;
  WAIT_LIMIT: 5;

type
  slot_t: 0..SLOTS-1;
  slot_find_t: 0..SLOTS;
  entry_t: 0..ENTRIES-1;
  entry_find_t: 0..ENTRIES;
  count_t: 0..BEATS;
  offer_choice_t: 0..SLOTS;
  action_t: enum { WAIT, HIT, READ_DATA, FORWARD_WB, READ_REQUEST };
  op_action_t: enum { OP_WAIT, OP_ENTRY, OP_ROW };

  -- command state and slot word move together, so one record stands for both
  context_t: record
    stale: boolean;
    loaded: boolean;
    count: count_t;
  end;

  park_t: record
    stale: boolean;
    count: count_t;
  end;

  line_t: record
    valid: boolean;
    slot: slot_t;
    context: context_t;
    park: park_t;
  end;

  lookup_t: record
    valid: boolean;
    slot: slot_t;
    reading: boolean;
  end;

  stage_t: record
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
    index: count_t;
  end;

  op_t: record
    valid: boolean;
    slot: slot_t;
  end;

-- loaded, applied and parked hold the true state of each slot's current
-- command, and finished marks a command whose completion is pending
var
  sweep: 0..SLOTS;
  context_row: array[slot_t] of context_t;
  park_row: array[slot_t] of park_t;
  offer: op_t;
  lookup: lookup_t;
  read_context: context_t;
  read_park: park_t;
  context_stage: stage_t;
  park_stage: stage_t;
  cache: array[entry_t] of line_t;
  writeback: line_t;
  load: op_t;
  free: op_t;
  waited: 0..WAIT_LIMIT;
  loaded: array[slot_t] of boolean;
  applied: array[slot_t] of count_t;
  parked: array[slot_t] of count_t;
  finished: array[slot_t] of boolean;

function find_entry(s: slot_t): entry_find_t;
begin
  for e: entry_t do
    if cache[e].valid & cache[e].slot = s then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): entry_find_t;
begin
  for e: entry_t do
    if !cache[e].valid then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function in_writeback(s: slot_t): boolean;
begin
  return writeback.valid & writeback.slot = s;
end;

function reading(s: slot_t): boolean;
begin
  return lookup.valid & lookup.reading & lookup.slot = s;
end;

function busy(s: slot_t): boolean;
begin
  return (context_stage.valid & context_stage.slot = s) |
         (park_stage.valid & park_stage.slot = s);
end;

function copies(s: slot_t): 0..ENTRIES+2;
var n: 0..ENTRIES+2;
begin
  n := 0;
  for e: entry_t do
    if cache[e].valid & cache[e].slot = s then
      n := n + 1;
    endif;
  endfor;
  if in_writeback(s) then
    n := n + 1;
  endif;
  if reading(s) then
    n := n + 1;
  endif;
  return n;
end;

-- victim rules
function may_evict(e: entry_t; op_slot: slot_find_t): boolean;
begin
  if context_stage.valid & context_stage.entry = e then
    return false;
  endif;
  if park_stage.valid & park_stage.entry = e then
    return false;
  endif;
  if op_slot < SLOTS & cache[e].slot = op_slot then
    return false;
  endif;
  return true;
end;

function pick_victim(choice: entry_t; op_slot: slot_find_t): entry_find_t;
begin
  if may_evict(choice, op_slot) then
    return choice;
  endif;
  if may_evict(1 - choice, op_slot) then
    return 1 - choice;
  endif;
  return ENTRIES;
end;

function good_context(x: context_t; s: slot_t): boolean;
begin
  return !x.stale & x.loaded = loaded[s] & x.count = applied[s];
end;

function good_park(x: park_t; s: slot_t): boolean;
begin
  return parked[s] = 0 | (!x.stale & x.count = parked[s]);
end;

procedure clear_line(var x: line_t);
begin
  x.valid := false;
  undefine x.slot;
  undefine x.context;
  undefine x.park;
end;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.slot;
  undefine x.entry;
  undefine x.index;
end;

procedure clear_op(var x: op_t);
begin
  x.valid := false;
  undefine x.slot;
end;

-- a load leaves every other copy of the slot stale
procedure mark_stale(s: slot_t);
begin
  for e: entry_t do
    if cache[e].valid & cache[e].slot = s then
      cache[e].context.stale := true;
      undefine cache[e].context.loaded;
      undefine cache[e].context.count;
    endif;
  endfor;
  if in_writeback(s) then
    writeback.context.stale := true;
    undefine writeback.context.loaded;
    undefine writeback.context.count;
  endif;
  if reading(s) then
    read_context.stale := true;
    undefine read_context.loaded;
    undefine read_context.count;
  endif;
end;

startstate
begin
  sweep := 0;
  for s: slot_t do
    undefine context_row[s];
    undefine park_row[s];
    loaded[s] := false;
    applied[s] := 0;
    parked[s] := 0;
    finished[s] := false;
  endfor;
  clear_op(offer);
  lookup.valid := false;
  undefine lookup.slot;
  undefine lookup.reading;
  undefine read_context;
  undefine read_park;
  clear_stage(context_stage);
  clear_stage(park_stage);
  for e: entry_t do
    clear_line(cache[e]);
  endfor;
  clear_line(writeback);
  clear_op(load);
  clear_op(free);
  waited := 0;
end;

-- a finished command posts its completion, which frees the slot
ruleset s: slot_t do
rule "completion"
  finished[s] & !free.valid
==>
begin
  finished[s] := false;
  free.valid := true;
  free.slot := s;
end;
end;

-- one clock cycle: beat 0 presents nothing and 1 to 3 a beat of slot beat-1,
-- command 0 sends nothing and 1 to 3 a beat B for slot command-1
ruleset beat: offer_choice_t; command: offer_choice_t; victim_choice: entry_t do
rule "cycle"
  (beat = 0 | (!offer.valid & sweep = SLOTS)) &
  (command = 0 | (!load.valid & sweep = SLOTS))
==>
var
  action: action_t;
  target: entry_find_t;
  victim: entry_find_t;
  op_is_load: boolean;
  op_valid: boolean;
  op_pending: boolean;
  op_slot: slot_find_t;
  op_action: op_action_t;
  op_target: entry_find_t;
  s: slot_t;
  row_user: enum { ROW_NONE, ROW_SWEEP, ROW_WRITEBACK, ROW_OP, ROW_READ };
  old_writeback: line_t;
  old_cache: array[entry_t] of line_t;
  next_park: stage_t;
  next_context: stage_t;
  advanced: boolean;
begin
  if beat > 0 then
    offer.valid := true;
    offer.slot := beat - 1;
  endif;
  if command > 0 then
    load.valid := true;
    load.slot := command - 1;
  endif;

  -- slot write path: a free goes ahead of a load
  op_valid := free.valid | load.valid;
  op_is_load := !free.valid & load.valid;
  op_slot := SLOTS;
  op_action := OP_WAIT;
  op_target := ENTRIES;
  op_pending := false;
  if op_valid then
    if op_is_load then
      op_slot := load.slot;
      op_pending := finished[op_slot];
    else
      op_slot := free.slot;
    endif;
    if busy(op_slot) | reading(op_slot) | op_pending then
      op_action := OP_WAIT;
    elsif find_entry(op_slot) < ENTRIES then
      op_action := OP_ENTRY;
      op_target := find_entry(op_slot);
    else
      op_action := OP_ROW;
    endif;
  endif;

  -- lookup stage
  action := WAIT;
  target := ENTRIES;
  victim := ENTRIES;
  if lookup.valid & sweep = SLOTS then
    s := lookup.slot;
    if find_entry(s) < ENTRIES then
      if !(op_valid & op_slot = s) then
        action := HIT;
        target := find_entry(s);
      endif;
    elsif lookup.reading then
      action := READ_DATA;
      target := free_entry();
      assert target < ENTRIES "no entry reserved for read data";
    elsif !(op_valid & op_slot = s) then
      target := free_entry();
      if target = ENTRIES then
        victim := pick_victim(victim_choice, op_slot);
      endif;
      if target < ENTRIES | (victim < ENTRIES & (!writeback.valid | in_writeback(s))) then
        if in_writeback(s) then
          action := FORWARD_WB;
        else
          action := READ_REQUEST;
        endif;
      endif;
    endif;
  endif;

  -- row arbitration: sweep, write-back, slot write, read
  row_user := ROW_NONE;
  if sweep < SLOTS then
    row_user := ROW_SWEEP;
  elsif writeback.valid & action != FORWARD_WB then
    row_user := ROW_WRITEBACK;
  elsif op_action = OP_ROW then
    row_user := ROW_OP;
  elsif action = READ_REQUEST then
    row_user := ROW_READ;
  endif;

  old_cache := cache;

  -- park stage
  if park_stage.valid then
    s := park_stage.slot;
    assert cache[park_stage.entry].valid & cache[park_stage.entry].slot = s "park entry lost under a beat";
    assert park_stage.index = parked[s] "park stage out of order";
    if park_stage.index > 0 then
      assert good_park(cache[park_stage.entry].park, s) "beat read a stale park word";
    endif;
    cache[park_stage.entry].park.stale := false;
    cache[park_stage.entry].park.count := park_stage.index + 1;
    parked[s] := park_stage.index + 1;
    if parked[s] = BEATS then
      finished[s] := true;
    endif;
  endif;

  -- context stage
  clear_stage(next_park);
  if context_stage.valid then
    s := context_stage.slot;
    assert cache[context_stage.entry].valid & cache[context_stage.entry].slot = s "context entry lost under a beat";
    assert good_context(cache[context_stage.entry].context, s) "beat read a stale context";
    if loaded[s] & applied[s] < BEATS then
      next_park.valid := true;
      next_park.slot := s;
      next_park.entry := context_stage.entry;
      next_park.index := applied[s];
      applied[s] := applied[s] + 1;
      cache[context_stage.entry].context.count := applied[s];
    endif;
  endif;

  -- row access
  old_writeback := writeback;
  switch row_user
  case ROW_SWEEP:
    context_row[sweep].stale := false;
    context_row[sweep].loaded := false;
    context_row[sweep].count := 0;
    park_row[sweep].stale := false;
    park_row[sweep].count := 0;
    sweep := sweep + 1;
  case ROW_WRITEBACK:
    assert !writeback.context.stale "stale write-back over a newer command";
    context_row[writeback.slot] := writeback.context;
    park_row[writeback.slot] := writeback.park;
    clear_line(writeback);
  case ROW_READ:
    s := lookup.slot;
    assert !isundefined(context_row[s].stale) "read of a row that is not the newest copy";
    read_context := context_row[s];
    read_park := park_row[s];
    lookup.reading := true;
  else
  endswitch;

  -- slot write
  if op_action = OP_ENTRY | (op_action = OP_ROW & row_user = ROW_OP) then
    s := op_slot;
    if op_is_load then
      mark_stale(s);
      loaded[s] := true;
      applied[s] := 0;
      parked[s] := 0;
      assert !finished[s] "load dropped a pending completion";
      clear_op(load);
    else
      assert loaded[s] & applied[s] = BEATS "completion freed a newer command";
      loaded[s] := false;
      clear_op(free);
    endif;
    if op_action = OP_ENTRY then
      cache[op_target].context.stale := false;
      cache[op_target].context.loaded := loaded[s];
      cache[op_target].context.count := applied[s];
    else
      context_row[s].stale := false;
      context_row[s].loaded := loaded[s];
      context_row[s].count := applied[s];
    endif;
  endif;

  -- a load's wait for its slot's completion is not bounded here
  if op_valid & (op_pending | op_action = OP_ENTRY | (op_action = OP_ROW & row_user = ROW_OP)) then
    waited := 0;
  elsif op_valid then
    assert waited < WAIT_LIMIT "slot write waits without bound";
    waited := waited + 1;
  endif;

  -- lookup actions
  clear_stage(next_context);
  advanced := false;
  switch action
  case HIT:
    advanced := true;
  case READ_DATA:
    cache[target].valid := true;
    cache[target].slot := lookup.slot;
    cache[target].context := read_context;
    cache[target].park := read_park;
    undefine read_context;
    undefine read_park;
    advanced := true;
  case FORWARD_WB:
    if victim < ENTRIES then
      target := victim;
    endif;
    if victim < ENTRIES then
      writeback := old_cache[victim];
    else
      clear_line(writeback);
    endif;
    cache[target] := old_writeback;
    advanced := true;
  case READ_REQUEST:
    if row_user = ROW_READ & victim < ENTRIES then
      writeback := old_cache[victim];
      clear_line(cache[victim]);
    endif;
  else
  endswitch;
  if advanced then
    next_context.valid := true;
    next_context.slot := lookup.slot;
    next_context.entry := target;
    next_context.index := 0;
    lookup.valid := false;
    undefine lookup.slot;
    undefine lookup.reading;
  endif;
  context_stage := next_context;
  park_stage := next_park;

  -- acceptance
  if offer.valid & sweep = SLOTS & !lookup.valid then
    lookup.valid := true;
    lookup.slot := offer.slot;
    lookup.reading := false;
    clear_op(offer);
  endif;

  -- a row is meaningful only while no copy of its slot is out
  for x: slot_t do
    if copies(x) > 0 then
      undefine context_row[x];
      undefine park_row[x];
    endif;
  endfor;
end;
end;

invariant "one copy of each slot"
  forall s: slot_t do copies(s) <= 1 endforall;

invariant "cached copies are the newest"
  forall e: entry_t do
    cache[e].valid ->
    (good_context(cache[e].context, cache[e].slot) &
     good_park(cache[e].park, cache[e].slot))
  endforall &
  (writeback.valid ->
   (good_context(writeback.context, writeback.slot) &
    good_park(writeback.park, writeback.slot)));

invariant "the row is newest when no copy is out"
  sweep = SLOTS ->
  forall s: slot_t do
    copies(s) = 0 ->
    (!isundefined(context_row[s].stale) & good_context(context_row[s], s) &
     good_park(park_row[s], s))
  endforall;

liveness "every beat and command is taken and every write-back drains"
  !offer.valid & !lookup.valid & !context_stage.valid & !park_stage.valid &
  !writeback.valid & !load.valid & !free.valid;
