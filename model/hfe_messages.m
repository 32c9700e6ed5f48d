-- ============================================================================
-- hfe_messages.m : credits, queues, tags and ticks between top and banks
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Two banks and two lanes, so that both keys of a beat can meet in one bank,
-- and three queue entries, so that one bank can run ahead of the other and
-- two results of one lane can meet.
-- A key reaches the FIFO output one cycle after its dequeue, and the FIFO is
-- one entry deeper, as the design's is beside its seven cycles. A lane
-- counts its queue and the results that reached it together, and res_ready
-- is decided from the lanes after their writes and from its own value, with
-- one result from every bank counted while it is high. The limit is the
-- depth less BANKS - 1, because the results that reached a lane count
-- against its depth here. The design's capture registers stand beside its
-- queue, so its limit is one higher (10 for 12 entries and four banks).
-- Three entries is the least depth at which res_ready stays high while
-- every lane is empty, without which a draining cycle could move nothing.
-- The output holds two beats, counting the one at the macro outputs.
-- Only one kind of tick is carried, and its count stops at one.
const
  BANKS:       2;
  LANES:       2;
  QUEUE_DEPTH: 3;
  FIFO_DEPTH:  2;
  TAGS:        3;
  LANE_DEPTH:  3;
  READY_LIMIT: 2;
  OUTPUT_ROOM: 2;
  TICKS_MAX:   1;

type
  Bank:       0..BANKS-1;
  Lane:       0..LANES-1;
  Tag:        0..TAGS-1;
  Ticks:      0..TICKS_MAX;
  Credit:     0..QUEUE_DEPTH;
  QueueCount: 0..QUEUE_DEPTH;
  FifoCount:  0..FIFO_DEPTH;
  LaneCount:  0..LANE_DEPTH;
  TagCount:   0..TAGS;

  Key: record
    tag:   Tag;
    lane:  Lane;
    ticks: Ticks;
  end;

  Result: record
    tag:  Tag;
    lane: Lane;
    bank: Bank;
  end;

  Beat: record
    valid: boolean;
    keys:  boolean;
    bank:  array[Lane] of Bank;
    ticks: Ticks;
  end;

  Request: record
    valid: boolean;
    keys:  array[Lane] of boolean;
    tag:   Tag;
    ticks: Ticks;
  end;

  Stage: record
    valid:  boolean;
    result: Result;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- top pipeline, the beat in hash stage 2
  input_ticks: Ticks;
  beat:        Beat;

  -- dispatcher
  credits:     array[Bank] of Credit;
  dequeued:    array[Bank] of boolean;
  request:     array[Bank] of Request;
  next_tag:    Tag;
  outstanding: TagCount;

  -- banks
  pending_ticks: array[Bank] of Ticks;
  queue:         array[Bank] of array[0..QUEUE_DEPTH-1] of Key;
  queue_count:   array[Bank] of QueueCount;
  fifo:          array[Bank] of array[0..FIFO_DEPTH-1] of Result;
  fifo_count:    array[Bank] of FifoCount;
  in_flight:     array[Bank] of 0..FIFO_DEPTH;
  result_ready:  boolean;

  -- result side
  lane_queue:   array[Lane] of array[0..LANE_DEPTH-1] of Tag;
  lane_count:   array[Lane] of LaneCount;
  present:      array[Tag] of array[Lane] of boolean;
  stored_bank:  array[Tag] of array[Lane] of Bank;
  head:         Tag;
  reading:      Stage;
  output:       array[0..OUTPUT_ROOM-1] of Tag;
  output_count: 0..OUTPUT_ROOM;

  -- expected order: keys of each bank, ticks since each bank's last key, beats in flight
  expect:       array[Bank] of array[0..TAGS*LANES-1] of Key;
  expect_count: array[Bank] of 0..TAGS*LANES;
  since:        array[Bank] of Ticks;
  applied:      array[Bank] of Ticks;
  beat_bank:    array[Tag] of array[Lane] of Bank;
  next_out:     Tag;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function AddTicks(a: Ticks; b: Ticks): Ticks;
begin
  if a + b > TICKS_MAX then
    return TICKS_MAX;
  end;
  return a + b;
