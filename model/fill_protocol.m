const
  PARTITIONS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  LINES: 2;
  CREDITS: 2;

  -- cycles the sequencer ignores ctl_idle after raising ctl_sleep
  DRAIN_WAIT: 1;

  -- 0 merges judged against the entry's next state, 1 against its present state,
  -- 2 entries never close
  MERGE_RULE: 0;

  -- 1 the grant judged against the table in the cycle it is made, 2 the grant registered and
  -- judged in the next cycle, where an entry being freed is not yet taken again
  ARBITER_STAGES: 2;

  -- 1 a taken grant drops the claims of its partitions, 0 it keeps them
  CLAIM_DROP: 1;

type
  partition_t: 0..PARTITIONS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  beat_t: 0..3;
  beat_count_t: 0..4;
  credit_t: 0..CREDITS;
  queue_count_t: 0..ENTRIES;
  wait_t: 0..DRAIN_WAIT;
  miss_code_t: 0..(LINES+1)*(LINES+1)-1;
  start_t: 0..ENTRIES;
  claim_count_t: 0..PARTITIONS;

  slot_state_t: enum {slot_free, slot_queued, slot_waiting};

  slot_r: record
    state: slot_state_t;
    line: line_t;
    beats: beat_count_t;
  end;

  partition_r: record
    slot: array[slot_t] of slot_r;
    miss_valid: boolean;
    miss_slot: slot_t;
    fill_valid: boolean;
    fill_line: line_t;
    fill_beat: beat_t;
    idle: boolean;
  end;

  entry_state_t: enum {entry_free, entry_open, entry_closed};

  entry_r: record
    state: entry_state_t;
    line: line_t;
    sent: boolean;
    subscriber: array[partition_t] of boolean;
  end;

  buffer_r: record
    valid: boolean;
    line: line_t;
  end;

  top_r: record
    buffer: array[partition_t] of buffer_r;
    pointer: partition_t;
    claim_count: claim_count_t;
    claim_queue: array[partition_t] of partition_t;
    grant_valid: boolean;
    grant_line: line_t;
    grant_set: array[partition_t] of boolean;
    table: array[entry_t] of entry_r;
    queue: array[entry_t] of entry_t;
    queue_count: queue_count_t;
    credit: credit_t;
    edge_valid: boolean;
    edge_entry: entry_t;
    edge_beat: beat_t;
    cast_valid: boolean;
    cast_line: line_t;
    cast_beat: beat_t;
    cast_subscriber: array[partition_t] of boolean;
  end;

  l2_r: record
    available: credit_t;
    pending: array[entry_t] of boolean;
    streaming: boolean;
    stream_entry: entry_t;
    stream_beat: beat_t;
  end;

  sequencer_state_t: enum {seq_on, seq_drain, seq_off};

  sequencer_r: record
    state: sequencer_state_t;
    sleep: boolean;
    wait: wait_t;
  end;

var
  part: array[partition_t] of partition_r;
  top: top_r;
  l2: l2_r;
  seq: sequencer_r;

function holds_line(p: partition_r; l: line_t): boolean;
begin
  return exists s: slot_t do p.slot[s].state != slot_free & p.slot[s].line = l end;
end;

function free_slot(p: partition_r): boolean;
begin
  return exists s: slot_t do p.slot[s].state = slot_free end;
end;

function partition_idle(p: partition_r): boolean;
begin
  return forall s: slot_t do p.slot[s].state = slot_free end & !p.miss_valid;
end;

function entry_of(t: top_r; l: line_t): start_t;
begin
  for e: entry_t do
    if t.table[e].state != entry_free & t.table[e].line = l then
      return e;
    end;
  end;
  return ENTRIES;
end;

function claimed(t: top_r; p: partition_t): boolean;
begin
  return exists i: partition_t do i < t.claim_count & t.claim_queue[i] = p end;
end;

-- claims in age order, oldest at the head; a set's new claims join in partition order
procedure add_claims(var t: top_r; set: array[partition_t] of boolean);
begin
  for p: partition_t do
    if set[p] & !claimed(t, p) then
      t.claim_queue[t.claim_count] := p;
      t.claim_count := t.claim_count + 1;
    end;
  end;
end;

procedure drop_claims(var t: top_r; set: array[partition_t] of boolean);
var
  kept: claim_count_t;
