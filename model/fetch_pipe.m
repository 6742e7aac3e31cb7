-- Slice fetch pipeline

const
  WARPS : 2;
  LINES : 3;
  WAYS : 2;
  ENTRIES : 2;
  PAIRS : 2;
  BEATS : 4;
  GENERATIONS : 2;
  RETRY_BOUND : 2;

  -- 0 is the design. A nonzero value breaks one rule on purpose:
  -- 1 no replay of a tag read in a first-beat cycle, 2 no replay of a
  -- registered hit on the chosen way, 3 way choice ignores the data-read
  -- stage, 4 a redirect leaves the warp's loads in the pipeline to the
  -- generation compare alone, 5 no wake of
  -- a load that merges in the last-beat cycle, 6 no replay of a tag read in
  -- a last-beat cycle, 7 no fill buffer.
  VARIANT : 0;

type
  warp_t : 0..WARPS-1;
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  pair_t : 0..PAIRS-1;
  beat_t : 0..BEATS-1;
  generation_t : 0..GENERATIONS-1;
  retry_t : 0..RETRY_BOUND;
  fill_choice_t : 0..ENTRIES;
  event_t : 0..2;

  want_kind_t : enum { NONE, REDIRECT, LAUNCH };
  park_state_t : enum { IDLE, PARKED, WOKEN };
  entry_state_t : enum { FREE, OUTSTANDING, FILLING };
  buffer_state_t : enum { EMPTY, CAPTURING, FULL };

  want_r : record
    kind : want_kind_t;
    line : line_t;
  end;

  park_r : record
    state : park_state_t;
    line : line_t;
    generation : generation_t;
    entry : entry_t;
  end;

  -- stale is a checker field only: the load was overtaken by a redirect.
  slot_r : record
    valid : boolean;
    warp : warp_t;
    generation : generation_t;
    line : line_t;
    stale : boolean;
    hit : boolean;
    buffered : boolean;
    way : way_t;
    pair : pair_t;
    data : line_t;
  end;

  entry_r : record
    state : entry_state_t;
    line : line_t;
  end;

  buffer_r : record
    state : buffer_state_t;
    line : line_t;
    data : array [pair_t] of line_t;
  end;

  fill_r : record
    active : boolean;
    entry : entry_t;
    beat : beat_t;
    way : way_t;
  end;

var
  -- warps
  generation : array [warp_t] of generation_t;
  want : array [warp_t] of want_r;
  park : array [warp_t] of park_r;
  missed : array [warp_t] of boolean;
  retries : array [warp_t] of retry_t;
  pointer : warp_t;

  -- pipeline: tag read, hit register, data read, clause-buffer write
  tag_stage : slot_r;
  hit_stage : slot_r;
  read_stage : slot_r;
  write_stage : slot_r;

  -- L0 set, miss queue and fill
  tag : array [way_t] of line_t;
  valid : array [way_t] of boolean;
  lru : way_t;
  data : array [way_t] of array [pair_t] of line_t;
  queue : array [entry_t] of entry_r;
  fill : fill_r;
  buffer : buffer_r;

-- functions

procedure clear_slot(var slot : slot_r);
begin
  slot.valid := false;
  undefine slot.warp;
  undefine slot.generation;
  undefine slot.line;
  undefine slot.stale;
  undefine slot.hit;
  undefine slot.buffered;
  undefine slot.way;
  undefine slot.pair;
  undefine slot.data;
end;

procedure clear_park(var entry : park_r);
begin
  entry.state := IDLE;
  undefine entry.line;
  undefine entry.generation;
  undefine entry.entry;
end;

function other(w : way_t) : way_t;
begin
  return WAYS - 1 - w;
end;

function live_in(slot : slot_r; w : warp_t) : boolean;
begin
  return slot.valid & slot.warp = w & !slot.stale;
end;

function busy(w : warp_t) : boolean;
begin
  return want[w].kind != NONE | park[w].state != IDLE
    | live_in(tag_stage, w) | live_in(hit_stage, w)
    | live_in(read_stage, w) | live_in(write_stage, w);