end;

function KeysFor(bank: Bank): 0..LANES;
var
  count: 0..LANES;
begin
  count := 0;
  for lane: Lane do
    if beat.keys & beat.bank[lane] = bank then
      count := count + 1;
    end;
  end;
  return count;
end;

function RequestKeys(bank: Bank): 0..LANES;
var
  count: 0..LANES;
begin
  count := 0;
  if request[bank].valid then
    for lane: Lane do
      if request[bank].keys[lane] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Work left, weighted by how far each key or beat still has to go
function Work(): 0..255;
var
  work: 0..255;
begin
  work := output_count;
  if reading.valid then
    work := work + 2;
  end;
  if beat.valid & beat.keys then
    work := work + 8 * LANES;
  end;
  for bank: Bank do
    work := work + 7 * RequestKeys(bank) + 6 * queue_count[bank] + 5 * fifo_count[bank];
  end;
  for lane: Lane do
    work := work + 4 * lane_count[lane];
    for tag: Tag do
      if present[tag][lane] then
        work := work + 3;
      end;
    end;
  end;
  return work;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Clock(offer: Beat; tick: boolean; output_ready: boolean);
var
  dispatch:     boolean;
  read_head:    boolean;
  complete:     boolean;
  first:        boolean;
  start:        boolean;
  bubble:       boolean;
  room:         boolean;
  merged:       Ticks;
  arrived:      Result;
  ready_next:   boolean;
  key:          Key;
  new_request:  array[Bank] of Request;
  tag:          Tag;
