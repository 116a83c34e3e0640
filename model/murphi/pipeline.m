-- SIZES
-- Queues 0 and 1 share head/next and credit row 0 and sit in rows 0 and 1 of
-- bitmap bank 0. Queue 2 has row 1 and bitmap bank 1. A queue gets at most
-- three events, so sequence numbers never wrap.
const
  QUEUES: 3;
  ROWS: 2;
  EVENTS: 7;
  SEQUENCES: 3;
  PARK_ENTRIES: 2;
  DISPATCH_ENTRIES: 2;
  RELEASE_ENTRIES: 2;
  MAX_LIMIT: 2;

type
  Queue: 0..QUEUES-1;
  Row: 0..ROWS-1;
  Half: 0..1;
  Bank: 0..1;
  Event: 0..EVENTS-1;
  EventCount: 0..EVENTS;
  Sequence: 0..SEQUENCES-1;
  SequenceCount: 0..SEQUENCES;
  RunLength: 1..SEQUENCES;
  Limit: 1..MAX_LIMIT;
  Outstanding: 0..MAX_LIMIT;
  ParkIndex: 0..PARK_ENTRIES-1;
  ParkCount: 0..PARK_ENTRIES;
  DispatchIndex: 0..DISPATCH_ENTRIES-1;
  DispatchCount: 0..DISPATCH_ENTRIES;
  ReleaseIndex: 0..RELEASE_ENTRIES-1;
  ReleaseCount: 0..RELEASE_ENTRIES;

  Kind: enum { OP_CREDIT, OP_COMPLETE, OP_CONFIG, OP_REISSUE, OP_ADMIT };

  -- memory rows
  HeadNext: record
    head: SequenceCount;
    next: SequenceCount;
  end;
  HeadNextRow: array [Half] of HeadNext;
  CreditHalf: record
    limit: Limit;
    outstanding: Outstanding;
  end;
  CreditRow: array [Half] of CreditHalf;
  Window: array [Sequence] of boolean;

  Bypass: record
    valid: boolean;
    row: Row;
  end;

  ParkEntry: record
    event: Event;
    woken: boolean;
  end;
  Parking: record
    entry: array [ParkIndex] of ParkEntry;
    count: ParkCount;
  end;

  DispatchEntry: record
    event: Event;
    sequence: Sequence;
  end;
  ReleaseEntry: record
    queue: Queue;
    first: Sequence;
    count: RunLength;
  end;

  Operation: record
    valid: boolean;
    kind: Kind;
    queue: Queue;
    event: Event;
    sequence: Sequence;
    count: RunLength;
    value: Limit;
  end;

  Outcome: record
    dispatched: boolean;
    sequence: Sequence;
    released: boolean;
    first: Sequence;
    count: RunLength;
  end;

var
  -- MEMORIES AND BYPASSES
  head_next: array [Row] of HeadNextRow;
  credit: array [Row] of CreditRow;
  bitmap: array [Queue] of Window;
  head_next_bypass: Bypass;
  head_next_bypass_data: HeadNextRow;
  credit_bypass: Bypass;
  credit_bypass_data: CreditRow;
  bitmap_bypass: array [Bank] of Bypass;
  bitmap_bypass_data: array [Bank] of Window;

  -- CYCLE 2 REGISTER AND READ DATA
  stage: Operation;
  read_head_next: HeadNextRow;
  read_credit: CreditRow;
  read_bitmap: Window;

  -- BUFFERS
  parking: Parking;
  dispatch_buffer: array [DispatchIndex] of DispatchEntry;
  dispatch_count: DispatchCount;
  release_buffer: array [ReleaseIndex] of ReleaseEntry;
  release_count: ReleaseCount;

  -- INPUT BUFFERS
  -- One entry per class. Mesh credits, output registers and the CONFIG
  -- starvation timer are left out.
  admit_in: Operation;
  complete_in: Operation;
  credit_in: Operation;
  config_in: Operation;

  -- ENVIRONMENT
  -- Cores, egress and ring act between clock edges.
  source: EventCount;
  held: array [Queue] of array [Sequence] of boolean;
  config_sent: boolean;

  -- SEQUENTIAL REFERENCE AND CHECKER STATE
  reference_head_next: array [Row] of HeadNextRow;
  reference_credit: array [Row] of CreditRow;
  reference_bitmap: array [Queue] of Window;
  reference_parking: Parking;
  dispatched: array [Event] of boolean;
  completed: array [Queue] of array [Sequence] of boolean;
  released: array [Queue] of SequenceCount;

