const
  FRAMES: 4;
  DUMPS: 2;
  TOKENS: FRAMES + DUMPS;
  ENGINES: 4;
  RINGS: 2;                 -- ring records per frame
  STORE: 2;
  FIFO: 2;                  -- result FIFO, in pieces
  RD_RESETS: 2;
  LOST_COUNT_KEPT: true;    -- false clears the lost count once a header carries it

type
  token_t: 0..TOKENS-1;
  token_count_t: 0..TOKENS;
  engine_id_t: 0..ENGINES-1;
  ring_t: 0..RINGS-1;
  ring_count_t: 0..RINGS;
  store_slot_t: 0..STORE-1;
  fifo_slot_t: 0..FIFO-1;
  fifo_fill_t: 0..FIFO;
  lost_t: 0..2 * TOKENS;
  record_count_t: 0..2 * TOKENS;
  kind_t: enum { FRAME, DUMP };

  engine_t: record
    busy: boolean;
    frame: token_t;
    computed: boolean;
    ring: ring_t;           -- next ring record to hand over
    queued: boolean;        -- a second frame loaded behind
    next_frame: token_t;
  end;

  stored_t: record
    valid: boolean;
    frame: token_t;
    ring: ring_t;
  end;

  -- a record in the FIFO is a header piece followed by body pieces
  piece_t: record
    sequence: token_t;
    header: boolean;
    last: boolean;
    kind: kind_t;
    repeat: boolean;
    lost: lost_t;
    ring: ring_t;
  end;

  merge_t: enum { M_START, M_RINGS, M_DUMP_DATA, M_DUMP_WAIT, M_DONE };
  flush_t: enum { F_IDLE, F_REQUEST, F_WITHDRAW };
  readout_t: enum { R_RUN, R_RESET, R_WAIT_REQUEST, R_ACK, R_SETTLE };
  report_t: enum { REPORT_NONE, REPORT_RESET, REPORT_ACK };

var
  -- INPUT PARSER AND DEALER
  issued: token_count_t;
  frames_issued: 0..FRAMES;
  kind: array [token_t] of kind_t;
  engine: array [engine_id_t] of engine_t;

  -- REORDER STORE AND MERGER
  store: array [store_slot_t] of stored_t;
  head: token_count_t;
  merge: merge_t;
  merge_ring: ring_count_t;
  dropping: boolean;
  dump_sent: boolean;       -- the dump at the head has been written before
  lost_pending: lost_t;
  carried: lost_t;          -- lost count in the first header since the flush
  bin: array [token_t] of boolean;
  rings_merged: array [token_t] of ring_count_t;

  -- RESULT FIFO, BY RECORDS SINCE THE LAST FLUSH
  fifo: array [fifo_slot_t] of piece_t;
  fifo_fill: fifo_fill_t;
  written: record_count_t;
  taken: record_count_t;
  taken_seen: record_count_t;   -- read pointer as the core sees it

  -- FLUSH HANDSHAKE
  flush: flush_t;
  request: boolean;
  request_seen: boolean;
  readout: readout_t;
  report: report_t;
  report_seen: report_t;
  resets_left: 0..RD_RESETS;

  -- HOST
  host_last: token_count_t;     -- sequence received last, plus one
  host_open: boolean;
  host_header: piece_t;
  host_rings: ring_count_t;
  host_lost_seen: lost_t;       -- lost counts reported so far
  host_gaps: lost_t;            -- records never received complete

-- HELPERS

function frames_between(dump: token_t; frame: token_t): boolean;
begin
  -- frame belongs to the dump when it is a frame before the dump and after
  -- the dump before it
  if kind[frame] != FRAME | frame >= dump then
    return false;
  end;
  return !exists t: token_t do t > frame & t < dump & kind[t] = DUMP end;
end;

function bin_matches(dump: token_t): boolean;
begin
  return forall t: token_t do bin[t] = (t < issued & frames_between(dump, t)) end;
end;

function stored_at(frame: token_t; ring: ring_t): boolean;
begin
  return exists k: store_slot_t do store[k].valid & store[k].frame = frame & store[k].ring = ring end;
end;

