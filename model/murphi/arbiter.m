const
  RINGS: 3;
  HALF: 3;                  -- samples per port per ring
  WINDOW: 4;
  LATENCY: 2;               -- grant to interpolated sample
  RECORD_WORDS: 2;
  OUTPUT_RECORDS: 2;
  WORD_CLASSES: 4;          -- 2 offers only one bank pair and all four banks
  DEEPEST_FILL: 2;          -- window fill that the checked sizes reach
  REUSE_AT_ARRIVAL: false;  -- true judges word reuse when the coordinate arrives

type
  port_t: 0..1;
  ring_t: 0..RINGS-1;
  ring_count_t: 0..RINGS;
  index_t: 0..HALF-1;
  count_t: 0..HALF;
  slot_t: 0..WINDOW-1;
  fill_t: 0..WINDOW;
  stage_t: 1..LATENCY;
  word_t: 0..RECORD_WORDS-1;
  record_slot_t: 0..OUTPUT_RECORDS-1;
  record_fill_t: 0..OUTPUT_RECORDS;
  bank_t: 0..3;
  progress_t: 0..2 * RINGS * (2 * HALF * (LATENCY + 4) + RECORD_WORDS + 4);

  -- Words a point needs. WORDS_P and WORDS_Q sit in two disjoint bank pairs,
  -- WORDS_ALL in all four banks, and NO_WORDS marks a point outside the frame.
  words_t: enum { NO_WORDS, WORDS_P, WORDS_Q, WORDS_ALL };

  entry_t: record
    index: index_t;
    words: words_t;
    reuse: boolean;         -- only with REUSE_AT_ARRIVAL
  end;

  window_t: record
    fill: fill_t;
    entry: array [slot_t] of entry_t;
  end;

  sample_t: record
    valid: boolean;
    ring: ring_t;
    index: index_t;
    words: words_t;
    reads_banks: boolean;
  end;

  accumulator_t: record
    active: boolean;
    ring: ring_t;
    count: count_t;
    landed: array [index_t] of boolean;
  end;

  combine_t: record
    busy: boolean;
    ring: ring_t;
    reserved: array [port_t] of boolean;
    half_in: array [port_t] of boolean;
    complete: boolean;
  end;

  ring_record_t: record
    ring: ring_t;
    complete: boolean;
  end;

  engine_t: record
    -- COORDINATE SOURCE
    ring: array [port_t] of ring_t;
    next_index: array [port_t] of count_t;
    handed: array [port_t] of ring_count_t;   -- halves passed to the combine register

    -- ARBITER
    window: array [port_t] of window_t;
    last_alone: port_t;
    last_read: array [port_t] of words_t;

    -- GATHER PIPELINE
    pipe: array [port_t] of array [stage_t] of sample_t;
    captured: array [port_t] of words_t;
    acc: array [port_t] of accumulator_t;

    -- OUTPUT PATH
    comb: combine_t;
    out_fill: record_fill_t;
    out_buffer: array [record_slot_t] of ring_record_t;
    out_word: word_t;
    records_out: ring_count_t;

    -- CHECKER STATE
    granted: array [port_t] of array [ring_t] of array [index_t] of boolean;
  end;

var
  e: engine_t;

-- BANK CLAIMS

function uses_bank(words: words_t; bank: bank_t): boolean;
begin
  switch words
  case NO_WORDS: return false;
  case WORDS_P: return bank = 0 | bank = 2;
  case WORDS_Q: return bank = 1 | bank = 3;
  case WORDS_ALL: return true;
  end;
end;

function claims_banks(var o: engine_t; port: port_t; slot: slot_t): boolean;
begin
  if o.window[port].entry[slot].words = NO_WORDS then
    return false;
  end;
  if REUSE_AT_ARRIVAL then
    return !o.window[port].entry[slot].reuse;
  end;
  return o.window[port].entry[slot].words != o.last_read[port];
end;

function claimed(var o: engine_t; port: port_t; slot: slot_t; bank: bank_t): boolean;
begin
  return claims_banks(o, port, slot) & uses_bank(o.window[port].entry[slot].words, bank);
end;

function offered(words: words_t): boolean;
begin
  return WORD_CLASSES = 4 | words = WORDS_P | words = WORDS_ALL;
end;

