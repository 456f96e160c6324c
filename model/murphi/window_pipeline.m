-- Host window and bypasses from the read point to window entry, cycle by cycle

const
  KEYS: 3;
  BANKS: 2;
  DEPTH: 2;
  NIBBLES: 2;
  MODULUS: 4;
  BYPASS_DEPTH: 2;
  OTHER_HOLDS: 1;

  -- Skip on a window entry (the throughput attempt): 1 in the design
  WINDOW_SKIP: 1;

  -- Fault variants, all 0 in the design
  SKIP_ANY_OLDER: 0;
  NO_PIN: 0;
  READ_SPARE: 0;
  HOP_SPARE: 0;
  NO_HOLD: 0;

  -- Positions after the read point (C2 is position 0)
  MERGE: 1 + READ_SPARE;
  HOST: MERGE + 1;
  CARDINALITY: HOST + 1 + HOP_SPARE;
  HOLD_LIMIT: CARDINALITY;

  UNKNOWN: MODULUS;

type
  key_t: 0..KEYS - 1;
  bank_t: 0..BANKS - 1;
  value_t: 0..UNKNOWN;
  word_t: array [0..NIBBLES - 1] of value_t;
  position_t: 0..CARDINALITY;

  slot_t: record
    valid: boolean;
    key: key_t;
    word: word_t;
  end;

  entry_t: record
    valid: boolean;
    key: key_t;
    mask: array [0..NIBBLES - 1] of boolean;
    word: word_t;
    -- certain to be in the window in this cycle, as the RTL knows it a cycle ahead: it entered at the end of
    -- the last cycle, or it was not the oldest unpinned entry of its bank at that cycle's start
    standing: boolean;
  end;

  bypass_t: record
    valid: boolean;
    key: key_t;
    value: value_t;
  end;

  last_t: record
    valid: boolean;
    key: key_t;
  end;

var
  pipe: array [position_t] of slot_t;
  window: array [0..DEPTH - 1] of entry_t;
  bank: array [key_t] of word_t;
  bypass_host: array [0..BYPASS_DEPTH - 1] of bypass_t;
  bypass_cardinality: array [0..BYPASS_DEPTH - 1] of bypass_t;
  reference: array [key_t] of word_t;
  last: last_t;
  hold_run: 0..HOLD_LIMIT;

-- Key 0 up to KEYS - 2 share bank 0, the last key has bank 1 alone
function bank_of(k: key_t): bank_t;
begin
  if k = KEYS - 1 then
    return 1;
  endif;
  return 0;
end;