procedure push(sequence: token_t; header: boolean; last: boolean; kind: kind_t; repeat: boolean; ring: ring_t);
begin
  assert fifo_fill < FIFO "write into a full FIFO";
  undefine fifo[fifo_fill];
  fifo[fifo_fill].sequence := sequence;
  fifo[fifo_fill].header := header;
  fifo[fifo_fill].last := last;
  fifo[fifo_fill].kind := kind;
  if header then
    fifo[fifo_fill].repeat := repeat;
    fifo[fifo_fill].lost := lost_pending;
    if written = 0 then
      carried := lost_pending;
    end;
    lost_pending := 0;
    written := written + 1;
  elsif kind = FRAME then
    fifo[fifo_fill].ring := ring;
  end;
  fifo_fill := fifo_fill + 1;
end;

procedure clear_fifo();
begin
  for k: fifo_slot_t do
    undefine fifo[k];
  end;
  fifo_fill := 0;
end;

-- INPUT PARSER AND DEALER

rule "frame enters"
  issued < TOKENS & frames_issued < FRAMES
  & (!engine[frames_issued % ENGINES].busy
     | (engine[frames_issued % ENGINES].computed & !engine[frames_issued % ENGINES].queued))
==>
var id: engine_id_t;
begin
  id := frames_issued % ENGINES;
  kind[issued] := FRAME;
  if engine[id].busy then
    engine[id].queued := true;
    engine[id].next_frame := issued;
  else
    engine[id].busy := true;
    engine[id].frame := issued;
    engine[id].computed := false;
    engine[id].ring := 0;
  end;
  frames_issued := frames_issued + 1;
  issued := issued + 1;
end;

rule "dump command enters"
  issued < TOKENS & issued - frames_issued < DUMPS
==>
begin
  kind[issued] := DUMP;
  issued := issued + 1;
end;

-- ENGINES

ruleset id: engine_id_t do
  rule "engine finishes its gather"
    engine[id].busy & !engine[id].computed
  ==>
  begin
    engine[id].computed := true;
  end;

  rule "engine puts a record into the store"
    engine[id].busy & engine[id].computed
    & !(head < TOKENS & head = engine[id].frame)
    & exists k: store_slot_t do !store[k].valid end
  ==>
  var placed: boolean;
  begin
    placed := false;
    for k: store_slot_t do
      if !placed & !store[k].valid then
        store[k].valid := true;
        store[k].frame := engine[id].frame;
        store[k].ring := engine[id].ring;
        placed := true;
      end;
    end;
    if engine[id].ring = RINGS - 1 then
      if engine[id].queued then
        engine[id].frame := engine[id].next_frame;
        engine[id].computed := false;
        engine[id].ring := 0;
        engine[id].queued := false;
        undefine engine[id].next_frame;
      else
        undefine engine[id];
        engine[id].busy := false;
        engine[id].queued := false;
      end;
    else
      engine[id].ring := engine[id].ring + 1;
    end;
  end;
end;

-- MERGER

rule "merger starts a record"
  merge = M_START & head < issued & flush = F_IDLE & fifo_fill < FIFO
==>
begin
  if kind[head] = FRAME then
    push(head, true, false, FRAME, false, 0);
    merge := M_RINGS;
    merge_ring := 0;
  else
    assert bin_matches(head) "dump does not report exactly the frames before it";
    push(head, true, false, DUMP, dump_sent, 0);
    dump_sent := true;
    merge := M_DUMP_DATA;
  end;
end;

rule "merger takes a ring record"
  merge = M_RINGS & (dropping | fifo_fill < FIFO)
  & (stored_at(head, merge_ring)
     | exists id: engine_id_t do
         engine[id].busy & engine[id].computed & engine[id].frame = head & engine[id].ring = merge_ring
       end)
