-- Write, read and drain messages of one stage's window and banks

const
  KEYS: 2;
  BANKS: 2;
  SHARED_BANK: 0;
  DEPTH: 2;
  NIBBLES: 2;
  VALUES: 2;
  IN_FLIGHT: 3;

  -- Fault variants, all 0 in the design
  PARTIAL_ENTRY: 0;
  READ_IN_HOLD: 0;

  NO_WRITE: KEYS;
  PASS: KEYS;
  IDLE: KEYS + 1;
  MASKS: 4;
  WORDS: VALUES * VALUES;

type
  key_t: 0..KEYS - 1;
  bank_t: 0..BANKS - 1;
  value_t: 0..VALUES - 1;
  word_t: array [0..NIBBLES - 1] of value_t;
  mask_t: array [0..NIBBLES - 1] of boolean;
  rank_t: 0..DEPTH - 1;
  port_t: enum { FREE, READING, WRITING };

  entry_t: record
    valid: boolean;
    key: key_t;
    mask: mask_t;
    word: word_t;
    rank: rank_t;
  end;

  data_t: record
    valid: boolean;
    key: key_t;
    word: word_t;
  end;

var
  window: array [0..DEPTH - 1] of entry_t;
  bank: array [key_t] of word_t;
  latest: array [key_t] of word_t;
  data: data_t;
  merge_waiting: boolean;
  in_flight: 0..IN_FLIGHT;
  hold_run: 0..IN_FLIGHT;

-- One key per bank, or both keys in bank 0
function bank_of(k: key_t): bank_t;
begin
  if SHARED_BANK = 1 then
    return 0;
  endif;
  return k;
end;

procedure free_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.mask;
  undefine entry.word;
  undefine entry.rank;
end;

-- Macro data under the youngest covering window entry equals the last
-- write of every nibble. This returns a boolean, not the merged word,
-- because rumur emits C that does not compile for a word-valued function
-- called inside a quantifier.
function sees_latest(k: key_t; base: word_t): boolean;
var
  merged: value_t;
begin
  for n := 0 to NIBBLES - 1 do
    merged := base[n];
    for i := 0 to DEPTH - 1 do
      if window[i].valid & window[i].key = k & window[i].mask[n] then
        merged := window[i].word[n];
      endif;
    end;
    if merged != latest[k][n] then
      return false;
    endif;
  end;
  return true;
end;

-- Nibble n of a choice. These use while loops, because rumur runs the
-- body of a for loop whose range is empty at run time.
function digit(value: 0..WORDS - 1; n: 0..NIBBLES - 1): value_t;
var
  rest: 0..WORDS - 1;
  i: 0..NIBBLES;
begin
  rest := value;
  i := 0;
  while i < n do
    rest := rest / VALUES;
    i := i + 1;
  end;
  return rest % VALUES;
end;

function covers(code: 1..MASKS - 1; n: 0..NIBBLES - 1): boolean;
var
  rest: 0..MASKS - 1;
  i: 0..NIBBLES;
begin
  rest := code;
  i := 0;
  while i < n do
    rest := rest / 2;
    i := i + 1;
  end;
  return rest % 2 = 1;
end;

-- Window full, a write entering and every entry on the bank to be read
function hold_needed(point: 0..IDLE; write: 0..NO_WRITE): boolean;
begin
  if point >= KEYS | write = NO_WRITE then
    return false;
  endif;
  for i := 0 to DEPTH - 1 do
    if !window[i].valid then
      return false;
    endif;
    if bank_of(window[i].key) != bank_of(point) then
      return false;
    endif;
  end;
  return true;
end;

-- The modify stage sends a complete word, so only masked nibbles are chosen
function canonical(write: 0..NO_WRITE; code: 1..MASKS - 1; value: 0..WORDS - 1): boolean;
begin
  if write = NO_WRITE then
    return code = 1 & value = 0;
  endif;
  if PARTIAL_ENTRY = 1 then
    return true;
  endif;
  for n := 0 to NIBBLES - 1 do
    if !covers(code, n) & digit(value, n) != 0 then
      return false;
    endif;
  end;
  return true;
end;

-- At most IN_FLIGHT operations between the read point and window entry
function room(point: 0..IDLE; write: 0..NO_WRITE): boolean;
var
  after: 0..IN_FLIGHT + 1;
begin
  if write != NO_WRITE & in_flight = 0 then
    return false;
  endif;
  after := in_flight;
  if write != NO_WRITE then
    after := after - 1;
  endif;
  if point != IDLE & !hold_needed(point, write) then
    after := after + 1;
  endif;
  return after <= IN_FLIGHT;
end;

startstate
begin
  for i := 0 to DEPTH - 1 do
    free_entry(window[i]);
  end;
  for k: key_t do
    for n := 0 to NIBBLES - 1 do
      bank[k][n] := 0;
      latest[k][n] := 0;
    end;
  end;
  data.valid := false;
  undefine data.key;
  undefine data.word;
  merge_waiting := false;
  in_flight := 0;
  hold_run := 0;