end;

procedure clear_buffer();
begin
  buffer.state := EMPTY;
  undefine buffer.line;
  undefine buffer.data;
end;

-- The fill buffer stays with its line while any live load of that line waits
-- for selection or is in the tag, hit or data-read stage.
function buffer_locked() : boolean;
begin
  return buffer.state = FULL
    & exists w : warp_t do
        (park[w].state = WOKEN & park[w].line = buffer.line)
        | (live_in(tag_stage, w) & tag_stage.line = buffer.line)
        | (live_in(hit_stage, w) & hit_stage.line = buffer.line)
        | (live_in(read_stage, w) & read_stage.line = buffer.line)
      end;
end;

-- Send a load back to selection. A load of an older generation is dropped.
procedure replay(slot : slot_r);
begin
  if slot.generation = generation[slot.warp] then
    park[slot.warp].state := WOKEN;
    park[slot.warp].line := slot.line;
    park[slot.warp].generation := slot.generation;
    undefine park[slot.warp].entry;
  end;
end;

procedure count_miss(w : warp_t);
begin
  if missed[w] then
    assert retries[w] < RETRY_BOUND "load missed again too often";
    retries[w] := retries[w] + 1;
  end;
  missed[w] := true;
end;

startstate "after reset"
begin
  for w : warp_t do
    generation[w] := 0;
    want[w].kind := NONE;
    undefine want[w].line;
    clear_park(park[w]);
    missed[w] := false;
    retries[w] := 0;
  end;
  pointer := 0;
  clear_slot(tag_stage);
  clear_slot(hit_stage);
  clear_slot(read_stage);
  clear_slot(write_stage);
  for v : way_t do
    undefine tag[v];
    valid[v] := false;
    for p : pair_t do
      undefine data[v][p];
    end;
  end;
  lru := 0;
  for e : entry_t do
    queue[e].state := FREE;
    undefine queue[e].line;
  end;
  fill.active := false;
  undefine fill.entry;
  undefine fill.beat;
  undefine fill.way;
  clear_buffer();
end;

