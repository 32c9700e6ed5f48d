-- ============================================================================
-- hfe_rmw.m : bank read-modify-write pipeline against the sketch rule
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- An epoch is one cycle and both windows are two cycles. The stored epoch and
-- the stored stamp are 2 bits, so each spans exactly two windows, and a count
-- saturates at 3.
const
  EPOCH_CYCLES: 1;
  EPOCH_MOD:    4;
  TIME_MOD:     4;
  STAMP_MOD:    4;
  EPOCH_WINDOW: 2;
  STAMP_WINDOW: 2;
  COUNT_MAX:    3;
  DECAY_CLEAR:  2;
  AGE_NEVER:    2;
  GAP_MAX:      2;

type
  Time:   0..TIME_MOD-1;
  Step:   0..2*TIME_MOD-1;
  Gap:    0..GAP_MAX;
  KeyId:  0..2;
  Word:   0..1;
  Index:  0..1;
  Ticks:  0..2;
  Count:  0..COUNT_MAX;
  Epoch:  0..EPOCH_MOD-1;
  Stamp:  0..STAMP_MOD-1;
  Age:    0..AGE_NEVER;

  Request: record
    valid: boolean;
    key:   KeyId;
    time:  Time;
    far:   boolean;
  end;

  SketchWord: record
    counter: array[Index] of Count;
    epoch:   Epoch;
  end;

  StampWord: array[Index] of Stamp;

  Flags: record
    cur:  boolean;
    prev: boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- time of the last key that reached the read-modify-write stage
  last_time: Time;

  -- read-modify-write stage and its macro read data
  modify:      Request;
  sketch_read: SketchWord;
  stamp_read:  Stamp;

  -- one-cycle forward
  sketch_forward_valid: boolean;
  sketch_forward_word:  Word;
  sketch_forward_data:  SketchWord;
  stamp_forward_valid:  boolean;
  stamp_forward_word:   Word;
  stamp_forward_slot:   Index;
  stamp_forward_value:  Stamp;

  -- tables
  sketch_mem:   array[Word] of SketchWord;
  stamp_mem:    array[Word] of StampWord;
  sketch_flags: array[Word] of Flags;
  stamp_flags:  array[Word] of array[Index] of Flags;

  -- sketch rule on unwrapped time
  spec_counter:  array[Word] of array[Index] of Count;
  spec_distance: array[Word] of Gap;
  spec_stamp:    array[Word] of array[Index] of Gap;

-- ----------------------------------------------------------------------------
-- Key placement
-- ----------------------------------------------------------------------------

-- Keys 0 and 1 share a sketch word and a stamp word with other counters and
-- slots. Key 2 has its own words but the counter and slot index of key 1.
function WordOf(key: KeyId): Word;
begin
  if key = 2 then
    return 1;
  end;
  return 0;
end;

function IndexOf(key: KeyId): Index;
begin
  if key = 0 then
    return 0;
  end;
  return 1;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Smaller(a: 0..2*TIME_MOD; b: 0..2*TIME_MOD): 0..2*TIME_MOD;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function Decay(value: Count; epochs: 0..EPOCH_MOD): Count;
begin
  if epochs >= DECAY_CLEAR then
    return 0;
  end;
  if epochs = 1 then
    return value / 2;
  end;
  return value;
end;

-- window boundaries in (previous, previous + delta], counted up to two
function TicksIn(previous: Time; delta: Time; window: 1..TIME_MOD): Ticks;
begin
  return Smaller((previous % window + delta) / window, 2);
end;

-- epochs between a key at time and one distance cycles earlier
function EpochsBack(time: Time; distance: Gap): 0..EPOCH_MOD;
begin
  return (time + TIME_MOD) / EPOCH_CYCLES - (time + TIME_MOD - distance) / EPOCH_CYCLES;
end;

procedure Tick(var flags: Flags; ticks: Ticks);
begin
  if ticks = 2 then
    flags.cur := false;
    flags.prev := false;
  elsif ticks = 1 then
    flags.prev := flags.cur;
    flags.cur := false;
  end;
end;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- Macro contents are made undefined, so any use of a word that the flags call
-- expired is an error.
procedure CoreReset();
begin
  last_time := 0;
  ClearRequest(modify);
  undefine sketch_read;
  undefine stamp_read;
  sketch_forward_valid := false;
  undefine sketch_forward_word;
  undefine sketch_forward_data;
  stamp_forward_valid := false;
  undefine stamp_forward_word;
  undefine stamp_forward_slot;
  undefine stamp_forward_value;
  undefine sketch_mem;
  undefine stamp_mem;
  for word: Word do
    sketch_flags[word].cur := false;
    sketch_flags[word].prev := false;
    spec_distance[word] := GAP_MAX;
    for index: Index do
      stamp_flags[word][index].cur := false;
      stamp_flags[word][index].prev := false;
      spec_counter[word][index] := 0;
      spec_stamp[word][index] := GAP_MAX;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Clock(next: Request);
var
  word:        Word;
  index:       Index;
  live:        boolean;
  data:        SketchWord;
  new_word:    SketchWord;
  epoch:       Epoch;
  difference:  0..EPOCH_MOD;
  count:       Count;
  stamp:       Stamp;
  age:         Age;
  delta:       Time;
  epoch_ticks: Ticks;
  stamp_ticks: Ticks;
  gap:         Gap;
  spec_count:  Count;
  spec_age:    Age;
  read_word:   SketchWord;
  read_stamp:  Stamp;