end;

-- One clock cycle. "point" is the operation at the read point (a key, PASS
-- for one whose read is skipped, IDLE for none), and "write" the key that
-- the modify stage sends with "code" selecting the mask and "value" its data.
ruleset point: 0..IDLE; write: 0..NO_WRITE; code: 1..MASKS - 1; value: 0..WORDS - 1 do
rule "cycle"
  canonical(write, code, value) & room(point, write)
==>
var
  port: array [bank_t] of port_t;
  mask: mask_t;
  word: word_t;
  hold: boolean;
  passes: boolean;
  issue: boolean;
  drained: array [0..DEPTH - 1] of boolean;
  found: boolean;
  next_window: array [0..DEPTH - 1] of entry_t;
  count: 0..DEPTH;
  same_key: 0..DEPTH;
  next_data: data_t;
  next_merge_waiting: boolean;
  next_in_flight: 0..IN_FLIGHT + 1;
begin
  for b: bank_t do
    port[b] := FREE;
  end;

  -- Write message contents
  if write != NO_WRITE then
    for n := 0 to NIBBLES - 1 do
      mask[n] := covers(code, n);
      if mask[n] | PARTIAL_ENTRY = 1 then
        word[n] := digit(value, n);
      else
        word[n] := latest[write][n];
      endif;
    end;
  endif;

  -- Read data message, one cycle after the read
  if data.valid then
    if !merge_waiting then
      error "read data without a read";
    endif;
    assert sees_latest(data.key, data.word) "read misses the youngest write";
  elsif merge_waiting then
    error "read without data";
  endif;

  -- Read point and front-end hold
  hold := hold_needed(point, write);
  passes := point != IDLE & !hold;

  if hold then
    if hold_run = IN_FLIGHT then
      error "front end held too long";
    endif;
    hold_run := hold_run + 1;
  else
    hold_run := 0;
  endif;

  -- The merge expects data for an operation that passes with a read
  next_merge_waiting := passes & point < KEYS;

  -- Read message to the bank
  issue := point < KEYS & (!hold | READ_IN_HOLD = 1);
  next_data.valid := false;
  undefine next_data.key;
  undefine next_data.word;
  if issue then
    port[bank_of(point)] := READING;
    next_data.valid := true;
    next_data.key := point;
    next_data.word := bank[point];
  endif;

  -- Drain messages, oldest entry of every bank that the front end does not read
  for i := 0 to DEPTH - 1 do
    drained[i] := false;
  end;
  for b: bank_t do
    if !(passes & point < KEYS & bank_of(point) = b) then
      found := false;
      for i := 0 to DEPTH - 1 do
        if !found & window[i].valid & bank_of(window[i].key) = b then
          found := true;
          drained[i] := true;
        endif;
      end;
    endif;
  end;
  for i := 0 to DEPTH - 1 do
    if drained[i] then
      if port[bank_of(window[i].key)] != FREE then
        error "drain meets a read";
      endif;
      if window[i].rank != 0 then
        error "drain out of order for its key";
      endif;
      port[bank_of(window[i].key)] := WRITING;
      bank[window[i].key] := window[i].word;
    endif;
  end;

  -- Window after drains, younger entries of a drained key move up in rank
  count := 0;
  for i := 0 to DEPTH - 1 do
    free_entry(next_window[i]);
  end;
  for i := 0 to DEPTH - 1 do
    if window[i].valid & !drained[i] then
      next_window[count] := window[i];
      for j := 0 to DEPTH - 1 do
        if drained[j] & window[j].key = window[i].key then
          next_window[count].rank := next_window[count].rank - 1;
        endif;
      end;
      count := count + 1;
    endif;
  end;

  -- Write message into the window
  if write != NO_WRITE then
    if count = DEPTH then
      error "window refuses a write";
    endif;
    same_key := 0;
    for i := 0 to DEPTH - 1 do
      if next_window[i].valid & next_window[i].key = write then
        same_key := same_key + 1;
      endif;
    end;
    next_window[count].valid := true;
    next_window[count].key := write;
    next_window[count].mask := mask;
    next_window[count].word := word;
    next_window[count].rank := same_key;
    for n := 0 to NIBBLES - 1 do
      if mask[n] then
        latest[write][n] := word[n];
      endif;
    end;
  endif;

  -- Operations between the read point and window entry
  next_in_flight := in_flight;
  if write != NO_WRITE then
    next_in_flight := next_in_flight - 1;
  endif;
  if passes then
    next_in_flight := next_in_flight + 1;
  endif;

  window := next_window;
  data := next_data;
  merge_waiting := next_merge_waiting;
  in_flight := next_in_flight;
end;
end;

invariant "window and bank hold every write"
  forall k: key_t do sees_latest(k, bank[k]) endforall;
