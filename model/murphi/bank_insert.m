-- Insert pipeline of one Porgy-VFE bank, cycle by cycle: directory with
-- coalesced chaining, occupancy vector, slot finder and accumulator

const
  SLOTS: 4;
  KEYS: 5;
  INSERTS: 7;
  QUEUE_DEPTH: 4;
  HELD_ROW_BYPASS: true;

type
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  seq_t: 0..INSERTS-1;
  count_t: 0..INSERTS;

  dir_state_t: enum { DIR_IDLE, DIR_LOOK, DIR_ALLOC, DIR_LINK };

  entry_t: record
    valid: boolean;
    key: key_t;
    link_valid: boolean;
    link: slot_t;
  end;

  insert_t: record
    key: key_t;
    seq: seq_t;
  end;

  -- resolved insert on its way to the accumulator
  resolved_t: record
    valid: boolean;
    key: key_t;
    seq: seq_t;
    slot: slot_t;
    new: boolean;
    overflow: boolean;
  end;

  acc_op_t: record
    valid: boolean;
    key: key_t;
    seq: seq_t;
    slot: slot_t;
    new: boolean;
    overflow: boolean;
    value: count_t;
  end;

  bank_t: record
    queue: array [0..QUEUE_DEPTH-1] of insert_t;
    queued: 0..QUEUE_DEPTH;

    -- directory macro and its read port register
    dir: array [slot_t] of entry_t;
    rdata: entry_t;
    state: dir_state_t;
    look: slot_t;
    tail: slot_t;
    tail_entry: entry_t;
    alloc: slot_t;

    -- occupancy vector and the registered lowest-free-slot finder
    occupied: array [slot_t] of boolean;
    free_found: boolean;
    free_slot: slot_t;
    free_fresh: boolean;

    hand: resolved_t;

    -- accumulator macro (count only), stages A1 to A3 and the held row
    acc: array [slot_t] of count_t;
    a1: acc_op_t;
    a2: acc_op_t;
    a3: acc_op_t;
    held_valid: boolean;
    held_slot: slot_t;
    held_value: count_t;
  end;

var
  home: array [key_t] of slot_t;
  b: bank_t;
  arrived: count_t;
  answered: count_t;
  key_slot: array [key_t] of slot_t;
  key_done: array [key_t] of count_t;
  cycles_waiting: 0..3;

procedure reset_bank();
begin
  undefine b;
  b.queued := 0;
  for s: slot_t do
    b.dir[s].valid := false;
    b.occupied[s] := false;
  endfor;
  b.state := DIR_IDLE;
  b.free_found := true;
  b.free_slot := 0;
  b.free_fresh := true;
  b.hand.valid := false;
  b.a1.valid := false;
  b.a2.valid := false;
  b.a3.valid := false;
  b.held_valid := false;
  arrived := 0;
  answered := 0;
  undefine key_slot;
  for k: key_t do
    key_done[k] := 0;
  endfor;
end;

-- Keys 0, 1 and 4 share home slot 0. Key 2 shares it too, or sits at slot 1,
-- where the first chained key lands. Key 3 lives at slot 2. Five keys overflow
-- the four slots.
ruleset other_home: 0..1 do
  startstate "empty bank"
  begin
    home[0] := 0;
    home[1] := 0;
    home[2] := other_home;
    home[3] := 2;
    home[4] := 0;
    reset_bank();
    cycles_waiting := 0;
  endstartstate;
endruleset;

function reachable(k: key_t; s: slot_t): boolean;
var at: slot_t;
    steps: 0..SLOTS;
    found: boolean;
    stop: boolean;
begin
  at := home[k];
  found := false;
  stop := false;
  steps := 0;
  while !stop & steps < SLOTS do
    if !b.dir[at].valid then
      stop := true;
    elsif at = s then
      found := true;
      stop := true;
    elsif !b.dir[at].link_valid then
      stop := true;
    else
      at := b.dir[at].link;
      steps := steps + 1;
    endif;
  endwhile;
  return found;
end;

procedure retire(op: acc_op_t);
begin
  assert op.seq = answered "INSERT_DONE out of order";
  if op.overflow then
    assert isundefined(key_slot[op.key]) "overflow of a key that has a slot";
  elsif op.new then
    assert isundefined(key_slot[op.key]) "second slot for one key";
    key_slot[op.key] := op.slot;
  else
    assert !isundefined(key_slot[op.key]) & key_slot[op.key] = op.slot "hit in a wrong slot";
  endif;
  if !op.overflow then
    assert op.value = key_done[op.key] + 1 "accumulator count lost or doubled";
    key_done[op.key] := key_done[op.key] + 1;
  endif;
  answered := answered + 1;
