-- Update lane, cycle by cycle

-- One rule firing is one clk_core edge. The ordering unit accepts at most one
-- slot per edge, the sweep first, and every accepted slot reads its bank at
-- acceptance + 2 and writes it at + 6. Eligibility for rules (c) and (d) is
-- registered one edge ahead from the acceptance history, with a bypass for
-- the word accepted at the edge in between.

const
  BANKS: 2;
  ADDRS: 2;
  WORDS: 4;         -- word w lies in bank w % BANKS at address w / BANKS
  HISTORY: 4;
  WAIT_LIMIT: 16;

type
  bank_t: 0..BANKS-1;
  addr_t: 0..ADDRS-1;
  word_t: 0..WORDS-1;
  sweep_pos_t: 0..WORDS;
  bit_t: 0..1;
  kind_t: enum { UPDATE, SWEEP };

  slot_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    addr: addr_t;
    data: bit_t;      -- load bit of a sweep slot, then the word as it moves down the lane
    expect: bit_t;    -- checker: latest value of the word when the slot was accepted
  end;

  head_t: record
    valid: boolean;
    word: word_t;
    eligible: boolean;  -- registered part of rules (c) and (d)
    waited: 0..WAIT_LIMIT;
  end;

  history_t: record
    valid: boolean;
    word: word_t;
  end;

var
  -- banks
  mem: array [word_t] of bit_t;

  -- ordering unit
  head: head_t;
  sweep_active: boolean;
  sweep_next: sweep_pos_t;
  sweep_load: bit_t;
  history: array [1..HISTORY] of history_t;  -- history[k]: accepted k edges ago

  -- lane registers: accept, bank address, read data, crossbar 1, crossbar 2, add
  accept: slot_t;
  stage: array [1..5] of slot_t;

  -- checker
  latest: array [word_t] of bit_t;

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function addr_of(w: word_t): addr_t;
begin
  return w / BANKS;
end;

function word_of(s: slot_t): word_t;
begin
  return s.addr * BANKS + s.bank;
end;

-- Rules (c) and (d) for a slot accepted at the edge after next: the words
-- accepted at the coming edge and 1 to 3 edges ago, and the bank accepted 3
-- edges ago. Only the word of the coming edge is still unknown, so it is left
-- to the bypass.
function registered_eligible(w: word_t): boolean;
begin
  for k := 1 to HISTORY - 1 do
    if history[k].valid & history[k].word = w then return false; endif;
  endfor;
  if history[HISTORY - 1].valid & bank_of(history[HISTORY - 1].word) = bank_of(w) then
    return false;
  endif;
  return true;
end;

-- Rules (c) and (d) in full at the coming edge.
function eligible_now(w: word_t): boolean;
begin
  for k := 1 to HISTORY do
    if history[k].valid & history[k].word = w then return false; endif;
  endfor;
  if history[HISTORY].valid & bank_of(history[HISTORY].word) = bank_of(w) then
    return false;
  endif;
  return true;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.bank;
  undefine s.addr;
  undefine s.data;
  undefine s.expect;
end;

startstate
begin
  for w: word_t do
    mem[w] := 0;
    latest[w] := 0;
  endfor;
  head.valid := false;
  undefine head.word;
  undefine head.eligible;
  head.waited := 0;
  sweep_active := false;
  undefine sweep_next;
  undefine sweep_load;
  for k := 1 to HISTORY do
    history[k].valid := false;
    undefine history[k].word;
  endfor;
  clear_slot(accept);
  for k := 1 to 5 do
    clear_slot(stage[k]);
  endfor;
end;

-- Inputs at this edge: the next receive-queue entry, which becomes the head
-- when the head is empty or leaves, and the start of a sweep when none runs.
ruleset next_word: 0..WORDS; start: 0..2 do
  rule "clock edge"
    start = 0 | (!sweep_active & !head.valid)
  ==>
  var
    take_sweep: boolean;
    take_update: boolean;
    taken: slot_t;
    read_data: bit_t;
    next_eligible: boolean;
  begin
    -- acceptance, the sweep first as the oldest entry
    take_sweep := sweep_active;
    if take_sweep then take_sweep := eligible_now(sweep_next); endif;
    take_update := false;
    if !take_sweep & head.valid then
      take_update := head.eligible;
      if history[1].valid & history[1].word = head.word then take_update := false; endif;
      if sweep_active then
        if sweep_next <= head.word then take_update := false; endif;
      endif;
    endif;

    clear_slot(taken);
    if take_sweep then
      taken.valid := true;
      taken.kind := SWEEP;
      taken.bank := bank_of(sweep_next);
      taken.addr := addr_of(sweep_next);
      taken.data := sweep_load;
      taken.expect := latest[sweep_next];
      latest[sweep_next] := sweep_load;
    elsif take_update then
      taken.valid := true;
      taken.kind := UPDATE;
      taken.bank := bank_of(head.word);
      taken.addr := addr_of(head.word);
      taken.data := 0;
      taken.expect := latest[head.word];
      latest[head.word] := 1 - latest[head.word];
    endif;
    if taken.valid then
      if !eligible_now(word_of(taken)) then
        error "slot accepted against rule (c) or (d)";
      endif;
    endif;

    -- registered eligibility of the head at the next edge, from the history before this edge
    if take_update | !head.valid then
      if next_word < WORDS then
        next_eligible := registered_eligible(next_word);
      endif;
    else
      next_eligible := registered_eligible(head.word);
    endif;

    -- banks: read address bus from stage 1, write address bus from stage 5
    if stage[1].valid & stage[5].valid & stage[1].bank = stage[5].bank then
      error "bank read and written at one edge";
    endif;
    if stage[1].valid then
      read_data := mem[word_of(stage[1])];
      if read_data != stage[1].expect then
        error "read misses the latest write of its word";
      endif;
    endif;
    if stage[5].valid then
      mem[word_of(stage[5])] := stage[5].data;
    endif;

    -- lane registers
    stage[5] := stage[4];
    if stage[5].valid & stage[5].kind = UPDATE then
      stage[5].data := 1 - stage[4].data;
    endif;
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    if stage[2].valid & stage[2].kind = UPDATE then
      stage[2].data := read_data;
    endif;
    stage[1] := accept;
    accept := taken;

    -- history
    for k := HISTORY to 2 by -1 do
      history[k] := history[k - 1];
    endfor;
    if taken.valid then
      history[1].valid := true;
      history[1].word := word_of(taken);
    else
      history[1].valid := false;
      undefine history[1].word;
    endif;

    -- sweep pointer
    if take_sweep then
      if sweep_next + 1 = WORDS then
        sweep_active := false;
        undefine sweep_next;
        undefine sweep_load;
      else
        sweep_next := sweep_next + 1;
      endif;
    elsif start > 0 then
      sweep_active := true;
      sweep_next := 0;
      sweep_load := start - 1;
    endif;

    -- receive queue head
    if take_update | !head.valid then
      head.waited := 0;
      if next_word < WORDS then
        head.valid := true;
        head.word := next_word;
        head.eligible := next_eligible;
      else
        head.valid := false;
        undefine head.word;
        undefine head.eligible;
      endif;
    else
      if head.waited = WAIT_LIMIT then
        error "head waits past the bound";
      endif;
      head.waited := head.waited + 1;
      head.eligible := next_eligible;
    endif;
  end;
endruleset;

invariant "banks hold the latest values once the lane drains"
  (!accept.valid & forall k: 1..5 do !stage[k].valid end)
  -> forall w: word_t do mem[w] = latest[w] end;

liveness "the head is accepted"
  !head.valid;