-- EVENT MIX AND ADDRESSING

-- queue 1 (limit 2) gets events 0, 1 and 5, queue 0 (limit 1) gets 2 to 4, queue 2 gets 6
function QueueOf(e: Event): Queue;
begin
  switch e
  case 0, 1, 5:
    return 1;
  case 2, 3, 4:
    return 0;
  else
    return 2;
  end;
end;

function ExpectedSequence(e: Event): Sequence;
var count: 0..EVENTS;
begin
  count := 0;
  for i: Event do
    if i < e & QueueOf(i) = QueueOf(e) then
      count := count + 1;
    end;
  end;
  return count;
end;

function RowOf(q: Queue): Row;
begin
  return q / 2;
end;

function HalfOf(q: Queue): Half;
begin
  return q % 2;
end;

function BankOf(q: Queue): Bank;
begin
  return q / 2;
end;

function BitmapRowOf(q: Queue): Row;
begin
  return q % 2;
end;

-- PARKING BUFFER

function Parked(var buffer: Parking; q: Queue): boolean;
begin
  for i: ParkIndex do
    if i < buffer.count then
      if QueueOf(buffer.entry[i].event) = q then
        return true;
      end;
    end;
  end;
  return false;
end;

function Find(var buffer: Parking; e: Event): ParkCount;
begin
  for i: ParkIndex do
    if i < buffer.count then
      if buffer.entry[i].event = e then
        return i;
      end;
    end;
  end;
  return PARK_ENTRIES;
end;

function OldestOf(var buffer: Parking; q: Queue): ParkCount;
begin
  for i: ParkIndex do
    if i < buffer.count then
      if QueueOf(buffer.entry[i].event) = q then
        return i;
      end;
    end;
  end;
  return PARK_ENTRIES;
end;

procedure WakeOldest(var buffer: Parking; q: Queue);
var p: ParkCount;
begin
  p := OldestOf(buffer, q);
  if p < PARK_ENTRIES then
    buffer.entry[p].woken := true;
  end;
end;

procedure Append(var buffer: Parking; e: Event);
begin
  assert buffer.count < PARK_ENTRIES "parking buffer overflow";
  buffer.entry[buffer.count].event := e;
  buffer.entry[buffer.count].woken := false;
  buffer.count := buffer.count + 1;
end;

