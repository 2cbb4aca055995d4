-- Ordering unit and tile sequencing, message level

-- Two partitions feed the ordering unit. A descriptor queue slot stands for a
-- descriptor credit, and the head of a receive queue is the partition's next
-- update. An accepted update lands at once here; the six-cycle lane and its
-- spacing rules are checked in lane.m. Table entries are kept per sequence
-- number, which saves the slot permutations of the hardware table.

const
  PARTS: 2;
  CAPTURE: 1;       -- subgrids a partition holds from header to last update
  DESC_DEPTH: 2;
  ENTRIES: 2;       -- window [expected, expected + 2)
  SEQS: 3;          -- sequence numbers 0 .. 2, no wrap
  WORDS: 2;         -- one row of 2 words, one polarization
  SHAPES: 2;        -- both words, word 1 only
  RANGES: 3;        -- ORIGIN ranges [0, 1], [2, 2], [1, 2]
  VMAX: 2;

type
  part_t: scalarset(PARTS);
  range_t: 0..RANGES-1;
  seq_t: 0..SEQS-1;
  seq_ext_t: 0..SEQS;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  shape_t: 0..SHAPES-1;
  value_t: -VMAX..VMAX;
  desc_action_t: enum { D_HOLD, D_DROP, D_ENTER };
  upd_action_t: enum { U_WAIT, U_DISCARD, U_ACCEPT };

  update_t: record
    seq: seq_t;
    word: word_t;
    last: boolean;
  end;

  partition_t: record
    subgrids: 0..CAPTURE;
    sub: array [0..CAPTURE-1] of seq_t;
    sent: 0..WORDS-1;
    descs: 0..DESC_DEPTH;
    desc: array [0..DESC_DEPTH-1] of seq_t;
  end;

  entry_rec_t: record
    valid: boolean;
    part: part_t;
    accepted: count_t;
    finished: boolean;
    cut: boolean;
  end;

var
  part: array [part_t] of partition_t;

  -- ordering unit
  entry: array [seq_t] of entry_rec_t;
  expected: seq_ext_t;
  tile_current: boolean;
  tile_first: seq_t;
  tile_last: seq_t;
  tile_aborted: boolean;
  origin_pending: boolean;
  origin_first: seq_t;
  origin_last: seq_t;
  sweep_active: boolean;
  sweep_next: count_t;

  -- tile contents
  word_value: array [word_t] of value_t;

  -- environment
  next_seq: seq_ext_t;
  repeat_left: boolean;
  core_reset_left: boolean;
  noc_reset_left: boolean;

  -- checker state
  shape: array [seq_t] of shape_t;
  landed: array [word_t] of array [seq_t] of boolean;
  tile_done: array [seq_t] of boolean;

-- Rectangles

function first_word(s: shape_t): word_t;
begin
  return s;
end;

function shape_length(s: shape_t): count_t;
begin
  return WORDS - first_word(s);
end;

function shape_word(s: shape_t; k: count_t): word_t;
begin
  return first_word(s) + k;
end;

function covers(s: shape_t; w: word_t): boolean;
begin
  return w >= first_word(s);
end;

function range_first(r: range_t): seq_t;
begin
  if r = 0 then return 0; elsif r = 1 then return 2; else return 1; endif;
end;

function range_last(r: range_t): seq_t;
begin
  if r = 0 then return 1; else return 2; endif;
end;

-- Word values

function contribution(s: seq_t): value_t;
begin
  if s % 2 = 0 then return 2; else return -1; endif;
end;

function saturate(x: -8..8): value_t;
begin
  if x > VMAX then return VMAX; endif;
  if x < -VMAX then return -VMAX; endif;
  return x;
end;

-- Table

-- True once the entry of s has accepted its update at word w or a later one.
function passed(s: seq_t; w: word_t): boolean;
begin
  if entry[s].finished then return true; endif;
  if entry[s].accepted = 0 then return false; endif;
  return shape_word(shape[s], entry[s].accepted - 1) >= w;
end;

procedure free_entry(s: seq_t);
begin
  entry[s].valid := false;
  undefine entry[s].part;
  undefine entry[s].accepted;
  undefine entry[s].finished;
  undefine entry[s].cut;
