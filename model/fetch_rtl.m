-- Slice fetch pipeline as built

const
  WARPS : 2;
  LINES : 3;
  WAYS : 2;
  ENTRIES : 2;
  PAIRS : 2;
  BEATS : 4;
  GENERATIONS : 1;
  SLOTS : 1;
  RETRY_BOUND : 2;

  -- 1 counts the parks of every load against RETRY_BOUND. The count
  -- multiplies the states, so the liveness run leaves it out.
  PARK_CHECK : 1;

  -- The clause whose header is on this line spans it and the next line,
  -- and LINES means that every clause fits in one line.
  LONG_CLAUSE : 3;

  -- Cycles from sending a request to the first beat of its line at the
  -- earliest.
  LATENCY : 6;

  -- 1 lets the environment raise an invalidate in any cycle.
  INVALIDATES : 0;

  -- 1 lets the issue side free a clause slot, so that successors load.
  SUCCESSORS : 0;

  -- 1 adds the one-line fill buffer of the earlier fetch pipeline model.
  FILL_BUFFER : 0;

  -- 1 starts every warp outside the slice, to be launched. With 0 every
  -- warp is resident and idle after reset and starts only by redirects.
  LAUNCHES : 0;

  -- 1 lets the inputs stop for good in any cycle, and the liveness property
  -- then asks only that every load completes after they stop. Without it a
  -- redirect can rescue any stuck load, so a lost wake goes unseen.
  QUIET : 0;

  -- 0 is the RTL. A nonzero value removes one mechanism:
  -- 1 no miss-request hold, 2 no hold after a read stage blocked by a beat,
  -- 3 no hold while a woken load waits, 4 no preference for an invalid way,
  -- 5 a start leaves the warp's loads to the generation compare alone,
  -- 6 an invalidate replays no registered hit, 7 an invalidate marks only
  -- sent entries, 8 no saved-progress register, 9 woken replays go ahead of
  -- the continuation, 10 a load parked on a full miss queue is never woken.
  VARIANT : 0;

type
  warp_t : 0..WARPS-1;
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  match_t : 0..ENTRIES;
  pair_t : 0..PAIRS-1;
  beat_t : 0..BEATS-1;
  generation_t : 0..GENERATIONS-1;
  slots_t : 0..SLOTS;
  retry_t : 0..RETRY_BOUND;
  delay_t : 0..LATENCY-1;
  part_t : 0..1;
  event_t : 0..5;

  kind_t : enum { LOAD, CONTINUE };
  entry_state_t : enum { FREE, WAITING, SENT, FILLING };
  buffer_state_t : enum { EMPTY, CAPTURING, FULL, HELD };

  word_r : record
    line : line_t;
    old : boolean;
  end;

  -- overtaken and exempt are checker fields. overtaken: a start of the warp
  -- came after the load was selected. exempt: the load was in the data-read
  -- stage when an invalidate came, so it may finish on the old data.
  load_r : record
    valid : boolean;
    kind : kind_t;
    warp : warp_t;
    generation : generation_t;
    line : line_t;
    head : line_t;
    part : part_t;
    dead : boolean;
    overtaken : boolean;
    exempt : boolean;
    tag_stale : boolean;
    hit : boolean;
    buffered : boolean;
    way : way_t;
    match : match_t;
    killed : boolean;
    pair : pair_t;
    any : boolean;
    line_done : boolean;
    handed : boolean;
    data : word_r;
    last : boolean;
  end;

  warp_r : record
    resident : boolean;
    generation : generation_t;
    start_pending : boolean;
    by_redirect : boolean;
    address : line_t;
    free : slots_t;
    in_flight : boolean;
    parked : boolean;
    park_any : boolean;
    replay : boolean;
    resume : boolean;
    park_entry : entry_t;
    park_generation : generation_t;
    park_line : line_t;
    missed : boolean;
    retries : retry_t;
  end;

  register_r : record
    valid : boolean;
    warp : warp_t;
    generation : generation_t;
    line : line_t;
    head : line_t;
  end;

  entry_r : record
    state : entry_state_t;
    line : line_t;
    delay : delay_t;
    poisoned : boolean;
    old : boolean;
  end;

  buffer_r : record
    state : buffer_state_t;
    line : line_t;
    data : array [pair_t] of word_r;
  end;

  fill_r : record
    active : boolean;
    entry : entry_t;
    beat : beat_t;
    way : way_t;
  end;