procedure bubble(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.key;
  undefine slot.word;
end;

procedure shift_bypass(var registers: array [0..BYPASS_DEPTH - 1] of bypass_t; valid: boolean; k: key_t; v: value_t);
begin
  for i := BYPASS_DEPTH - 1 to 1 by -1 do
    registers[i] := registers[i - 1];
  end;
  registers[0].valid := valid;
  if valid then
    registers[0].key := k;
    registers[0].value := v;
  else
    undefine registers[0].key;
    undefine registers[0].value;
  endif;
end;

startstate
begin
  for p: position_t do
    bubble(pipe[p]);
  end;
  for i := 0 to DEPTH - 1 do
    window[i].valid := false;
    undefine window[i].key;
    undefine window[i].mask;
    undefine window[i].word;
    undefine window[i].standing;
  end;
  for k: key_t do
    for n := 0 to NIBBLES - 1 do
      bank[k][n] := 0;
      reference[k][n] := 0;
    end;
  end;
  for i := 0 to BYPASS_DEPTH - 1 do
    bypass_host[i].valid := false;
    undefine bypass_host[i].key;
    undefine bypass_host[i].value;
    bypass_cardinality[i].valid := false;
    undefine bypass_cardinality[i].key;
    undefine bypass_cardinality[i].value;
  end;
  last.valid := false;
  undefine last.key;
  hold_run := 0;
end;

-- One clock cycle. The front end offers key "incoming" (KEYS is a bubble)
-- into C2, and "other_hold" stands for the holds this model does not
-- decide (report space, the sketch and beacon windows).
ruleset incoming: 0..KEYS; other_hold: boolean do
rule "cycle"
  !other_hold | (OTHER_HOLDS = 1 & pipe[0].valid)
==>
var
  k: key_t;
  skip: boolean;
  read: boolean;
  full: boolean;
  same_bank: boolean;
  window_hold: boolean;
  hold: boolean;
  read_data: word_t;
  merged: word_t;
  value: value_t;
  host_word: word_t;
  host_key: key_t;
  cardinality_value: value_t;
  write: entry_t;
  drained: array [0..DEPTH - 1] of boolean;
  bank_read: array [bank_t] of boolean;
  found: boolean;
  next_bank: array [key_t] of word_t;
  next_window: array [0..DEPTH - 1] of entry_t;
  count: 0..DEPTH;
  next_pipe: array [position_t] of slot_t;
  pinned: array [0..DEPTH - 1] of boolean;
  may_leave: array [0..DEPTH - 1] of boolean;
  youngest: -1..DEPTH - 1;
begin
  -- Read point and skip rule
  read := false;
  skip := false;
  if pipe[0].valid then
    k := pipe[0].key;
    if SKIP_ANY_OLDER = 1 then
      skip := last.valid & last.key = k;
    else
      for p := 1 to BYPASS_DEPTH do
        if pipe[p].valid & pipe[p].key = k then
          skip := true;
        endif;
      end;
    endif;
    read := !skip;
  endif;

  -- Skip on a window entry: the key's youngest entry is certain to stand, and it is pinned for this cycle, so
  -- that its bank drains another entry and the merge takes the whole word from it
  for i := 0 to DEPTH - 1 do
    pinned[i] := false;
  end;
  if WINDOW_SKIP = 1 & pipe[0].valid & !skip then
    youngest := -1;
    for i := 0 to DEPTH - 1 do
      if window[i].valid & window[i].key = k then
        youngest := i;
      endif;
    end;
    if youngest >= 0 then
      if window[youngest].standing then
        skip := true;
        read := false;
        pinned[youngest] := NO_PIN = 0;
      endif;
    endif;
  endif;

  -- Front-end hold
  full := true;
  for i := 0 to DEPTH - 1 do
    if !window[i].valid then
      full := false;
    endif;
  end;
  window_hold := false;
  if NO_HOLD = 0 & read & full & pipe[CARDINALITY].valid then
    same_bank := true;
    for i := 0 to DEPTH - 1 do
      if bank_of(window[i].key) != bank_of(k) then
        same_bank := false;
      endif;
    end;
    window_hold := same_bank;
  endif;
  hold := window_hold | other_hold;
  if hold then
    read := false;
  endif;

  if window_hold then
    assert hold_run < HOLD_LIMIT "front end held too long";
    hold_run := hold_run + 1;
  else
    hold_run := 0;
  endif;

  -- Macro read, data seen one cycle later
  for n := 0 to NIBBLES - 1 do
    if read then
      read_data[n] := bank[k][n];
    else
      read_data[n] := UNKNOWN;
    endif;
  end;

  -- Merge at C3, youngest covering entry wins
  if pipe[MERGE].valid then
    for n := 0 to NIBBLES - 1 do
      merged[n] := pipe[MERGE].word[n];
      for i := 0 to DEPTH - 1 do
        if window[i].valid & window[i].key = pipe[MERGE].key & window[i].mask[n] then
          merged[n] := window[i].word[n];
        endif;
      end;
    end;
  endif;

  -- Host modify at C4 on nibble 0
  if pipe[HOST].valid then
    host_key := pipe[HOST].key;
    value := pipe[HOST].word[0];
    for i := BYPASS_DEPTH - 1 to 0 by -1 do
      if bypass_host[i].valid & bypass_host[i].key = host_key then
        value := bypass_host[i].value;
      endif;
    end;
    assert value != UNKNOWN "host modify sees unknown data";
    assert value = reference[host_key][0] "host modify sees stale data";
    reference[host_key][0] := (value + 1) % MODULUS;
    host_word := pipe[HOST].word;
    host_word[0] := reference[host_key][0];
  endif;

  -- Cardinality modify at C5 on nibble 1, staging word completed
  if pipe[CARDINALITY].valid then
    value := pipe[CARDINALITY].word[1];
    for i := BYPASS_DEPTH - 1 to 0 by -1 do
      if bypass_cardinality[i].valid & bypass_cardinality[i].key = pipe[CARDINALITY].key then
        value := bypass_cardinality[i].value;
      endif;
    end;
    assert value != UNKNOWN "cardinality modify sees unknown data";
    assert value = reference[pipe[CARDINALITY].key][1] "cardinality modify sees stale data";
    cardinality_value := (value + 1) % MODULUS;
    reference[pipe[CARDINALITY].key][1] := cardinality_value;
    write.valid := true;
    write.key := pipe[CARDINALITY].key;
    write.word[0] := pipe[CARDINALITY].word[0];
    write.word[1] := cardinality_value;
    for n := 0 to NIBBLES - 1 do
      write.mask[n] := true;
    end;
    write.standing := true;
  endif;

  -- Drains, one per bank without a read, a pinned entry left out
  for b: bank_t do
    bank_read[b] := read & bank_of(k) = b;
  end;
  next_bank := bank;
  for i := 0 to DEPTH - 1 do
    drained[i] := false;
    may_leave[i] := false;
  end;
  for b: bank_t do
    found := false;
    for i := 0 to DEPTH - 1 do
      if !found & window[i].valid & !pinned[i] & bank_of(window[i].key) = b then
        found := true;
        may_leave[i] := true;
        if !bank_read[b] then
          drained[i] := true;
          next_bank[window[i].key] := window[i].word;
        endif;
      endif;
    end;
  end;

  -- Window entry after drains
  count := 0;
  for i := 0 to DEPTH - 1 do
    next_window[i].valid := false;
    undefine next_window[i].key;
    undefine next_window[i].mask;
    undefine next_window[i].word;
    undefine next_window[i].standing;
  end;
  for i := 0 to DEPTH - 1 do
    if window[i].valid & !drained[i] then
      next_window[count] := window[i];
      next_window[count].standing := !may_leave[i];
      count := count + 1;
    endif;
  end;
  if pipe[CARDINALITY].valid then
    if count = DEPTH then
      error "window refuses a write";
    endif;
    next_window[count] := write;
  endif;

  -- Bypass registers, a bubble shifts in as invalid
  shift_bypass(bypass_cardinality, pipe[CARDINALITY].valid, pipe[CARDINALITY].key, cardinality_value);
  shift_bypass(bypass_host, pipe[HOST].valid, host_key, host_word[0]);

  -- Pipeline advance, a hold keeps C2 and sends a bubble on
  for p := CARDINALITY to 2 by -1 do
    next_pipe[p] := pipe[p - 1];
    if p - 1 = MERGE & pipe[MERGE].valid then
      next_pipe[p].word := merged;
    endif;
    if p - 1 = HOST & pipe[HOST].valid then
      next_pipe[p].word := host_word;
    endif;
  end;
  if hold then
    bubble(next_pipe[1]);
    next_pipe[0] := pipe[0];
  else
    next_pipe[1] := pipe[0];
    if pipe[0].valid then
      next_pipe[1].word := read_data;
      if SKIP_ANY_OLDER = 1 then
        last.valid := true;
        last.key := k;
      endif;
    endif;
    if incoming = KEYS then
      bubble(next_pipe[0]);
    else
      next_pipe[0].valid := true;
      next_pipe[0].key := incoming;
      undefine next_pipe[0].word;
    endif;
  endif;

  pipe := next_pipe;
  window := next_window;
  bank := next_bank;
end;
end;

invariant "nothing lost"
  (forall p: position_t do !pipe[p].valid endforall
   & forall i: 0..DEPTH - 1 do !window[i].valid endforall)
  -> forall k: key_t do bank[k] = reference[k] endforall;
