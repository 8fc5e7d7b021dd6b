const
  PORTS: 2;
  BANKS: 2;
  CONNS: 3;
  ENTRIES: 2;
  WB_DEPTH: 2;
  ROWS: 2;
  BEATS: 4;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  conn_t: 0..CONNS-1;
  entry_t: 0..ENTRIES-1;
  entry_find_t: 0..ENTRIES;
  slot_t: 0..WB_DEPTH-1;
  slot_find_t: 0..WB_DEPTH;
  row_t: 0..ROWS-1;
  count_t: 0..BEATS-1;
  inflight_t: 0..BEATS;
  choice_t: 0..2*CONNS;
  kind_t: enum { PAYLOAD, CONTROL };
  action_t: enum { WAIT, HIT, READ_DATA, FORWARD_CACHE, FORWARD_OWN_WB,
                   FORWARD_OTHER_WB, READ_REQUEST };

  offer_t: record
    valid: boolean;
    conn: conn_t;
    kind: kind_t;
  end;

  lookup_t: record
    valid: boolean;
    conn: conn_t;
    seq: count_t;
    behind: boolean;
    reading: boolean;
  end;

  stage_t: record
    valid: boolean;
    conn: conn_t;
    entry: entry_t;
    seq: count_t;
  end;

  copy_t: record
    valid: boolean;
    conn: conn_t;
    count: count_t;
  end;

-- counts and sequence numbers are kept relative to the beats applied so far,
-- so the newest copy of a connection always reads 0 and the oldest beat in
-- flight has sequence 0
var
  sweep: 0..ROWS;
  bank: array[bank_t] of array[row_t] of count_t;
  offer: array[port_t] of offer_t;
  lookup: array[port_t] of lookup_t;
  stage: array[port_t] of stage_t;
  cache: array[port_t] of array[entry_t] of copy_t;
  writeback: array[port_t] of array[slot_t] of copy_t;
  read_data: array[port_t] of count_t;
  aged: array[port_t] of boolean;
  inflight: array[conn_t] of inflight_t;

function bank_of(c: conn_t): bank_t;
begin
  return c % BANKS;
end;

function row_of(c: conn_t): row_t;
begin
  return c / BANKS;
end;

function other(p: port_t): port_t;
begin
  return 1 - p;
end;

function find_entry(p: port_t; c: conn_t): entry_find_t;
begin
  for e: entry_t do
    if cache[p][e].valid & cache[p][e].conn = c then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(p: port_t): entry_find_t;
begin
  for e: entry_t do
    if !cache[p][e].valid then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function find_slot(p: port_t; c: conn_t): slot_find_t;
begin
  for s: slot_t do
    if writeback[p][s].valid & writeback[p][s].conn = c then
      return s;
    endif;
  endfor;
  return WB_DEPTH;
end;

