-- SIZE
-- Two table slots do not finish in five minutes at this level of detail,
-- so one slot is modelled. For the same reason no request names its own
-- entry as parent; such a request reads its box at issue and never waits.
const
  ENTRIES: 2;
  LINES: 3;                 -- every line maps to the one modelled set
  WAYS: 2;
  SLOTS: 1;
  NODE_DEPTH: 1;            -- small, so that issue stalls for room
  OUT_DEPTH: 1;             -- one, so that two entries can fill it and hold decode
  MISS_DEPTH: 3;            -- ENTRIES misses plus SLOTS ack tokens

  RESEND_DONE: true;        -- see the message model

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  beat_t: 0..1;

  request_state_t: enum { R_IDLE, R_WAIT, R_REPLAY, R_BOUNCED, R_ISSUED };
  table_state_t: enum { T_FREE, T_PENDING, T_FILLED };
  decision_t: enum { D_NONE, D_FILL, D_REQUEST, D_ACK };
  fill_stage_t: enum { F_EMPTY, F_ARRIVED, F_DECIDED, F_SKIPPED, F_LINE };

  request_t: record
    state: request_state_t;
    node: line_t;
    parent: entry_t;
    root: boolean;
    expect: boolean;        -- parent-box version this request must decode against
    replayed: boolean;
    failed: boolean;
  end;

  way_record_t: record
    valid: boolean;         -- flop
    tag: line_t;            -- tag macro
    low_half: line_t;       -- line macros 0 and 1
    high_half: line_t;      -- line macro 2
  end;

  -- stage 3: issue register, tag macros read
  issue_t: record
    valid: boolean;
    ack: boolean;
    slot: slot_t;
    entry: entry_t;
    node: line_t;
    match: array [way_t] of boolean;
    box_ok: boolean;
    replayed: boolean;
    failed: boolean;
  end;

  -- stage 4: compare register
  compare_t: record
    valid: boolean;
    ack: boolean;
    slot: slot_t;
    entry: entry_t;
    node: line_t;
    hit: boolean;
    way: way_t;
    vmask: array [way_t] of boolean;
    box_ok: boolean;
    failed: boolean;
  end;

  -- stages 5 to 9 and the output queue
  result_t: record
    valid: boolean;
    entry: entry_t;
    box_ok: boolean;
    failed: boolean;
  end;

  miss_t: record
    ack: boolean;
    slot: slot_t;
    entry: entry_t;
    node: line_t;
    vmask: array [way_t] of boolean;
  end;

  fill_t: record
    stage: fill_stage_t;
    beat: beat_t;
    way: way_t;
    node: line_t;
    tag_write: boolean;
  end;

  table_slot_t: record
    state: table_state_t;
    node: line_t;
    way: way_t;
    failed: boolean;
    ar_sent: boolean;
    beats_left: 0..2;
    done_sent: boolean;
    late: boolean;
    waiting: array [entry_t] of boolean;
  end;

  replay_port_t: record
    valid: boolean;
    entry: entry_t;
    failed: boolean;
    bounce: boolean;
  end;

  inv_port_t: record
    valid: boolean;
    way: way_t;
  end;

  done_port_t: record
    valid: boolean;
    slot: slot_t;
  end;

  fill_port_t: record
    valid: boolean;
    beat: beat_t;
    way: way_t;
    node: line_t;
    tag_write: boolean;
  end;

  model_state_t: record
    -- bank
    request: array [entry_t] of request_t;
    pending: array [entry_t] of boolean;
    box_version: array [entry_t] of boolean;
    ways: array [way_t] of way_record_t;
    decision: decision_t;
    decision_entry: entry_t;
    decision_slot: slot_t;
    wait_pointer: entry_t;  -- round robin over WAIT slots
    issue: issue_t;
    compare: compare_t;
    line: result_t;         -- stage 5, line macros read
    node_fifo: array [0..NODE_DEPTH-1] of result_t;
    node_count: 0..NODE_DEPTH;
    header: result_t;       -- stage 7
    child: result_t;        -- stage 8
    out_queue: array [0..OUT_DEPTH-1] of result_t;
    out_count: 0..OUT_DEPTH;
    miss_fifo: array [0..MISS_DEPTH-1] of miss_t;
    miss_count: 0..MISS_DEPTH;
    done_recorded: array [slot_t] of boolean;
    fill: fill_t;
    fill_free: boolean;

    -- top: crossbar, miss table and registered outputs to the bank
    inflight: array [entry_t] of boolean;
    forward_parent: array [entry_t] of entry_t;
    forward_root: array [entry_t] of boolean;
    table: array [slot_t] of table_slot_t;
    credit: boolean;
    replay_port: replay_port_t;
    inv_port: inv_port_t;
    done_port: done_port_t;
    slot_freed: boolean;
    fill_port: fill_port_t;
  end;

