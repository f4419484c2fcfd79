-- Crossbar and bank message protocol of Porgy-VFE, two banks, tiles in a loop

-- Two queue entries are the fewest that hold two DRAIN_NEXT at once.
const
  BANKS: 2;
  DEPTH: 2;
  POINTS: 4;
  KEYS: 4;
  SLOTS: 2;
  INSERT_ROOM: 2;
  BEAT_ROOM: 8;
  REQ_WIRE: 6;
  RSP_WIRE: 8;
  ENCODER_DEPTH: 2;

type
  bank_t: 0..BANKS-1;
  point_t: 0..POINTS-1;
  key_t: 0..KEYS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..POINTS;
  beat_t: 0..3;

  phase_t: enum { PHASE_IDLE, PHASE_PASS1, PHASE_SWEEP, PHASE_PASS2, PHASE_DRAIN, PHASE_CLEAR };
  req_kind_t: enum { CTL, INSERT, MEAN_READ, UPDATE, DRAIN_NEXT };
  rsp_kind_t: enum { INSERT_DONE, DRAIN_BEAT, DRAIN_EMPTY, DONE };
  work_t: enum { NO_WORK, SWEEP_WORK, CLEAR_WORK };
  point_state_t: enum { WAITING, SENT, RETURNED, STORED, DROPPED };

  -- Fields that a kind does not use stay undefined
  request_t: record
    kind: req_kind_t;
    phase: phase_t;
    start: boolean;
    point: point_t;
    key: key_t;
    slot: slot_t;
  end;

  response_t: record
    kind: rsp_kind_t;
    point: point_t;
    slot: slot_t;
    overflow: boolean;
    key: key_t;
    beat: beat_t;
    value: count_t;
  end;

  request_wire_t: record
    entry: array [0..REQ_WIRE-1] of request_t;
    count: 0..REQ_WIRE;
  end;

  response_wire_t: record
    entry: array [0..RSP_WIRE-1] of response_t;
    count: 0..RSP_WIRE;
  end;

  slot_entry_t: record
    valid: boolean;
    key: key_t;
    count: count_t;
    swept: boolean;
    feature: count_t;
    merging: count_t;
  end;

  bank_state_t: record
    phase: phase_t;
    queue: array [0..DEPTH-1] of request_t;
    queued: 0..DEPTH;
    slot: array [slot_t] of slot_entry_t;
    work: work_t;
  end;

var
  -- phase controller and crossbar
  phase: phase_t;
  abort_flag: boolean;
  aborting: boolean;
  tlast_seen: boolean;
  tile_key: array [point_t] of key_t;
  point_state: array [point_t] of point_state_t;
  point_slot: array [point_t] of slot_t;
  accepted: 0..POINTS;
  credits: array [bank_t] of 0..DEPTH;
  credit_wire: array [bank_t] of 0..DEPTH;
  insert_reserved: 0..INSERT_ROOM;
  insert_buffered: 0..INSERT_ROOM;
  done_seen: array [bank_t] of boolean;
  seen_idle: array [bank_t] of boolean;

  -- pass 2 sequencer and encoder
  next_issue: 0..POINTS;
  encoder: array [0..ENCODER_DEPTH-1] of point_t;
  mean_back: array [point_t] of boolean;
  encoder_count: 0..ENCODER_DEPTH;

  -- drain
  drain_bank: bank_t;
  drain_in_flight: 0..DEPTH;
  drain_empty_seen: boolean;
  beat_reserved: 0..BEAT_ROOM;
  beat_buffer: array [0..BEAT_ROOM-1] of response_t;
  beats_buffered: 0..BEAT_ROOM;
  drained: array [key_t] of 0..2;

  -- banks and wires
  bank: array [bank_t] of bank_state_t;
  request_wire: array [bank_t] of request_wire_t;
  response_wire: array [bank_t] of response_wire_t;

