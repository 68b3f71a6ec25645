const
  SETS: 2;
  WAYS: 2;
  SLOTS: 2;
  LINES: 4;

  -- 0 the specified rules, 1 slot freed before its tag write cycle, 2 no tag read collision,
  -- 3 a retry miss reserves, 4 no data read collision
  MUTANT: 0;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  half_t: 0..1;
  beat_t: 0..3;

  -- LINES stands for bytes of no line (after invalidation)
  content_t: 0..LINES;
  request_t: 0..2*LINES;
  victim_t: way_t;
  start_t: 0..SLOTS;

  tag_r: record
    valid: boolean;
    line: line_t;
  end;

  slot_state_t: enum {slot_free, slot_waiting, slot_filling};

  slot_r: record
    state: slot_state_t;
    line: line_t;
    way: way_t;
  end;

  stage_r: record
    valid: boolean;
    line: line_t;
    half: half_t;
    match: array[way_t] of boolean;
    collided: boolean;
  end;

  fill_r: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

var
  tag: array[set_t] of array[way_t] of tag_r;
  data: array[set_t] of array[way_t] of array[half_t] of content_t;
  slot: array[slot_t] of slot_r;
  read_stage: stage_r;
  compare_stage: stage_r;
  fill: fill_r;

-- lines 0..LINES-2 share set 0 and the last line is in set 1
function set_of(l: line_t): set_t;
begin
  return (l = LINES-1) ? 1 : 0;
end;

function reserved(s: set_t; w: way_t): boolean;
begin
  return exists i: slot_t do
    slot[i].state != slot_free & slot[i].way = w & set_of(slot[i].line) = s
  end;
end;

function slot_holds(l: line_t): boolean;
begin
  return exists i: slot_t do slot[i].state != slot_free & slot[i].line = l end;
end;

procedure clear_stage(var st: stage_r);
begin
  st.valid := false;
  undefine st.line;
  undefine st.half;
  undefine st.match;
  undefine st.collided;
end;

procedure clear_slot(var sl: slot_r);
begin
  sl.state := slot_free;
  undefine sl.line;
  undefine sl.way;
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      tag[s][w].valid := false;
      undefine tag[s][w].line;
      for h: half_t do
        data[s][w][h] := LINES;
      end;
    end;
  end;
  for i: slot_t do
    clear_slot(slot[i]);
  end;
  clear_stage(read_stage);
  clear_stage(compare_stage);
  fill.valid := false;
  undefine fill.slot;
  undefine fill.beat;
end;

-- inputs of one cycle: a fetch (2*LINES = none), the victim way a clean miss
-- would take, and the first beat of a waiting slot's fill (SLOTS = none)
ruleset request: request_t do
ruleset victim: victim_t do
ruleset start: start_t do
rule "clk"
  (start = SLOTS | slot[start].state = slot_waiting) &
  (start = SLOTS | !fill.valid | fill.beat = 3)
==>
var
  now_slot: array[slot_t] of slot_r;
  write_data: boolean;
  write_tag: boolean;
  write_set: set_t;
  write_way: way_t;
  write_half: half_t;
  write_line: line_t;
  hit: boolean;
  hit_way: way_t;
  retry: boolean;
  set: set_t;
  found: boolean;