function slots_used(p: port_t): slot_find_t;
var n: slot_find_t;
begin
  n := 0;
  for s: slot_t do
    if writeback[p][s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function copies(c: conn_t): 0..PORTS*(ENTRIES+WB_DEPTH+1);
var n: 0..PORTS*(ENTRIES+WB_DEPTH+1);
begin
  n := 0;
  for p: port_t do
    for e: entry_t do
      if cache[p][e].valid & cache[p][e].conn = c then
        n := n + 1;
      endif;
    endfor;
    for s: slot_t do
      if writeback[p][s].valid & writeback[p][s].conn = c then
        n := n + 1;
      endif;
    endfor;
    if lookup[p].valid & lookup[p].reading & lookup[p].conn = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- victim rules
function may_evict(p: port_t; e: entry_t): boolean;
var q: port_t;
begin
  q := other(p);
  if stage[p].valid & stage[p].entry = e then
    return false;
  endif;
  if lookup[q].valid & !lookup[q].behind & lookup[q].conn = cache[p][e].conn then
    return false;
  endif;
  return true;
end;

function pick_victim(p: port_t; choice: entry_t): entry_find_t;
begin
  if may_evict(p, choice) then
    return choice;
  endif;
  if may_evict(p, 1 - choice) then
    return 1 - choice;
  endif;
  return ENTRIES;
end;

-- a behind beat keeps the other port's lookup stage clear of older beats,
-- so only its state stage is checked
function may_forward(p: port_t; c: conn_t): boolean;
var q: port_t;
begin
  q := other(p);
  return !(stage[q].valid & stage[q].conn = c);
end;

procedure clear_copy(var x: copy_t);
begin
  x.valid := false;
  undefine x.conn;
  undefine x.count;
end;

procedure clear_lookup(var x: lookup_t);
begin
  x.valid := false;
  undefine x.conn;
  undefine x.seq;
  undefine x.behind;
  undefine x.reading;
end;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.conn;
  undefine x.entry;
  undefine x.seq;
end;

procedure clear_offer(var x: offer_t);
begin
  x.valid := false;
  undefine x.conn;
  undefine x.kind;
end;

-- an evicted entry goes to a slot that was free at the start of the cycle,
-- or to the slot that its own forward empties
procedure push_slot(p: port_t; x: copy_t; old: array[slot_t] of copy_t; own: slot_find_t);
var placed: boolean;
begin
  placed := false;
  if own < WB_DEPTH then
    writeback[p][own] := x;
    placed := true;
  endif;
  for s: slot_t do
    if !placed & !old[s].valid then
      writeback[p][s] := x;
      placed := true;
    endif;
  endfor;
  assert placed "write-back buffer overflow";
end;

procedure retire(c: conn_t);
begin
  for p: port_t do
    for e: entry_t do
      if cache[p][e].valid & cache[p][e].conn = c then
        cache[p][e].count := (cache[p][e].count + BEATS - 1) % BEATS;
      endif;
    endfor;
    for s: slot_t do
      if writeback[p][s].valid & writeback[p][s].conn = c then
        writeback[p][s].count := (writeback[p][s].count + BEATS - 1) % BEATS;
      endif;
    endfor;
    if lookup[p].valid & lookup[p].conn = c then
      assert lookup[p].seq > 0 "beat applied ahead of an older beat";
      lookup[p].seq := lookup[p].seq - 1;
      if lookup[p].reading then
        read_data[p] := (read_data[p] + BEATS - 1) % BEATS;
      endif;
    endif;
    if stage[p].valid & stage[p].conn = c then
      assert stage[p].seq > 0 "beat applied ahead of an older beat";
      stage[p].seq := stage[p].seq - 1;
    endif;
  endfor;
  if !isundefined(bank[bank_of(c)][row_of(c)]) then
    bank[bank_of(c)][row_of(c)] := (bank[bank_of(c)][row_of(c)] + BEATS - 1) % BEATS;
  endif;
  inflight[c] := inflight[c] - 1;
end;

startstate
begin
  sweep := 0;
  for b: bank_t do
    for r: row_t do
      undefine bank[b][r];
    endfor;
  endfor;
  for p: port_t do
    clear_offer(offer[p]);
    clear_lookup(lookup[p]);
    clear_stage(stage[p]);
    for e: entry_t do
      clear_copy(cache[p][e]);
    endfor;
    for s: slot_t do
      clear_copy(writeback[p][s]);
    endfor;
    undefine read_data[p];
    aged[p] := false;
  endfor;
  for c: conn_t do
    inflight[c] := 0;
  endfor;
end;

-- the payload connection a port presents this cycle, CONNS for none
function payload_conn(p: port_t; choice: choice_t): 0..CONNS;
begin
  if choice > 0 & choice <= CONNS then
    return choice - 1;
  elsif choice = 0 & offer[p].valid & offer[p].kind = PAYLOAD then
    return offer[p].conn;
  endif;
  return CONNS;
end;

-- one clock cycle: choice 0 presents nothing, 1 to 3 a payload beat and
-- 4 to 6 a CONN_CTRL write of connection choice-1 or choice-4
ruleset choice0: choice_t; choice1: choice_t; victim0: entry_t; victim1: entry_t do
rule "cycle"
  (choice0 = 0 | (!offer[0].valid & sweep = ROWS)) &
  (choice1 = 0 | (!offer[1].valid & sweep = ROWS)) &
  !(payload_conn(0, choice0) < CONNS &
    payload_conn(0, choice0) = payload_conn(1, choice1))
==>
var
  choice: array[port_t] of choice_t;
  victim_choice: array[port_t] of entry_t;
  action: array[port_t] of action_t;
  target: array[port_t] of entry_find_t;
  source: array[port_t] of 0..ENTRIES+WB_DEPTH;
  victim: array[port_t] of entry_find_t;
  granted: array[port_t] of boolean;
  wb_write: array[bank_t] of boolean;
  wb_port: array[bank_t] of port_t;
  wb_slot: array[bank_t] of slot_t;
  applied: array[port_t] of boolean;
  applied_conn: array[port_t] of conn_t;
  old_cache: array[port_t] of array[entry_t] of copy_t;
  old_writeback: array[port_t] of array[slot_t] of copy_t;
  moved: copy_t;
  c: conn_t;
  q: port_t;
  e: entry_find_t;
  advanced: array[port_t] of boolean;
  room: boolean;
  first: port_t;
  found: boolean;
begin
  choice[0] := choice0;
  choice[1] := choice1;
  victim_choice[0] := victim0;
  victim_choice[1] := victim1;

  -- new offers
  for p: port_t do
    if choice[p] > 0 then
      offer[p].valid := true;
      if choice[p] <= CONNS then
        offer[p].conn := choice[p] - 1;
        offer[p].kind := PAYLOAD;
      else
        offer[p].conn := choice[p] - 1 - CONNS;
        offer[p].kind := CONTROL;
      endif;
    endif;
  endfor;

  -- lookup stage decisions
  for p: port_t do
    q := other(p);
    action[p] := WAIT;
    undefine target[p];
    undefine source[p];
    victim[p] := ENTRIES;
    if lookup[p].valid & !lookup[p].behind then
      c := lookup[p].conn;
      e := find_entry(p, c);
      if e < ENTRIES then
        action[p] := HIT;
        target[p] := e;
      elsif lookup[p].reading then
        action[p] := READ_DATA;
        target[p] := free_entry(p);
        assert target[p] < ENTRIES "no entry reserved for read data";
      else
        target[p] := free_entry(p);
        room := true;
        if target[p] = ENTRIES then
          victim[p] := pick_victim(p, victim_choice[p]);
          room := victim[p] < ENTRIES &
                  (slots_used(p) < WB_DEPTH | find_slot(p, c) < WB_DEPTH);
        endif;
        if room then
          if find_entry(q, c) < ENTRIES then
            if may_forward(p, c) then
              action[p] := FORWARD_CACHE;
              source[p] := find_entry(q, c);
            endif;
          elsif find_slot(p, c) < WB_DEPTH then
            action[p] := FORWARD_OWN_WB;
            source[p] := find_slot(p, c);
          elsif find_slot(q, c) < WB_DEPTH then
            action[p] := FORWARD_OTHER_WB;
            source[p] := find_slot(q, c);
          else
            action[p] := READ_REQUEST;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- bank arbitration: sweep, write-back (aged port first), port 0 read, port 1 read
  for p: port_t do
    granted[p] := false;
  endfor;
  for b: bank_t do
    wb_write[b] := false;
    undefine wb_port[b];
    undefine wb_slot[b];
    if sweep = ROWS then
      if aged[1] then
        first := 1;
      else
        first := 0;
      endif;
      for k: port_t do
        for s: slot_t do
          if !wb_write[b] & writeback[(first + k) % PORTS][s].valid &
             bank_of(writeback[(first + k) % PORTS][s].conn) = b then
            wb_write[b] := true;
            wb_port[b] := (first + k) % PORTS;
            wb_slot[b] := s;
          endif;
        endfor;
      endfor;
      if wb_write[b] then
        found := false;
        for s: slot_t do
          if writeback[other(wb_port[b])][s].valid &
             bank_of(writeback[other(wb_port[b])][s].conn) = b then
            found := true;
          endif;
        endfor;
        aged[wb_port[b]] := false;
        if found then
          aged[other(wb_port[b])] := true;
        endif;
      elsif action[0] = READ_REQUEST & bank_of(lookup[0].conn) = b then
        granted[0] := true;
      elsif action[1] = READ_REQUEST & bank_of(lookup[1].conn) = b then
        granted[1] := true;
      endif;
    endif;
  endfor;

  old_cache := cache;
  old_writeback := writeback;

  -- state stage: read the entry, apply the beat, write the entry
  for p: port_t do
    applied[p] := false;
    undefine applied_conn[p];
    if stage[p].valid then
      c := stage[p].conn;
      assert cache[p][stage[p].entry].valid &
             cache[p][stage[p].entry].conn = c "state entry lost under a beat";
      assert stage[p].seq = 0 "beats applied out of order";
      assert cache[p][stage[p].entry].count = 0 "beat read a stale state";
      cache[p][stage[p].entry].count := 1;
      applied[p] := true;
      applied_conn[p] := c;
      clear_stage(stage[p]);
    endif;
  endfor;

  -- sweep and write-back
  if sweep < ROWS then
    for b: bank_t do
      bank[b][sweep] := 0;
    endfor;
    sweep := sweep + 1;
  endif;
  for b: bank_t do
    if wb_write[b] then
      moved := old_writeback[wb_port[b]][wb_slot[b]];
      bank[b][row_of(moved.conn)] := moved.count;
      if writeback[wb_port[b]][wb_slot[b]].valid then
        clear_copy(writeback[wb_port[b]][wb_slot[b]]);
      endif;
    endif;
  endfor;

  -- lookup stage actions
  for p: port_t do
    q := other(p);
    advanced[p] := false;
    if lookup[p].valid then
      c := lookup[p].conn;
    endif;
    switch action[p]
    case HIT:
      stage[p].valid := true;
      stage[p].conn := c;
      stage[p].entry := target[p];
      stage[p].seq := lookup[p].seq;
      advanced[p] := true;
    case READ_DATA:
      cache[p][target[p]].valid := true;
      cache[p][target[p]].conn := c;
      cache[p][target[p]].count := read_data[p];
      undefine read_data[p];
      stage[p].valid := true;
      stage[p].conn := c;
      stage[p].entry := target[p];
      stage[p].seq := lookup[p].seq;
      advanced[p] := true;
    case FORWARD_CACHE, FORWARD_OWN_WB, FORWARD_OTHER_WB:
      if action[p] = FORWARD_CACHE then
        moved := old_cache[q][source[p]];
        clear_copy(cache[q][source[p]]);
      elsif action[p] = FORWARD_OWN_WB then
        moved := old_writeback[p][source[p]];
        clear_copy(writeback[p][source[p]]);
      else
        moved := old_writeback[q][source[p]];
        clear_copy(writeback[q][source[p]]);
      endif;
      if victim[p] < ENTRIES then
        if action[p] = FORWARD_OWN_WB then
          push_slot(p, old_cache[p][victim[p]], old_writeback[p], source[p]);
        else
          push_slot(p, old_cache[p][victim[p]], old_writeback[p], WB_DEPTH);
        endif;
        target[p] := victim[p];
      endif;
      cache[p][target[p]] := moved;
      stage[p].valid := true;
      stage[p].conn := c;
      stage[p].entry := target[p];
      stage[p].seq := lookup[p].seq;
      advanced[p] := true;
    case READ_REQUEST:
      if granted[p] then
        assert !isundefined(bank[bank_of(c)][row_of(c)]) "read of a row that is not the newest copy";
        read_data[p] := bank[bank_of(c)][row_of(c)];
        undefine bank[bank_of(c)][row_of(c)];
        if victim[p] < ENTRIES then
          push_slot(p, old_cache[p][victim[p]], old_writeback[p], WB_DEPTH);
          clear_copy(cache[p][victim[p]]);
        endif;
        lookup[p].reading := true;
      endif;
    else
    endswitch;
    if advanced[p] then
      clear_lookup(lookup[p]);
    endif;
  endfor;

  -- a beat behind the other port stops waiting once that older beat moves on
  for p: port_t do
    if lookup[p].valid & lookup[p].behind & advanced[other(p)] then
      lookup[p].behind := false;
    endif;
  endfor;

  -- acceptance, port 0 first
  for p: port_t do
    q := other(p);
    if offer[p].valid & sweep = ROWS & !lookup[p].valid then
      c := offer[p].conn;
      lookup[p].valid := true;
      lookup[p].conn := c;
      lookup[p].seq := inflight[c];
      lookup[p].behind := lookup[q].valid & lookup[q].conn = c;
      lookup[p].reading := false;
      inflight[c] := inflight[c] + 1;
      clear_offer(offer[p]);
    endif;
  endfor;

  -- a row is meaningful only while no copy of its connection is out
  for x: conn_t do
    if copies(x) > 0 then
      undefine bank[bank_of(x)][row_of(x)];
    endif;
  endfor;

  -- renumber after the beats applied this cycle
  for p: port_t do
    if applied[p] then
      retire(applied_conn[p]);
    endif;
  endfor;
end;
end;

invariant "one copy of each connection"
  forall c: conn_t do copies(c) <= 1 endforall;

invariant "the only copy is the newest"
  forall p: port_t do
    forall e: entry_t do
      cache[p][e].valid -> cache[p][e].count = 0
    endforall &
    forall s: slot_t do
      writeback[p][s].valid -> writeback[p][s].count = 0
    endforall &
    ((lookup[p].valid & lookup[p].reading) -> read_data[p] = 0)
  endforall;

invariant "the bank row is newest when no copy is out"
  sweep = ROWS ->
  forall c: conn_t do
    copies(c) = 0 ->
    (!isundefined(bank[bank_of(c)][row_of(c)]) & bank[bank_of(c)][row_of(c)] = 0)
  endforall;

liveness "every beat is applied and every write-back drains"
  forall p: port_t do
    !offer[p].valid & !lookup[p].valid & !stage[p].valid &
    forall s: slot_t do !writeback[p][s].valid endforall
  endforall;
