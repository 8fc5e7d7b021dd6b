const
  CONNS: 2;
  BLOCKS: 2;
  LOADS: 2;
  BURSTS: 2;
  WRITE_ERRORS: 1;
  STATUS_DEPTH: 2;

type
  conn_t: 0..CONNS-1;
  offset_t: 0..BLOCKS;
  id_t: 0..LOADS-1;
  burst_index_t: 0..BURSTS;
  verdict_t: enum { GOOD, DIGEST, ABORT };
  beat_kind_t: enum { OFFSET, PAYLOAD, VERDICT };
  phase_t: enum { BETWEEN, AFTER_OFFSET, AFTER_PAYLOAD };
  code_t: enum { CODE_GOOD, CODE_DIGEST_ERROR, CODE_ABORTED, CODE_OFFSET_ERROR,
                 CODE_COMMAND_ERROR, CODE_WRITE_ERROR, CODE_LENGTH_ERROR };
  word_kind_t: enum { COMPLETION, REJECT_IDLE, REJECT_CONN };
  life_t: enum { UNLOADED, LIVE, REPLACED, POSTED, TAKEN };
  status_index_t: 0..STATUS_DEPTH;

  beat_t: record
    valid: boolean;
    kind: beat_kind_t;
    datao: offset_t;
    verdict: verdict_t;
  end;

  connection_t: record
    phase: phase_t;
    closed: boolean;
    beat: beat_t;
  end;

  -- id and alone are for the checker only
  word_t: record
    kind: word_kind_t;
    conn: conn_t;
    code: code_t;
    id: id_t;
    alone: boolean;
  end;

  command_t: record
    live: boolean;
    id: id_t;
    conn: conn_t;
    offset: offset_t;
    open: boolean;
    last_open: boolean;
    last_verdict: boolean;
    digest: boolean;
    abort: boolean;
    offset_error: boolean;
    length_error: boolean;
    command_error: boolean;
    write_error: boolean;
  end;

  command_beat_t: record
    valid: boolean;
    after_a: boolean;
    conn: conn_t;
  end;

-- bursts holds the command of every burst in issue order: the first
-- outstanding ones have been taken by the fabric, the next one is raised if
-- raised is set, and the rest wait for issue
var
  connection: array[conn_t] of connection_t;
  command_beat: command_beat_t;
  slot: command_t;
  bursts: array[0..BURSTS-1] of id_t;
  burst_count: burst_index_t;
  outstanding: burst_index_t;
  raised: boolean;
  status: array[0..STATUS_DEPTH-1] of word_t;
  status_count: status_index_t;
  stall: boolean;
  loads_left: 0..LOADS;
  write_errors_left: 0..WRITE_ERRORS;
  next_id: 0..LOADS;
  life: array[id_t] of life_t;
  failed: array[id_t] of boolean;
  alone_words: 0..LOADS;
  owed: array[conn_t] of boolean;

function priority_code(x: command_t): code_t;
begin
  if x.write_error then return CODE_WRITE_ERROR; endif;
  if x.command_error then return CODE_COMMAND_ERROR; endif;
  if x.offset_error then return CODE_OFFSET_ERROR; endif;
  if x.length_error then return CODE_LENGTH_ERROR; endif;
  if x.abort then return CODE_ABORTED; endif;
  if x.digest then return CODE_DIGEST_ERROR; endif;
  return CODE_GOOD;
end;

function ended(x: command_t): boolean;
begin
  return x.write_error | x.command_error | x.offset_error | x.length_error | x.abort;
end;

function bursts_of(id: id_t): burst_index_t;
var n: burst_index_t;
begin
  n := 0;
  for i: 0..BURSTS-1 do
    if i < burst_count & bursts[i] = id then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_beat(var x: beat_t);
begin
  x.valid := false;
  undefine x.kind;
  undefine x.datao;
  undefine x.verdict;
end;

procedure clear_command(var x: command_t);
begin
  undefine x;
  x.live := false;
end;

procedure post(kind: word_kind_t; c: conn_t; code: code_t; id: id_t; alone: boolean);
begin
  assert status_count < STATUS_DEPTH "status word lost";
  status[status_count].kind := kind;
  status[status_count].conn := c;
  status[status_count].alone := alone;
  if kind = COMPLETION & !alone then
    status[status_count].code := code;
    status[status_count].id := id;
  else
    undefine status[status_count].code;
    undefine status[status_count].id;
  endif;
  status_count := status_count + 1;