function words_overlap(a: words_t; b: words_t): boolean;
begin
  return a != NO_WORDS & b != NO_WORDS & (a = WORDS_ALL | b = WORDS_ALL | a = b);
end;

-- GRANT

procedure grant(var o: engine_t; port: port_t; slot: slot_t);
var entry: entry_t;
    reads: boolean;
    fill: fill_t;
begin
  entry := o.window[port].entry[slot];
  assert !e.granted[port][o.ring[port]][entry.index] "sample granted twice";
  e.granted[port][o.ring[port]][entry.index] := true;

  reads := claims_banks(o, port, slot);
  if reads then
    e.last_read[port] := entry.words;
  end;

  e.pipe[port][1].valid := true;
  e.pipe[port][1].ring := o.ring[port];
  e.pipe[port][1].index := entry.index;
  e.pipe[port][1].words := entry.words;
  e.pipe[port][1].reads_banks := reads;

  -- close the gap, keeping the age order
  fill := e.window[port].fill;
  for k: slot_t do
    if k >= slot & k < fill - 1 then
      e.window[port].entry[k] := e.window[port].entry[k + 1];
    end;
  end;
  undefine e.window[port].entry[fill - 1];
  e.window[port].fill := fill - 1;
end;

procedure arbitrate(var o: engine_t);
var claim_a: array [slot_t] of words_t;
    claim_b: array [slot_t] of words_t;
    found: boolean;
    best_a: slot_t;
    best_b: slot_t;
    filled_a: fill_t;
    filled_b: fill_t;
    single: port_t;
begin
  filled_a := o.window[0].fill;
  filled_b := o.window[1].fill;
  for k: slot_t do
    claim_a[k] := NO_WORDS;
    claim_b[k] := NO_WORDS;
    if k < filled_a & claims_banks(o, 0, k) then
      claim_a[k] := o.window[0].entry[k].words;
    end;
    if k < filled_b & claims_banks(o, 1, k) then
      claim_b[k] := o.window[1].entry[k].words;
    end;
  end;

  -- first disjoint pair in the order of a + b, then of a
  found := false;
  for a: slot_t do
    for b: slot_t do
      if a < filled_a & b < filled_b & !words_overlap(claim_a[a], claim_b[b]) then
        if !found | a + b < best_a + best_b | (a + b = best_a + best_b & a < best_a) then
          found := true;
          best_a := a;
          best_b := b;
        end;
      end;
    end;
  end;

  if found then
    for bank: bank_t do
      assert !(claimed(o, 0, best_a, bank) & claimed(o, 1, best_b, bank)) "two grants claim one bank";
    end;
    grant(o, 0, best_a);
    grant(o, 1, best_b);
    return;
  end;

  if filled_a > 0 & filled_b > 0 then
    single := 1 - o.last_alone;
  elsif filled_a > 0 then
    single := 0;
  elsif filled_b > 0 then
    single := 1;
  else
    return;
  end;
  grant(o, single, 0);
  e.last_alone := single;
end;

-- ONE CLOCK CYCLE

procedure output_word(var o: engine_t);
var head: ring_record_t;
begin
  if o.out_fill = 0 then
    return;
  end;
  if o.out_word < RECORD_WORDS - 1 then
    e.out_word := o.out_word + 1;
    return;
  end;

  head := o.out_buffer[0];
  assert head.ring = o.records_out "record out of ring order";
  assert head.complete "record with an incomplete sum";
  e.records_out := o.records_out + 1;
  e.out_word := 0;
  if o.out_fill = 2 then
    e.out_buffer[0] := o.out_buffer[1];
  end;
  undefine e.out_buffer[o.out_fill - 1];
  e.out_fill := o.out_fill - 1;
end;

procedure release_combine(var o: engine_t);
begin
  if !(o.comb.busy & o.comb.half_in[0] & o.comb.half_in[1]) | o.out_fill = OUTPUT_RECORDS then
    return;
  end;
  e.out_buffer[e.out_fill].ring := o.comb.ring;
  e.out_buffer[e.out_fill].complete := o.comb.complete;
  e.out_fill := e.out_fill + 1;
  undefine e.comb;
  e.comb.busy := false;
  for p: port_t do
    e.comb.reserved[p] := false;
    e.comb.half_in[p] := false;
  end;