procedure Remove(var buffer: Parking; p: ParkIndex);
begin
  for i: ParkIndex do
    if i >= p & i + 1 < buffer.count then
      buffer.entry[i] := buffer.entry[i + 1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.entry[buffer.count];
end;

-- OPERATIONS
-- Each works on the rows it is given, so the pipeline and the reference
-- share the code and differ only in where their rows come from.

procedure NoOutcome(var outcome: Outcome);
begin
  outcome.dispatched := false;
  outcome.released := false;
  undefine outcome.sequence;
  undefine outcome.first;
  undefine outcome.count;
end;

procedure SequenceEvent(var hn: HeadNextRow; var cr: CreditRow; h: Half; var outcome: Outcome);
begin
  outcome.dispatched := true;
  outcome.sequence := hn[h].next;
  hn[h].next := hn[h].next + 1;
  cr[h].outstanding := cr[h].outstanding + 1;
end;

procedure AdmitEvent(var hn: HeadNextRow; var cr: CreditRow; var buffer: Parking; e: Event;
                     var outcome: Outcome);
var q: Queue;
    h: Half;
begin
  q := QueueOf(e);
  h := HalfOf(q);
  NoOutcome(outcome);
  if cr[h].outstanding < cr[h].limit & !Parked(buffer, q) then
    SequenceEvent(hn, cr, h, outcome);
  else
    Append(buffer, e);
  end;
end;

procedure ReissueEvent(var hn: HeadNextRow; var cr: CreditRow; var buffer: Parking; e: Event;
                       var outcome: Outcome);
var q: Queue;
    h: Half;
    p: ParkCount;
begin
  q := QueueOf(e);
  h := HalfOf(q);
  NoOutcome(outcome);
  p := Find(buffer, e);
  if p = PARK_ENTRIES then
    error "REISSUE of an event that is no longer parked";
  end;
  assert p = OldestOf(buffer, q) "REISSUE of an entry that is not its queue's oldest";
  if cr[h].outstanding < cr[h].limit then
    SequenceEvent(hn, cr, h, outcome);
    Remove(buffer, p);
    if Parked(buffer, q) & cr[h].outstanding < cr[h].limit then
      WakeOldest(buffer, q);
    end;
  else
    buffer.entry[p].woken := false;
  end;
end;

procedure CompleteEvent(var hn: HeadNextRow; var window: Window; q: Queue; s: Sequence;
                        var outcome: Outcome);
var h: Half;
    run: 0..SEQUENCES;
    scanning: boolean;
begin
  h := HalfOf(q);
  NoOutcome(outcome);
  if s < hn[h].head | s >= hn[h].next | window[s] then
    error "completion dropped";
  end;
  window[s] := true;
  run := 0;
  scanning := true;
  for i: Sequence do
    if scanning & i >= hn[h].head then
      if i < hn[h].next & window[i] then
        window[i] := false;
        run := run + 1;
      else
        scanning := false;
      end;
    end;
  end;
  if run > 0 then
    outcome.released := true;
    outcome.first := hn[h].head;
    outcome.count := run;
    hn[h].head := hn[h].head + run;
  end;
end;

procedure ReturnCredit(var cr: CreditRow; var buffer: Parking; q: Queue; c: RunLength);
var h: Half;
begin
  h := HalfOf(q);
  if c > cr[h].outstanding then
    error "credit underflow";
  end;
  cr[h].outstanding := cr[h].outstanding - c;
  if Parked(buffer, q) & cr[h].outstanding < cr[h].limit then
    WakeOldest(buffer, q);
  end;
end;

procedure WriteLimit(var cr: CreditRow; var buffer: Parking; q: Queue; v: Limit);
var h: Half;
    raised: boolean;
begin
  h := HalfOf(q);
  raised := v > cr[h].limit;
  cr[h].limit := v;
  if raised & Parked(buffer, q) & cr[h].outstanding < v then
    WakeOldest(buffer, q);
  end;
end;

-- ARBITER

-- An entry whose REISSUE is in cycle 2 still shows its woken mark, so it is
-- skipped here to avoid issuing it twice.
function OldestWoken(): ParkCount;
begin
  for i: ParkIndex do
    if i < parking.count then
      if parking.entry[i].woken
         & !(stage.valid & stage.kind = OP_REISSUE & stage.event = parking.entry[i].event) then
        return i;
      end;
    end;
  end;
  return PARK_ENTRIES;
end;

function Reserved(k: Kind): 0..1;
begin
  if stage.valid & stage.kind = k then
    return 1;
  end;
  return 0;
end;

function DispatchReserved(): 0..2;
begin
  return Reserved(OP_ADMIT) + Reserved(OP_REISSUE);
end;

function CanComplete(): boolean;
begin
  return complete_in.valid & release_count + Reserved(OP_COMPLETE) < RELEASE_ENTRIES;
end;

function CanReissue(): boolean;
begin
  return OldestWoken() < PARK_ENTRIES & dispatch_count + DispatchReserved() < DISPATCH_ENTRIES;
end;

function CanAdmit(): boolean;
begin
  return admit_in.valid & dispatch_count + DispatchReserved() < DISPATCH_ENTRIES
    & parking.count + Reserved(OP_ADMIT) < PARK_ENTRIES;
end;

procedure Empty(var op: Operation);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.queue;
  undefine op.event;
  undefine op.sequence;
  undefine op.count;
  undefine op.value;
end;

-- CYCLE 2

procedure PushDispatch(e: Event; var pipe: Outcome; var reference: Outcome);
begin
  assert reference.dispatched = pipe.dispatched "pipeline and reference disagree on dispatch";
  if pipe.dispatched then
    assert pipe.sequence = reference.sequence "pipeline and reference disagree on the sequence";
    assert !dispatched[e] "event dispatched twice";
    assert pipe.sequence = ExpectedSequence(e) "sequence out of arrival order";
    assert dispatch_count < DISPATCH_ENTRIES "dispatch buffer overflow";
    dispatched[e] := true;
    dispatch_buffer[dispatch_count].event := e;
    dispatch_buffer[dispatch_count].sequence := pipe.sequence;
    dispatch_count := dispatch_count + 1;
  end;
end;

procedure PushRelease(q: Queue; var pipe: Outcome; var reference: Outcome);
begin
  assert reference.released = pipe.released "pipeline and reference disagree on release";
  if pipe.released then
    assert pipe.first = reference.first & pipe.count = reference.count
      "pipeline and reference disagree on the run";
    assert release_count < RELEASE_ENTRIES "release buffer overflow";
    release_buffer[release_count].queue := q;
    release_buffer[release_count].first := pipe.first;
    release_buffer[release_count].count := pipe.count;
    release_count := release_count + 1;
  end;
end;

procedure WriteHeadNext(r: Row; var data: HeadNextRow);
begin
  head_next[r] := data;
  head_next_bypass.valid := true;
  head_next_bypass.row := r;
  head_next_bypass_data := data;
end;

procedure WriteCredit(r: Row; var data: CreditRow);
begin
  credit[r] := data;
  credit_bypass.valid := true;
  credit_bypass.row := r;
  credit_bypass_data := data;
end;

procedure WriteBitmap(q: Queue; var data: Window);
var b: Bank;
begin
  b := BankOf(q);
  bitmap[q] := data;
  bitmap_bypass[b].valid := true;
  bitmap_bypass[b].row := BitmapRowOf(q);
  bitmap_bypass_data[b] := data;
end;

procedure FinishOperation();
var q: Queue;
    r: Row;
    b: Bank;
    hn: HeadNextRow;
    cr: CreditRow;
    window: Window;
    pipe: Outcome;
    reference: Outcome;
begin
  q := stage.queue;
  r := RowOf(q);
  b := BankOf(q);

  -- rows as cycle 2 sees them: a bypass holding the row wins over the read data
  if head_next_bypass.valid & head_next_bypass.row = r then
    hn := head_next_bypass_data;
  else
    hn := read_head_next;
  end;
  if credit_bypass.valid & credit_bypass.row = r then
    cr := credit_bypass_data;
  else
    cr := read_credit;
  end;
  if bitmap_bypass[b].valid & bitmap_bypass[b].row = BitmapRowOf(q) then
    window := bitmap_bypass_data[b];
  else
    window := read_bitmap;
  end;

  -- COVERAGE
  if stage.kind != OP_CREDIT & stage.kind != OP_CONFIG then
    cover "head/next bypass supplies a newer row" hn != read_head_next;
  end;
  if stage.kind != OP_COMPLETE then
    cover "credit bypass supplies a newer row" cr != read_credit;
  end;
  if stage.kind = OP_COMPLETE then
    cover "bitmap bypass supplies a newer row" window != read_bitmap;
  end;

  switch stage.kind
  case OP_ADMIT:
    AdmitEvent(reference_head_next[r], reference_credit[r], reference_parking, stage.event, reference);
    cover "ADMIT parks behind a parked entry while its queue has room"
      cr[HalfOf(q)].outstanding < cr[HalfOf(q)].limit & Parked(parking, q);
    AdmitEvent(hn, cr, parking, stage.event, pipe);
    PushDispatch(stage.event, pipe, reference);
    if pipe.dispatched then
      WriteHeadNext(r, hn);
      WriteCredit(r, cr);
    end;

  case OP_REISSUE:
    ReissueEvent(reference_head_next[r], reference_credit[r], reference_parking, stage.event, reference);
    cover "REISSUE finds its queue full and stays parked"
      cr[HalfOf(q)].outstanding >= cr[HalfOf(q)].limit;
    ReissueEvent(hn, cr, parking, stage.event, pipe);
    cover "REISSUE wakes the next entry of its queue"
      pipe.dispatched & Parked(parking, q) & parking.entry[OldestOf(parking, q)].woken;
    PushDispatch(stage.event, pipe, reference);
    if pipe.dispatched then
      WriteHeadNext(r, hn);
      WriteCredit(r, cr);
    end;

  case OP_COMPLETE:
    CompleteEvent(reference_head_next[r], reference_bitmap[q], q, stage.sequence, reference);
    CompleteEvent(hn, window, q, stage.sequence, pipe);
    PushRelease(q, pipe, reference);
    cover "COMPLETE releases a run of two" pipe.released & pipe.count = 2;
    WriteHeadNext(r, hn);
    WriteBitmap(q, window);

  case OP_CREDIT:
    ReturnCredit(reference_credit[r], reference_parking, q, stage.count);
    ReturnCredit(cr, parking, q, stage.count);
    cover "CREDIT of two wakes a parked entry"
      stage.count = 2 & Parked(parking, q) & parking.entry[OldestOf(parking, q)].woken;
    WriteCredit(r, cr);

  case OP_CONFIG:
    WriteLimit(reference_credit[r], reference_parking, q, stage.value);
    WriteLimit(cr, parking, q, stage.value);
    cover "limit write wakes a parked entry"
      Parked(parking, q) & parking.entry[OldestOf(parking, q)].woken;
    cover "limit lowered below outstanding" cr[HalfOf(q)].outstanding > stage.value;
    WriteCredit(r, cr);
  end;
end;

-- CLOCK

rule "clock"
  true
==>
var next_op: Operation;
    next_head_next: HeadNextRow;
    next_credit: CreditRow;
    next_bitmap: Window;
    p: ParkCount;
begin
  -- arbitration on this cycle's state
  Empty(next_op);
  if credit_in.valid then
    next_op := credit_in;
    Empty(credit_in);
  elsif CanComplete() then
    next_op := complete_in;
    Empty(complete_in);
  elsif config_in.valid then
    next_op := config_in;
    Empty(config_in);
  elsif CanReissue() then
    p := OldestWoken();
    next_op.valid := true;
    next_op.kind := OP_REISSUE;
    next_op.event := parking.entry[p].event;
    next_op.queue := QueueOf(next_op.event);
  elsif CanAdmit() then
    next_op := admit_in;
    Empty(admit_in);
  end;

  -- COVERAGE
  if next_op.valid & stage.valid then
    cover "back-to-back ADMITs of one queue"
      next_op.kind = OP_ADMIT & stage.kind = OP_ADMIT & next_op.queue = stage.queue;
    cover "back-to-back COMPLETEs of one queue"
      next_op.kind = OP_COMPLETE & stage.kind = OP_COMPLETE & next_op.queue = stage.queue;
    cover "back-to-back operations on row neighbors"
      RowOf(next_op.queue) = RowOf(stage.queue) & next_op.queue != stage.queue;
    cover "REISSUE behind an operation on its queue"
      next_op.kind = OP_REISSUE & next_op.queue = stage.queue;
  end;
  cover "ADMIT waits for the parking buffer"
    admit_in.valid & parking.count + Reserved(OP_ADMIT) = PARK_ENTRIES;

  -- the new operation's read returns old data on the edge that cycle 2 writes
  undefine next_head_next;
  undefine next_credit;
  undefine next_bitmap;
  if next_op.valid then
    switch next_op.kind
    case OP_ADMIT, OP_REISSUE:
      next_head_next := head_next[RowOf(next_op.queue)];
      next_credit := credit[RowOf(next_op.queue)];
    case OP_COMPLETE:
      next_head_next := head_next[RowOf(next_op.queue)];
      next_bitmap := bitmap[next_op.queue];
    case OP_CREDIT, OP_CONFIG:
      next_credit := credit[RowOf(next_op.queue)];
    end;
  end;

  if stage.valid then
    FinishOperation();
  end;
  stage := next_op;
  read_head_next := next_head_next;
  read_credit := next_credit;
  read_bitmap := next_bitmap;
end;

-- ENVIRONMENT

rule "event arrives"
  source < EVENTS & !admit_in.valid
==>
begin
  admit_in.valid := true;
  admit_in.kind := OP_ADMIT;
  admit_in.event := source;
  admit_in.queue := QueueOf(source);
  source := source + 1;
end;

rule "egress takes a dispatch"
  dispatch_count > 0
==>
begin
  held[QueueOf(dispatch_buffer[0].event)][dispatch_buffer[0].sequence] := true;
  for i: DispatchIndex do
    if i + 1 < dispatch_count then
      dispatch_buffer[i] := dispatch_buffer[i + 1];
    end;
  end;
  dispatch_count := dispatch_count - 1;
  undefine dispatch_buffer[dispatch_count];
end;

ruleset q: Queue; s: Sequence do
  rule "core completes"
    held[q][s] & !complete_in.valid
  ==>
  begin
    held[q][s] := false;
    completed[q][s] := true;
    complete_in.valid := true;
    complete_in.kind := OP_COMPLETE;
    complete_in.queue := q;
    complete_in.sequence := s;
  end;
end;

rule "egress takes a release"
  release_count > 0 & !credit_in.valid
==>
var q: Queue;
begin
  q := release_buffer[0].queue;
  assert release_buffer[0].first = released[q] "release out of order";
  for s: Sequence do
    if s >= release_buffer[0].first & s < release_buffer[0].first + release_buffer[0].count then
      assert completed[q][s] "release of an event not completed";
    end;
  end;
  released[q] := released[q] + release_buffer[0].count;

  credit_in.valid := true;
  credit_in.kind := OP_CREDIT;
  credit_in.queue := q;
  credit_in.count := release_buffer[0].count;

  for i: ReleaseIndex do
    if i + 1 < release_count then
      release_buffer[i] := release_buffer[i + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine release_buffer[release_count];
end;

-- one limit write: raise queue 0 to 2, or lower queue 1 to 1
ruleset raise: boolean do
  rule "ring writes a limit"
    !config_sent
  ==>
  begin
    config_sent := true;
    config_in.valid := true;
    config_in.kind := OP_CONFIG;
    if raise then
      config_in.queue := 0;
      config_in.value := 2;
    else
      config_in.queue := 1;
      config_in.value := 1;
    end;
  end;
end;

startstate
begin
  -- queue 0 was configured to limit 1, the others keep the default
  for r: Row do
    for h: Half do
      head_next[r][h].head := 0;
      head_next[r][h].next := 0;
      credit[r][h].limit := MAX_LIMIT;
      credit[r][h].outstanding := 0;
    end;
  end;
  credit[0][0].limit := 1;
  for q: Queue do
    for s: Sequence do
      bitmap[q][s] := false;
      held[q][s] := false;
      completed[q][s] := false;
    end;
    released[q] := 0;
  end;
  clear head_next_bypass;
  undefine head_next_bypass.row;
  undefine head_next_bypass_data;
  clear credit_bypass;
  undefine credit_bypass.row;
  undefine credit_bypass_data;
  for b: Bank do
    bitmap_bypass[b].valid := false;
    undefine bitmap_bypass[b].row;
    undefine bitmap_bypass_data[b];
  end;

  Empty(stage);
  undefine read_head_next;
  undefine read_credit;
  undefine read_bitmap;

  undefine parking.entry;
  parking.count := 0;
  undefine dispatch_buffer;
  dispatch_count := 0;
  undefine release_buffer;
  release_count := 0;

  Empty(admit_in);
  Empty(complete_in);
  Empty(credit_in);
  Empty(config_in);
  source := 0;
  config_sent := false;

  reference_head_next := head_next;
  reference_credit := credit;
  reference_bitmap := bitmap;
  reference_parking := parking;
  for e: Event do
    dispatched[e] := false;
  end;
end;

-- PROPERTIES

invariant "memories equal the reference"
  head_next = reference_head_next & credit = reference_credit & bitmap = reference_bitmap;

invariant "parking buffer equals the reference"
  parking.count = reference_parking.count
  & forall i: ParkIndex do
      i < parking.count ->
        parking.entry[i].event = reference_parking.entry[i].event
        & parking.entry[i].woken = reference_parking.entry[i].woken
    end;

invariant "outstanding covers the window and stays within the limit"
  forall q: Queue do
    reference_head_next[RowOf(q)][HalfOf(q)].next - reference_head_next[RowOf(q)][HalfOf(q)].head
      <= reference_credit[RowOf(q)][HalfOf(q)].outstanding
    & reference_credit[RowOf(q)][HalfOf(q)].outstanding <= MAX_LIMIT
  end;

invariant "one woken entry per queue, and it is the oldest"
  forall i: ParkIndex do
    i < reference_parking.count & reference_parking.entry[i].woken ->
      OldestOf(reference_parking, QueueOf(reference_parking.entry[i].event)) = i
  end;

invariant "a queue with room has its oldest parked entry woken"
  forall q: Queue do
    Parked(reference_parking, q)
    & reference_credit[RowOf(q)][HalfOf(q)].outstanding < reference_credit[RowOf(q)][HalfOf(q)].limit
    -> reference_parking.entry[OldestOf(reference_parking, q)].woken
  end;

invariant "window bits only between head and next"
  forall q: Queue do
    forall s: Sequence do
      reference_bitmap[q][s] ->
        reference_head_next[RowOf(q)][HalfOf(q)].head <= s
        & s < reference_head_next[RowOf(q)][HalfOf(q)].next
    end
  end;

function Drained(): boolean;
begin
  return source = EVENTS & config_sent & !stage.valid
    & !admit_in.valid & !complete_in.valid & !credit_in.valid & !config_in.valid
    & parking.count = 0 & dispatch_count = 0 & release_count = 0
    & forall q: Queue do forall s: Sequence do !held[q][s] end end;
end;

invariant "drained means every event was dispatched and released"
  Drained() ->
    forall e: Event do dispatched[e] end
    & forall q: Queue do
        released[q] = reference_head_next[RowOf(q)][HalfOf(q)].next
        & reference_head_next[RowOf(q)][HalfOf(q)].head = released[q]
        & reference_credit[RowOf(q)][HalfOf(q)].outstanding = 0
      end;

liveness "every state can drain"
  Drained();
