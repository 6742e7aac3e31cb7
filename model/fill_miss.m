-- Fill and miss messages

const
  SLICES : 2;
  ENTRIES : 2;
  WARPS : 2;
  LINES : 2;
  TREE_DEPTH : 2;
  CREDITS : 4;
  BEATS : 4;

  -- The second slice only adds requests and tags to the tree, so one of its
  -- warps and one of its entries are enough, and it is never invalidated.
  SECOND_SLICE_WARPS : 1;
  SECOND_SLICE_ENTRIES : 1;

  -- Reset timing in clk_core cycles after rst_core_n rises at the pin
  INTERNAL_END : 3;
  GRANT_DELAY : 16;
  MEMORY_LATEST : 12;

  -- One core reset in mid-traffic after power-up, so that liveness is
  -- judged from states where a reset can no longer clear the waiters.
  MID_RESETS : 1;

  -- 0 is the design. A nonzero value breaks one rule on purpose:
  -- 1 no merge, 2 entry freed when its last waiter is redirected, 3 credits granted
  -- before the memory side can leave reset, 4 invalidated fill wakes nobody.
  VARIANT : 0;

type
  slice_t : 0..SLICES-1;
  entry_t : 0..ENTRIES-1;
  warp_t : 0..WARPS-1;
  line_t : 0..LINES-1;
  beat_t : 0..BEATS-1;
  credit_t : 0..CREDITS;
  tree_index_t : 0..TREE_DEPTH-1;
  tree_count_t : 0..TREE_DEPTH;
  cycle_t : 0..INTERNAL_END+GRANT_DELAY;
  reset_count_t : 0..MID_RESETS;

  entry_state_t : enum { FREE, READY, SENT, FILLING };
  warp_state_t : enum { IDLE, PARKED, WOKEN };

  entry_r : record
    state : entry_state_t;
    line : line_t;
    stale : boolean;
  end;

  warp_r : record
    state : warp_state_t;
    line : line_t;
    entry : entry_t;
  end;

  request_r : record
    slice : slice_t;
    entry : entry_t;
    line : line_t;
  end;

  pending_r : record
    valid : boolean;
    line : line_t;
  end;

  return_r : record
    active : boolean;
    slice : slice_t;
    entry : entry_t;
    line : line_t;
    beat : beat_t;
  end;

var
  -- reset
  pin_low : boolean;
  ifu_reset : boolean;
  memory_reset : boolean;
  resets_left : reset_count_t;

  -- slices
  line_valid : array [slice_t] of array [line_t] of boolean;
  entries : array [slice_t] of array [entry_t] of entry_r;
  warps : array [slice_t] of array [warp_t] of warp_r;

  -- request tree and fill hub
  tree : array [tree_index_t] of request_r;
  tree_count : tree_count_t;
  ungranted : credit_t;
  pulses : credit_t;

  -- memory side
  pending : array [slice_t] of array [entry_t] of pending_r;
  credits : credit_t;
  returning : return_r;

-- functions

procedure clear_entry(var entry : entry_r);
begin
  entry.state := FREE;
  undefine entry.line;
  undefine entry.stale;
end;

procedure clear_warp(var warp : warp_r);
begin
  warp.state := IDLE;
  undefine warp.line;
  undefine warp.entry;
end;

procedure clear_return();
begin
  returning.active := false;
  undefine returning.slice;
  undefine returning.entry;
  undefine returning.line;
  undefine returning.beat;
end;

procedure clear_ifu();
begin
  for s : slice_t do
    for l : line_t do
      line_valid[s][l] := false;
    end;
    for e : entry_t do
      clear_entry(entries[s][e]);
    end;
    for w : warp_t do
      clear_warp(warps[s][w]);
    end;
  end;
  undefine tree;
  tree_count := 0;
  ungranted := CREDITS;
  pulses := 0;
end;

procedure clear_memory();
begin
  for s : slice_t do
    for e : entry_t do
      pending[s][e].valid := false;
      undefine pending[s][e].line;
    end;
  end;
  credits := 0;
  clear_return();
end;

function grant_start() : cycle_t;
begin
  if VARIANT = 3 then
    return INTERNAL_END;
  end;
  return INTERNAL_END + GRANT_DELAY;
end;

function outstanding(state : entry_state_t) : boolean;
begin
  return state != FREE;
end;

function match_entry(s : slice_t; l : line_t) : boolean;
begin
  return exists e : entry_t do
    outstanding(entries[s][e].state) & entries[s][e].line = l
  end;
end;

function free_entry(s : slice_t) : boolean;
begin
  return exists e : entry_t do
    entries[s][e].state = FREE & (s = 0 | e < SECOND_SLICE_ENTRIES)
  end;
end;

-- Look up a line that missed in the L0. The caller has checked that a match
-- or a free entry exists.
procedure miss(s : slice_t; l : line_t; park : boolean; w : warp_t);
var
  found : boolean;