end;

function holds_reservation(var o: engine_t; port: port_t; ring: ring_t): boolean;
begin
  return o.comb.busy & o.comb.ring = ring & o.comb.reserved[port];
end;

procedure reserve(var o: engine_t; port: port_t);
var ring: ring_t;
begin
  if o.handed[port] = RINGS then
    return;
  end;
  ring := o.handed[port];
  if holds_reservation(o, port, ring) then
    return;
  end;
  if o.comb.busy & o.comb.ring != ring then
    return;
  end;
  -- a release in this cycle frees the register only for the next cycle
  if !o.comb.busy then
    assert !e.comb.busy | e.comb.ring = ring "ports reserve the free register for two rings";
    e.comb.busy := true;
    e.comb.ring := ring;
    e.comb.complete := true;
  end;
  e.comb.reserved[port] := true;
end;

-- returns true when the accumulator is emptied into the combine register
function hand_over(var o: engine_t; port: port_t): boolean;
var acc: accumulator_t;
begin
  acc := o.acc[port];
  if !acc.active | acc.count < HALF then
    return false;
  end;
  if !holds_reservation(o, port, acc.ring) then
    return false;
  end;
  assert !o.comb.half_in[port] "ring end while the combine half is occupied";
  e.comb.half_in[port] := true;
  e.comb.complete := e.comb.complete & forall i: index_t do acc.landed[i] end;
  e.handed[port] := o.handed[port] + 1;
  undefine e.acc[port];
  e.acc[port].active := false;
  return true;
end;

procedure land(var o: engine_t; port: port_t; emptied: boolean);
var sample: sample_t;
begin
  sample := o.pipe[port][LATENCY];
  if !sample.valid then
    return;
  end;

  -- interpolation takes the words read for this sample or the captured ones
  if sample.reads_banks then
    e.captured[port] := sample.words;
  elsif sample.words != NO_WORDS then
    assert o.captured[port] = sample.words "reused words are not the ones captured";
  end;

  if o.acc[port].active & !emptied then
    assert o.acc[port].count < HALF "sample arrives at a finished accumulator";
    assert o.acc[port].ring = sample.ring "sample lands in another ring";
    assert !o.acc[port].landed[sample.index] "sample lands twice";
    e.acc[port].count := o.acc[port].count + 1;
    e.acc[port].landed[sample.index] := true;
  else
    assert sample.ring = o.handed[port] + (emptied ? 1 : 0) "sample lands in another ring";
    e.acc[port].active := true;
    e.acc[port].ring := sample.ring;
    e.acc[port].count := 1;
    for i: index_t do
      e.acc[port].landed[i] := i = sample.index;
    end;
  end;
end;

procedure shift_pipe(var o: engine_t; port: port_t);
begin
  for k: stage_t do
    if k > 1 then
      e.pipe[port][k] := o.pipe[port][k - 1];
    end;
  end;
  undefine e.pipe[port][1];
  e.pipe[port][1].valid := false;
end;

procedure take(var o: engine_t; port: port_t; words: words_t);
var fill: fill_t;
begin
  fill := e.window[port].fill;
  if fill = WINDOW then
    return;
  end;

  -- the next ring needs an empty window and the reservation for this one
  if o.next_index[port] = HALF then
    if o.ring[port] = RINGS - 1 | fill > 0 | !holds_reservation(o, port, o.ring[port]) then
      return;
    end;
    e.ring[port] := o.ring[port] + 1;
    e.next_index[port] := 0;
  end;

  e.window[port].entry[fill].index := e.next_index[port];
  e.window[port].entry[fill].words := words;
  if REUSE_AT_ARRIVAL then
    e.window[port].entry[fill].reuse := words != NO_WORDS & words = e.last_read[port];
  end;
  e.window[port].fill := fill + 1;
  e.next_index[port] := e.next_index[port] + 1;
end;

-- PROGRESS MEASURE