-- One clk_core cycle. f picks the line that the memory side starts (ENTRIES
-- for none), and the event is nothing, a redirect or a launch of warp r at
-- line l.
ruleset f : fill_choice_t; event : event_t; r : warp_t; l : line_t do
  rule "cycle"
    (f = ENTRIES | (!fill.active & queue[f].state = OUTSTANDING))
    & (event != 0 | (r = 0 & l = 0))
    & (event != 2 | !busy(r))
  ==>
  var
    beat_now : boolean;
    first : boolean;
    last : boolean;
    beat : beat_t;
    entry : entry_t;
    way : way_t;
    replay_tag : boolean;
    replay_hit : boolean;
    read_frees : boolean;
    hit_frees : boolean;
    tag_frees : boolean;
    next_tag : slot_r;
    next_hit : slot_r;
    next_read : slot_r;
    next_write : slot_r;
    found : boolean;
    w : warp_t;
    capture_blocked : boolean;
    parked_before : array [warp_t] of boolean;
  begin
    capture_blocked := buffer_locked();
    for v : warp_t do
      parked_before[v] := park[v].state = PARKED;
    end;

    -- fill beat of this cycle
    beat_now := false;
    first := false;
    last := false;
    if fill.active then
      beat_now := true;
      beat := fill.beat + 1;
      entry := fill.entry;
      way := fill.way;
    elsif f < ENTRIES then
      beat_now := true;
      beat := 0;
      entry := f;
    end;
    if beat_now then
      first := beat = 0;
      last := beat = BEATS - 1;
    end;

    -- way choice at the first beat, away from the data-read stage
    if first then
      if read_stage.valid & !read_stage.buffered & VARIANT != 3 then
        way := other(read_stage.way);
      elsif !valid[0] then
        way := 0;
      elsif !valid[1] then
        way := 1;
      else
        way := lru;
      end;
    end;

    -- replay conditions
    replay_tag := tag_stage.valid
      & ((first & VARIANT != 1) | (last & VARIANT != 6));
    replay_hit := false;
    if first & hit_stage.valid & VARIANT != 2 then
      replay_hit := hit_stage.hit & !hit_stage.buffered & hit_stage.way = way;
    end;

    -- clause-buffer write
    if write_stage.valid then
      if write_stage.generation = generation[write_stage.warp] then
        assert !write_stage.stale "clause buffer written by a stale load";
        assert write_stage.data = write_stage.line
          "clause buffer written with another line's data";
        if write_stage.pair = PAIRS - 1 then
          missed[write_stage.warp] := false;
          retries[write_stage.warp] := 0;
        end;
      end;
    end;
    clear_slot(next_write);

    -- data read, which a fill beat holds off
    next_read := read_stage;
    read_frees := !read_stage.valid;
    if read_stage.valid & !beat_now then
      next_write := read_stage;
      if read_stage.buffered then
        next_write.data := buffer.data[read_stage.pair];
      else
        next_write.data := data[read_stage.way][read_stage.pair];
      end;
      if read_stage.pair = PAIRS - 1 then
        read_frees := true;
        clear_slot(next_read);
      else
        next_read.pair := read_stage.pair + 1;
      end;
    end;

    -- hit register
    next_hit := hit_stage;
    hit_frees := !hit_stage.valid;
    if hit_stage.valid then
      if replay_hit then
        replay(hit_stage);
        hit_frees := true;
      elsif hit_stage.hit then
        if read_frees then
          next_read := hit_stage;
          next_read.pair := 0;
          if !hit_stage.buffered then
            lru := other(hit_stage.way);
          end;
          hit_frees := true;
        end;
      elsif hit_stage.generation != generation[hit_stage.warp] then
        hit_frees := true;
      else
        w := hit_stage.warp;
        found := false;
        for e : entry_t do
          if !found & queue[e].state != FREE & queue[e].line = hit_stage.line then
            found := true;
            if (last ? e = entry : false) & VARIANT != 5 then
              -- The entry completes in this cycle, so its wake would miss
              -- this load. Replay it instead of parking it.
              replay(hit_stage);
            else
              count_miss(w);
              park[w].state := PARKED;
              park[w].line := hit_stage.line;
              park[w].generation := hit_stage.generation;
              park[w].entry := e;
            end;
          end;
        end;
        for e : entry_t do
          if !found & queue[e].state = FREE then
            found := true;
            queue[e].state := OUTSTANDING;
            queue[e].line := hit_stage.line;
            count_miss(w);
            park[w].state := PARKED;
            park[w].line := hit_stage.line;
            park[w].generation := hit_stage.generation;
            park[w].entry := e;
          end;
        end;
        if !found then
          replay(hit_stage);
        end;
        hit_frees := true;
      end;
    end;
    if hit_frees then
      clear_slot(next_hit);
    end;

    -- tag read of both ways
    next_tag := tag_stage;
    tag_frees := !tag_stage.valid;
    if tag_stage.valid then
      if replay_tag then
        replay(tag_stage);
        tag_frees := true;
        clear_slot(next_tag);
      elsif hit_frees then
        next_hit := tag_stage;
        next_hit.hit := false;
        next_hit.buffered := false;
        if buffer.state = FULL & buffer.line = tag_stage.line then
          next_hit.hit := true;
          next_hit.buffered := true;
        end;
        for v : way_t do
          if valid[v] & tag[v] = tag_stage.line & !next_hit.buffered then
            assert !next_hit.hit "line held in both ways";
            next_hit.hit := true;
            next_hit.way := v;
          end;
        end;
        tag_frees := true;
        clear_slot(next_tag);
      end;
    end;

    -- selection: woken replays, then redirects, then launches and successors
    if tag_frees then
      found := false;
      for k : warp_t do
        w := (pointer + k) % WARPS;
        if !found & park[w].state = WOKEN then
          found := true;
          if park[w].generation = generation[w] then
            next_tag.valid := true;
            next_tag.warp := w;
            next_tag.generation := generation[w];
            next_tag.line := park[w].line;
            next_tag.stale := false;
          end;
          clear_park(park[w]);
          pointer := (w + 1) % WARPS;
        end;
      end;
      for kind : want_kind_t do
        for k : warp_t do
          w := (pointer + k) % WARPS;
          if !found & kind != NONE & want[w].kind = kind then
            found := true;
            next_tag.valid := true;
            next_tag.warp := w;
            next_tag.generation := generation[w];
            next_tag.line := want[w].line;
            next_tag.stale := false;
            want[w].kind := NONE;
            undefine want[w].line;
            missed[w] := false;
            retries[w] := 0;
            pointer := (w + 1) % WARPS;
          end;
        end;
      end;
    end;

    -- fill writes, copied into the fill buffer unless it is still in use
    if first & VARIANT != 7 & !capture_blocked then
      buffer.state := CAPTURING;
      buffer.line := queue[entry].line;
      undefine buffer.data;
    end;
    if first then
      valid[way] := false;
      undefine tag[way];
      fill.active := true;
      fill.entry := entry;
      fill.way := way;
      queue[entry].state := FILLING;
    end;
    if beat_now then
      fill.beat := beat;
      if beat < PAIRS then
        data[way][beat] := queue[entry].line;
        if buffer.state = CAPTURING then
          buffer.data[beat] := queue[entry].line;
        end;
      end;
    end;
    if last then
      if buffer.state = CAPTURING then
        buffer.state := FULL;
      end;
      tag[way] := queue[entry].line;
      valid[way] := true;
      lru := other(way);
      -- The wake vector comes from the parked loads registered before this
      -- cycle, so a load that parks now is not in it.
      for v : warp_t do
        if parked_before[v] & park[v].state = PARKED & park[v].entry = entry then
          if park[v].generation = generation[v] then
            park[v].state := WOKEN;
            undefine park[v].entry;
          else
            clear_park(park[v]);
          end;
        end;
      end;
      queue[entry].state := FREE;
      undefine queue[entry].line;
      fill.active := false;
      undefine fill.entry;
      undefine fill.beat;
      undefine fill.way;
    end;

    -- redirect or launch from outside
    if event = 1 then
      generation[r] := (generation[r] + 1) % GENERATIONS;
      clear_park(park[r]);
      want[r].kind := REDIRECT;
      want[r].line := l;
      missed[r] := false;
      retries[r] := 0;
      -- Kill the warp's loads in every stage. The generation alone aliases
      -- when redirects come faster than a load crosses the pipeline.
      if VARIANT != 4 then
        if next_tag.valid & next_tag.warp = r then clear_slot(next_tag); end;
        if next_hit.valid & next_hit.warp = r then clear_slot(next_hit); end;
        if next_read.valid & next_read.warp = r then clear_slot(next_read); end;
        if next_write.valid & next_write.warp = r then clear_slot(next_write); end;
      else
        if next_tag.valid & next_tag.warp = r then next_tag.stale := true; end;
        if next_hit.valid & next_hit.warp = r then next_hit.stale := true; end;
        if next_read.valid & next_read.warp = r then next_read.stale := true; end;
        if next_write.valid & next_write.warp = r then next_write.stale := true; end;
      end;
    elsif event = 2 then
      want[r].kind := LAUNCH;
      want[r].line := l;
    end;

    tag_stage := next_tag;
    hit_stage := next_hit;
    read_stage := next_read;
    write_stage := next_write;
  end;
end;

-- properties

invariant "no line held in both ways"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "a filling way is invalid"
  !fill.active | !valid[fill.way];

invariant "every parked load waits on an entry for its line"
  forall w : warp_t do
    park[w].state != PARKED
    | (queue[park[w].entry].state != FREE & queue[park[w].entry].line = park[w].line)
  end;

liveness "every load completes"
  forall w : warp_t do
    !busy(w)
  end;