begin
  found := false;
  if VARIANT != 1 then
    for e : entry_t do
      if !found & outstanding(entries[s][e].state) & entries[s][e].line = l then
        found := true;
        if park then
          warps[s][w].state := PARKED;
          warps[s][w].line := l;
          warps[s][w].entry := e;
        end;
      end;
    end;
  end;
  for e : entry_t do
    if !found & entries[s][e].state = FREE & (s = 0 | e < SECOND_SLICE_ENTRIES) then
      found := true;
      entries[s][e].state := READY;
      entries[s][e].line := l;
      entries[s][e].stale := false;
      if park then
        warps[s][w].state := PARKED;
        warps[s][w].line := l;
        warps[s][w].entry := e;
      end;
    end;
  end;
  assert found "miss without an entry";
end;

function can_miss(s : slice_t; l : line_t) : boolean;
begin
  if VARIANT = 1 then
    return free_entry(s);
  end;
  return match_entry(s, l) | free_entry(s);
end;

-- Hand the last beat of a line to its slice.
procedure finish_line(s : slice_t; e : entry_t);
var
  l : line_t;
  stale : boolean;
begin
  l := entries[s][e].line;
  stale := entries[s][e].stale;
  if !stale then
    line_valid[s][l] := true;
  end;
  if !(stale & VARIANT = 4) then
    for w : warp_t do
      if warps[s][w].state = PARKED & warps[s][w].entry = e then
        warps[s][w].state := WOKEN;
        undefine warps[s][w].entry;
      end;
    end;
  end;
  clear_entry(entries[s][e]);
  pulses := pulses + 1;
end;

startstate "power up in reset"
begin
  pin_low := true;
  ifu_reset := true;
  memory_reset := true;
  resets_left := MID_RESETS;
  clear_ifu();
  clear_memory();
end;

-- slice side

ruleset s : slice_t; w : warp_t; l : line_t do
  rule "lookup misses"
    !ifu_reset & (s = 0 | w < SECOND_SLICE_WARPS) & warps[s][w].state = IDLE & !line_valid[s][l] & can_miss(s, l)
  ==>
  begin
    miss(s, l, true, w);
  end;
end;

ruleset s : slice_t; w : warp_t do
  rule "woken load replays"
    !ifu_reset & warps[s][w].state = WOKEN
    & (line_valid[s][warps[s][w].line] | can_miss(s, warps[s][w].line))
  ==>
  begin
    if line_valid[s][warps[s][w].line] then
      clear_warp(warps[s][w]);
    else
      miss(s, warps[s][w].line, true, w);
    end;
  end;

  rule "redirect clears the parked load"
    !ifu_reset & warps[s][w].state != IDLE
  ==>
  var
    e : entry_t;
  begin
    if VARIANT = 2 & warps[s][w].state = PARKED then
      e := warps[s][w].entry;
      clear_warp(warps[s][w]);
      if !exists v : warp_t do
           warps[s][v].state = PARKED & warps[s][v].entry = e
         end then
        clear_entry(entries[s][e]);
      end;
    else
      clear_warp(warps[s][w]);
    end;
  end;
end;

ruleset s : slice_t do
  rule "invalidate"
    !ifu_reset & s = 0
  ==>
  begin
    for l : line_t do
      line_valid[s][l] := false;
    end;
    for e : entry_t do
      if outstanding(entries[s][e].state) then
        entries[s][e].stale := true;
      end;
    end;
  end;
end;

ruleset s : slice_t; e : entry_t do
  rule "miss port to the request tree"
    !ifu_reset & entries[s][e].state = READY & tree_count < TREE_DEPTH
  ==>
  begin
    tree[tree_count].slice := s;
    tree[tree_count].entry := e;
    tree[tree_count].line := entries[s][e].line;
    tree_count := tree_count + 1;
    entries[s][e].state := SENT;
  end;
end;

-- fill port

rule "memory side takes a request"
  !ifu_reset & !memory_reset & tree_count > 0
==>
var
  head : request_r;
begin
  head := tree[0];
  for i : tree_index_t do
    if i < TREE_DEPTH - 1 then
      tree[i] := tree[i + 1];
    end;
  end;
  undefine tree[TREE_DEPTH - 1];
  tree_count := tree_count - 1;

  if pending[head.slice][head.entry].valid
     | (returning.active & returning.slice = head.slice & returning.entry = head.entry) then
    error "tag reused while outstanding";
  end;
  for e : entry_t do
    if pending[head.slice][e].valid & pending[head.slice][e].line = head.line then
      error "line requested twice by one slice";
    end;
  end;
  if returning.active & returning.slice = head.slice & returning.line = head.line then
    error "line requested twice by one slice";
  end;
  pending[head.slice][head.entry].valid := true;
  pending[head.slice][head.entry].line := head.line;
end;