==>
var from_store: boolean;
begin
  -- the store first, otherwise the bypass from the engine
  from_store := false;
  for k: store_slot_t do
    if store[k].valid & store[k].frame = head & store[k].ring = merge_ring then
      undefine store[k];
      store[k].valid := false;
      from_store := true;
    end;
  end;
  if !from_store then
    for id: engine_id_t do
      if engine[id].busy & engine[id].computed & engine[id].frame = head & engine[id].ring = merge_ring then
        if engine[id].ring = RINGS - 1 then
          if engine[id].queued then
            engine[id].frame := engine[id].next_frame;
            engine[id].computed := false;
            engine[id].ring := 0;
            engine[id].queued := false;
            undefine engine[id].next_frame;
          else
            undefine engine[id];
            engine[id].busy := false;
            engine[id].queued := false;
          end;
        else
          engine[id].ring := engine[id].ring + 1;
        end;
      end;
    end;
  end;

  assert rings_merged[head] = merge_ring "ring merged out of order or twice";
  rings_merged[head] := merge_ring + 1;
  if merge_ring = RINGS - 1 then
    assert !bin[head] "frame accumulated twice";
    bin[head] := true;
  end;

  if !dropping then
    push(head, false, merge_ring = RINGS - 1, FRAME, false, merge_ring);
  end;
  if merge_ring = RINGS - 1 then
    merge := M_DONE;
    undefine merge_ring;
  else
    merge_ring := merge_ring + 1;
  end;
end;

rule "merger writes the dump data"
  merge = M_DUMP_DATA & fifo_fill < FIFO
==>
begin
  assert bin_matches(head) "dump does not report exactly the frames before it";
  push(head, false, true, DUMP, false, 0);
  merge := M_DUMP_WAIT;
end;

rule "dump acknowledged, bin cleared"
  merge = M_DUMP_WAIT & flush = F_IDLE & taken_seen = written
==>
begin
  assert bin_matches(head) "dump clear erases a frame that it did not report";
  for t: token_t do
    bin[t] := false;
  end;
  dump_sent := false;
  head := head + 1;
  merge := M_START;
end;

rule "merger pops the token"
  merge = M_DONE & flush = F_IDLE
==>
begin
  dropping := false;
  head := head + 1;
  merge := M_START;
end;

-- CORE SIDE OF THE FLUSH

rule "core sees the read pointer"
  taken_seen != taken
==>
begin
  taken_seen := taken;
end;

rule "core sees the readout report"
  report_seen != report
==>
begin
  report_seen := report;
  switch flush
  case F_IDLE:
    assert report_seen = REPORT_RESET "readout report without a flush in progress";
    -- everything not known to be taken is lost, the record in progress too
    lost_pending := lost_pending + written - taken_seen;
    -- a header lost before it is known to be taken takes its count along
    if LOST_COUNT_KEPT & written > 0 & taken_seen = 0 then
      lost_pending := lost_pending + carried;
    end;
    switch merge
    case M_RINGS:
      dropping := true;
    case M_DUMP_DATA, M_DUMP_WAIT:
      merge := M_START;
    else
    end;
    request := true;
    flush := F_REQUEST;
  case F_REQUEST:
    assert report_seen != REPORT_NONE "acknowledge withdrawn before the flush";
    if report_seen = REPORT_ACK then
      clear_fifo();
      written := 0;
      taken_seen := 0;
      carried := 0;
      request := false;
      flush := F_WITHDRAW;
    end;
  case F_WITHDRAW:
    if report_seen = REPORT_NONE then
      flush := F_IDLE;
    elsif report_seen = REPORT_RESET then
      -- a second readout reset during the handshake
      request := true;
      flush := F_REQUEST;
    end;
  end;
end;

-- READOUT SIDE

rule "readout sees the request"
  request_seen != request & readout != R_RESET
==>
begin
  request_seen := request;
  switch readout
  case R_WAIT_REQUEST:
    assert request_seen "request withdrawn before the acknowledge";
    taken := 0;
    report := REPORT_ACK;
    readout := R_ACK;
  case R_ACK:
    assert !request_seen "request repeated";
    report := REPORT_NONE;
    readout := R_SETTLE;
  else
    error "flush request while the readout side runs";
  end;
end;

rule "readout settles"
  readout = R_SETTLE
==>
begin
  readout := R_RUN;
end;

-- A record is far longer than the pointer synchronizer, so the core has seen
-- the previous record taken before the last piece of the next one leaves.
rule "readout takes a piece"
  readout = R_RUN & fifo_fill > 0
  & (!fifo[0].last | taken_seen = taken)