end;

startstate
begin
  for c: conn_t do
    connection[c].phase := BETWEEN;
    connection[c].closed := false;
    clear_beat(connection[c].beat);
  endfor;
  command_beat.valid := false;
  undefine command_beat.after_a;
  undefine command_beat.conn;
  clear_command(slot);
  for i: 0..BURSTS-1 do
    undefine bursts[i];
  endfor;
  burst_count := 0;
  outstanding := 0;
  raised := false;
  for i: 0..STATUS_DEPTH-1 do
    undefine status[i];
  endfor;
  status_count := 0;
  stall := false;
  loads_left := LOADS;
  write_errors_left := WRITE_ERRORS;
  next_id := 0;
  for i: id_t do
    life[i] := UNLOADED;
    failed[i] := false;
  endfor;
  alone_words := 0;
  for c: conn_t do
    owed[c] := false;
  endfor;
end;

-- host: beat A is held in the slice and changes nothing until its beat B,
-- so a load is sent as the pair
ruleset c: conn_t do
ruleset pair: boolean do
rule "host sends a beat B"
  !command_beat.valid & loads_left > 0
==>
begin
  command_beat.valid := true;
  command_beat.after_a := pair;
  command_beat.conn := c;
  loads_left := loads_left - 1;
end;
end;
end;

rule "host takes a status word"
  status_count > 0
==>
var w: word_t;
begin
  w := status[0];
  for i: 0..STATUS_DEPTH-2 do
    status[i] := status[i + 1];
  endfor;
  undefine status[STATUS_DEPTH-1];
  status_count := status_count - 1;
  if w.kind = COMPLETION then
    if w.alone then
      assert alone_words > 0 "completion of no command";
      alone_words := alone_words - 1;
    else
      assert life[w.id] = POSTED "completion of a replaced or completed command";
      life[w.id] := TAKEN;
    endif;
  endif;
end;

-- connections sending H2CData PDUs for the slot
ruleset c: conn_t do
ruleset d: offset_t do
rule "connection sends an offset beat"
  !stall & !connection[c].closed & !connection[c].beat.valid &
  connection[c].phase = BETWEEN
==>
begin
  connection[c].beat.valid := true;
  connection[c].beat.kind := OFFSET;
  connection[c].beat.datao := d;
  connection[c].phase := AFTER_OFFSET;
end;
end;

rule "connection sends a payload beat"
  !stall & !connection[c].beat.valid & connection[c].phase = AFTER_OFFSET
==>
begin
  connection[c].beat.valid := true;
  connection[c].beat.kind := PAYLOAD;
  connection[c].phase := AFTER_PAYLOAD;
end;

ruleset v: verdict_t do
rule "connection sends a verdict"
  !stall & !connection[c].beat.valid &
  (connection[c].phase = AFTER_PAYLOAD |
   (connection[c].phase = AFTER_OFFSET & v = ABORT))
==>
begin
  connection[c].beat.valid := true;
  connection[c].beat.kind := VERDICT;
  connection[c].beat.verdict := v;
  connection[c].phase := BETWEEN;
  if v = ABORT then
    connection[c].closed := true;
  endif;
end;
end;

rule "software opens the connection again"
  connection[c].closed & connection[c].phase = BETWEEN
==>
begin
  connection[c].closed := false;
end;
end;

-- slice: command port
-- A beat B waits while the slot's command has ended or taken its last verdict, until the
-- completion is posted, so a load that comes after the command's last PDU never replaces it.
rule "slice takes beat B"
  command_beat.valid &
  (!command_beat.after_a | burst_count = 0) &
  !(slot.live & (ended(slot) | slot.last_verdict)) &
  (command_beat.after_a | slot.live | status_count < STATUS_DEPTH)
==>
begin
  if command_beat.after_a then
    if slot.live then
      assert !(ended(slot) | slot.last_verdict) "load replaced a command that had received its last PDU";
      life[slot.id] := REPLACED;
    endif;
    clear_command(slot);
    slot.live := true;
    slot.id := next_id;
    slot.conn := command_beat.conn;
    slot.offset := 0;
    slot.open := false;
    slot.last_open := false;
    slot.last_verdict := false;
    slot.digest := false;
    slot.abort := false;
    slot.offset_error := false;
    slot.length_error := false;
    slot.command_error := false;
    slot.write_error := false;
    life[next_id] := LIVE;
    next_id := next_id + 1;
  elsif slot.live then
    slot.command_error := true;
  else
    post(COMPLETION, command_beat.conn, CODE_COMMAND_ERROR, 0, true);
    alone_words := alone_words + 1;
  endif;
  command_beat.valid := false;
  undefine command_beat.after_a;
  undefine command_beat.conn;