end;

-- One rule is one core_clk cycle. The source may offer one insert of any key.
ruleset offer: 0..KEYS do
  rule "cycle"
    answered < INSERTS
    & (offer = KEYS | (arrived < INSERTS & b.queued < QUEUE_DEPTH))
  ==>
  var n: bank_t;
      head: insert_t;
      e: entry_t;
      hand_pop: boolean;
      port_busy: boolean;
      op: acc_op_t;
      vector_change: boolean;
      progress: boolean;
  begin
    n := b;
    progress := false;

    -- A3: write the held row back
    if b.a3.valid then
      if !b.a3.overflow then
        n.acc[b.a3.slot] := b.a3.value;
      endif;
      retire(b.a3);
      progress := true;
    endif;
    port_busy := b.a3.valid & !b.a3.overflow;

    -- A2: add the point into the held row. The insert just ahead may not have
    -- written its row yet when this one read it, so a match takes the held row.
    undefine n.a3;
    n.a3.valid := false;
    if b.a2.valid then
      op := b.a2;
      if b.a2.new then
        op.value := 1;
      elsif !b.a2.overflow then
        if HELD_ROW_BYPASS & b.held_valid & b.held_slot = b.a2.slot then
          op.value := b.held_value + 1;
        else
          op.value := b.a2.value + 1;
        endif;
      endif;
      n.a3 := op;
      if !b.a2.overflow then
        n.held_valid := true;
        n.held_slot := op.slot;
        n.held_value := op.value;
      endif;
    endif;

    -- A1: capture the read data
    n.a2 := b.a1;
    undefine n.a1;
    n.a1.valid := false;

    -- A0: take the hand-off register and read the row
    hand_pop := false;
    if b.hand.valid & !b.a1.valid & !port_busy then
      undefine op;
      op.valid := true;
      op.key := b.hand.key;
      op.seq := b.hand.seq;
      op.new := b.hand.new;
      op.overflow := b.hand.overflow;
      if !b.hand.overflow then
        op.slot := b.hand.slot;
      endif;
      -- A row not written yet reads as 0, which is never a right count.
      if !b.hand.new & !b.hand.overflow then
        if isundefined(b.acc[b.hand.slot]) then
          op.value := 0;
        else
          op.value := b.acc[b.hand.slot];
        endif;
      endif;
      n.a1 := op;
      hand_pop := true;
      undefine n.hand;
      n.hand.valid := false;
      progress := true;
    endif;

    -- directory
    undefine n.rdata;
    if b.queued > 0 then
      head := b.queue[0];
    endif;
    switch b.state
    case DIR_IDLE:
      if b.queued > 0 & (!b.hand.valid | hand_pop) then
        if !b.occupied[home[head.key]] then
          undefine n.dir[home[head.key]];
          n.dir[home[head.key]].valid := true;
          n.dir[home[head.key]].key := head.key;
          n.dir[home[head.key]].link_valid := false;
          n.occupied[home[head.key]] := true;
          n.hand.valid := true;
          n.hand.key := head.key;
          n.hand.seq := head.seq;
          n.hand.slot := home[head.key];
          n.hand.new := true;
          n.hand.overflow := false;
          n.queued := n.queued - 1;
        else
          n.rdata := b.dir[home[head.key]];
          n.look := home[head.key];
          n.state := DIR_LOOK;
        endif;
        progress := true;
      endif;
    case DIR_LOOK:
      e := b.rdata;
      assert e.valid "occupied slot with an invalid entry";
      if e.key = head.key then
        n.hand.valid := true;
        n.hand.key := head.key;
        n.hand.seq := head.seq;
        n.hand.slot := b.look;
        n.hand.new := false;
        n.hand.overflow := false;
        n.queued := n.queued - 1;
        n.state := DIR_IDLE;
        undefine n.look;
      elsif e.link_valid then
        n.rdata := b.dir[e.link];
        n.look := e.link;
      else
        n.tail := b.look;
        n.tail_entry := e;
        n.state := DIR_ALLOC;
        undefine n.look;
      endif;
      progress := true;
    case DIR_ALLOC:
      if b.free_fresh then
        if b.free_found then
          assert !b.occupied[b.free_slot] "allocated an occupied slot";
          undefine n.dir[b.free_slot];
          n.dir[b.free_slot].valid := true;
          n.dir[b.free_slot].key := head.key;
          n.dir[b.free_slot].link_valid := false;
          n.occupied[b.free_slot] := true;
          n.alloc := b.free_slot;
          n.state := DIR_LINK;
        else
          n.hand.valid := true;
          n.hand.key := head.key;
          n.hand.seq := head.seq;
          n.hand.overflow := true;
          n.hand.new := false;
          n.queued := n.queued - 1;
          n.state := DIR_IDLE;
          undefine n.tail;
          undefine n.tail_entry;
        endif;
        progress := true;
      endif;
    case DIR_LINK:
      n.dir[b.tail] := b.tail_entry;
      n.dir[b.tail].link_valid := true;
      n.dir[b.tail].link := b.alloc;
      n.hand.valid := true;
      n.hand.key := head.key;
      n.hand.seq := head.seq;
      n.hand.slot := b.alloc;
      n.hand.new := true;
      n.hand.overflow := false;
      n.queued := n.queued - 1;
      n.state := DIR_IDLE;
      undefine n.tail;
      undefine n.tail_entry;
      undefine n.alloc;
      progress := true;
    endswitch;

    -- the queue head leaves when its insert resolves
    if n.queued < b.queued then
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < b.queued then
          n.queue[i] := b.queue[i + 1];
        endif;
      endfor;
      undefine n.queue[n.queued];
    endif;

    -- slot finder, registered from this cycle's vector
    vector_change := false;
    for s: slot_t do
      if n.occupied[s] != b.occupied[s] then
        vector_change := true;
      endif;
    endfor;
    n.free_found := false;
    undefine n.free_slot;
    for s: slot_t do
      if !n.free_found & !b.occupied[s] then
        n.free_found := true;
        n.free_slot := s;
      endif;
    endfor;
    if !n.free_found then
      n.free_slot := 0;
    endif;
    n.free_fresh := !vector_change;

    -- new insert from the source
    if offer < KEYS then
      n.queue[n.queued].key := offer;
      n.queue[n.queued].seq := arrived;
      n.queued := n.queued + 1;
      arrived := arrived + 1;
    endif;

    b := n;

    -- work pending with no progress for three cycles is a deadlock
    if progress | (b.queued = 0 & !b.hand.valid & !b.a1.valid & !b.a2.valid & !b.a3.valid) then
      cycles_waiting := 0;
    else
      assert cycles_waiting < 3 "insert pipeline stuck";
      cycles_waiting := cycles_waiting + 1;
    endif;
  end;