==>
var piece: piece_t;
begin
  piece := fifo[0];
  for k: fifo_slot_t do
    if k < FIFO - 1 then
      fifo[k] := fifo[k + 1];
    end;
  end;
  undefine fifo[FIFO - 1];
  fifo_fill := fifo_fill - 1;

  -- host
  if piece.header then
    assert !host_open "header inside a record";
    host_open := true;
    host_header := piece;
    host_rings := 0;
  else
    assert host_open & piece.sequence = host_header.sequence "body piece without its header";
    if piece.kind = FRAME then
      assert piece.ring = host_rings "ring records out of order";
      host_rings := host_rings + 1;
    end;
  end;

  if piece.last then
    assert piece.kind = DUMP | host_rings = RINGS "frame record incomplete";
    host_lost_seen := host_lost_seen + host_header.lost;
    if host_header.sequence + 1 = host_last then
      assert host_header.repeat "record received twice";
    else
      assert host_header.sequence >= host_last "record out of token order";
      host_gaps := host_gaps + host_header.sequence - host_last;
      host_last := host_header.sequence + 1;
    end;
    assert host_gaps <= host_lost_seen "record lost without being counted";
    host_open := false;
    undefine host_header;
    host_rings := 0;
    taken := taken + 1;
  end;
end;

rule "readout reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  readout := R_RESET;
  report := REPORT_RESET;
  request_seen := false;
  host_open := false;
  undefine host_header;
  host_rings := 0;
end;

rule "readout reset released"
  readout = R_RESET
==>
begin
  readout := R_WAIT_REQUEST;
end;

-- INITIAL STATE

procedure reset_model();
begin
  undefine kind;
  undefine fifo;
  undefine host_header;
  issued := 0;
  frames_issued := 0;
  for id: engine_id_t do
    undefine engine[id];
    engine[id].busy := false;
    engine[id].queued := false;
  end;
  for k: store_slot_t do
    undefine store[k];
    store[k].valid := false;
  end;
  head := 0;
  merge := M_START;
  undefine merge_ring;
  dropping := false;
  dump_sent := false;
  lost_pending := 0;
  carried := 0;
  for t: token_t do
    bin[t] := false;
    rings_merged[t] := 0;
  end;
  fifo_fill := 0;
  written := 0;
  taken := 0;
  taken_seen := 0;
  flush := F_IDLE;
  request := false;
  request_seen := false;
  readout := R_RUN;
  report := REPORT_NONE;
  report_seen := REPORT_NONE;
  resets_left := RD_RESETS;
  host_last := 0;
  host_open := false;
  host_rings := 0;
  host_lost_seen := 0;
  host_gaps := 0;
end;

startstate "reset"
begin
  reset_model();
end;

-- PROPERTIES

invariant "frames before the head are fully merged"
  forall t: token_t do
    (t < head & kind[t] = FRAME) -> rings_merged[t] = RINGS
  end;

invariant "only the head frame is partly merged"
  forall t: token_t do
    (t != head & t < issued & kind[t] = FRAME) -> (rings_merged[t] = 0 | rings_merged[t] = RINGS)
  end;

-- END OF A RUN

function run_complete(): boolean;
begin
  return head = TOKENS & fifo_fill = 0 & flush = F_IDLE & readout = R_RUN & !host_open;
end;

rule "run complete, start again"
  run_complete()
==>
begin
  assert TOKENS - host_last + host_gaps <= host_lost_seen + lost_pending "record lost without being counted";
  assert forall t: token_t do kind[t] = FRAME -> rings_merged[t] = RINGS end "frame never merged";
  assert forall id: engine_id_t do !engine[id].busy end "engine still holds a frame";
  assert forall k: store_slot_t do !store[k].valid end "store still holds a record";
  reset_model();
end;

liveness "every run completes"
  run_complete();

-- REACHED SITUATIONS

cover "store full"
  forall k: store_slot_t do store[k].valid end;

cover "engine holds a record with the store full"
  (forall k: store_slot_t do store[k].valid end)
  & exists id: engine_id_t do engine[id].busy & engine[id].computed & engine[id].frame != head end;

cover "frame record dropped after a readout reset"
  dropping;

cover "dump sent again"
  exists k: fifo_slot_t do k < fifo_fill & fifo[k].header & fifo[k].repeat end;

cover "readout reset during the flush handshake"
  readout = R_RESET & flush != F_IDLE;

cover "late read pointer"
  taken_seen != taken & report = REPORT_RESET;