var
  warp : array [warp_t] of warp_r;
  last_pick : warp_t;
  continuation : register_r;
  saved : register_r;

  tag_stage : load_r;
  hit_stage : load_r;
  read_stage : load_r;
  write_stage : load_r;

  tag : array [way_t] of line_t;
  valid : array [way_t] of boolean;
  victim : way_t;
  data : array [way_t] of array [pair_t] of word_r;

  queue : array [entry_t] of entry_r;
  fill : fill_r;
  buffer : buffer_r;
  ended : boolean;
  ended_entry : entry_t;
  read_starved : boolean;
  quiet : boolean;

-- functions

procedure clear_load(var load : load_r);
begin
  undefine load;
  load.valid := false;
end;

procedure clear_register(var register : register_r);
begin
  undefine register;
  register.valid := false;
end;

function other(w : way_t) : way_t;
begin
  return WAYS - 1 - w;
end;

function long_clause(head : line_t) : boolean;
begin
  return head = LONG_CLAUSE;
end;

function second_line(head : line_t) : line_t;
begin
  return (head + 1) % LINES;
end;

-- The next clause follows the last line of this one.
function next_clause(head : line_t) : line_t;
begin
  if long_clause(head) then
    return (head + 2) % LINES;
  end;
  return (head + 1) % LINES;
end;

function live(load : load_r) : boolean;
begin
  return load.valid & !load.dead & load.generation = warp[load.warp].generation;
end;

function busy(w : warp_t) : boolean;
begin
  return warp[w].resident
    & (warp[w].start_pending | warp[w].free != 0 | warp[w].in_flight
       | warp[w].parked | warp[w].park_any | warp[w].replay);
end;

-- line of a woken load's next lookup
function replay_line(w : warp_t) : line_t;
begin
  if warp[w].resume then
    return saved.line;
  end;
  return warp[w].address;
end;

-- The fill buffer keeps its line while a live load of that line waits for
-- selection or is in the tag or hit stage, and while the read stage reads it.
function buffer_locked() : boolean;
begin
  return (read_stage.valid & read_stage.buffered)
    | (buffer.state = FULL
       & ((exists w : warp_t do
             warp[w].resident & warp[w].replay & replay_line(w) = buffer.line
           end)
          | (live(tag_stage) & tag_stage.line = buffer.line)
          | (live(hit_stage) & hit_stage.line = buffer.line)));
end;

procedure count_miss(w : warp_t);
begin
  if PARK_CHECK = 0 then
    return;
  end;
  if warp[w].missed then
    assert warp[w].retries < RETRY_BOUND "load missed again too often";
    warp[w].retries := warp[w].retries + 1;
  end;
  warp[w].missed := true;
end;

startstate "after reset"
begin
  for w : warp_t do
    undefine warp[w];
    warp[w].resident := LAUNCHES = 0;
    warp[w].by_redirect := true;
    warp[w].generation := 0;
    warp[w].start_pending := false;
    warp[w].free := 0;
    warp[w].in_flight := false;
    warp[w].parked := false;
    warp[w].park_any := false;
    warp[w].replay := false;
    warp[w].resume := false;
    warp[w].missed := false;
    warp[w].retries := 0;
  end;
  last_pick := 0;
  clear_register(continuation);
  clear_register(saved);
  clear_load(tag_stage);
  clear_load(hit_stage);
  clear_load(read_stage);
  clear_load(write_stage);
  for v : way_t do
    undefine tag[v];
    valid[v] := false;
    for p : pair_t do
      undefine data[v][p];
    end;
  end;
  victim := 0;
  for e : entry_t do
    undefine queue[e];
    queue[e].state := FREE;
  end;
  undefine fill;
  fill.active := false;
  undefine buffer;
  buffer.state := EMPTY;
  ended := false;
  undefine ended_entry;
  read_starved := false;
  quiet := false;
end;