ruleset s : slice_t; e : entry_t do
  rule "memory side starts a line"
    !memory_reset & !returning.active & credits > 0 & pending[s][e].valid
  ==>
  begin
    credits := credits - 1;
    returning.active := true;
    returning.slice := s;
    returning.entry := e;
    returning.line := pending[s][e].line;
    returning.beat := 0;
    pending[s][e].valid := false;
    undefine pending[s][e].line;
  end;
end;

-- Beats still reach the fill hub while the IFU is in reset and the memory
-- side is not, and are dropped there.
-- A credit pulse lands in fewer cycles than a line takes, so the last beat
-- of a line waits for the pulse of the line before it.
rule "return beat"
  !memory_reset & returning.active
  & (returning.beat != BEATS - 1 | pulses = 0)
==>
var
  s : slice_t;
  e : entry_t;
  b : beat_t;
begin
  s := returning.slice;
  e := returning.entry;
  b := returning.beat;

  if !ifu_reset then
    if b = 0 then
      if entries[s][e].state != SENT then
        error "beat for an entry that is not waiting";
      end;
      entries[s][e].state := FILLING;
    elsif entries[s][e].state != FILLING then
      error "beat for an entry that is not filling";
    end;
    if entries[s][e].line != returning.line then
      error "beat carries another line";
    end;
    if b = BEATS - 1 then
      finish_line(s, e);
    end;
  end;

  if b = BEATS - 1 then
    clear_return();
  else
    returning.beat := b + 1;
  end;
end;

rule "credit pulse reaches the memory side"
  pulses > 0
==>
begin
  pulses := pulses - 1;
  if !memory_reset then
    if credits = CREDITS then
      error "credit beyond the four";
    end;
    credits := credits + 1;
  end;
end;

-- core reset

rule "rst_core_n falls"
  !pin_low & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  pin_low := true;
  ifu_reset := true;
  clear_ifu();
end;

rule "memory side enters reset"
  pin_low & !memory_reset
==>
begin
  memory_reset := true;
  clear_memory();
end;

rule "rst_core_n rises"
  pin_low & memory_reset
==>
begin
  pin_low := false;
end;

rule "internal reset ends"
  !pin_low & ifu_reset
==>
begin
  ifu_reset := false;
end;

-- The memory side leaves reset at any time up to its latest cycle, before or
-- after the IFU.
rule "memory side leaves reset"
  !pin_low & memory_reset
==>
begin
  memory_reset := false;
end;

-- The four pulses go out on consecutive cycles and are taken as one step.
-- Grants start at a fixed cycle, so they can reach a memory side still in
-- reset only if that cycle is not later than the memory side's latest exit.
-- Such a credit is lost.
rule "fill hub grants its credits"
  !ifu_reset & ungranted > 0
  & (!memory_reset | grant_start() <= MEMORY_LATEST)
==>
begin
  if !memory_reset then
    credits := credits + ungranted;
  end;
  ungranted := 0;
end;

-- properties

invariant "no line requested twice while outstanding"
  forall s : slice_t do
    forall e : entry_t do
      forall f : entry_t do
        e = f | !outstanding(entries[s][e].state) | !outstanding(entries[s][f].state)
        | entries[s][e].line != entries[s][f].line
      end
    end
  end;

invariant "no tag reused while outstanding"
  forall i : tree_index_t do
    i >= tree_count
    | (!pending[tree[i].slice][tree[i].entry].valid
       & !(returning.active & returning.slice = tree[i].slice
           & returning.entry = tree[i].entry))
  end
  & forall s : slice_t do
      forall e : entry_t do
        !(pending[s][e].valid & returning.active
          & returning.slice = s & returning.entry = e)
      end
    end;

invariant "credits conserved"
  (pin_low & !memory_reset)
  | ungranted + pulses + credits + (returning.active ? 1 : 0) = CREDITS;

invariant "every parked load waits on a live entry"
  forall s : slice_t do
    forall w : warp_t do
      warps[s][w].state != PARKED
      | (outstanding(entries[s][warps[s][w].entry].state)
         & entries[s][warps[s][w].entry].line = warps[s][w].line)
    end
  end;

invariant "every sent request is in the tree, at the memory side or returning"
  ifu_reset
  | forall s : slice_t do
      forall e : entry_t do
        entries[s][e].state != SENT
        | (exists i : tree_index_t do
             i < tree_count & tree[i].slice = s & tree[i].entry = e
           end)
        | (pending[s][e].valid & pending[s][e].line = entries[s][e].line)
        | (returning.active & returning.slice = s & returning.entry = e
           & returning.beat = 0)
      end
    end;

-- Every waiter sits on an outstanding entry, so it is enough that every
-- entry can still complete. Redirects do not free entries.
liveness "every outstanding miss completes"
  forall s : slice_t do
    forall e : entry_t do
      entries[s][e].state = FREE
    end
  end;
