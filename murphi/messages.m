-- SIZE
const
  ENTRIES: 3;
  LINES: 3;                 -- every line maps to the one modelled set
  WAYS: 2;
  SLOTS: 2;
  MISS_DEPTH: 5;            -- ENTRIES misses plus SLOTS ack tokens
  CHANNEL_DEPTH: 10;

  -- As specified, a slot is freed on the first ack even after a request was
  -- sent back at once, and that replay can then miss. With RESEND_DONE the
  -- top sends done again and frees the slot on the next ack.
  RESEND_DONE: true;

  -- Reading of "after the last beat of a read, or its error": false waits
  -- for RLAST, true marks the slot FILLED at the error beat.
  FILLED_AT_ERROR_BEAT: false;

type
  entry_t: scalarset(ENTRIES);
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  slot_t: scalarset(SLOTS);
  beat_t: 0..1;

  entry_state_t: enum { E_IDLE, E_WAIT, E_REPLAY, E_BOUNCED, E_ISSUED };
  slot_state_t: enum { S_FREE, S_PENDING, S_FILLED };
  down_kind_t: enum { D_RPL, D_BOUNCE, D_INV, D_FILL, D_DONE, D_FREED };
  up_kind_t: enum { U_MISS, U_ACK };

  request_t: record
    state: entry_state_t;
    node: line_t;
    replayed: boolean;      -- sent back by the top, must hit
    failed: boolean;        -- sent back with the error flag
  end;

  way_record_t: record
    valid: boolean;
    tag: line_t;
    low_half: line_t;       -- beat 0, line macros 0 and 1
    high_half: line_t;      -- beat 1, line macro 2
  end;

  up_message_t: record
    kind: up_kind_t;
    entry: entry_t;
    node: line_t;
    vmask: array [way_t] of boolean;
    slot: slot_t;
  end;

  down_message_t: record
    kind: down_kind_t;
    entry: entry_t;
    failed: boolean;
    way: way_t;
    beat: beat_t;
    node: line_t;
    tag_write: boolean;
    slot: slot_t;
  end;

  table_slot_t: record
    state: slot_state_t;
    node: line_t;
    way: way_t;
    failed: boolean;
    done_sent: boolean;
    late: boolean;          -- a request was sent back at once since the last done
    waiting: array [entry_t] of boolean;
  end;

  axi_read_t: record
    beats_left: 0..2;       -- 0: no read outstanding on this ARID
    failed: boolean;
  end;

var
  -- BANK
  request: array [entry_t] of request_t;
  ways: array [way_t] of way_record_t;
  done_recorded: array [slot_t] of boolean;
  miss_fifo: array [0..MISS_DEPTH-1] of up_message_t;
  miss_count: 0..MISS_DEPTH;

  -- TOP
  table: array [slot_t] of table_slot_t;
  fill_credit: boolean;
  axi: array [slot_t] of axi_read_t;
  down: array [0..CHANNEL_DEPTH-1] of down_message_t;
  down_count: 0..CHANNEL_DEPTH;

-- CHANNELS
procedure send_down(message: down_message_t);
begin
  assert down_count < CHANNEL_DEPTH "top to bank channel overflow";
  down[down_count] := message;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < down_count then
      down[i] := down[i + 1];
    endif;
  endfor;
  down_count := down_count - 1;
  undefine down[down_count];
end;

procedure push_up(message: up_message_t);
begin
  assert miss_count < MISS_DEPTH "miss FIFO overflow";
  miss_fifo[miss_count] := message;
  miss_count := miss_count + 1;
end;