begin
  now_slot := slot;

  -- fill write of this cycle, beats 1 and 3 complete a half
  write_data := false;
  write_tag := false;
  undefine write_set;
  undefine write_way;
  undefine write_half;
  undefine write_line;
  if fill.valid & (fill.beat = 1 | fill.beat = 3) then
    write_data := true;
    write_tag := fill.beat = 3;
    write_line := slot[fill.slot].line;
    write_set := set_of(write_line);
    write_way := slot[fill.slot].way;
    write_half := (fill.beat = 1) ? 0 : 1;
  end;

  if MUTANT = 1 & fill.valid & fill.beat = 3 then
    clear_slot(now_slot[fill.slot]);
  end;

  -- compare cycle: tags read last cycle, reservations of this cycle, data read
  if compare_stage.valid then
    set := set_of(compare_stage.line);
    hit := false;
    undefine hit_way;
    for w: way_t do
      if compare_stage.match[w] &
         !(exists i: slot_t do
             now_slot[i].state != slot_free & now_slot[i].way = w & set_of(now_slot[i].line) = set
           end) then
        if hit then
          error "two ways hit";
        end;
        hit := true;
        hit_way := w;
      end;
    end;
    retry := compare_stage.collided;
    if hit then
      if write_data & write_way = hit_way then
        -- the hit way's data macros are busy with the fill, so the read is lost
        if MUTANT != 4 then
          hit := false;
          retry := true;
        else
          error "hit returns bytes of a lost data read";
        end;
      else
        assert data[set][hit_way][compare_stage.half] = compare_stage.line
          "hit returns bytes of another line";
      end;
    end;
    if !hit & (!retry | MUTANT = 3) then
      if !(exists i: slot_t do
             now_slot[i].state != slot_free & now_slot[i].line = compare_stage.line
           end) &
         (exists i: slot_t do slot[i].state = slot_free end) &
         !(exists i: slot_t do
             now_slot[i].state != slot_free & now_slot[i].way = victim & set_of(now_slot[i].line) = set
           end) then
        found := false;
        for i: slot_t do
          if !found & slot[i].state = slot_free then
            found := true;
            slot[i].state := slot_waiting;
            slot[i].line := compare_stage.line;
            slot[i].way := victim;
          end;
        end;
      end;
    end;
  end;

  -- read cycle: tag macros addressed, a way written in this cycle loses its read
  if read_stage.valid then
    compare_stage.valid := true;
    compare_stage.line := read_stage.line;
    compare_stage.half := read_stage.half;
    compare_stage.collided := false;
    set := set_of(read_stage.line);
    for w: way_t do
      compare_stage.match[w] := tag[set][w].valid & tag[set][w].line = read_stage.line;
      if MUTANT != 2 & write_tag & write_way = w then
        compare_stage.match[w] := false;
        compare_stage.collided := true;
      end;
    end;
  else
    clear_stage(compare_stage);
  end;

  -- request accepted
  if request != 2*LINES then
    read_stage.valid := true;
    read_stage.line := request / 2;
    read_stage.half := request % 2;
    undefine read_stage.match;
    undefine read_stage.collided;
  else
    clear_stage(read_stage);
  end;

  -- macro writes land at the end of the cycle
  if write_data then
    data[write_set][write_way][write_half] := write_line;
  end;
  if write_tag then
    tag[write_set][write_way].valid := true;
    tag[write_set][write_way].line := write_line;
    clear_slot(slot[fill.slot]);
  end;

  -- fill input register
  if fill.valid & fill.beat != 3 then
    fill.beat := fill.beat + 1;
  elsif start != SLOTS then
    fill.valid := true;
    fill.slot := start;
    fill.beat := 0;
    slot[start].state := slot_filling;
  else
    fill.valid := false;
    undefine fill.slot;
    undefine fill.beat;
  end;
end;
end;
end;
end;

-- a way that a lookup can hit holds the bytes of its tag's line
invariant "unreserved valid way holds its line"
  forall s: set_t do forall w: way_t do
    (tag[s][w].valid & !reserved(s, w)) ->
      (data[s][w][0] = tag[s][w].line & data[s][w][1] = tag[s][w].line)
  end end;

invariant "no two hittable ways hold one line"
  forall s: set_t do forall w: way_t do forall v: way_t do
    (w != v & tag[s][w].valid & tag[s][v].valid & !reserved(s, w) & !reserved(s, v)) ->
      tag[s][w].line != tag[s][v].line
  end end end;

invariant "no two slots hold one line"
  forall i: slot_t do forall j: slot_t do
    (i != j & slot[i].state != slot_free & slot[j].state != slot_free) -> slot[i].line != slot[j].line
  end end;

invariant "no two slots reserve one way"
  forall i: slot_t do forall j: slot_t do
    (i != j & slot[i].state != slot_free & slot[j].state != slot_free &
     set_of(slot[i].line) = set_of(slot[j].line)) -> slot[i].way != slot[j].way
  end end;

invariant "a line with a slot is in no hittable way"
  forall i: slot_t do forall w: way_t do
    (slot[i].state != slot_free &
     tag[set_of(slot[i].line)][w].valid & !reserved(set_of(slot[i].line), w)) ->
      tag[set_of(slot[i].line)][w].line != slot[i].line
  end end;

liveness "slots freed"
  forall i: slot_t do slot[i].state = slot_free end;

-- collisions the run must reach
cover "tag read beside a tag write"
  read_stage.valid & fill.valid & fill.beat = 3;

cover "evicted line looked up as its way is rewritten"
  compare_stage.valid & fill.valid & fill.beat = 3 &
  tag[set_of(compare_stage.line)][slot[fill.slot].way].valid &
  tag[set_of(compare_stage.line)][slot[fill.slot].way].line = compare_stage.line &
  compare_stage.match[slot[fill.slot].way];

cover "hit beside a data write to its way"
  compare_stage.valid & fill.valid & (fill.beat = 1 | fill.beat = 3) &
  compare_stage.match[slot[fill.slot].way] &
  set_of(compare_stage.line) != set_of(slot[fill.slot].line);

cover "both slots busy"
  forall i: slot_t do slot[i].state != slot_free end;