end;

procedure advance();
begin
  while expected < SEQS & entry[expected].valid do
    if !entry[expected].finished then return; endif;
    free_entry(expected);
    expected := expected + 1;
  endwhile;
end;

-- Descriptors

function desc_action(p: part_t): desc_action_t;
var s: seq_t;
begin
  if part[p].descs = 0 | !tile_current then return D_HOLD; endif;
  s := part[p].desc[0];
  if s < expected | entry[s].valid then return D_DROP; endif;
  if s < expected + ENTRIES then return D_ENTER; endif;
  return D_HOLD;
end;

procedure pop_desc(p: part_t);
var k: 0..DESC_DEPTH;
begin
  k := 1;
  while k < part[p].descs do
    part[p].desc[k - 1] := part[p].desc[k];
    k := k + 1;
  endwhile;
  part[p].descs := part[p].descs - 1;
  undefine part[p].desc[part[p].descs];
end;

-- Updates

function eligible(s: seq_t; w: word_t): boolean;
begin
  -- (a) no missing sequence before s
  for t: seq_t do
    if expected <= t & t < s & !entry[t].valid then return false; endif;
  endfor;

  -- (b) older entries and the sweep have passed w
  for t: seq_t do
    if t < s & entry[t].valid & covers(shape[t], w) & !passed(t, w) then
      return false;
    endif;
  endfor;
  if sweep_active & sweep_next <= w then return false; endif;

  -- (e) tile range and abort
  return tile_first <= s & s <= tile_last & !tile_aborted;
end;

function head_update(p: part_t): update_t;
var u: update_t;
begin
  u.seq := part[p].sub[0];
  u.word := shape_word(shape[u.seq], part[p].sent);
  u.last := part[p].sent + 1 = shape_length(shape[u.seq]);
  return u;
end;

-- An update is discarded when its sequence is behind expected without an
-- entry, or its entry came from another partition, or that entry has
-- finished or been cut. This is how the unit recognises the updates of a
-- dropped descriptor without keeping a list of dropped sequences.
function upd_action(p: part_t): upd_action_t;
var u: update_t;
begin
  if part[p].subgrids = 0 | !tile_current then return U_WAIT; endif;
  u := head_update(p);

  if !entry[u.seq].valid then
    if u.seq < expected then return U_DISCARD; endif;
    return U_WAIT;
  endif;
  if entry[u.seq].part != p | entry[u.seq].finished then return U_DISCARD; endif;

  if shape_word(shape[u.seq], entry[u.seq].accepted) != u.word then
    error "update out of order for its entry";
  endif;
  if u.last != (entry[u.seq].accepted + 1 = shape_length(shape[u.seq])) then
    error "last flag does not match the rectangle";
  endif;

  if eligible(u.seq, u.word) then return U_ACCEPT; endif;
  return U_WAIT;
end;

procedure pop_update(p: part_t);
var j: 0..CAPTURE;
begin
  if part[p].sent + 1 < shape_length(shape[part[p].sub[0]]) then
    part[p].sent := part[p].sent + 1;
    return;
  endif;
  j := 1;
  while j < part[p].subgrids do
    part[p].sub[j - 1] := part[p].sub[j];
    j := j + 1;
  endwhile;
  part[p].subgrids := part[p].subgrids - 1;
  undefine part[p].sub[part[p].subgrids];
  part[p].sent := 0;
end;

-- Retirement timer

-- The timer restarts on every descriptor taken and every update accepted,
-- so we let it expire only when neither can happen.
function timer_quiet(): boolean;
begin
  for p: part_t do
    if desc_action(p) != D_HOLD | upd_action(p) = U_ACCEPT then return false; endif;
  endfor;
  return true;
end;

-- A later sequence counts as held while it has an entry or waits at the head
-- of a descriptor queue.
function later_held(): boolean;
begin
  for t: seq_t do
    if t > expected & entry[t].valid then return true; endif;
  endfor;
  for p: part_t do
    if part[p].descs > 0 then
      if part[p].desc[0] > expected then return true; endif;
    endif;
  endfor;
  return false;
end;