procedure pop_up();
begin
  for i: 0..MISS_DEPTH-2 do
    if i + 1 < miss_count then
      miss_fifo[i] := miss_fifo[i + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss_fifo[miss_count];
end;

procedure send_replay(e: entry_t; failed: boolean; bounce: boolean);
var message: down_message_t;
begin
  undefine message;
  if bounce then
    message.kind := D_BOUNCE;
  else
    message.kind := D_RPL;
    message.failed := failed;
  endif;
  message.entry := e;
  send_down(message);
end;

procedure send_done(s: slot_t);
var message: down_message_t;
begin
  undefine message;
  message.kind := D_DONE;
  message.slot := s;
  send_down(message);
end;

-- BANK HELPERS
procedure finish(e: entry_t);
begin
  request[e].state := E_IDLE;
  undefine request[e].node;
  undefine request[e].replayed;
  undefine request[e].failed;
end;

function no_replay_slot(): boolean;
begin
  return forall e: entry_t do request[e].state != E_REPLAY endforall;
end;

function is_hit(w: way_t; node: line_t): boolean;
begin
  return ways[w].valid & ways[w].tag = node;
end;

-- TOP HELPERS
function slot_of(node: line_t; state: slot_state_t): boolean;
begin
  return exists s: slot_t do table[s].state = state & table[s].node = node endexists;
end;

function way_free(w: way_t): boolean;
begin
  return forall s: slot_t do table[s].state = S_FREE | table[s].way != w endforall;
end;

function any_free_way(): boolean;
begin
  return exists w: way_t do way_free(w) endexists;
end;

function any_free_slot(): boolean;
begin
  return exists s: slot_t do table[s].state = S_FREE endexists;
end;

procedure free_slot(s: slot_t);
begin
  table[s].state := S_FREE;
  undefine table[s].node;
  undefine table[s].way;
  undefine table[s].failed;
  undefine table[s].done_sent;
  undefine table[s].late;
  undefine table[s].waiting;
end;

-- TRAVERSAL
ruleset e: entry_t; n: line_t do
  rule "new request"
    request[e].state = E_IDLE
  ==>
  begin
    request[e].state := E_WAIT;
    request[e].node := n;
    request[e].replayed := false;
    request[e].failed := false;
  end;
endruleset;

-- BANK ISSUE
ruleset e: entry_t do
  rule "issue"
    request[e].state = E_WAIT | request[e].state = E_REPLAY
  ==>
  var hits: 0..WAYS;
      hit_way: way_t;
      message: up_message_t;
  begin
    if request[e].failed then
      cover "request returns an error" true;
      finish(e);
    else
      hits := 0;
      for w: way_t do
        if is_hit(w, request[e].node) then
          hits := hits + 1;
          hit_way := w;
        endif;
      endfor;
      assert hits <= 1 "multi-way hit";
      cover "replayed request hits" hits = 1 & request[e].replayed;
      if hits = 1 then
        assert !isundefined(ways[hit_way].low_half) & !isundefined(ways[hit_way].high_half)
               & ways[hit_way].low_half = request[e].node & ways[hit_way].high_half = request[e].node
               "hit returns the data of another node";
        finish(e);
      else
        assert !request[e].replayed "replayed request missed";
        undefine message;
        message.kind := U_MISS;
        message.entry := e;
        message.node := request[e].node;
        for w: way_t do
          message.vmask[w] := ways[w].valid;
        endfor;
        push_up(message);
        request[e].state := E_ISSUED;
      endif;
    endif;
  end;
endruleset;

ruleset s: slot_t do
  rule "ack token"
    done_recorded[s] & no_replay_slot()
  ==>
  var message: up_message_t;
  begin
    undefine message;
    message.kind := U_ACK;
    message.slot := s;
    push_up(message);
    done_recorded[s] := false;
  end;
endruleset;

-- BANK INPUTS
rule "bank takes a message"
  down_count > 0
==>
begin
  alias m: down[0] do
    switch m.kind
    case D_RPL, D_BOUNCE:
      assert request[m.entry].state = E_ISSUED "replay for a request that is not at the top";
      if m.kind = D_RPL then
        request[m.entry].state := E_REPLAY;
        request[m.entry].replayed := true;
        request[m.entry].failed := m.failed;
      else
        request[m.entry].state := E_BOUNCED;
      endif;
    case D_INV:
      cover "inv evicts a valid line" ways[m.way].valid;
      ways[m.way].valid := false;
      undefine ways[m.way].tag;
      undefine ways[m.way].low_half;
      undefine ways[m.way].high_half;
    case D_FILL:
      assert !ways[m.way].valid "fill into a valid way";
      if m.beat = 0 then
        ways[m.way].low_half := m.node;
      else
        ways[m.way].high_half := m.node;
        if m.tag_write then
          ways[m.way].tag := m.node;
          ways[m.way].valid := true;
        endif;
      endif;
      fill_credit := true;
    case D_DONE:
      assert !done_recorded[m.slot] "done for a slot already recorded";
      done_recorded[m.slot] := true;
    case D_FREED:
      cover "slot_freed wakes a bounced request"
        exists e: entry_t do request[e].state = E_BOUNCED endexists;
      for e: entry_t do
        if request[e].state = E_BOUNCED then
          request[e].state := E_WAIT;
        endif;
      endfor;
    endswitch;
  endalias;
  pop_down();
end;

-- TOP LOOKUP
function lookup_allocates(node: line_t): boolean;
begin
  return !slot_of(node, S_PENDING) & !slot_of(node, S_FILLED)
         & any_free_slot() & any_free_way();
end;

-- The round-robin pointer is left free, so every free way that the rule
-- allows is tried.
function victim_allowed(w: way_t; vmask: array [way_t] of boolean): boolean;
begin
  return way_free(w)
         & (!vmask[w] | !exists v: way_t do way_free(v) & !vmask[v] endexists);
end;

ruleset w: way_t do
  rule "table lookup"
    miss_count > 0
    & (miss_fifo[0].kind = U_ACK | !lookup_allocates(miss_fifo[0].node)
       | victim_allowed(w, miss_fifo[0].vmask))
  ==>
  var message: down_message_t;
      found: boolean;
  begin
    alias head: miss_fifo[0] do
      if head.kind = U_ACK then
        assert table[head.slot].state = S_FILLED & table[head.slot].done_sent "ack for a slot that is not filled";
        if table[head.slot].late then
          cover "ack answered with a second done" true;
          table[head.slot].late := false;
          send_done(head.slot);
        else
          free_slot(head.slot);
          undefine message;
          message.kind := D_FREED;
          send_down(message);
        endif;

      elsif slot_of(head.node, S_PENDING) then
        cover "miss merged" true;
        for s: slot_t do
          if table[s].state = S_PENDING & table[s].node = head.node then
            table[s].waiting[head.entry] := true;
          endif;
        endfor;

      elsif slot_of(head.node, S_FILLED) then
        cover "miss meets a filled slot" true;
        for s: slot_t do
          if table[s].state = S_FILLED & table[s].node = head.node then
            send_replay(head.entry, table[s].failed, false);
            if RESEND_DONE then
              table[s].late := true;
            endif;
          endif;
        endfor;

      elsif lookup_allocates(head.node) then
        found := false;
        for s: slot_t do
          if !found & table[s].state = S_FREE then
            found := true;
            table[s].state := S_PENDING;
            table[s].node := head.node;
            table[s].way := w;
            table[s].failed := false;
            assert axi[s].beats_left = 0 "ARID reused while its read is outstanding";
            axi[s].beats_left := 2;
            axi[s].failed := false;
            table[s].done_sent := false;
            table[s].late := false;
            for e: entry_t do
              table[s].waiting[e] := false;
            endfor;
            table[s].waiting[head.entry] := true;
          endif;
        endfor;
        undefine message;
        message.kind := D_INV;
        message.way := w;
        send_down(message);

      else
        cover "bounce, table full, merge behind"
          !any_free_slot() & miss_count > 1 & miss_fifo[1].kind = U_MISS
          & slot_of(miss_fifo[1].node, S_PENDING);
        send_replay(head.entry, false, true);
      endif;
    endalias;
    pop_up();
  end;
endruleset;

-- AXI
ruleset s: slot_t; failed: boolean do
  rule "R beat"
    axi[s].beats_left > 0 & fill_credit
  ==>
  var message: down_message_t;
      beat: beat_t;
  begin
    beat := 2 - axi[s].beats_left;
    axi[s].beats_left := axi[s].beats_left - 1;
    if failed then
      axi[s].failed := true;
    endif;
    assert table[s].state != S_FREE "read data for a free slot";

    if table[s].state = S_PENDING then
      if !axi[s].failed then
        undefine message;
        message.kind := D_FILL;
        message.way := table[s].way;
        message.beat := beat;
        message.node := table[s].node;
        message.tag_write := beat = 1;
        send_down(message);
        fill_credit := false;
      endif;
      if axi[s].beats_left = 0 | (FILLED_AT_ERROR_BEAT & axi[s].failed) then
        table[s].state := S_FILLED;
        table[s].failed := axi[s].failed;
      endif;
    endif;
    cover "beat 0 fails, beat 1 answers OKAY" beat = 1 & !failed & axi[s].failed;
    if axi[s].beats_left = 0 then
      undefine axi[s].failed;
    endif;
  end;
endruleset;

-- REPLAY WALK
ruleset s: slot_t; e: entry_t do
  rule "replay walk"
    table[s].state = S_FILLED & table[s].waiting[e]
  ==>
  begin
    send_replay(e, table[s].failed, false);
    table[s].waiting[e] := false;
  end;
endruleset;

ruleset s: slot_t do
  rule "done"
    table[s].state = S_FILLED & !table[s].done_sent
    & forall e: entry_t do !table[s].waiting[e] endforall
  ==>
  begin
    table[s].done_sent := true;
    send_done(s);
  end;
endruleset;

-- START
startstate
begin
  for e: entry_t do
    request[e].state := E_IDLE;
    undefine request[e].node;
    undefine request[e].replayed;
    undefine request[e].failed;
  endfor;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].low_half;
    undefine ways[w].high_half;
  endfor;
  for s: slot_t do
    done_recorded[s] := false;
    free_slot(s);
    axi[s].beats_left := 0;
    undefine axi[s].failed;
  endfor;
  undefine miss_fifo;
  miss_count := 0;
  undefine down;
  down_count := 0;
  fill_credit := true;