endruleset;

rule "clear after the last insert"
  answered = INSERTS
==>
begin
  reset_bank();
  cycles_waiting := 0;
end;

-- properties

invariant "one slot per key"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & b.dir[s1].valid & b.dir[s2].valid) -> b.dir[s1].key != b.dir[s2].key
  endforall endforall;

invariant "occupancy matches the directory"
  forall s: slot_t do b.occupied[s] = b.dir[s].valid endforall;

invariant "every voxel is reachable from its home slot"
  b.state = DIR_LINK
  | forall s: slot_t do b.dir[s].valid -> reachable(b.dir[s].key, s) endforall;

invariant "count per key equals its inserts"
  (b.queued = 0 & !b.hand.valid & !b.a1.valid & !b.a2.valid & !b.a3.valid)
  -> forall s: slot_t do
       b.dir[s].valid -> b.acc[s] = key_done[b.dir[s].key]
     endforall;

liveness "every insert is answered"
  answered = INSERTS;

cover "three keys in one chain"
  !isundefined(key_slot[0]) & !isundefined(key_slot[1]) & !isundefined(key_slot[2])
  & home[2] = 0;

cover "chains merge at slot 1"
  home[2] = 1 & b.dir[1].valid & b.dir[1].key != 2 & !isundefined(key_slot[2]);

cover "hit reads a row whose write is still due"
  b.a1.valid & !b.a1.new & !b.a1.overflow & b.a3.valid & !b.a3.overflow
  & b.a3.slot = b.a1.slot;

cover "overflow"
  b.hand.valid & b.hand.overflow;

cover "queue full"
  b.queued = QUEUE_DEPTH;