function retire_ready(): boolean;
begin
  if !tile_current then return false; endif;
  if expected >= SEQS then return false; endif;
  if entry[expected].valid then return false; endif;
  if !(later_held()
       | (origin_pending & tile_first <= expected & expected <= tile_last)) then
    return false;
  endif;
  return timer_quiet();
end;

-- Outgoing tile

function in_order_sum(w: word_t): value_t;
var v: value_t;
begin
  v := 0;
  for s: seq_t do
    if landed[w][s] then v := saturate(v + contribution(s)); endif;
  endfor;
  return v;
end;

procedure check_outgoing();
begin
  for w: word_t do
    for s: seq_t do
      if landed[w][s] != (tile_done[s] & covers(shape[s], w)) then
        error "TILE word misses a finished subgrid or holds an unfinished one";
      endif;
    endfor;
    if word_value[w] != in_order_sum(w) then
      error "TILE word differs from the in-order sum";
    endif;
  endfor;
end;

procedure clear_core();
begin
  for p: part_t do
    part[p].subgrids := 0;
    undefine part[p].sub;
    part[p].sent := 0;
    part[p].descs := 0;
    undefine part[p].desc;
  endfor;
  for s: seq_t do
    free_entry(s);
    tile_done[s] := false;
  endfor;
  undefine expected;
  tile_current := false;
  undefine tile_first;
  undefine tile_last;
  undefine tile_aborted;
  origin_pending := false;
  undefine origin_first;
  undefine origin_last;
  sweep_active := false;
  undefine sweep_next;
end;

startstate
begin
  clear_core();
  undefine shape;
  for w: word_t do
    undefine word_value[w];
    for s: seq_t do
      landed[w][s] := false;
    endfor;
  endfor;
  undefine shape;
  next_seq := 0;
  repeat_left := true;
  core_reset_left := true;
  noc_reset_left := true;
end;

-- Gridders

ruleset p: part_t; sh: shape_t do
  rule "header accepted"
    next_seq < SEQS & part[p].subgrids < CAPTURE & part[p].descs < DESC_DEPTH
  ==>
  begin
    shape[next_seq] := sh;
    part[p].sub[part[p].subgrids] := next_seq;
    part[p].subgrids := part[p].subgrids + 1;
    part[p].desc[part[p].descs] := next_seq;
    part[p].descs := part[p].descs + 1;
    next_seq := next_seq + 1;
  end;
endruleset;

rule "header lost"
  next_seq < SEQS
==>
begin
  next_seq := next_seq + 1;
end;

ruleset p: part_t; s: seq_t do
  rule "header repeated"
    repeat_left & s < next_seq & !isundefined(shape[s])
    & part[p].subgrids < CAPTURE & part[p].descs < DESC_DEPTH
  ==>
  begin
    part[p].sub[part[p].subgrids] := s;
    part[p].subgrids := part[p].subgrids + 1;
    part[p].desc[part[p].descs] := s;
    part[p].descs := part[p].descs + 1;
    repeat_left := false;
  end;
endruleset;

-- Ordering unit

ruleset p: part_t do
  rule "descriptor dropped"
    desc_action(p) = D_DROP
  ==>
  begin
    pop_desc(p);
  end;

  rule "descriptor entered"
    desc_action(p) = D_ENTER
  ==>
  var s: seq_t; held: 0..SEQS;
  begin
    s := part[p].desc[0];
    held := 0;
    for t: seq_t do
      if entry[t].valid then held := held + 1; endif;
    endfor;
    if held >= ENTRIES then error "descriptor in the window finds the table full"; endif;
    entry[s].valid := true;
    entry[s].part := p;
    entry[s].accepted := 0;
    entry[s].finished := false;
    entry[s].cut := false;
    pop_desc(p);
  end;

  rule "update discarded"
    upd_action(p) = U_DISCARD
  ==>
  begin
    pop_update(p);
  end;

  rule "update accepted"
    upd_action(p) = U_ACCEPT
  ==>
  var u: update_t;
  begin
    u := head_update(p);

    for s: seq_t do
      if s >= u.seq & landed[u.word][s] then
        error "update lands out of sequence order";
      endif;
    endfor;
    if sweep_active & sweep_next <= u.word then
      error "update lands ahead of the sweep";
    endif;
    landed[u.word][u.seq] := true;
    word_value[u.word] := saturate(word_value[u.word] + contribution(u.seq));

    entry[u.seq].accepted := entry[u.seq].accepted + 1;
    pop_update(p);
    if u.last then
      entry[u.seq].finished := true;
      tile_done[u.seq] := true;
      advance();
    endif;
  end;