begin
  -- Output room counts the beat at the macro outputs and not this cycle's
  -- transfer.
  room := output_count + (reading.valid ? 1 : 0) < OUTPUT_ROOM;

  -- output register and skid entries
  if output_count > 0 & output_ready then
    assert output[0] = next_out "output beat out of order";
    next_out := (next_out + 1) % TAGS;
    for entry: 0..OUTPUT_ROOM-1 do
      if entry + 1 < output_count then
        output[entry] := output[entry + 1];
      end;
    end;
    output_count := output_count - 1;
    undefine output[output_count];
  end;
  if reading.valid then
    assert output_count < OUTPUT_ROOM "output stage overflow";
    output[output_count] := reading.result.tag;
    output_count := output_count + 1;
  end;

  -- reorder head, read when every lane is present and the output has room
  complete := true;
  for lane: Lane do
    if !present[head][lane] then
      complete := false;
    end;
  end;
  read_head := complete & room;
  undefine reading;
  reading.valid := false;
  if read_head then
    for lane: Lane do
      assert stored_bank[head][lane] = beat_bank[head][lane] "result from another key";
      present[head][lane] := false;
      undefine stored_bank[head][lane];
      undefine beat_bank[head][lane];
    end;
    reading.valid := true;
    reading.result.tag := head;
    head := (head + 1) % TAGS;
  end;

  -- dispatch check on the beat in hash stage 2, where a tick bubble needs
  -- neither credits nor a tag
  dispatch := beat.valid & (!beat.keys | outstanding < TAGS);
  if beat.valid & beat.keys then
    for bank: Bank do
      if credits[bank] + (dequeued[bank] ? 1 : 0) < KeysFor(bank) then
        dispatch := false;
      end;
    end;
  end;
  for bank: Bank do
    if dequeued[bank] then
      assert credits[bank] < QUEUE_DEPTH "credit returned to a full count";
      credits[bank] := credits[bank] + 1;
    end;
    undefine new_request[bank];
    new_request[bank].valid := false;
  end;
  if dispatch then
    for bank: Bank do
      new_request[bank].valid := true;
      new_request[bank].ticks := beat.ticks;
      for lane: Lane do
        new_request[bank].keys[lane] := beat.keys & beat.bank[lane] = bank;
      end;
      credits[bank] := credits[bank] - KeysFor(bank);
    end;
    if beat.keys then
      assert forall lane: Lane do !present[next_tag][lane] & isundefined(beat_bank[next_tag][lane]) end
        "tag still in use";
      for bank: Bank do
        new_request[bank].tag := next_tag;
      end;
      for lane: Lane do
        beat_bank[next_tag][lane] := beat.bank[lane];
      end;
      next_tag := (next_tag + 1) % TAGS;
      outstanding := outstanding + 1;
    end;
  end;
  if read_head then
    outstanding := outstanding - 1;
  end;

  -- lane queues into the reorder macros
  for lane: Lane do
    if lane_count[lane] > 0 then
      tag := lane_queue[lane][0];
      assert !isundefined(beat_bank[tag][lane]) "result for a free tag";
      present[tag][lane] := true;
      for entry: 0..LANE_DEPTH-1 do
        if entry + 1 < lane_count[lane] then
          lane_queue[lane][entry] := lane_queue[lane][entry + 1];
        end;
      end;
      lane_count[lane] := lane_count[lane] - 1;
      undefine lane_queue[lane][lane_count[lane]];
    end;
  end;

  -- res_ready for the next cycle, from the lanes after their writes
  ready_next := true;
  for lane: Lane do
    if result_ready then
      if lane_count[lane] + BANKS > READY_LIMIT then
        ready_next := false;
      end;
    elsif lane_count[lane] > READY_LIMIT then
      ready_next := false;
    end;
  end;

  -- banks
  for bank: Bank do
    start := queue_count[bank] > 0 & in_flight[bank] < FIFO_DEPTH;
    bubble := queue_count[bank] = 0 & pending_ticks[bank] != 0;

    -- result FIFO output
    if fifo_count[bank] > 0 & result_ready then
      arrived := fifo[bank][0];
      for entry: 0..FIFO_DEPTH-1 do
        if entry + 1 < FIFO_DEPTH then
          fifo[bank][entry] := fifo[bank][entry + 1];
        end;
      end;
      undefine fifo[bank][FIFO_DEPTH-1];
      fifo_count[bank] := fifo_count[bank] - 1;
      in_flight[bank] := in_flight[bank] - 1;
      assert lane_count[arrived.lane] < LANE_DEPTH "lane queue overflow";
      lane_queue[arrived.lane][lane_count[arrived.lane]] := arrived.tag;
      lane_count[arrived.lane] := lane_count[arrived.lane] + 1;
      if isundefined(stored_bank[arrived.tag][arrived.lane]) then
        stored_bank[arrived.tag][arrived.lane] := bank;
      else
        error "two results for one lane of a tag";
      end;
    end;

    -- A tick bubble takes the tail ticks when no key is left to carry them.
    if bubble then
      applied[bank] := AddTicks(applied[bank], pending_ticks[bank]);
      pending_ticks[bank] := 0;
    end;

    -- dequeue, checked against beat order, and the result into the FIFO
    dequeued[bank] := start;
    if dequeued[bank] then
      key := queue[bank][0];
      assert expect_count[bank] > 0 "key that was never accepted";
      assert key.tag = expect[bank][0].tag & key.lane = expect[bank][0].lane "key out of beat order";
      assert AddTicks(applied[bank], key.ticks) = expect[bank][0].ticks "ticks out of order with keys";
      applied[bank] := 0;
      for entry: 0..TAGS*LANES-2 do
        expect[bank][entry] := expect[bank][entry + 1];
      end;
      undefine expect[bank][TAGS*LANES-1];
      expect_count[bank] := expect_count[bank] - 1;
      for entry: 0..QUEUE_DEPTH-1 do
        if entry + 1 < QUEUE_DEPTH then
          queue[bank][entry] := queue[bank][entry + 1];
        end;
      end;
      undefine queue[bank][QUEUE_DEPTH-1];
      queue_count[bank] := queue_count[bank] - 1;
      assert fifo_count[bank] < FIFO_DEPTH "result FIFO overflow";
      fifo[bank][fifo_count[bank]].tag := key.tag;
      fifo[bank][fifo_count[bank]].lane := key.lane;
      fifo[bank][fifo_count[bank]].bank := bank;
      fifo_count[bank] := fifo_count[bank] + 1;
      in_flight[bank] := in_flight[bank] + 1;
    end;

    -- request register into the queue, ticks on the first key or at the tail
    if request[bank].valid then
      merged := AddTicks(pending_ticks[bank], request[bank].ticks);
      pending_ticks[bank] := merged;
      first := true;
      for lane: Lane do
        if request[bank].keys[lane] then
          assert queue_count[bank] < QUEUE_DEPTH "request queue overflow";
          key.tag := request[bank].tag;
          key.lane := lane;
          key.ticks := 0;
          if first then
            key.ticks := merged;
            pending_ticks[bank] := 0;
            first := false;
          end;
          queue[bank][queue_count[bank]] := key;
          queue_count[bank] := queue_count[bank] + 1;
        end;
      end;
    end;
    request[bank] := new_request[bank];
  end;

  result_ready := ready_next;

  -- ticks and the input, stalled as a whole when the beat cannot dispatch
  for bank: Bank do
    if tick then
      since[bank] := AddTicks(since[bank], 1);
    end;
  end;
  if tick then
    input_ticks := AddTicks(input_ticks, 1);
  end;
  if dispatch then
    undefine beat;
    beat.valid := false;
  end;
  if !beat.valid & !offer.valid & input_ticks != 0 then
    beat.valid := true;
    beat.keys := false;
    beat.ticks := input_ticks;
    input_ticks := 0;
  end;
  if offer.valid & !beat.valid then
    beat := offer;
    beat.ticks := input_ticks;
    input_ticks := 0;
    for lane: Lane do
      first := true;
      for earlier: Lane do
        if earlier < lane & offer.bank[earlier] = offer.bank[lane] then
          first := false;
        end;
      end;
      key.tag := next_tag;
      key.lane := lane;
      key.ticks := 0;
      if first then
        key.ticks := since[offer.bank[lane]];
        since[offer.bank[lane]] := 0;
      end;
      expect[offer.bank[lane]][expect_count[offer.bank[lane]]] := key;
      expect_count[offer.bank[lane]] := expect_count[offer.bank[lane]] + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  input_ticks := 0;
  undefine beat;
  beat.valid := false;
  next_tag := 0;
  outstanding := 0;
  head := 0;
  next_out := 0;
  undefine reading;
  reading.valid := false;
  undefine output;
  output_count := 0;
  result_ready := true;
  for bank: Bank do
    credits[bank] := QUEUE_DEPTH;
    dequeued[bank] := false;
    undefine request[bank];
    request[bank].valid := false;
    pending_ticks[bank] := 0;
    undefine queue[bank];
    queue_count[bank] := 0;
    undefine fifo[bank];
    fifo_count[bank] := 0;
    in_flight[bank] := 0;
    undefine expect[bank];
    expect_count[bank] := 0;
    since[bank] := 0;
    applied[bank] := 0;
  end;
  for lane: Lane do
    undefine lane_queue[lane];
    lane_count[lane] := 0;
  end;
  for tag: Tag do
    for lane: Lane do
      present[tag][lane] := false;
    end;
  end;
  undefine stored_bank;
  undefine beat_bank;