-- Every change of state must raise this bounded measure, so the model
-- cannot cycle without finishing while res_ready is high now and then.
function progress(var x: engine_t): progress_t;
var total: progress_t;
begin
  total := x.records_out * RECORD_WORDS + x.out_word + x.records_out + x.out_fill;
  for p: port_t do
    total := total + 2 * (x.ring[p] * HALF + x.next_index[p]) - x.window[p].fill;
    for k: stage_t do
      if x.pipe[p][k].valid then
        total := total + k;
      end;
    end;
    total := total + (LATENCY + 1) * x.handed[p] * HALF + 2 * x.handed[p];
    if x.acc[p].active then
      total := total + (LATENCY + 1) * x.acc[p].count;
    end;
    if x.handed[p] < RINGS then
      if holds_reservation(x, p, x.handed[p]) then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function may_take(var o: engine_t; port: port_t): boolean;
begin
  return o.next_index[port] < HALF | (o.ring[port] < RINGS - 1 & holds_reservation(o, port, o.ring[port]));
end;

procedure clock(result_ready: boolean; words_a: words_t; words_b: words_t);
var o: engine_t;
    emptied: boolean;
begin
  o := e;

  if result_ready then
    output_word(o);
  end;
  release_combine(o);
  for p: port_t do
    reserve(o, p);
  end;
  for p: port_t do
    emptied := hand_over(o, p);
    land(o, p, emptied);
    shift_pipe(o, p);
  end;
  arbitrate(o);
  take(o, 0, words_a);
  take(o, 1, words_b);

  if result_ready & o.records_out < RINGS then
    assert e != o "nothing moves although the output is ready";
  end;
  if e != o then
    assert progress(e) > progress(o) "state changes without progress";
  end;
end;

-- INITIAL STATE

procedure reset_engine();
begin
  undefine e;
  for p: port_t do
    e.ring[p] := 0;
    e.next_index[p] := 0;
    e.handed[p] := 0;
    e.window[p].fill := 0;
    e.last_read[p] := NO_WORDS;
    e.captured[p] := NO_WORDS;
    for k: stage_t do
      e.pipe[p][k].valid := false;
    end;
    e.acc[p].active := false;
    e.comb.reserved[p] := false;
    e.comb.half_in[p] := false;
    for r: ring_t do
      for i: index_t do
        e.granted[p][r][i] := false;
      end;
    end;
  end;
  e.last_alone := 1;
  e.comb.busy := false;
  e.out_fill := 0;
  e.out_word := 0;
  e.records_out := 0;
end;

startstate "reset"
begin
  reset_engine();
end;

ruleset result_ready: boolean; words_a: words_t; words_b: words_t do
  rule "cycle"
    e.records_out < RINGS
    & offered(words_a) & offered(words_b)
    & (words_a = WORDS_P | may_take(e, 0))
    & (words_b = WORDS_P | may_take(e, 1))
  ==>
  begin
    clock(result_ready, words_a, words_b);
  end;
end;

rule "next frame"
  e.records_out = RINGS
==>
begin
  for p: port_t do
    assert e.window[p].fill = 0 & !e.acc[p].active & e.handed[p] = RINGS "engine not empty after its last record";
    for r: ring_t do
      for i: index_t do
        assert e.granted[p][r][i] "sample never granted";
      end;
    end;
  end;
  reset_engine();
end;

-- PROPERTIES

invariant "window holds one ring"
  forall p: port_t do
    forall k: slot_t do
      k < e.window[p].fill -> e.window[p].entry[k].index < e.next_index[p]
    end
  end;

invariant "port at most one ring ahead of its handoff"
  forall p: port_t do
    e.handed[p] = RINGS | e.ring[p] = e.handed[p] | e.ring[p] = e.handed[p] + 1
  end;

-- REACHED SITUATIONS

cover "oldest entries of both windows collide"
  e.window[0].fill > 0 & e.window[1].fill > 0
  & claims_banks(e, 0, 0) & claims_banks(e, 1, 0)
  & words_overlap(e.window[0].entry[0].words, e.window[1].entry[0].words);

cover "window holds its deepest possible fill"
  exists p: port_t do e.window[p].fill = DEEPEST_FILL end;

cover "finished half waits for the combine register"
  exists p: port_t do e.acc[p].active & e.acc[p].count = HALF & !holds_reservation(e, p, e.acc[p].ring) end;

cover "output buffer and combine register full"
  e.out_fill = OUTPUT_RECORDS & e.comb.busy & e.comb.half_in[0] & e.comb.half_in[1];

cover "port works a ring ahead of the other"
  e.ring[0] != e.ring[1];