var
  now: model_state_t;

-- HELPERS
procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

function is_child_of(m: model_state_t; c: entry_t; p: entry_t): boolean;
begin
  return m.request[c].state != R_IDLE & !m.request[c].root
         & m.request[c].parent = p & c != p;
end;

function forwardable(m: model_state_t; e: entry_t): boolean;
begin
  return !m.inflight[e]
         & !exists c: entry_t do
              m.inflight[c] & c != e & !m.forward_root[c] & m.forward_parent[c] = e
            endexists;
end;

function in_node_path(m: model_state_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if m.issue.valid & !m.issue.ack then count := count + 1; endif;
  if m.compare.valid & !m.compare.ack then count := count + 1; endif;
  if m.line.valid then count := count + 1; endif;
  return count;
end;

function slot_for(m: model_state_t; node: line_t; state: table_state_t): boolean;
begin
  return exists s: slot_t do m.table[s].state = state & m.table[s].node = node endexists;
end;

function way_free(m: model_state_t; w: way_t): boolean;
begin
  return forall s: slot_t do m.table[s].state = T_FREE | m.table[s].way != w endforall;
end;

function lookup_allocates(m: model_state_t; node: line_t): boolean;
begin
  return !slot_for(m, node, T_PENDING) & !slot_for(m, node, T_FILLED)
         & (exists s: slot_t do m.table[s].state = T_FREE endexists)
         & (exists w: way_t do way_free(m, w) endexists);
end;

function victim_allowed(m: model_state_t; w: way_t; vmask: array [way_t] of boolean): boolean;
begin
  return way_free(m, w)
         & (!vmask[w] | !exists v: way_t do way_free(m, v) & !vmask[v] endexists);
end;

function walk_active(m: model_state_t): boolean;
begin
  return exists s: slot_t do
           m.table[s].state = T_FILLED
           & exists e: entry_t do m.table[s].waiting[e] endexists
         endexists;
end;

-- CLOCK EDGE
-- The parameters are the inputs of one cycle: a request forwarded by the
-- crossbar (request_choice 0 for none, else entry, and parent or root), its
-- node, an R beat (beat_choice 0 for none, else slot and response), the
-- return port taking its head, and the way that an allocating lookup
-- chooses, since the round-robin position is left free.
ruleset request_choice: 0..ENTRIES*(ENTRIES+1); node: line_t;
        beat_choice: 0..2*SLOTS; take: boolean; victim: way_t do
  rule "clock"
    (request_choice = 0
     | (forwardable(now, (request_choice - 1) / (ENTRIES + 1))
        & (request_choice - 1) % (ENTRIES + 1) != (request_choice - 1) / (ENTRIES + 1)))
    & (beat_choice = 0
       | (now.table[(beat_choice - 1) / 2].state != T_FREE
          & now.table[(beat_choice - 1) / 2].ar_sent
          & now.table[(beat_choice - 1) / 2].beats_left > 0 & now.credit))
    & (!take | now.out_count > 0)
    & (now.miss_count = 0 | now.miss_fifo[0].ack | walk_active(now)
       | !lookup_allocates(now, now.miss_fifo[0].node)
       | victim_allowed(now, victim, now.miss_fifo[0].vmask))
  ==>
  var m: model_state_t;
      n: model_state_t;
      hits: 0..WAYS;
      hit_way: way_t;
      found: boolean;
      room: boolean;
      chosen: boolean;
      line_write: boolean;
      moving: boolean;
      e: entry_t;
      send: boolean;
      entry: entry_t;
      parent: entry_t;
      root: boolean;
      beat: 0..2;             -- 1 OKAY, 2 error
      beat_slot: slot_t;
  begin
    send := request_choice > 0;
    beat := 0;
    if send then
      entry := (request_choice - 1) / (ENTRIES + 1);
      root := (request_choice - 1) % (ENTRIES + 1) = ENTRIES;
      if !root then
        parent := (request_choice - 1) % (ENTRIES + 1);
      endif;
    endif;
    if beat_choice > 0 then
      beat_slot := (beat_choice - 1) / 2;
      beat := (beat_choice - 1) % 2 + 1;
    endif;

    m := now;
    n := now;

    -- REQUEST CROSSBAR
    if send then
      n.inflight[entry] := true;
      n.forward_root[entry] := root;
      if !root then
        n.forward_parent[entry] := parent;
      endif;
    endif;

    -- RETURN PORT
    if take then
      alias head: m.out_queue[0] do
        assert m.inflight[head.entry] "return for a request that is not in flight";
        n.inflight[head.entry] := false;
        undefine n.forward_parent[head.entry];
        undefine n.forward_root[head.entry];
      endalias;
      for i: 0..OUT_DEPTH-1 do
        if i + 1 < OUT_DEPTH then
          n.out_queue[i] := m.out_queue[i + 1];
        endif;
      endfor;
      clear_result(n.out_queue[OUT_DEPTH-1]);
      n.out_count := m.out_count - 1;
    endif;

    -- TOP OUTPUT REGISTERS, pulses by default
    n.replay_port.valid := false;
    undefine n.replay_port.entry;
    undefine n.replay_port.failed;
    undefine n.replay_port.bounce;
    n.inv_port.valid := false;
    undefine n.inv_port.way;
    n.done_port.valid := false;
    undefine n.done_port.slot;
    n.slot_freed := false;
    n.fill_port.valid := false;
    undefine n.fill_port.beat;
    undefine n.fill_port.way;
    undefine n.fill_port.node;
    undefine n.fill_port.tag_write;

    -- REPLAY WALK, then done
    if walk_active(m) then
      found := false;
      for s: slot_t do
        for w: entry_t do
          if !found & m.table[s].state = T_FILLED & m.table[s].waiting[w] then
            found := true;
            n.replay_port.valid := true;
            n.replay_port.entry := w;
            n.replay_port.failed := m.table[s].failed;
            n.replay_port.bounce := false;
            n.table[s].waiting[w] := false;
          endif;
        endfor;
      endfor;
    endif;
    found := false;
    for s: slot_t do
      if !found & m.table[s].state = T_FILLED & !m.table[s].done_sent
         & !exists w: entry_t do m.table[s].waiting[w] endexists then
        found := true;
        n.done_port.valid := true;
        n.done_port.slot := s;
        n.table[s].done_sent := true;
      endif;
    endfor;

    -- TABLE LOOKUP, one miss FIFO head a cycle; waits while the walk sends
    if m.miss_count > 0 & !walk_active(m) then
      alias head: m.miss_fifo[0] do
        if head.ack then
          assert m.table[head.slot].state = T_FILLED & m.table[head.slot].done_sent "ack for a slot that is not filled";
          if m.table[head.slot].late then
            n.table[head.slot].late := false;
            n.table[head.slot].done_sent := false;
          else
            undefine n.table[head.slot];
            n.table[head.slot].state := T_FREE;
            n.slot_freed := true;
          endif;

        elsif slot_for(m, head.node, T_PENDING) then
          cover "miss merged" true;
          for s: slot_t do
            if m.table[s].state = T_PENDING & m.table[s].node = head.node then
              n.table[s].waiting[head.entry] := true;
            endif;
          endfor;

        elsif slot_for(m, head.node, T_FILLED) then
          cover "miss meets a filled slot" true;
          for s: slot_t do
            if m.table[s].state = T_FILLED & m.table[s].node = head.node then
              n.replay_port.valid := true;
              n.replay_port.entry := head.entry;
              n.replay_port.failed := m.table[s].failed;
              n.replay_port.bounce := false;
              if RESEND_DONE then
                n.table[s].late := true;
              endif;
            endif;
          endfor;

        elsif lookup_allocates(m, head.node) then
          found := false;
          for s: slot_t do
            if !found & m.table[s].state = T_FREE then
              found := true;
              n.table[s].state := T_PENDING;
              n.table[s].node := head.node;
              n.table[s].way := victim;
              n.table[s].failed := false;
              n.table[s].ar_sent := false;
              n.table[s].beats_left := 2;
              n.table[s].done_sent := false;
              n.table[s].late := false;
              for w: entry_t do
                n.table[s].waiting[w] := w = head.entry;
              endfor;
            endif;
          endfor;
          n.inv_port.valid := true;
          n.inv_port.way := victim;

        else
          cover "bounce" true;
          n.replay_port.valid := true;
          n.replay_port.entry := head.entry;
          n.replay_port.bounce := true;
          undefine n.replay_port.failed;
        endif;
      endalias;
      for i: 0..MISS_DEPTH-2 do
        n.miss_fifo[i] := m.miss_fifo[i + 1];
      endfor;
      undefine n.miss_fifo[MISS_DEPTH-1];
      n.miss_count := m.miss_count - 1;
    endif;

    -- AXI: AR the edge after inv, beats only while the fill credit is held
    for s: slot_t do
      if m.table[s].state = T_PENDING & !m.table[s].ar_sent then
        n.table[s].ar_sent := true;
      endif;
    endfor;
    if beat > 0 then
      alias s: beat_slot do
        if beat = 2 then
          n.table[s].failed := true;
        elsif !m.table[s].failed then
          n.fill_port.valid := true;
          n.fill_port.beat := 2 - m.table[s].beats_left;
          n.fill_port.way := m.table[s].way;
          n.fill_port.node := m.table[s].node;
          n.fill_port.tag_write := m.table[s].beats_left = 1;
          n.credit := false;
        endif;
        n.table[s].beats_left := m.table[s].beats_left - 1;
        if m.table[s].beats_left = 1 then
          n.table[s].state := T_FILLED;
          cover "read error" n.table[s].failed;
        endif;
      endalias;
    endif;
    if m.fill_free then
      n.credit := true;
    endif;

    -- BANK INPUTS
    if send then
      e := entry;
      assert m.request[e].state = R_IDLE "request for an entry whose slot is busy";
      n.request[e].state := R_WAIT;
      n.request[e].node := node;
      n.request[e].root := root;
      if root then
        undefine n.request[e].parent;
        undefine n.request[e].expect;
      else
        n.request[e].parent := parent;
        -- an in-flight request of the parent entry writes its box first
        n.request[e].expect := m.box_version[parent] != (m.pending[parent] & parent != e);
      endif;
      n.request[e].replayed := false;
      n.request[e].failed := false;
      n.pending[e] := true;
    endif;

    if m.replay_port.valid then
      e := m.replay_port.entry;
      assert m.request[e].state = R_ISSUED "replay for a request that is not at the top";
      if m.replay_port.bounce then
        n.request[e].state := R_BOUNCED;
      else
        n.request[e].state := R_REPLAY;
        n.request[e].replayed := true;
        n.request[e].failed := m.replay_port.failed;
      endif;
    endif;

    if m.slot_freed then
      for w: entry_t do
        if m.request[w].state = R_BOUNCED then
          n.request[w].state := R_WAIT;
        endif;
      endfor;
    endif;

    if m.inv_port.valid then
      cover "inv evicts a valid line" m.ways[m.inv_port.way].valid;
      n.ways[m.inv_port.way].valid := false;
    endif;

    if m.done_port.valid then
      assert !m.done_recorded[m.done_port.slot] "done for a slot already recorded";
      n.done_recorded[m.done_port.slot] := true;
    endif;

    if m.fill_port.valid then
      assert m.fill.stage = F_EMPTY "fill beat without the credit";
      n.fill.stage := F_ARRIVED;
      n.fill.beat := m.fill_port.beat;
      n.fill.way := m.fill_port.way;
      n.fill.node := m.fill_port.node;
      n.fill.tag_write := m.fill_port.tag_write;
    endif;

    -- FILL: tag write in the skipped issue, line write two cycles later
    n.fill_free := false;
    line_write := false;
    switch m.fill.stage
    case F_DECIDED:
      assert m.decision = D_FILL "fill decided without a skipped issue";
      if m.fill.tag_write then
        assert !m.ways[m.fill.way].valid
               & !(m.inv_port.valid & m.inv_port.way = m.fill.way) "fill into a valid way";
        n.ways[m.fill.way].tag := m.fill.node;
        n.ways[m.fill.way].valid := true;
      endif;
      n.fill.stage := F_SKIPPED;
    case F_SKIPPED:
      n.fill.stage := F_LINE;
    case F_LINE:
      line_write := true;
      if m.fill.beat = 0 then
        n.ways[m.fill.way].low_half := m.fill.node;
      else
        n.ways[m.fill.way].high_half := m.fill.node;
      endif;
      undefine n.fill;
      n.fill.stage := F_EMPTY;
      n.fill_free := true;
    else
    endswitch;

    -- EDGE 9: result, parent-box write, slot released
    moving := m.child.valid & m.out_count < OUT_DEPTH;
    cover "decode held by a full output queue" m.child.valid & !moving;
    if moving then
      alias r: m.child do
        if !r.failed then
          assert r.box_ok "decoded against the wrong parent box";
          for c: entry_t do
            assert !is_child_of(n, c, r.entry) | n.request[c].expect != m.box_version[r.entry]
              "box overwritten while a child still needs it";
          endfor;
          n.box_version[r.entry] := !m.box_version[r.entry];
        else
          -- no box is written, so a waiting child decodes against the old one
          for c: entry_t do
            if is_child_of(n, c, r.entry) then
              n.request[c].expect := m.box_version[r.entry];
            endif;
          endfor;
        endif;
        n.out_queue[n.out_count] := r;
        n.out_count := n.out_count + 1;
        n.request[r.entry].state := R_IDLE;
        undefine n.request[r.entry].node;
        undefine n.request[r.entry].parent;
        undefine n.request[r.entry].root;
        undefine n.request[r.entry].expect;
        undefine n.request[r.entry].replayed;
        undefine n.request[r.entry].failed;
        n.pending[r.entry] := false;
      endalias;
    endif;

    -- EDGES 7 AND 8, held while the output queue is full
    if !m.child.valid | moving then
      n.child := m.header;
      if m.node_count > 0 then
        n.header := m.node_fifo[0];
        for i: 0..NODE_DEPTH-1 do
          if i + 1 < NODE_DEPTH then
            n.node_fifo[i] := m.node_fifo[i + 1];
          endif;
        endfor;
        clear_result(n.node_fifo[NODE_DEPTH-1]);
        n.node_count := m.node_count - 1;
      else
        clear_result(n.header);
      endif;
    endif;

    -- EDGE 6: node FIFO
    if m.line.valid then
      assert n.node_count < NODE_DEPTH "node FIFO overflow";
      n.node_fifo[n.node_count] := m.line;
      n.node_count := n.node_count + 1;
    endif;

    -- EDGE 5: line read for a hit, miss or ack into the miss FIFO
    clear_result(n.line);
    if m.compare.valid then
      alias c: m.compare do
        if c.ack | (!c.failed & !c.hit) then
          assert n.miss_count < MISS_DEPTH "miss FIFO overflow";
          undefine n.miss_fifo[n.miss_count];
          n.miss_fifo[n.miss_count].ack := c.ack;
          if c.ack then
            n.miss_fifo[n.miss_count].slot := c.slot;
          else
            n.miss_fifo[n.miss_count].entry := c.entry;
            n.miss_fifo[n.miss_count].node := c.node;
            n.miss_fifo[n.miss_count].vmask := c.vmask;
          endif;
          n.miss_count := n.miss_count + 1;
        else
          if !c.failed then
            assert !line_write "line read and line write in one cycle";
            cover "hit reads a line while a fill is in the bank" m.fill.stage != F_EMPTY;
            assert !isundefined(m.ways[c.way].low_half) & !isundefined(m.ways[c.way].high_half)
              & m.ways[c.way].low_half = c.node & m.ways[c.way].high_half = c.node
              "hit reads a line other than the one that matched";
          endif;
          n.line.valid := true;
          n.line.entry := c.entry;
          n.line.box_ok := c.box_ok;
          n.line.failed := c.failed;
        endif;
      endalias;
    endif;

    -- EDGE 4: compare against the valid flops
    undefine n.compare;
    n.compare.valid := false;
    if m.issue.valid then
      alias i: m.issue do
        n.compare.valid := true;
        n.compare.ack := i.ack;
        if i.ack then
          n.compare.slot := i.slot;
        else
          n.compare.entry := i.entry;
          n.compare.node := i.node;
          n.compare.box_ok := i.box_ok;
          n.compare.failed := i.failed;
          if !i.failed then
            hits := 0;
            for w: way_t do
              n.compare.vmask[w] := m.ways[w].valid;
              if i.match[w] & m.ways[w].valid then
                hits := hits + 1;
                hit_way := w;
              endif;
            endfor;
            assert hits <= 1 "multi-way hit";
            n.compare.hit := hits = 1;
            if hits = 1 then
              n.compare.way := hit_way;
            endif;
            assert hits = 1 | !i.replayed "replayed request missed";
            cover "replayed request hits" hits = 1 & i.replayed;
          endif;
        endif;
      endalias;
    endif;

    -- EDGE 3: issue from the decision register
    undefine n.issue;
    n.issue.valid := false;
    switch m.decision
    case D_ACK:
      n.issue.valid := true;
      n.issue.ack := true;
      n.issue.slot := m.decision_slot;
    case D_REQUEST:
      e := m.decision_entry;
      n.issue.valid := true;
      n.issue.ack := false;
      n.issue.entry := e;
      n.issue.node := m.request[e].node;
      n.issue.replayed := m.request[e].replayed;
      n.issue.failed := m.request[e].failed;
      n.issue.box_ok := m.request[e].root | m.box_version[m.request[e].parent] = m.request[e].expect;
      if !m.request[e].failed then
        for w: way_t do
          n.issue.match[w] := !isundefined(m.ways[w].tag) & m.ways[w].tag = m.request[e].node;
        endfor;
      endif;
    else
    endswitch;

    -- ISSUE ARBITER, registered one cycle ahead
    n.decision := D_NONE;
    undefine n.decision_entry;
    undefine n.decision_slot;
    room := n.node_count + in_node_path(n) < NODE_DEPTH;
    chosen := false;
    if m.fill.stage = F_ARRIVED then
      n.decision := D_FILL;
      n.fill.stage := F_DECIDED;
      chosen := true;
    endif;
    if !chosen & room then
      for w: entry_t do
        if !chosen & m.request[w].state = R_REPLAY then
          chosen := true;
          n.decision := D_REQUEST;
          n.decision_entry := w;
          n.request[w].state := R_ISSUED;
        endif;
      endfor;
    endif;
    if !chosen & forall w: entry_t do m.request[w].state != R_REPLAY endforall then
      for s: slot_t do
        if !chosen & m.done_recorded[s] then
          chosen := true;
          n.decision := D_ACK;
          n.decision_slot := s;
          n.done_recorded[s] := false;
        endif;
      endfor;
    endif;
    if !chosen & room then
      for k: 0..ENTRIES-1 do
        e := (m.wait_pointer + k) % ENTRIES;
        if !chosen & m.request[e].state = R_WAIT
           & (m.request[e].root | m.request[e].parent = e | !m.pending[m.request[e].parent]) then
          chosen := true;
          n.decision := D_REQUEST;
          n.decision_entry := e;
          n.request[e].state := R_ISSUED;
          n.wait_pointer := (e + 1) % ENTRIES;
        endif;
      endfor;
    endif;

    now := n;
  end;
endruleset;

-- START
startstate
begin
  undefine now;
  for e: entry_t do
    now.request[e].state := R_IDLE;
    now.pending[e] := false;
    now.box_version[e] := false;
    now.inflight[e] := false;
  endfor;
  for w: way_t do
    now.ways[w].valid := false;
  endfor;
  now.decision := D_NONE;
  now.wait_pointer := 0;
  now.issue.valid := false;
  now.compare.valid := false;
  now.line.valid := false;
  for i: 0..NODE_DEPTH-1 do
    now.node_fifo[i].valid := false;
  endfor;
  now.node_count := 0;
  now.header.valid := false;
  now.child.valid := false;
  for i: 0..OUT_DEPTH-1 do
    now.out_queue[i].valid := false;
  endfor;
  now.out_count := 0;
  now.miss_count := 0;
  for s: slot_t do
    now.done_recorded[s] := false;
    now.table[s].state := T_FREE;
  endfor;
  now.fill.stage := F_EMPTY;
  now.fill_free := false;
  now.credit := true;
  now.replay_port.valid := false;
  now.inv_port.valid := false;
  now.done_port.valid := false;
  now.slot_freed := false;
  now.fill_port.valid := false;
end;

-- PROPERTIES
invariant "one line in one way"
  forall v: way_t do forall w: way_t do
    v = w | !now.ways[v].valid | !now.ways[w].valid | now.ways[v].tag != now.ways[w].tag
  endforall endforall;

invariant "one request per entry in the bank"
  forall e: entry_t do
    now.request[e].state = R_IDLE | now.inflight[e]
  endforall;

-- Where a request of the bank is: in its slot, or at exactly one place of
-- the pipeline, the miss path or the output queue.
function places(m: model_state_t; e: entry_t): 0..16;
var count: 0..16;
begin
  count := 0;
  if m.decision = D_REQUEST & m.decision_entry = e then count := count + 1; endif;
  if m.issue.valid & !m.issue.ack & m.issue.entry = e then count := count + 1; endif;
  if m.compare.valid & !m.compare.ack & m.compare.entry = e then count := count + 1; endif;
  if m.line.valid & m.line.entry = e then count := count + 1; endif;
  for i: 0..NODE_DEPTH-1 do
    if i < m.node_count & m.node_fifo[i].entry = e then count := count + 1; endif;
  endfor;
  if m.header.valid & m.header.entry = e then count := count + 1; endif;
  if m.child.valid & m.child.entry = e then count := count + 1; endif;
  for i: 0..MISS_DEPTH-1 do
    if i < m.miss_count & !m.miss_fifo[i].ack & m.miss_fifo[i].entry = e then count := count + 1; endif;
  endfor;
  if m.replay_port.valid & m.replay_port.entry = e then count := count + 1; endif;
  for s: slot_t do
    if m.table[s].state != T_FREE & m.table[s].waiting[e] then count := count + 1; endif;
  endfor;
  for i: 0..OUT_DEPTH-1 do
    if i < m.out_count & m.out_queue[i].entry = e then count := count + 1; endif;
  endfor;
  return count;
end;

invariant "each request in exactly one place"
  forall e: entry_t do
    places(now, e) = (now.request[e].state = R_ISSUED
                      | (now.request[e].state = R_IDLE & now.inflight[e]) ? 1 : 0)
  endforall;

-- One property per entry and one for the table, because the final liveness
-- pass runs on one thread and is slow for a property that few states meet.
liveness "entry 0 returns" !now.inflight[0];
liveness "entry 1 returns" !now.inflight[1];
liveness "the table empties" forall s: slot_t do now.table[s].state = T_FREE endforall;