begin
  if modify.valid then
    word := WordOf(modify.key);
    index := IndexOf(modify.key);

    -- A far key comes at least a full wrap of the carried time after the one
    -- before it, which covers both windows twice.
    if modify.far then
      epoch_ticks := 2;
      stamp_ticks := 2;
      gap := GAP_MAX;
    else
      delta := (modify.time + TIME_MOD - last_time) % TIME_MOD;
      epoch_ticks := TicksIn(last_time, delta, EPOCH_WINDOW);
      stamp_ticks := TicksIn(last_time, delta, STAMP_WINDOW);
      gap := Smaller(delta, GAP_MAX);
    end;
    last_time := modify.time;

    -- ticks ahead of the key, and expired contents dropped from the state
    for other: Word do
      Tick(sketch_flags[other], epoch_ticks);
      if !sketch_flags[other].cur & !sketch_flags[other].prev then
        undefine sketch_mem[other];
      end;
      for slot: Index do
        Tick(stamp_flags[other][slot], stamp_ticks);
        if !stamp_flags[other][slot].cur & !stamp_flags[other][slot].prev then
          undefine stamp_mem[other][slot];
        end;
      end;
    end;

    -- sketch row
    epoch := (modify.time / EPOCH_CYCLES) % EPOCH_MOD;
    live := sketch_flags[word].cur | sketch_flags[word].prev;
    if live then
      if sketch_forward_valid & sketch_forward_word = word then
        data := sketch_forward_data;
      else
        data := sketch_read;
      end;
      difference := (epoch + EPOCH_MOD - data.epoch) % EPOCH_MOD;
      for other: Index do
        new_word.counter[other] := Decay(data.counter[other], difference);
      end;
    else
      for other: Index do
        new_word.counter[other] := 0;
      end;
    end;
    new_word.counter[index] := Smaller(new_word.counter[index] + 1, COUNT_MAX);
    new_word.epoch := epoch;
    count := new_word.counter[index];

    -- timestamp table
    age := AGE_NEVER;
    live := stamp_flags[word][index].cur | stamp_flags[word][index].prev;
    if live then
      if stamp_forward_valid & stamp_forward_word = word & stamp_forward_slot = index then
        stamp := stamp_forward_value;
      else
        stamp := stamp_read;
      end;
      if (modify.time + STAMP_MOD - stamp) % STAMP_MOD < STAMP_WINDOW then
        age := (modify.time + STAMP_MOD - stamp) % STAMP_MOD;
      end;
    end;

    -- the rule on unwrapped time
    for other: Word do
      spec_distance[other] := Smaller(spec_distance[other] + gap, GAP_MAX);
      for slot: Index do
        spec_stamp[other][slot] := Smaller(spec_stamp[other][slot] + gap, GAP_MAX);
        if spec_distance[other] = GAP_MAX then
          spec_counter[other][slot] := 0;
        end;
      end;
    end;
    for other: Index do
      spec_counter[word][other] := Decay(spec_counter[word][other], EpochsBack(modify.time, spec_distance[word]));
    end;
    spec_counter[word][index] := Smaller(spec_counter[word][index] + 1, COUNT_MAX);
    spec_distance[word] := 0;
    spec_count := spec_counter[word][index];
    spec_age := spec_stamp[word][index];
    spec_stamp[word][index] := 0;

    assert count = spec_count "count differs from the sketch rule";
    assert age = spec_age "age differs from the sketch rule";
  end;

  -- Macro read for the key in the second row-hash stage, before this edge's
  -- write. Data that the forward will replace, other slots and expired words
  -- stay undefined.
  undefine read_word;
  undefine read_stamp;
  if next.valid then
    if !(modify.valid & WordOf(modify.key) = WordOf(next.key)) then
      if !isundefined(sketch_mem[WordOf(next.key)].epoch) then
        read_word := sketch_mem[WordOf(next.key)];
      end;
    end;
    if !(modify.valid & WordOf(modify.key) = WordOf(next.key) & IndexOf(modify.key) = IndexOf(next.key))
       & !isundefined(stamp_mem[WordOf(next.key)][IndexOf(next.key)]) then
      read_stamp := stamp_mem[WordOf(next.key)][IndexOf(next.key)];
    end;
  end;

  -- writes at the edge, and the forward registers beside them
  if modify.valid then
    sketch_mem[word] := new_word;
    stamp_mem[word][index] := modify.time % STAMP_MOD;
    sketch_flags[word].cur := true;
    stamp_flags[word][index].cur := true;
    sketch_forward_valid := true;
    sketch_forward_word := word;
    sketch_forward_data := new_word;
    stamp_forward_valid := true;
    stamp_forward_word := word;
    stamp_forward_slot := index;
    stamp_forward_value := modify.time % STAMP_MOD;
  else
    sketch_forward_valid := false;
    undefine sketch_forward_word;
    undefine sketch_forward_data;
    stamp_forward_valid := false;
    undefine stamp_forward_word;
    undefine stamp_forward_slot;
    undefine stamp_forward_value;
  end;

  -- stage registers
  modify := next;
  sketch_read := read_word;
  if isundefined(read_stamp) then
    undefine stamp_read;
  else
    stamp_read := read_stamp;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate "power-on"
begin
  CoreReset();
end;

-- The key of the second row-hash stage, which presents its read address at
-- the end of this cycle, comes step cycles of acceptance time after the key
-- before it. A step of TIME_MOD or more stands for any longer pause.
ruleset key: KeyId; step: Step do
  rule "key"
    true
  ==>
  var
    next:     Request;
    previous: Time;
  begin
    previous := last_time;
    if modify.valid then
      previous := modify.time;
    end;
    next.valid := true;
    next.key := key;
    next.time := (previous + step) % TIME_MOD;
    next.far := step >= TIME_MOD;
    Clock(next);
  end;
end;

rule "bubble"
  true
==>
var
  next: Request;
begin
  ClearRequest(next);
  Clock(next);
end;

rule "core reset"
  true
==>
begin
  CoreReset();
end;