-- Keys 0 to KEYS-2 live in bank 0, so bank 0 overflows on its third distinct key.
function home_bank(k: key_t): bank_t;
begin
  if k = KEYS-1 then
    return 1;
  else
    return 0;
  endif;
end;

function key_points(k: key_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: point_t do
    if !isundefined(tile_key[p]) & tile_key[p] = k then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function bank_busy(b: bank_t): boolean;
begin
  return bank[b].queued > 0
    | bank[b].work != NO_WORK
    | exists s: slot_t do bank[b].slot[s].valid & bank[b].slot[s].merging > 0 endexists;
end;

function credited_on_wire(b: bank_t): 0..REQ_WIRE;
var n: 0..REQ_WIRE;
begin
  n := 0;
  for i: 0..REQ_WIRE-1 do
    if i < request_wire[b].count then
      if request_wire[b].entry[i].kind = INSERT | request_wire[b].entry[i].kind = DRAIN_NEXT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function requests_of(q: req_kind_t): 0..63;
var n: 0..63;
begin
  n := 0;
  for b: bank_t do
    for i: 0..REQ_WIRE-1 do
      if i < request_wire[b].count then
        if request_wire[b].entry[i].kind = q then
          n := n + 1;
        endif;
      endif;
    endfor;
    for i: 0..DEPTH-1 do
      if i < bank[b].queued then
        if bank[b].queue[i].kind = q then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function responses_of(a: rsp_kind_t): 0..63;
var n: 0..63;
begin
  n := 0;
  for b: bank_t do
    for i: 0..RSP_WIRE-1 do
      if i < response_wire[b].count then
        if response_wire[b].entry[i].kind = a then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- wires

procedure send_request(b: bank_t; r: request_t);
begin
  if request_wire[b].count = REQ_WIRE then
    error "request wire bound too small";
  endif;
  request_wire[b].entry[request_wire[b].count] := r;
  request_wire[b].count := request_wire[b].count + 1;
  seen_idle[b] := false;
end;

procedure send_response(b: bank_t; r: response_t);
begin
  if response_wire[b].count = RSP_WIRE then
    error "response wire bound too small";
  endif;
  response_wire[b].entry[response_wire[b].count] := r;
  response_wire[b].count := response_wire[b].count + 1;
end;

procedure pop_request(b: bank_t);
begin
  for i: 0..REQ_WIRE-2 do
    if i + 1 < request_wire[b].count then
      request_wire[b].entry[i] := request_wire[b].entry[i + 1];
    endif;
  endfor;
  request_wire[b].count := request_wire[b].count - 1;
  undefine request_wire[b].entry[request_wire[b].count];
end;

procedure pop_response(b: bank_t);
begin
  for i: 0..RSP_WIRE-2 do
    if i + 1 < response_wire[b].count then
      response_wire[b].entry[i] := response_wire[b].entry[i + 1];
    endif;
  endfor;
  response_wire[b].count := response_wire[b].count - 1;
  undefine response_wire[b].entry[response_wire[b].count];
end;

procedure send_control(p: phase_t; start: boolean);
var r: request_t;
begin
  undefine r;
  r.kind := CTL;
  r.phase := p;
  r.start := start;
  for b: bank_t do
    send_request(b, r);
    done_seen[b] := false;
    seen_idle[b] := false;
  endfor;
  phase := p;
end;

procedure end_tile();
begin
  undefine tile_key;
  undefine point_state;
  undefine point_slot;
  undefine drained;
  undefine mean_back;
  accepted := 0;
  tlast_seen := false;
  aborting := false;
  next_issue := 0;
  drain_bank := 0;
  drain_empty_seen := false;
  send_control(PHASE_IDLE, false);
end;

startstate "after clear"
begin
  phase := PHASE_IDLE;
  abort_flag := false;
  aborting := false;
  tlast_seen := false;
  undefine tile_key;
  undefine point_state;
  undefine point_slot;
  accepted := 0;
  insert_reserved := 0;
  insert_buffered := 0;
  next_issue := 0;
  undefine encoder;
  undefine mean_back;
  encoder_count := 0;
  drain_bank := 0;
  drain_in_flight := 0;
  drain_empty_seen := false;
  beat_reserved := 0;
  undefine beat_buffer;
  beats_buffered := 0;
  undefine drained;
  for b: bank_t do
    credits[b] := DEPTH;
    credit_wire[b] := 0;
    done_seen[b] := false;
    seen_idle[b] := true;
    bank[b].phase := PHASE_IDLE;
    undefine bank[b].queue;
    bank[b].queued := 0;
    bank[b].work := NO_WORK;
    for s: slot_t do
      undefine bank[b].slot[s];
      bank[b].slot[s].valid := false;
    endfor;
    undefine request_wire[b].entry;
    request_wire[b].count := 0;
    undefine response_wire[b].entry;
    response_wire[b].count := 0;
  endfor;
endstartstate;

-- tile start

rule "tile start"
  phase = PHASE_IDLE & !abort_flag
==>
begin
  for b: bank_t do
    for s: slot_t do
      assert !bank[b].slot[s].valid "voxel left over from the last tile";
    endfor;
  endfor;
  for p: point_t do
    point_state[p] := WAITING;
  endfor;
  for k: key_t do
    drained[k] := 0;
  endfor;
  send_control(PHASE_PASS1, false);
end;

rule "firmware clears ABORT"
  phase = PHASE_IDLE & abort_flag
==>
begin
  abort_flag := false;
end;

-- pass 1: points in, inserts out

-- The source offers each point with any key.
ruleset k: key_t do
  rule "accept point"
    phase = PHASE_PASS1 & !aborting & accepted < POINTS
    & credits[home_bank(k)] > 0 & insert_reserved < INSERT_ROOM
  ==>
  var r: request_t;
  begin
    tile_key[accepted] := k;
    undefine r;
    r.kind := INSERT;
    r.point := accepted;
    r.key := k;
    send_request(home_bank(k), r);
    credits[home_bank(k)] := credits[home_bank(k)] - 1;
    insert_reserved := insert_reserved + 1;
    point_state[accepted] := SENT;
    accepted := accepted + 1;
    tlast_seen := accepted = POINTS;
  end;
endruleset;

rule "drop point after abort"
  phase = PHASE_PASS1 & aborting & accepted < POINTS
==>
begin
  point_state[accepted] := DROPPED;
  accepted := accepted + 1;
  tlast_seen := accepted = POINTS;
end;

ruleset p: point_t do
  rule "write point store"
    phase = PHASE_PASS1 & !isundefined(point_state[p]) & point_state[p] = RETURNED
  ==>
  begin
    point_state[p] := STORED;
    insert_buffered := insert_buffered - 1;
    insert_reserved := insert_reserved - 1;
  end;
endruleset;

rule "pass 1 ends"
  phase = PHASE_PASS1 & tlast_seen & insert_reserved = 0 & !aborting
==>
begin
  send_control(PHASE_SWEEP, true);
end;

rule "abort: clear once every insert is back"
  phase = PHASE_PASS1 & tlast_seen & insert_reserved = 0 & aborting
==>
begin
  send_control(PHASE_CLEAR, true);
end;

rule "sweep ends"
  phase = PHASE_SWEEP & forall b: bank_t do done_seen[b] endforall
==>
begin
  send_control(PHASE_PASS2, false);
end;

rule "clear ends"
  phase = PHASE_CLEAR & forall b: bank_t do done_seen[b] endforall
==>
begin
  abort_flag := true;
  end_tile();
end;

-- pass 2: mean read and point together, then the update

rule "issue point"
  phase = PHASE_PASS2 & next_issue < POINTS & encoder_count < ENCODER_DEPTH
==>
var r: request_t;
begin
  undefine r;
  r.kind := MEAN_READ;
  r.point := next_issue;
  r.key := tile_key[next_issue];
  r.slot := point_slot[next_issue];
  send_request(home_bank(r.key), r);
  mean_back[next_issue] := false;
  encoder[encoder_count] := next_issue;
  encoder_count := encoder_count + 1;
  next_issue := next_issue + 1;
end;

rule "encoder sends update"
  phase = PHASE_PASS2 & encoder_count > 0 & mean_back[encoder[0]]
==>
var r: request_t;
    p: point_t;
begin
  p := encoder[0];
  undefine r;
  r.kind := UPDATE;
  r.slot := point_slot[p];
  send_request(home_bank(tile_key[p]), r);
  if encoder_count = 2 then
    encoder[0] := encoder[1];
  endif;
  encoder_count := encoder_count - 1;
  undefine encoder[encoder_count];
end;

ruleset b: bank_t do
  -- The controller ignores sts_busy until every request it sent has reached
  -- the bank, so a stale idle level cannot end pass 2 early.
  rule "sample sts_busy"
    request_wire[b].count = 0 & seen_idle[b] != !bank_busy(b)
  ==>
  begin
    seen_idle[b] := !bank_busy(b);
  end;
endruleset;

rule "pass 2 ends"
  phase = PHASE_PASS2 & next_issue = POINTS & encoder_count = 0
  & forall b: bank_t do seen_idle[b] endforall
==>
begin
  send_control(PHASE_DRAIN, false);
end;

-- drain, two requests in flight with their beats reserved

rule "send DRAIN_NEXT"
  phase = PHASE_DRAIN & !drain_empty_seen & drain_in_flight < 2
  & credits[drain_bank] > 0 & beat_reserved + 4 <= BEAT_ROOM
==>
var r: request_t;
begin
  undefine r;
  r.kind := DRAIN_NEXT;
  send_request(drain_bank, r);
  credits[drain_bank] := credits[drain_bank] - 1;
  drain_in_flight := drain_in_flight + 1;
  beat_reserved := beat_reserved + 4;
end;

rule "next bank"
  phase = PHASE_DRAIN & drain_empty_seen & drain_in_flight = 0 & drain_bank < BANKS-1
==>
begin
  drain_bank := drain_bank + 1;
  drain_empty_seen := false;
end;

rule "beat leaves"
  phase = PHASE_DRAIN & beats_buffered > 0
==>
var k: key_t;
begin
  if beat_buffer[0].beat = 3 then
    k := beat_buffer[0].key;
    assert beat_buffer[0].value = key_points(k) "drained features differ from the points merged";
    assert drained[k] = 0 "voxel drained twice";
    drained[k] := drained[k] + 1;
  endif;
  for i: 0..BEAT_ROOM-2 do
    if i + 1 < beats_buffered then
      beat_buffer[i] := beat_buffer[i + 1];
    endif;
  endfor;
  beats_buffered := beats_buffered - 1;
  undefine beat_buffer[beats_buffered];
  beat_reserved := beat_reserved - 1;
end;

rule "drain ends"
  phase = PHASE_DRAIN & drain_empty_seen & drain_in_flight = 0 & drain_bank = BANKS-1
  & beats_buffered = 0
==>
begin
  for k: key_t do
    assert (key_points(k) > 0) = (drained[k] = 1) "voxel lost or invented by the drain";
  endfor;
  end_tile();
end;

-- crossbar takes responses and credits

ruleset b: bank_t do
  rule "credit returns"
    credit_wire[b] > 0
  ==>
  begin
    credit_wire[b] := credit_wire[b] - 1;
    credits[b] := credits[b] + 1;
  end;

  rule "crossbar takes response"
    response_wire[b].count > 0
  ==>
  var r: response_t;
  begin
    r := response_wire[b].entry[0];
    pop_response(b);
    switch r.kind
    case INSERT_DONE:
      if phase != PHASE_PASS1 then
        error "INSERT_DONE outside pass 1";
      endif;
      if point_state[r.point] != SENT then
        error "INSERT_DONE for a point not in flight";
      endif;
      assert insert_buffered < INSERT_ROOM "no room for INSERT_DONE";
      insert_buffered := insert_buffered + 1;
      point_state[r.point] := RETURNED;
      if r.overflow then
        aborting := true;
      else
        point_slot[r.point] := r.slot;
      endif;
    case DRAIN_BEAT:
      if phase != PHASE_DRAIN | b != drain_bank | drain_in_flight = 0 then
        error "unexpected DRAIN_BEAT";
      endif;
      assert beats_buffered < BEAT_ROOM "no room for DRAIN_BEAT";
      beat_buffer[beats_buffered] := r;
      beats_buffered := beats_buffered + 1;
      if r.beat = 3 then
        drain_in_flight := drain_in_flight - 1;
      endif;
    case DRAIN_EMPTY:
      if phase != PHASE_DRAIN | b != drain_bank | drain_in_flight = 0 then
        error "unexpected DRAIN_EMPTY";
      endif;
      drain_in_flight := drain_in_flight - 1;
      beat_reserved := beat_reserved - 4;
      drain_empty_seen := true;
    case DONE:
      if !(phase = PHASE_SWEEP | phase = PHASE_CLEAR) | done_seen[b] then
        error "unexpected sts_done";
      endif;
      done_seen[b] := true;
    endswitch;
  end;
endruleset;

-- bank

ruleset b: bank_t do
  rule "bank port takes request"
    request_wire[b].count > 0
  ==>
  var r: request_t;
  begin
    r := request_wire[b].entry[0];
    pop_request(b);
    switch r.kind
    case CTL:
      if r.start & bank_busy(b) then
        error "ctl_start while the bank is busy";
      endif;
      bank[b].phase := r.phase;
      if r.start & r.phase = PHASE_SWEEP then
        bank[b].work := SWEEP_WORK;
      elsif r.start & r.phase = PHASE_CLEAR then
        bank[b].work := CLEAR_WORK;
      endif;
    case INSERT, DRAIN_NEXT:
      if bank[b].queued = DEPTH then
        error "input queue overrun";
      endif;
      bank[b].queue[bank[b].queued] := r;
      bank[b].queued := bank[b].queued + 1;
    case MEAN_READ:
      if bank[b].phase != PHASE_PASS2 then
        error "mean read outside pass 2";
      endif;
      if !(bank[b].slot[r.slot].valid & bank[b].slot[r.slot].key = r.key) then
        error "mean read of a wrong slot";
      endif;
      assert bank[b].slot[r.slot].swept "mean read before the sweep";
      assert bank[b].slot[r.slot].count = key_points(r.key) "mean over a wrong count";
      mean_back[r.point] := true;
    case UPDATE:
      if bank[b].phase != PHASE_PASS2 then
        error "UPDATE outside pass 2";
      endif;
      if !bank[b].slot[r.slot].valid then
        error "UPDATE of an empty slot";
      endif;
      bank[b].slot[r.slot].merging := bank[b].slot[r.slot].merging + 1;
    endswitch;
  end;

  rule "bank serves queue head"
    bank[b].queued > 0
  ==>
  var r: request_t;
      rsp: response_t;
      found: boolean;
      free: boolean;
      s: slot_t;
  begin
    r := bank[b].queue[0];
    if bank[b].queued = 2 then
      bank[b].queue[0] := bank[b].queue[1];
    endif;
    bank[b].queued := bank[b].queued - 1;
    undefine bank[b].queue[bank[b].queued];
    credit_wire[b] := credit_wire[b] + 1;
    undefine rsp;

    if r.kind = INSERT then
      if bank[b].phase != PHASE_PASS1 then
        error "INSERT outside pass 1";
      endif;
      rsp.kind := INSERT_DONE;
      rsp.point := r.point;
      found := false;
      for i: slot_t do
        if !found & bank[b].slot[i].valid then
          if bank[b].slot[i].key = r.key then
            found := true;
            s := i;
          endif;
        endif;
      endfor;
      if found then
        bank[b].slot[s].count := bank[b].slot[s].count + 1;
      else
        free := false;
        for i: slot_t do
          if !free & !bank[b].slot[i].valid then
            free := true;
            s := i;
          endif;
        endfor;
        if free then
          bank[b].slot[s].valid := true;
          bank[b].slot[s].key := r.key;
          bank[b].slot[s].count := 1;
          bank[b].slot[s].swept := false;
          bank[b].slot[s].feature := 0;
          bank[b].slot[s].merging := 0;
        endif;
      endif;
      rsp.overflow := !found & !free;
      if !rsp.overflow then
        rsp.slot := s;
      endif;
      send_response(b, rsp);
    else
      if bank[b].phase != PHASE_DRAIN then
        error "DRAIN_NEXT outside the drain";
      endif;
      found := false;
      for i: slot_t do
        if !found & bank[b].slot[i].valid then
          found := true;
          s := i;
        endif;
      endfor;
      if found then
        for beat: beat_t do
          rsp.kind := DRAIN_BEAT;
          rsp.key := bank[b].slot[s].key;
          rsp.beat := beat;
          rsp.value := bank[b].slot[s].feature;
          send_response(b, rsp);
        endfor;
        undefine bank[b].slot[s];
        bank[b].slot[s].valid := false;
      else
        rsp.kind := DRAIN_EMPTY;
        send_response(b, rsp);
      endif;
    endif;
  end;

  ruleset s: slot_t do
    rule "feature merge writes"
      bank[b].slot[s].valid & bank[b].slot[s].merging > 0
    ==>
    begin
      bank[b].slot[s].merging := bank[b].slot[s].merging - 1;
      bank[b].slot[s].feature := bank[b].slot[s].feature + 1;
    end;
  endruleset;

  rule "sweep or clear finishes"
    bank[b].work != NO_WORK
  ==>
  var rsp: response_t;
  begin
    for s: slot_t do
      if bank[b].work = CLEAR_WORK then
        undefine bank[b].slot[s];
        bank[b].slot[s].valid := false;
      elsif bank[b].slot[s].valid then
        bank[b].slot[s].swept := true;
      endif;
    endfor;
    bank[b].work := NO_WORK;
    undefine rsp;
    rsp.kind := DONE;
    send_response(b, rsp);
  end;
endruleset;

-- properties

invariant "credits are conserved"
  forall b: bank_t do
    credits[b] + credit_wire[b] + credited_on_wire(b) + bank[b].queued = DEPTH
  endforall;

invariant "INSERT_DONE room is reserved"
  insert_buffered + requests_of(INSERT) + responses_of(INSERT_DONE) = insert_reserved;

invariant "drain beat room is reserved"
  beats_buffered + responses_of(DRAIN_BEAT)
  + 4 * (requests_of(DRAIN_NEXT) + responses_of(DRAIN_EMPTY)) = beat_reserved;

liveness "every tile returns to idle"
  phase = PHASE_IDLE & !abort_flag;

cover "overflow comes back after TLAST"
  phase = PHASE_PASS1 & aborting & tlast_seen & insert_reserved > 0
  & exists p: point_t do point_state[p] = SENT endexists;

cover "points dropped after an abort"
  exists p: point_t do !isundefined(point_state[p]) & point_state[p] = DROPPED endexists;

cover "two DRAIN_NEXT in flight"
  drain_in_flight = 2;

cover "update still merging when the encoder is empty"
  phase = PHASE_PASS2 & encoder_count = 0 & next_issue = POINTS
  & exists b: bank_t do bank_busy(b) endexists;