-- One clk_core cycle. f is the sent entry whose line the memory side starts
-- (ENTRIES for none). The event is nothing, a redirect or a launch of warp r
-- at line l, a freed clause slot of warp r, an invalidate, or the inputs
-- stopping.
ruleset f : match_t; event : event_t; r : warp_t; l : line_t do
  rule "cycle"
    (f = ENTRIES | (!fill.active & queue[f].state = SENT & queue[f].delay = 0))
    & (event = 0 -> (r = 0 & l = 0))
    & (event = 1 -> warp[r].resident)
    & (event = 2 -> (LAUNCHES = 1 & !warp[r].resident))
    & (event = 3 -> (SUCCESSORS = 1 & warp[r].resident & warp[r].free < SLOTS & l = 0))
    & (event = 4 -> (INVALIDATES = 1 & r = 0 & l = 0))
    & (event = 5 -> (QUIET = 1 & !quiet & r = 0 & l = 0))
    & (quiet -> event = 0)
  ==>
  var
    start : boolean;
    invalidate : boolean;
    hold : boolean;
    beat_now : boolean;
    first : boolean;
    last : boolean;
    beat : beat_t;
    entry : entry_t;
    way : way_t;
    write_effective : boolean;
    completed : boolean;
    known : boolean;
    need : boolean;
    read_now : boolean;
    finish : boolean;
    read_accept : boolean;
    continues : boolean;
    to_continue : boolean;
    to_replay : boolean;
    hit_live : boolean;
    kill_now : boolean;
    waiting : boolean;
    hit_leave : boolean;
    to_read : boolean;
    ending : boolean;
    hit_replay : boolean;
    hit_park : boolean;
    hit_park_any : boolean;
    alloc : boolean;
    alloc_entry : entry_t;
    park_entry : entry_t;
    save_progress : boolean;
    hits : array [way_t] of boolean;
    any_hit : boolean;
    match : match_t;
    tag_advance : boolean;
    tag_ready : boolean;
    select_go : boolean;
    pick_found : boolean;
    pick : warp_t;
    pick_resume : boolean;
    take_continuation : boolean;
    replay_waiting : boolean;
    send : boolean;
    send_entry : entry_t;
    was_valid : array [entry_t] of boolean;
    was_sent : array [entry_t] of boolean;
    next_tag : load_r;
    next_hit : load_r;
    next_read : load_r;
    next_write : load_r;
    w : warp_t;
    woken : array [warp_t] of boolean;
    capture : boolean;
    woken_live : array [warp_t] of boolean;
  begin
    start := event = 1 | event = 2;
    invalidate := event = 4;
    if event = 5 then
      quiet := true;
    end;

    capture := FILL_BUFFER = 1 & !buffer_locked();

    -- mark loads that read the L0 before this invalidate
    if invalidate & read_stage.valid then
      read_stage.exempt := true;
    end;

    -- request hold from this cycle's registers
    replay_waiting := exists v : warp_t do warp[v].replay end;
    hold := (read_starved & VARIANT != 2) | (replay_waiting & VARIANT != 3);
    if VARIANT = 1 then
      hold := false;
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

    -- The wake is formed from the loads parked before this cycle.
    for v : warp_t do
      woken[v] := last
        & ((warp[v].parked & warp[v].park_entry = entry)
           | (warp[v].park_any & VARIANT != 10));
      woken_live[v] := woken[v]
        & (warp[v].park_generation = warp[v].generation);
    end;

    -- fill way away from the data-read stage, then invalid, then LRU
    if first then
      if read_stage.valid & !read_stage.buffered then
        way := other(read_stage.way);
      elsif !valid[0] & VARIANT != 4 then
        way := 0;
      elsif !valid[1] & VARIANT != 4 then
        way := 1;
      else
        way := victim;
      end;
    end;

    -- clause-buffer write
    completed := false;
    if write_stage.valid then
      write_effective := live(write_stage) & !(start & r = write_stage.warp);
      if write_effective then
        assert !write_stage.overtaken "clause buffer written by an overtaken load";
        assert write_stage.data.line = write_stage.line
          "clause buffer written with another line's data";
        assert write_stage.exempt | !write_stage.data.old
          "clause buffer written with data from before an invalidate";
      end;
      completed := live(write_stage) & write_stage.last;
    end;
    clear_load(next_write);

    -- data read, which a fill beat holds off
    known := read_stage.valid & (read_stage.kind = CONTINUE | read_stage.any);
    need := read_stage.valid & !read_stage.line_done;
    read_now := need & !beat_now;
    finish := (read_now & known & read_stage.pair = PAIRS - 1)
      | (read_stage.valid & !need & known);
    read_accept := !read_stage.valid | finish;
    continues := read_stage.valid & read_stage.part = 0 & long_clause(read_stage.head);
    to_continue := read_stage.valid & known & continues & !read_stage.handed
      & !continuation.valid & !read_stage.dead & !(start & r = read_stage.warp);
    to_replay := finish & continues & !read_stage.handed
      & continuation.valid & !read_stage.dead;

    next_read := read_stage;
    if read_now then
      next_write := read_stage;
      if read_stage.buffered then
        next_write.data := buffer.data[read_stage.pair];
      else
        next_write.data := data[read_stage.way][read_stage.pair];
      end;
      next_write.last := read_stage.pair = PAIRS - 1 & !continues;
      next_write.dead := read_stage.dead | (start & r = read_stage.warp);
      undefine next_write.kind;
      if !next_write.last then
        undefine next_write.head;
      end;
      undefine next_write.part;
      undefine next_write.way;
      undefine next_write.buffered;
      undefine next_write.pair;
      undefine next_write.any;
      undefine next_write.line_done;
      undefine next_write.handed;
      if read_stage.pair = PAIRS - 1 then
        next_read.line_done := true;
      else
        next_read.pair := read_stage.pair + 1;
      end;
      next_read.any := true;
    end;
    if read_stage.valid then
      next_read.dead := read_stage.dead | (start & r = read_stage.warp);
    end;
    if to_continue then
      next_read.handed := true;
    end;
    if finish then
      clear_load(next_read);
    end;

    -- hit register
    hit_live := live(hit_stage);
    hit_replay := false;
    hit_park := false;
    hit_park_any := false;
    alloc := false;
    to_read := false;
    hit_leave := true;
    kill_now := false;
    alloc_entry := 0;
    for e : entry_t do
      if queue[ENTRIES - 1 - e].state = FREE then
        alloc_entry := ENTRIES - 1 - e;
      end;
    end;
    if hit_stage.valid then
      kill_now := hit_stage.hit
        & ((first & !hit_stage.buffered & way = hit_stage.way)
           | (invalidate & VARIANT != 6));
      waiting := hit_live & hit_stage.hit;
      hit_leave := !waiting | read_accept | hit_stage.killed;
      to_read := waiting & read_accept & !hit_stage.killed & !kill_now;
      ending := hit_stage.match < ENTRIES
        & ((last & entry = hit_stage.match) | (ended & ended_entry = hit_stage.match));
      if hit_live then
        if hit_stage.killed then
          hit_replay := true;
        elsif hit_stage.hit then
          hit_replay := hit_leave & !to_read;
        elsif hit_stage.match < ENTRIES then
          hit_replay := ending;
          hit_park := !ending;
          park_entry := hit_stage.match;
        elsif exists e : entry_t do queue[e].state = FREE end then
          alloc := true;
          hit_park := true;
          park_entry := alloc_entry;
        else
          hit_park_any := true;
        end;
      end;
    end;
    save_progress := hit_live & !(start & r = hit_stage.warp)
      & hit_stage.kind = CONTINUE & (hit_park | hit_park_any | hit_replay)
      & !saved.valid & VARIANT != 8;

    next_hit := hit_stage;
    if to_read then
      next_read := hit_stage;
      next_read.dead := start & r = hit_stage.warp;
      next_read.pair := 0;
      next_read.any := false;
      next_read.line_done := false;
      next_read.handed := false;
      undefine next_read.match;
      undefine next_read.killed;
      undefine next_read.hit;
      if !hit_stage.buffered then
        victim := other(hit_stage.way);
      end;
    end;
    if hit_leave then
      clear_load(next_hit);
    else
      next_hit.killed := hit_stage.killed | kill_now;
      next_hit.dead := hit_stage.dead | (start & r = hit_stage.warp);
    end;

    -- tag compare of both ways and the miss queue
    tag_advance := !hit_stage.valid | hit_leave;
    tag_ready := !tag_stage.valid | tag_advance;
    next_tag := tag_stage;
    if tag_stage.valid then
      for v : way_t do
        hits[v] := valid[v] & tag[v] = tag_stage.line;
      end;
      any_hit := hits[0] | hits[1];
      assert tag_stage.tag_stale | !(hits[0] & hits[1]) "line held in both ways";
      match := ENTRIES;
      for e : entry_t do
        if match = ENTRIES
           & ((queue[e].state != FREE & queue[e].line = tag_stage.line)
              | (alloc & e = alloc_entry & hit_stage.line = tag_stage.line)) then
          match := e;
        end;
      end;
      if tag_advance then
        next_hit := tag_stage;
        next_hit.buffered := buffer.state = FULL & buffer.line = tag_stage.line;
        next_hit.hit := any_hit | next_hit.buffered;
        next_hit.way := (hits[1] & !hits[0]) ? 1 : 0;
        next_hit.match := match;
        next_hit.killed := tag_stage.tag_stale
          | (next_hit.hit & ((first & !next_hit.buffered) | (invalidate & VARIANT != 6)));
        next_hit.dead := tag_stage.dead | (start & r = tag_stage.warp);
        undefine next_hit.tag_stale;
        clear_load(next_tag);
      else
        next_tag.dead := tag_stage.dead | (start & r = tag_stage.warp);
        next_tag.tag_stale := tag_stage.tag_stale | last;
      end;
    end;

    -- selection: continuation, woken replays, redirects, launches, successors
    pick_found := false;
    for k : warp_t do
      w := (last_pick + 1 + k) % WARPS;
      if !pick_found & warp[w].resident & !warp[w].in_flight & warp[w].replay then
        pick_found := true;
        pick := w;
      end;
    end;
    for class : 0..2 do
      for k : warp_t do
        w := (last_pick + 1 + k) % WARPS;
        if !pick_found & warp[w].resident & !warp[w].in_flight
           & warp[w].free != 0 & !warp[w].parked & !warp[w].park_any
           & !warp[w].replay
           & (class = 0 -> (warp[w].start_pending & warp[w].by_redirect))
           & (class = 1 -> (warp[w].start_pending & !warp[w].by_redirect))
           & (class = 2 -> !warp[w].start_pending) then
          pick_found := true;
          pick := w;
        end;
      end;
    end;
    take_continuation := continuation.valid;
    if VARIANT = 9 & pick_found then
      take_continuation := take_continuation & !warp[pick].replay;
    end;
    select_go := tag_ready & !last & (take_continuation | pick_found);
    pick_resume := pick_found & warp[pick].resume;
    if tag_ready then
      clear_load(next_tag);
    end;
    if select_go then
      next_tag.valid := true;
      next_tag.exempt := false;
      next_tag.tag_stale := false;
      if take_continuation then
        next_tag.kind := CONTINUE;
        next_tag.warp := continuation.warp;
        next_tag.generation := continuation.generation;
        next_tag.line := continuation.line;
        next_tag.head := continuation.head;
        next_tag.part := 1;
      else
        next_tag.warp := pick;
        next_tag.generation := warp[pick].generation;
        if pick_resume then
          next_tag.kind := CONTINUE;
          next_tag.line := saved.line;
          next_tag.head := saved.head;
          next_tag.part := 1;
        else
          next_tag.kind := LOAD;
          next_tag.line := warp[pick].address;
          next_tag.head := warp[pick].address;
          next_tag.part := 0;
        end;
      end;
      next_tag.dead := start & r = next_tag.warp;
      next_tag.overtaken := next_tag.dead;
    end;

    -- collisions that every passing run must reach
    cover "a miss merges with an outstanding entry" hit_park & !alloc;
    cover "a miss finds the queue full" hit_park_any;
    cover "a miss replays on its ending entry"
      hit_replay & !hit_stage.killed & !hit_stage.hit & hit_stage.match < ENTRIES;
    cover "a first beat meets a tag read" first & tag_stage.valid;
    cover "a first beat takes the way of a registered hit"
      first & hit_stage.valid & hit_stage.hit & !hit_stage.buffered
      & way = hit_stage.way;
    cover "a first beat meets a data read" first & read_stage.valid & !read_stage.buffered;
    cover "a beat holds a data read" need & beat_now;
    cover "a last beat meets a tag read" last & tag_stage.valid;
    cover "a woken load holds a request"
      replay_waiting & exists e : entry_t do queue[e].state = WAITING end;
    cover "a redirect meets a load in the data-read stage"
      start & read_stage.valid & read_stage.warp = r;
    cover "a redirect meets a parked load" start & (warp[r].parked | warp[r].park_any);
    cover "a redirect meets a woken load" start & warp[r].replay;

    -- continuation register
    if to_continue then
      continuation.valid := true;
      continuation.warp := read_stage.warp;
      continuation.generation := read_stage.generation;
      continuation.line := second_line(read_stage.head);
      continuation.head := read_stage.head;
    elsif select_go & take_continuation then
      clear_register(continuation);
    elsif start & continuation.valid & r = continuation.warp then
      clear_register(continuation);
    end;

    -- saved progress of one parked continuation
    if save_progress then
      saved.valid := true;
      saved.warp := hit_stage.warp;
      saved.line := hit_stage.line;
      saved.head := hit_stage.head;
    elsif select_go & !take_continuation & pick_resume then
      clear_register(saved);
    elsif start & saved.valid & r = saved.warp then
      clear_register(saved);
    end;

    -- miss queue: send one unsent entry unless requests are held
    for e : entry_t do
      was_valid[e] := queue[e].state != FREE;
      was_sent[e] := queue[e].state = SENT | queue[e].state = FILLING;
    end;
    send := false;
    for e : entry_t do
      if !send & !hold & queue[e].state = WAITING then
        send := true;
        send_entry := e;
      end;
    end;
    for e : entry_t do
      if queue[e].state = SENT & queue[e].delay > 0 then
        queue[e].delay := queue[e].delay - 1;
      end;
    end;
    if send then
      queue[send_entry].state := SENT;
      queue[send_entry].delay := LATENCY - 1;
    end;
    read_starved := read_stage.valid & need & beat_now;

    -- per-warp state, in the priority order of the RTL
    for v : warp_t do
      if start & r = v then
        warp[v].resident := true;
        warp[v].free := SLOTS;
        warp[v].start_pending := true;
        warp[v].by_redirect := event = 1;
        warp[v].address := l;
        warp[v].in_flight := false;
        warp[v].parked := false;
        warp[v].park_any := false;
        warp[v].replay := false;
        warp[v].resume := false;
        undefine warp[v].park_entry;
        undefine warp[v].park_generation;
        undefine warp[v].park_line;
        warp[v].missed := false;
        warp[v].retries := 0;
      elsif warp[v].resident then
        if completed & write_stage.warp = v then
          assert warp[v].free != 0 "load completed with no free slot";
          warp[v].free := warp[v].free - 1;
        end;
        if event = 3 & r = v then
          warp[v].free := warp[v].free + 1;
        end;
        if select_go & !take_continuation & pick = v then
          warp[v].in_flight := true;
          warp[v].start_pending := false;
          if !warp[v].replay then
            warp[v].missed := false;
            warp[v].retries := 0;
          end;
          warp[v].replay := false;
          warp[v].resume := false;
        end;
        if hit_live & hit_stage.warp = v then
          if save_progress then
            warp[v].resume := true;
          end;
          if hit_replay | hit_park | hit_park_any then
            warp[v].in_flight := false;
            warp[v].replay := hit_replay;
            warp[v].parked := hit_park;
            warp[v].park_any := hit_park_any;
          end;
          if hit_park then
            warp[v].park_entry := park_entry;
            warp[v].park_line := hit_stage.line;
            count_miss(v);
          end;
          if hit_park | hit_park_any then
            warp[v].park_generation := hit_stage.generation;
          end;
        end;
        if to_replay & read_stage.warp = v then
          warp[v].in_flight := false;
          warp[v].replay := true;
        end;
        if completed & write_stage.warp = v then
          warp[v].in_flight := false;
          warp[v].address := next_clause(write_stage.head);
          warp[v].missed := false;
          warp[v].retries := 0;
        end;
        if woken[v] then
          warp[v].parked := false;
          warp[v].park_any := false;
          warp[v].replay := woken_live[v];
          undefine warp[v].park_entry;
          undefine warp[v].park_line;
        end;
        if !warp[v].parked & !warp[v].park_any then
          undefine warp[v].park_generation;
        end;
        if !warp[v].parked then
          undefine warp[v].park_entry;
          undefine warp[v].park_line;
        end;
      end;
    end;
    if select_go & !take_continuation then
      last_pick := pick;
    end;

    -- allocate at the hit stage
    if alloc then
      queue[alloc_entry].state := WAITING;
      queue[alloc_entry].line := hit_stage.line;
      queue[alloc_entry].poisoned := false;
      queue[alloc_entry].old := false;
    end;

    -- fill writes
    if first & capture then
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
      undefine queue[entry].delay;
    end;
    if beat_now then
      fill.beat := beat;
      if beat < PAIRS & buffer.state = CAPTURING then
        buffer.data[beat].line := queue[entry].line;
        buffer.data[beat].old := queue[entry].old;
      end;
      if beat < PAIRS then
        data[way][beat].line := queue[entry].line;
        data[way][beat].old := queue[entry].old;
      end;
    end;
    ended := last;
    undefine ended_entry;
    if last then
      ended_entry := entry;
      tag[way] := queue[entry].line;
      valid[way] := !queue[entry].poisoned;
      if buffer.state = CAPTURING then
        if queue[entry].poisoned then
          undefine buffer;
          buffer.state := EMPTY;
        else
          buffer.state := FULL;
        end;
      end;
      victim := other(way);
      undefine queue[entry];
      queue[entry].state := FREE;
      undefine fill;
      fill.active := false;
    end;

    -- invalidate
    if invalidate & buffer.state != EMPTY then
      if next_read.valid & next_read.buffered then
        buffer.state := HELD;
      else
        undefine buffer;
        buffer.state := EMPTY;
      end;
    end;
    if buffer.state = HELD & !(next_read.valid & next_read.buffered) then
      undefine buffer;
      buffer.state := EMPTY;
    end;
    if invalidate then
      for v : way_t do
        valid[v] := false;
        undefine tag[v];
        for p : pair_t do
          if !isundefined(data[v][p].line) then
            data[v][p].old := true;
          end;
        end;
      end;
      for e : entry_t do
        if queue[e].state != FREE & !(alloc & e = alloc_entry) then
          if was_sent[e] then
            queue[e].old := true;
          end;
          if was_sent[e] | (was_valid[e] & VARIANT != 7) then
            queue[e].poisoned := true;
          end;
        end;
      end;
      for v : warp_t do
        warp[v].missed := false;
        warp[v].retries := 0;
      end;
    end;

    -- start: the warp's loads in every stage are marked dead
    if start then
      warp[r].generation := (warp[r].generation + 1) % GENERATIONS;
      if next_tag.valid & next_tag.warp = r then
        next_tag.overtaken := true;
        if VARIANT = 5 then next_tag.dead := false; end;
      end;
      if next_hit.valid & next_hit.warp = r then
        next_hit.overtaken := true;
        if VARIANT = 5 then next_hit.dead := false; end;
      end;
      if next_read.valid & next_read.warp = r then
        next_read.overtaken := true;
        if VARIANT = 5 then next_read.dead := false; end;
      end;
      if next_write.valid & next_write.warp = r then
        next_write.overtaken := true;
        if VARIANT = 5 then next_write.dead := false; end;
      end;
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

invariant "no line held by two miss queue entries"
  forall e : entry_t do forall g : entry_t do
    e = g | queue[e].state = FREE | queue[g].state = FREE
    | queue[e].line != queue[g].line
  end end;

invariant "every parked load waits on an entry for its line"
  forall w : warp_t do
    !warp[w].parked
    | (queue[warp[w].park_entry].state != FREE
       & queue[warp[w].park_entry].line = warp[w].park_line)
  end;

cover "both warps park on one entry"
  warp[0].parked & warp[1].parked & warp[0].park_entry = warp[1].park_entry;

cover "both warps park on different entries"
  warp[0].parked & warp[1].parked & warp[0].park_entry != warp[1].park_entry;

liveness "every load completes"
  PARK_CHECK = 1
  | (QUIET = 1 & !quiet)
  | forall w : warp_t do
    !busy(w)
  end;