endruleset;

rule "expected retired"
  retire_ready()
==>
begin
  expected := expected + 1;
  advance();
end;

-- Tile port and sweep

ruleset r: range_t do
  rule "ORIGIN arrives"
    true
  ==>
  begin
    origin_pending := true;
    origin_first := range_first(r);
    origin_last := range_last(r);
  end;
endruleset;

-- A new ORIGIN waits for a running sweep to end, so the sweep entry is never
-- needed twice.
rule "sweep starts"
  origin_pending & !sweep_active
  & (!tile_current | tile_aborted | expected > tile_last)
==>
begin
  if tile_current & !tile_aborted then check_outgoing(); endif;
  for s: seq_t do
    tile_done[s] := false;
    for w: word_t do
      landed[w][s] := false;
    endfor;
  endfor;

  if !tile_current then
    expected := origin_first;
  elsif expected < origin_first then
    expected := origin_first;
  endif;
  for s: seq_t do
    if entry[s].valid & s < expected then
      if entry[s].accepted > 0 & !entry[s].cut then
        error "skipped sequence had landed updates";
      endif;
      free_entry(s);
    endif;
  endfor;
  advance();

  tile_current := true;
  tile_first := origin_first;
  tile_last := origin_last;
  tile_aborted := false;
  sweep_active := true;
  sweep_next := 0;
  origin_pending := false;
  undefine origin_first;
  undefine origin_last;
end;

rule "sweep slot"
  sweep_active
==>
begin
  word_value[sweep_next] := 0;
  if sweep_next + 1 = WORDS then
    sweep_active := false;
    undefine sweep_next;
    else
    sweep_next := sweep_next + 1;
  endif;
end;

-- Resets

-- The banks keep stale data, which the next sweep overwrites.
rule "core reset"
  core_reset_left
==>
begin
  clear_core();
  undefine shape;
  for w: word_t do
    undefine word_value[w];
    for s: seq_t do
      landed[w][s] := false;
    endfor;
  endfor;
  core_reset_left := false;
end;

rule "NoC reset"
  noc_reset_left
==>
begin
  origin_pending := false;
  undefine origin_first;
  undefine origin_last;

  if tile_current then
    for s: seq_t do
      if entry[s].valid & !entry[s].finished & entry[s].accepted > 0 then
        entry[s].finished := true;
        entry[s].cut := true;
      endif;
    endfor;
    tile_aborted := true;
    advance();
  endif;
  noc_reset_left := false;
end;

-- From here on the gridders send nothing and neither reset is asserted.
rule "gridders stop"
  next_seq < SEQS | repeat_left | core_reset_left | noc_reset_left
==>
begin
  next_seq := SEQS;
  repeat_left := false;
  core_reset_left := false;
  noc_reset_left := false;
end;

-- Properties

invariant "entries lie in the window"
  forall s: seq_t do
    entry[s].valid -> (tile_current & expected <= s & s < expected + ENTRIES)
  end;

-- A younger entry enters a word only after every older one has left it.
invariant "one owner per word"
  forall w: word_t do forall s: seq_t do forall t: seq_t do
    (s < t & entry[s].valid & entry[t].valid
     & covers(shape[s], w) & covers(shape[t], w)
     & !entry[t].cut & entry[t].accepted > 0 & passed(t, w))
    -> passed(s, w)
  end end end;

liveness "everything lands, is dropped or is retired"
  next_seq = SEQS & !repeat_left & !core_reset_left & !noc_reset_left
  & !origin_pending & !sweep_active
  & (forall p: part_t do part[p].subgrids = 0 & part[p].descs = 0 end)
  & (forall s: seq_t do !entry[s].valid end);