end;

-- PROPERTIES
invariant "one line in one way"
  forall v: way_t do forall w: way_t do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].tag != ways[w].tag
  endforall endforall;

invariant "a reserved way is invalid until its fill"
  forall s: slot_t do
    table[s].state != S_PENDING | down_count > 0
    | !ways[table[s].way].valid
  endforall;

invariant "quiet cache holds no slot, way or read"
  (exists e: entry_t do request[e].state != E_IDLE endexists)
  | miss_count > 0 | down_count > 0
  | (exists s: slot_t do done_recorded[s] endexists)
  | (exists s: slot_t do table[s].state = S_FILLED & !table[s].done_sent endexists)
  | (forall s: slot_t do table[s].state = S_FREE & axi[s].beats_left = 0 endforall);

-- Every request at the top is named exactly once: by a miss or a replay in
-- a channel, or by one waiting list.
function references(e: entry_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for i: 0..MISS_DEPTH-1 do
    if i < miss_count & miss_fifo[i].kind = U_MISS & miss_fifo[i].entry = e then
      count := count + 1;
    endif;
  endfor;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < down_count & (down[i].kind = D_RPL | down[i].kind = D_BOUNCE) & down[i].entry = e then
      count := count + 1;
    endif;
  endfor;
  for s: slot_t do
    if table[s].state != S_FREE & table[s].waiting[e] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "one request per entry"
  forall e: entry_t do
    references(e) = (request[e].state = E_ISSUED ? 1 : 0)
  endforall;

liveness "every request completes and the table empties"
  forall e: entry_t do request[e].state = E_IDLE endforall
  & forall s: slot_t do table[s].state = S_FREE endforall;