end;

ruleset bank0: Bank; bank1: Bank; tick: boolean; output_ready: boolean do
  rule "beat offered"
    true
  ==>
  var
    offer: Beat;
  begin
    offer.valid := true;
    offer.keys := true;
    offer.bank[0] := bank0;
    offer.bank[1] := bank1;
    offer.ticks := 0;
    Clock(offer, tick, output_ready);
  end;
end;

-- With no beat, no tick and the output ready, every cycle must move some
-- key or beat forward until nothing is left, which rules out a deadlock and a
-- livelock once the source stops.
ruleset tick: boolean; output_ready: boolean do
  rule "no beat"
    true
  ==>
  var
    offer: Beat;
    before: 0..255;
  begin
    undefine offer;
    offer.valid := false;
    before := Work();
    Clock(offer, tick, output_ready);
    if !tick & output_ready then
      assert before = 0 | Work() < before "no progress while draining";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits match queue space"
  forall bank: Bank do
    credits[bank] + (dequeued[bank] ? 1 : 0) + queue_count[bank]
      + RequestKeys(bank) = QUEUE_DEPTH
  end;

invariant "in-flight count matches the FIFO"
  forall bank: Bank do
    in_flight[bank] = fifo_count[bank]
  end;

invariant "every tag returns once the work is done"
  Work() != 0 | outstanding = 0;