begin
  kept := 0;
  for i: partition_t do
    if i < t.claim_count then
      if !set[t.claim_queue[i]] then
        t.claim_queue[kept] := t.claim_queue[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: partition_t do
    if i >= kept then
      undefine t.claim_queue[i];
    end;
  end;
  t.claim_count := kept;
end;

function pending_count(l: l2_r): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if l.pending[e] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_entry(var e: entry_r);
begin
  e.state := entry_free;
  undefine e.line;
  undefine e.sent;
  undefine e.subscriber;
end;

procedure clear_slot(var s: slot_r);
begin
  s.state := slot_free;
  undefine s.line;
  undefine s.beats;
end;

procedure clear_fill(var p: partition_r);
begin
  p.fill_valid := false;
  undefine p.fill_line;
  undefine p.fill_beat;
end;

startstate
begin
  for p: partition_t do
    for s: slot_t do
      clear_slot(part[p].slot[s]);
    end;
    part[p].miss_valid := false;
    undefine part[p].miss_slot;
    clear_fill(part[p]);
    part[p].idle := true;
  end;

  for p: partition_t do
    top.buffer[p].valid := false;
    undefine top.buffer[p].line;
  end;
  top.pointer := 0;
  top.claim_count := 0;
  undefine top.claim_queue;
  top.grant_valid := false;
  undefine top.grant_line;
  undefine top.grant_set;
  for e: entry_t do
    clear_entry(top.table[e]);
  end;
  undefine top.queue;
  top.queue_count := 0;
  top.credit := 0;
  top.edge_valid := false;
  undefine top.edge_entry;
  undefine top.edge_beat;
  top.cast_valid := false;
  undefine top.cast_line;
  undefine top.cast_beat;
  undefine top.cast_subscriber;

  l2.available := CREDITS;
  for e: entry_t do
    l2.pending[e] := false;
  end;
  l2.streaming := false;
  undefine l2.stream_entry;
  undefine l2.stream_beat;

  seq.state := seq_on;
  seq.sleep := false;
  undefine seq.wait;
end;

-- inputs of one cycle: a miss decision per partition (LINES = none), a credit
-- pulse, the L2 starting a line (ENTRIES = none) and the sleep request
ruleset miss_code: miss_code_t do
ruleset credit_pulse: boolean do
ruleset start: start_t do
ruleset sleep_request: boolean do
rule "clk"
  (!credit_pulse | l2.available > 0) &
  (start = ENTRIES | (!l2.streaming & l2.pending[start])) &
  (!sleep_request | seq.state = seq_on) &
  (seq.state != seq_off | miss_code = 0)
==>
var
  now_part: array[partition_t] of partition_r;
  now_top: top_r;
  now_l2: l2_r;
  now_seq: sequencer_r;
  miss: array[partition_t] of 0..LINES;
  next_state: array[entry_t] of entry_state_t;
  granted: start_t;
  grant_line: line_t;
  candidate: partition_t;
  found: boolean;
  first: boolean;
  taken: boolean;
  wanting: boolean;
  merge_state: entry_state_t;
  allocated: start_t;
  accepted: array[partition_t] of boolean;
  hit_slot: start_t;
  drive_valid: boolean;
  drive_entry: entry_t;
  drive_beat: beat_t;
  sending: boolean;
  send_entry: entry_t;
begin
  now_part := part;
  now_top := top;
  now_l2 := l2;
  now_seq := seq;
  miss[0] := miss_code % (LINES+1);
  miss[1] := miss_code / (LINES+1);

  -- l2 fill port
  drive_valid := false;
  undefine drive_entry;
  undefine drive_beat;
  if start != ENTRIES then
    drive_valid := true;
    drive_entry := start;
    drive_beat := 0;
    l2.pending[start] := false;
    l2.streaming := true;
    l2.stream_entry := start;
    l2.stream_beat := 1;
  elsif now_l2.streaming then
    drive_valid := true;
    drive_entry := now_l2.stream_entry;
    drive_beat := now_l2.stream_beat;
    if now_l2.stream_beat = 3 then
      l2.streaming := false;
      undefine l2.stream_entry;
      undefine l2.stream_beat;
      l2.available := l2.available + 1;
    else
      l2.stream_beat := now_l2.stream_beat + 1;
    end;
  end;
  if credit_pulse then
    l2.available := l2.available - 1;
  end;

  -- fill edge register
  top.edge_valid := drive_valid;
  if drive_valid then
    top.edge_entry := drive_entry;
    top.edge_beat := drive_beat;
  else
    undefine top.edge_entry;
    undefine top.edge_beat;
  end;

  -- fill lookup by id into the broadcast register
  for e: entry_t do
    next_state[e] := now_top.table[e].state;
  end;
  if now_top.edge_valid then
    alias hit: now_top.table[now_top.edge_entry] do
      if hit.state = entry_free then
        error "fill beat for a free entry";
      end;
      if !hit.sent then
        error "fill beat before its request was sent";
      end;
      if now_top.edge_beat = 0 & hit.state != entry_open then
        error "first beat for an entry that is not open";
      end;
      top.cast_valid := true;
      top.cast_line := hit.line;
      top.cast_beat := now_top.edge_beat;
      top.cast_subscriber := hit.subscriber;
      if now_top.edge_beat = 0 & MERGE_RULE != 2 then
        next_state[now_top.edge_entry] := entry_closed;
      end;
      if now_top.edge_beat = 3 then
        next_state[now_top.edge_entry] := entry_free;
      end;
    end;
  else
    top.cast_valid := false;
    undefine top.cast_line;
    undefine top.cast_beat;
    undefine top.cast_subscriber;
  end;
  for e: entry_t do
    if next_state[e] = entry_free then
      clear_entry(top.table[e]);
    else
      top.table[e].state := next_state[e];
    end;
  end;

  -- broadcast to the fill input registers
  for p: partition_t do
    if now_top.cast_valid & now_top.cast_subscriber[p] then
      part[p].fill_valid := true;
      part[p].fill_line := now_top.cast_line;
      part[p].fill_beat := now_top.cast_beat;
    else
      clear_fill(part[p]);
    end;
  end;

  -- partitions
  for p: partition_t do
    alias now: now_part[p]; nxt: part[p] do

      -- fill writer
      if now.fill_valid then
        hit_slot := SLOTS;
        for s: slot_t do
          if now.slot[s].state = slot_waiting & now.slot[s].line = now.fill_line then
            if hit_slot != SLOTS then
              error "two slots wait for one line";
            end;
            hit_slot := s;
          end;
        end;
        if hit_slot = SLOTS then
          error "fill beat for a line no slot waits for";
        end;
        if now.slot[hit_slot].beats != now.fill_beat then
          error "fill beat out of order or repeated";
        end;
        nxt.slot[hit_slot].beats := now.slot[hit_slot].beats + 1;
        if now.fill_beat = 3 then
          -- tag written valid in this cycle, slot freed at its end
          assert nxt.slot[hit_slot].beats = 4 "tag valid before all four beats";
          clear_slot(nxt.slot[hit_slot]);
        end;
      end;

      -- miss port handshake
      accepted[p] := now.miss_valid & !now_top.buffer[p].valid;
      if accepted[p] then
        nxt.slot[now.miss_slot].state := slot_waiting;
        nxt.slot[now.miss_slot].beats := 0;
        top.buffer[p].valid := true;
        top.buffer[p].line := now.slot[now.miss_slot].line;
        nxt.miss_valid := false;
        undefine nxt.miss_slot;
      end;

      -- reservation of a clean miss
      if miss[p] != LINES then
        if !holds_line(now, miss[p]) & free_slot(now) & !now_seq.sleep then
          found := false;
          for s: slot_t do
            if !found & now.slot[s].state = slot_free then
              found := true;
              nxt.slot[s].state := slot_queued;
              nxt.slot[s].line := miss[p];
            end;
          end;
        end;
      end;

      -- next miss onto the port, oldest reservation first
      if !nxt.miss_valid then
        found := false;
        for s: slot_t do
          if !found & now.slot[s].state = slot_queued & !(now.miss_valid & now.miss_slot = s) then
            found := true;
            nxt.miss_valid := true;
            nxt.miss_slot := s;
          end;
        end;
        for s: slot_t do
          if !found & nxt.slot[s].state = slot_queued & now.slot[s].state = slot_free then
            found := true;
            nxt.miss_valid := true;
            nxt.miss_slot := s;
          end;
        end;
      end;

      nxt.idle := partition_idle(now);
    end;
  end;

  -- table stage of the registered grant
  -- while a claim is held, a free entry goes only to a set with the oldest claimant
  if ARBITER_STAGES = 2 & now_top.grant_valid then
    taken := false;
    wanting := false;
    granted := entry_of(now_top, now_top.grant_line);
    if granted != ENTRIES then
      if MERGE_RULE = 0 then
        merge_state := next_state[granted];
      else
        merge_state := now_top.table[granted].state;
      end;
      if merge_state = entry_open then
        taken := true;
      elsif merge_state = entry_free then
        granted := ENTRIES;
      end;
    end;
    if granted = ENTRIES then
      if now_top.claim_count = 0 | now_top.grant_set[now_top.claim_queue[0]] then
        for e: entry_t do
          if granted = ENTRIES & now_top.table[e].state = entry_free then
            granted := e;
          end;
        end;
      end;
      if granted = ENTRIES then
        wanting := true;
      else
        taken := true;
        top.table[granted].state := entry_open;
        top.table[granted].line := now_top.grant_line;
        top.table[granted].sent := false;
        for p: partition_t do
          top.table[granted].subscriber[p] := false;
        end;
        top.queue[now_top.queue_count] := granted;
        top.queue_count := now_top.queue_count + 1;
      end;
    end;
    if taken then
      for p: partition_t do
        if now_top.grant_set[p] then
          top.table[granted].subscriber[p] := true;
          top.buffer[p].valid := false;
          undefine top.buffer[p].line;
        end;
      end;
      if CLAIM_DROP = 1 then
        drop_claims(top, now_top.grant_set);
      end;
    elsif wanting then
      add_claims(top, now_top.grant_set);
    end;
  end;

  -- pick stage of the registered grant: the oldest claimant when it is not already granted, otherwise
  -- round robin over buffers not already granted. only a round-robin pick moves the pointer
  if ARBITER_STAGES = 2 then
    found := false;
    first := false;
    undefine candidate;
    if now_top.claim_count > 0 then
      candidate := now_top.claim_queue[0];
      if !(now_top.grant_valid & now_top.grant_set[candidate]) then
        found := true;
        first := true;
      end;
    end;
    for k: partition_t do
      if !found then
        candidate := (now_top.pointer + k) % PARTITIONS;
        if now_top.buffer[candidate].valid &
           !(now_top.grant_valid & now_top.grant_set[candidate]) then
          found := true;
        end;
      end;
    end;
    if found then
      if !first then
        top.pointer := (candidate + 1) % PARTITIONS;
      end;
      top.grant_valid := true;
      top.grant_line := now_top.buffer[candidate].line;
      for p: partition_t do
        top.grant_set[p] := now_top.buffer[p].valid &
          !(now_top.grant_valid & now_top.grant_set[p]) &
          now_top.buffer[p].line = now_top.buffer[candidate].line;
      end;
    else
      top.grant_valid := false;
      undefine top.grant_line;
      undefine top.grant_set;
    end;
  end;

  -- one-stage arbiter, round robin over the buffered misses that can be taken
  granted := ENTRIES;
  found := false;
  for k: partition_t do
    if ARBITER_STAGES = 1 & !found then
      candidate := (now_top.pointer + k) % PARTITIONS;
      if now_top.buffer[candidate].valid then
        granted := entry_of(now_top, now_top.buffer[candidate].line);
        if granted = ENTRIES then
          if exists e: entry_t do next_state[e] = entry_free end then
            found := true;
          end;
        else
          if MERGE_RULE = 0 then
            merge_state := next_state[granted];
          else
            merge_state := now_top.table[granted].state;
          end;
          if merge_state = entry_free then
            granted := ENTRIES;
            found := true;
          elsif merge_state = entry_open then
            found := true;
          end;
        end;
      end;
    end;
  end;
  if found then
    grant_line := now_top.buffer[candidate].line;
    top.pointer := (candidate + 1) % PARTITIONS;
    if granted = ENTRIES then
      allocated := ENTRIES;
      for e: entry_t do
        if allocated = ENTRIES & next_state[e] = entry_free then
          allocated := e;
        end;
      end;
      granted := allocated;
      top.table[granted].state := entry_open;
      top.table[granted].line := grant_line;
      top.table[granted].sent := false;
      for p: partition_t do
        top.table[granted].subscriber[p] := false;
      end;
      top.queue[now_top.queue_count] := granted;
      top.queue_count := now_top.queue_count + 1;
    end;
    for p: partition_t do
      if now_top.buffer[p].valid & now_top.buffer[p].line = grant_line then
        top.table[granted].subscriber[p] := true;
        top.buffer[p].valid := false;
        undefine top.buffer[p].line;
      end;
    end;
  end;

  -- l2 request with a credit in hand
  sending := now_top.credit > 0 & now_top.queue_count > 0;
  if sending then
    send_entry := now_top.queue[0];
    top.table[send_entry].sent := true;
    l2.pending[send_entry] := true;
    for i: entry_t do
      if i + 1 < top.queue_count then
        top.queue[i] := top.queue[i + 1];
      end;
    end;
    top.queue_count := top.queue_count - 1;
    undefine top.queue[top.queue_count];
    top.credit := top.credit - 1;
  end;
  if credit_pulse then
    top.credit := top.credit + 1;
  end;

  -- rail sequencer
  if now_seq.state = seq_on then
    if sleep_request then
      seq.state := seq_drain;
      seq.sleep := true;
      seq.wait := 0;
    end;
  elsif now_seq.state = seq_drain then
    if now_seq.wait = DRAIN_WAIT &
       (forall p: partition_t do now_part[p].idle end) &
       (forall e: entry_t do now_top.table[e].state = entry_free end) &
       now_top.queue_count = 0 then
      seq.state := seq_off;
      undefine seq.wait;
    elsif now_seq.wait < DRAIN_WAIT then
      seq.wait := now_seq.wait + 1;
    end;
  else
    seq.state := seq_on;
    seq.sleep := false;
  end;
end;
end;
end;
end;
end;

-- ownership
invariant "one entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & top.table[e].state != entry_free & top.table[f].state != entry_free)
      -> top.table[e].line != top.table[f].line
  end end;

invariant "one slot per line"
  forall p: partition_t do forall s: slot_t do forall t: slot_t do
    (s != t & part[p].slot[s].state != slot_free & part[p].slot[t].state != slot_free)
      -> part[p].slot[s].line != part[p].slot[t].line
  end end end;

invariant "every subscriber holds a waiting slot"
  forall e: entry_t do forall p: partition_t do
    (top.table[e].state != entry_free & top.table[e].subscriber[p]) ->
      exists s: slot_t do
        part[p].slot[s].state = slot_waiting & part[p].slot[s].line = top.table[e].line
      end
  end end;

invariant "credits conserved"
  top.credit + l2.available + pending_count(l2) + (l2.streaming ? 1 : 0) = CREDITS;

invariant "claims only on buffered misses"
  forall i: partition_t do
    i < top.claim_count -> top.buffer[top.claim_queue[i]].valid
  end;

-- drain
invariant "rail off only when quiet"
  seq.state = seq_off ->
    (forall p: partition_t do
       partition_idle(part[p]) & !part[p].fill_valid & !top.buffer[p].valid
     end) &
    (forall e: entry_t do top.table[e].state = entry_free & !l2.pending[e] end) &
    !top.edge_valid & !top.cast_valid & !l2.streaming & top.queue_count = 0;

-- progress: from every state the slots, the table and the drain can all finish
liveness "slots freed, table drained, drain complete"
  (forall p: partition_t do forall s: slot_t do part[p].slot[s].state = slot_free end end) &
  (forall e: entry_t do top.table[e].state = entry_free end) &
  seq.state != seq_drain;

-- collisions the run must reach
cover "two subscribers on one entry"
  exists e: entry_t do
    top.table[e].state != entry_free & forall p: partition_t do top.table[e].subscriber[p] end
  end;

cover "miss waits on a closed entry"
  exists p: partition_t do exists e: entry_t do
    top.buffer[p].valid & top.table[e].state = entry_closed & top.table[e].line = top.buffer[p].line
  end end;

cover "one line in flight twice"
  exists e: entry_t do exists q: partition_t do exists s: slot_t do
    top.table[e].state = entry_open & part[q].slot[s].state = slot_waiting &
    part[q].slot[s].line = top.table[e].line & part[q].slot[s].beats > 0
  end end end;

cover "both entries busy"
  forall e: entry_t do top.table[e].state != entry_free end;

cover "a free entry held for the oldest claimant"
  top.claim_count > 0 & exists e: entry_t do top.table[e].state = entry_free end;

cover "rail off"
  seq.state = seq_off;