end;

-- slice: payload stream, one beat at a time from either connection
ruleset c: conn_t do
rule "slice takes a beat"
  connection[c].beat.valid &
  (connection[c].beat.kind != VERDICT | status_count < STATUS_DEPTH) &
  (connection[c].beat.kind != PAYLOAD | burst_count < BURSTS)
==>
var b: beat_t;
begin
  b := connection[c].beat;
  clear_beat(connection[c].beat);
  if b.kind = VERDICT then
    owed[c] := false;
  endif;
  if !slot.live then
    if b.kind = VERDICT then
      post(REJECT_IDLE, c, CODE_GOOD, 0, false);
    endif;
  elsif slot.conn != c then
    if b.kind = VERDICT then
      post(REJECT_CONN, c, CODE_GOOD, 0, false);
    endif;
  elsif !ended(slot) then
    switch b.kind
    case OFFSET:
      assert !slot.open "offset beat inside an open PDU";
      if b.datao = slot.offset then
        slot.open := true;
      else
        slot.offset_error := true;
      endif;
    case PAYLOAD:
      if slot.open then
        if slot.offset = BLOCKS then
          slot.length_error := true;
        else
          slot.offset := slot.offset + 1;
          bursts[burst_count] := slot.id;
          burst_count := burst_count + 1;
          if slot.offset = BLOCKS then
            slot.last_open := true;
            owed[c] := true;
          endif;
        endif;
      endif;
    case VERDICT:
      if slot.open then
        slot.open := false;
        if b.verdict = DIGEST then
          slot.digest := true;
        elsif b.verdict = ABORT then
          slot.abort := true;
        endif;
        if slot.last_open then
          slot.last_open := false;
          slot.last_verdict := true;
        endif;
      endif;
    endswitch;
  endif;
end;
end;

-- slice: AXI write master and the fabric
rule "slice raises a burst"
  burst_count > outstanding & !raised & !stall
==>
begin
  raised := true;
end;

rule "fabric takes the burst"
  raised
==>
begin
  raised := false;
  outstanding := outstanding + 1;
end;

ruleset bad: boolean do
rule "fabric returns a B response"
  outstanding > 0 & (!bad | write_errors_left > 0)
==>
begin
  if bad then
    write_errors_left := write_errors_left - 1;
    failed[bursts[0]] := true;
    if slot.live then
      slot.write_error := true;
    endif;
  endif;
  for i: 0..BURSTS-2 do
    if i + 1 < burst_count then
      bursts[i] := bursts[i + 1];
    else
      undefine bursts[i];
    endif;
  endfor;
  undefine bursts[BURSTS-1];
  burst_count := burst_count - 1;
  outstanding := outstanding - 1;
end;
end;

rule "slice completes the command"
  slot.live & burst_count = 0 & status_count < STATUS_DEPTH &
  (ended(slot) | slot.last_verdict)
==>
begin
  assert life[slot.id] = LIVE "second completion of one command";
  assert bursts_of(slot.id) = 0 "completion before the last B response";
  assert ended(slot) | (slot.offset = BLOCKS & !owed[slot.conn]) "completion before the last verdict";
  assert failed[slot.id] = slot.write_error "write error of another command";
  life[slot.id] := POSTED;
  post(COMPLETION, slot.conn, priority_code(slot), slot.id, false);
  clear_command(slot);
end;

-- alarm
rule "alarm rises"
  !stall
==>
begin
  stall := true;
end;

rule "alarm falls"
  stall
==>
begin
  stall := false;
end;

invariant "only the slot's command is live"
  forall i: id_t do
    life[i] = LIVE -> (slot.live & slot.id = i)
  endforall;

liveness "every command completes or is replaced, and every word is taken"
  !slot.live & status_count = 0 & burst_count = 0 &
  forall i: id_t do life[i] != LIVE & life[i] != POSTED endforall;
