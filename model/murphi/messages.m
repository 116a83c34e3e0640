-- SIZES
-- Limit 2 stands for the default of 64. A queue gets at most three events, so
-- sequence numbers never wrap and the 6-bit modulo arithmetic is not modeled.
const
  QUEUES: 2;
  EVENTS: 4;
  SEQUENCES: 3;
  PARK_ENTRIES: 2;
  DEFAULT_LIMIT: 2;
  IN_TURN: 2;                    -- write of queue 0's limit, then a read of it
  ACCESSES: 3;                   -- and a write of it sent out of turn

type
  Queue: 0..QUEUES-1;
  Event: 0..EVENTS-1;
  EventCount: 0..EVENTS;
  Sequence: 0..SEQUENCES-1;
  SequenceCount: 0..SEQUENCES;
  RunLength: 1..SEQUENCES;
  Limit: 1..DEFAULT_LIMIT;
  Outstanding: 0..DEFAULT_LIMIT;
  ParkIndex: 0..PARK_ENTRIES-1;
  ParkCount: 0..PARK_ENTRIES;
  Access: 0..ACCESSES-1;
  AccessCount: 0..ACCESSES;
  AccessStatus: enum { UNSENT, SENT, ANSWERED, CLOSED };

  CorePhase: enum { CORE_RESET, CORE_INIT, CORE_READY };
  RingPhase: enum { RING_RESET, RING_IDLE, RING_BUSY, RING_DRAIN };

  ParkEntry: record
    event: Event;
    woken: boolean;
  end;

  AdmitLink: record
    full: boolean;
    event: Event;
  end;

  DispatchEntry: record
    full: boolean;
    event: Event;
    sequence: Sequence;
  end;

  CompletionLink: record
    full: boolean;
    queue: Queue;
    sequence: Sequence;
  end;

  ReleaseEntry: record
    full: boolean;
    queue: Queue;
    first: Sequence;
    count: RunLength;
  end;

  CreditLink: record
    full: boolean;
    queue: Queue;
    count: RunLength;
  end;

var
  -- EVENT SOURCE AND MESH
  -- One channel of one entry per class, because each directional link carries
  -- one class. Link credits are the free entries.
  source: EventCount;
  admit_link: AdmitLink;
  completion_link: CompletionLink;
  credit_link: CreditLink;

  -- SLICE
  -- Each operation is one atomic step here; the pipeline has its own model.
  core_phase: CorePhase;
  head: array [Queue] of SequenceCount;
  next: array [Queue] of SequenceCount;
  outstanding: array [Queue] of Outstanding;
  limit: array [Queue] of Limit;
  window: array [Queue] of array [Sequence] of boolean;
  park: array [ParkIndex] of ParkEntry;
  park_count: ParkCount;
  dispatch_buffer: DispatchEntry;  -- also stands for the egress and the east port
  release_buffer: ReleaseEntry;     -- also stands for the egress

  -- CORES
  held: array [Queue] of array [Sequence] of boolean;

  -- RING HOST
  -- ANSWERED is an answer on its way round the ring to the host, and CLOSED an
  -- access whose answer the host has taken or given up after a ring reset.
  host_next: AccessCount;        -- next access in turn
  extra_next: AccessCount;       -- next access out of turn
  status: array [Access] of AccessStatus;
  refused: array [Access] of boolean;

  -- RING NODE
  node_request: boolean;
  node_access: Access;

  -- RING SIDE OF THE BRIDGE
  ring_phase: RingPhase;
  req: boolean;
  done: boolean;
  answer_error: boolean;         -- answer taken on the way into drain
  ack_sync: boolean;
  ready_sync: boolean;

  -- CORE SIDE OF THE BRIDGE
  req_sync: boolean;
  req_seen: boolean;
  ack: boolean;
  busy: boolean;
  cancelled: boolean;
  captured: Access;
  result_valid: boolean;
  result_access: Access;
  result_error: boolean;

  -- RESETS
  core_resets: 0..1;
  ring_resets: 0..1;

  -- CHECKER STATE
  accepted: array [Event] of boolean;
  dispatched: array [Event] of boolean;
  expected: array [Event] of Sequence;
  arrived: array [Queue] of SequenceCount;
  completed: array [Queue] of array [Sequence] of boolean;
  released: array [Queue] of SequenceCount;
  performed: array [Access] of boolean;
  performed_epoch: array [Access] of 0..1;
  not_ready_seen: boolean;

-- HELPERS

-- three events for queue 0 fill the parking buffer ahead of queue 1's event
function QueueOf(e: Event): Queue;
begin
  if e = 3 then
    return 1;
  end;
  return 0;
end;

function Parked(q: Queue): boolean;
begin
  for i: ParkIndex do
    if i < park_count then
      if QueueOf(park[i].event) = q then
        return true;
      end;
    end;
  end;
  return false;
end;

function OldestWoken(): ParkCount;
begin
  for i: ParkIndex do
    if i < park_count then
      if park[i].woken then
        return i;
      end;
    end;
  end;
  return PARK_ENTRIES;
end;

function CoreSawRequest(): boolean;
begin
  return req_sync = req & (core_phase = CORE_RESET | req_seen = req_sync);
end;

procedure WakeOldest(q: Queue);
var found: boolean;
begin
  found := false;
  for i: ParkIndex do
    if i < park_count & !found then
      if QueueOf(park[i].event) = q then
        park[i].woken := true;
        found := true;
      end;
    end;
  end;
end;

procedure RemoveParked(p: ParkIndex);
begin
  for i: ParkIndex do
    if i >= p & i + 1 < park_count then
      park[i] := park[i + 1];
    end;
  end;
  park_count := park_count - 1;
  undefine park[park_count];
end;

procedure SequenceEvent(e: Event);
var q: Queue;
begin
  q := QueueOf(e);
  assert outstanding[q] < limit[q] "sequenced at the limit";
  assert !dispatched[e] "event dispatched twice";
  assert next[q] = expected[e] "sequence out of arrival order";
  dispatch_buffer.full := true;
  dispatch_buffer.event := e;
  dispatch_buffer.sequence := next[q];
  dispatched[e] := true;
  next[q] := next[q] + 1;
  outstanding[q] := outstanding[q] + 1;
end;

-- SLICE OPERATIONS

procedure DoCredit();
var q: Queue;
begin
  q := credit_link.queue;
  if credit_link.count > outstanding[q] then
    error "credit underflow";
  end;
  outstanding[q] := outstanding[q] - credit_link.count;
  cover "CREDIT of two" credit_link.count = 2;
  credit_link.full := false;
  undefine credit_link.queue;
  undefine credit_link.count;
  if Parked(q) & outstanding[q] < limit[q] then
    WakeOldest(q);
  end;
end;

procedure DoComplete();
var q: Queue;
    s: Sequence;
    run: 0..SEQUENCES;
    scanning: boolean;
begin
  q := completion_link.queue;
  s := completion_link.sequence;
  completion_link.full := false;
  undefine completion_link.queue;
  undefine completion_link.sequence;

  if s < head[q] | s >= next[q] | window[q][s] then
    error "completion outside the window or repeated";
  end;
  window[q][s] := true;

  run := 0;
  scanning := true;
  for i: Sequence do
    if scanning & i >= head[q] then
      if i < next[q] & window[q][i] then
        window[q][i] := false;
        run := run + 1;
      else
        scanning := false;
      end;
    end;
  end;

  if run > 0 then
    release_buffer.full := true;
    release_buffer.queue := q;
    release_buffer.first := head[q];
    release_buffer.count := run;
    head[q] := head[q] + run;
  end;
end;

procedure DoConfig();
var a: Access;
begin
  a := captured;
  assert !performed[a] "ring access performed twice";
  performed[a] := true;
  performed_epoch[a] := core_resets;

  -- every access but 1 raises queue 0's limit to 2, access 1 only reads it
  if a != 1 then
    limit[0] := 2;
    if Parked(0) & outstanding[0] < limit[0] then
      WakeOldest(0);
    end;
  end;

  result_valid := true;
  result_access := a;
  result_error := false;
  busy := false;
  undefine captured;
  cover "core side finishes an access cut by a ring reset" cancelled;

  -- The request fell during the access, so nobody waits for this result.
  -- Re-arming the edge detector lets a request raised meanwhile start anew.
  if cancelled then
    cancelled := false;
    req_seen := false;
  else
    ack := true;
  end;
end;

procedure DoReissue(p: ParkIndex);
var e: Event;
    q: Queue;
begin
  e := park[p].event;
  q := QueueOf(e);
  if outstanding[q] < limit[q] then
    SequenceEvent(e);
    RemoveParked(p);
    if Parked(q) & outstanding[q] < limit[q] then
      WakeOldest(q);
      cover "REISSUE wakes the next entry of its queue" true;
    end;
  else
    park[p].woken := false;
  end;
end;

procedure DoAdmit();
var e: Event;
    q: Queue;
begin
  e := admit_link.event;
  q := QueueOf(e);
  admit_link.full := false;
  undefine admit_link.event;
  expected[e] := arrived[q];
  arrived[q] := arrived[q] + 1;
  if outstanding[q] < limit[q] & !Parked(q) then
    SequenceEvent(e);
  else
    park[park_count].event := e;
    park[park_count].woken := false;
    park_count := park_count + 1;
  end;
end;

function CanComplete(): boolean;
begin
  return completion_link.full & !release_buffer.full;
end;

function CanConfig(): boolean;
begin
  return busy & core_phase = CORE_READY;
end;

function CanReissue(): boolean;
begin
  return OldestWoken() < PARK_ENTRIES & !dispatch_buffer.full;
end;

function CanAdmit(): boolean;
begin
  return admit_link.full & !dispatch_buffer.full & park_count < PARK_ENTRIES;
end;

-- one operation per step, in the slice's priority order
rule "slice operation"
  core_phase = CORE_READY
  & (credit_link.full | CanComplete() | CanConfig() | CanReissue() | CanAdmit())
==>
begin
  cover "ADMIT waits for the parking buffer" admit_link.full & park_count = PARK_ENTRIES;
  cover "CREDIT, COMPLETE and ADMIT wait together"
    credit_link.full & completion_link.full & admit_link.full;
  if credit_link.full then
    DoCredit();
  elsif CanComplete() then
    DoComplete();
  elsif CanConfig() then
    DoConfig();
  elsif CanReissue() then
    DoReissue(OldestWoken());
  else
    DoAdmit();
  end;
end;

-- EVENT SOURCE, CORES AND EGRESS

rule "ingress accepts an event"
  core_phase = CORE_READY & source < EVENTS & !admit_link.full
==>
begin
  admit_link.full := true;
  admit_link.event := source;
  accepted[source] := true;
  source := source + 1;
end;

rule "core takes a dispatch"
  dispatch_buffer.full
==>
begin
  held[QueueOf(dispatch_buffer.event)][dispatch_buffer.sequence] := true;
  dispatch_buffer.full := false;
  undefine dispatch_buffer.event;
  undefine dispatch_buffer.sequence;
end;

ruleset q: Queue; s: Sequence do
  rule "core completes"
    held[q][s] & !completion_link.full
  ==>
  begin
    held[q][s] := false;
    completed[q][s] := true;
    completion_link.full := true;
    completion_link.queue := q;
    completion_link.sequence := s;
  end;
end;

-- the egress holds the release until its CREDIT flit can be injected
rule "east port accepts a release"
  release_buffer.full & !credit_link.full
==>
var q: Queue;
begin
  q := release_buffer.queue;
  assert release_buffer.first = released[q] "release out of order";
  for s: Sequence do
    if s >= release_buffer.first & s < release_buffer.first + release_buffer.count then
      assert completed[q][s] "release of an event not completed";
    end;
  end;
  released[q] := released[q] + release_buffer.count;

  credit_link.full := true;
  credit_link.queue := q;
  credit_link.count := release_buffer.count;
  release_buffer.full := false;
  undefine release_buffer.queue;
  undefine release_buffer.first;
  undefine release_buffer.count;
end;

-- CORE RESET

-- Clears the slice, the top, every link and the cores (link-reset rule).
rule "core reset"
  core_resets = 0
==>
begin
  cover "core reset during a ring request" ring_phase = RING_BUSY;
  cover "core reset with an acknowledge high" ack;
  core_resets := 1;
  core_phase := CORE_RESET;
  not_ready_seen := false;

  for q: Queue do
    head[q] := 0;
    next[q] := 0;
    outstanding[q] := 0;
    limit[q] := DEFAULT_LIMIT;
    arrived[q] := 0;
    released[q] := 0;
    for s: Sequence do
      window[q][s] := false;
      held[q][s] := false;
      completed[q][s] := false;
    end;
  end;
  undefine park;
  park_count := 0;

  clear admit_link;
  undefine admit_link.event;
  clear dispatch_buffer;
  undefine dispatch_buffer.event;
  undefine dispatch_buffer.sequence;
  clear completion_link;
  undefine completion_link.queue;
  undefine completion_link.sequence;
  clear release_buffer;
  undefine release_buffer.queue;
  undefine release_buffer.first;
  undefine release_buffer.count;
  clear credit_link;
  undefine credit_link.queue;
  undefine credit_link.count;
  for e: Event do
    accepted[e] := false;
    undefine expected[e];
  end;

  -- Edge detector resets to "seen". The result register has no reset, so a
  -- synchronized acknowledge that is still high returns the access's own result.
  req_seen := true;
  ack := false;
  busy := false;
  cancelled := false;
  undefine captured;
end;

rule "core reset ends"
  core_phase = CORE_RESET
==>
begin
  core_phase := CORE_INIT;
end;

-- Initialization (128 cycles) outlasts the ring side's synchronizer, so the
-- ring side sees core_ready low for at least one ring cycle.
rule "initialization ends"
  core_phase = CORE_INIT & not_ready_seen
==>
begin
  core_phase := CORE_READY;
end;

-- CORE SIDE OF THE BRIDGE

-- Each level of the request lasts a ring cycle (four core cycles), so the core
-- side samples every level before the synchronized copy changes again.
ruleset update: boolean do
  rule "core side of the bridge"
    update -> req_sync != req
  ==>
  begin
    if core_phase != CORE_RESET then
      if req_sync & !req_seen then
        if busy then
          -- a request that fell and rose again during the access waits for it
          assert cancelled "second access while one is in progress";
        elsif core_phase = CORE_INIT then
          cover "request seen during initialization" true;
          assert !isundefined(node_access) "access captured from reset data";
          result_valid := true;
          result_access := node_access;
          result_error := true;
          ack := true;
        else
          -- capture the access, since a ring reset clears the ring side's copy
          assert !isundefined(node_access) "access captured from reset data";
          busy := true;
          captured := node_access;
        end;
      end;
      if !req_sync then
        ack := false;
        if busy then
          cancelled := true;
        end;
      end;
      req_seen := req_sync;
    end;
    if update then
      req_sync := req;
    end;
  end;
end;

-- RING HOST AND NODE

function HostWaits(): boolean;
begin
  return exists a: Access do status[a] = SENT | status[a] = ANSWERED end;
end;

-- With no request out of turn left, the way back to the host changes nothing,
-- so the answer is taken at once to keep the state space small.
procedure Answer(a: Access);
begin
  assert status[a] = SENT "access answered twice";
  if extra_next < ACCESSES then
    status[a] := ANSWERED;
  else
    status[a] := CLOSED;
  end;
end;

-- A node that still holds a request refuses the new one in its place with
-- error 4 (busy). The arrival happens between two ring cycles, so a request
-- absorbed here is seen by the bridge in the next one.
procedure Send(a: Access);
begin
  status[a] := SENT;
  if node_request then
    cover "request refused as busy while the bridge drains" ring_phase = RING_DRAIN;
    cover "request refused as busy in the cycle of done" done;
    refused[a] := true;
    Answer(a);
  else
    cover "request out of turn taken after the answer left" a >= IN_TURN;
    node_request := true;
    node_access := a;
  end;
end;

rule "host sends the next access"
  ring_phase != RING_RESET & host_next < IN_TURN & !HostWaits()
==>
begin
  Send(host_next);
  host_next := host_next + 1;
end;

-- Breaks the one-request rule. The second request may reach the node while it
-- holds the first, or after the first answer has left but before it is back.
rule "host sends a request out of turn"
  ring_phase != RING_RESET & extra_next < ACCESSES & HostWaits()
==>
begin
  Send(extra_next);
  extra_next := extra_next + 1;
end;

ruleset a: Access do
  rule "host takes an answer"
    status[a] = ANSWERED
  ==>
  begin
    status[a] := CLOSED;
  end;
end;

-- RING SIDE OF THE BRIDGE

procedure NotReadyAnswer(a: Access);
begin
  assert !(performed[a] & performed_epoch[a] = core_resets) "not-ready answer to an access that took effect";
end;

procedure ResultAnswer(a: Access);
begin
  if !result_valid then
    error "response carries reset data";
  end;
  if result_access != a then
    error "response carries another access's result";
  end;
  if result_error then
    NotReadyAnswer(a);
  else
    assert performed[a] "response to an access not performed";
  end;
end;

-- Node and bridge registers update together, from the values of the cycle before.
ruleset update_ack: boolean; update_ready: boolean do
  rule "ring cycle"
    (update_ack -> ack_sync != ack) & (update_ready -> ready_sync != (core_phase = CORE_READY))
  ==>
  var holding: boolean;
      answering: boolean;
  begin
    holding := node_request;
    answering := done;
    done := false;

    -- NODE
    if answering then
      if answer_error then
        NotReadyAnswer(node_access);
      end;
      Answer(node_access);
      node_request := false;
      undefine node_access;
      answer_error := false;
    end;

    -- BRIDGE
    -- While done is high the request is the one just answered, so it starts nothing.
    if ring_phase = RING_IDLE & holding & !answering then
      if !ready_sync then
        cover "access answered not ready without a request" true;
        answer_error := true;
        ring_phase := RING_DRAIN;
      elsif !ack_sync & CoreSawRequest() then
        req := true;
        ring_phase := RING_BUSY;
      end;
    elsif ring_phase = RING_BUSY then
      if ack_sync then
        cover "response after a core reset" core_phase != CORE_READY;
        ResultAnswer(node_access);
        answer_error := result_error;
        req := false;
        ring_phase := RING_DRAIN;
      elsif !ready_sync & CoreSawRequest() then
        -- A core reset left the edge detector at "seen", so this request would
        -- never be acknowledged. End it with error 1.
        cover "request ended by core not ready" true;
        answer_error := true;
        req := false;
        ring_phase := RING_DRAIN;
      end;
    elsif ring_phase = RING_DRAIN & !ack_sync then
      -- The node holds its request until here, so it refuses a second one
      -- until the bridge is idle again.
      done := true;
      ring_phase := RING_IDLE;
    end;

    if !ready_sync & ring_phase != RING_BUSY then
      not_ready_seen := true;
    end;
    if update_ack then
      ack_sync := ack;
    end;
    if update_ready then
      ready_sync := (core_phase = CORE_READY);
    end;
  end;
end;

-- RING RESET

-- The request falls at a ring clock edge, after the core side has sampled it.
-- Words on the ring are lost, so the host gives up on every access it waits for.
rule "ring reset"
  ring_resets = 0 & CoreSawRequest()
==>
begin
  cover "ring reset during a ring request" ring_phase = RING_BUSY;
  cover "ring reset while the core side is busy" busy;
  ring_resets := 1;
  ring_phase := RING_RESET;
  req := false;
  done := false;
  answer_error := false;
  node_request := false;
  undefine node_access;
  for a: Access do
    if status[a] = SENT | status[a] = ANSWERED then
      status[a] := CLOSED;
    end;
  end;
end;

-- The bridge leaves reset idle. It raises a request only with the synchronized
-- acknowledge low, which may still be high from the interrupted access.
rule "ring reset ends"
  ring_phase = RING_RESET
==>
begin
  ring_phase := RING_IDLE;
end;

startstate
begin
  source := 0;
  clear admit_link;
  undefine admit_link.event;
  clear completion_link;
  undefine completion_link.queue;
  undefine completion_link.sequence;
  clear credit_link;
  undefine credit_link.queue;
  undefine credit_link.count;

  core_phase := CORE_READY;
  for q: Queue do
    head[q] := 0;
    next[q] := 0;
    outstanding[q] := 0;
    arrived[q] := 0;
    released[q] := 0;
    for s: Sequence do
      window[q][s] := false;
      held[q][s] := false;
      completed[q][s] := false;
    end;
  end;
  -- queue 0 was configured to limit 1 before traffic
  limit[0] := 1;
  limit[1] := DEFAULT_LIMIT;
  undefine park;
  park_count := 0;
  clear dispatch_buffer;
  undefine dispatch_buffer.event;
  undefine dispatch_buffer.sequence;
  clear release_buffer;
  undefine release_buffer.queue;
  undefine release_buffer.first;
  undefine release_buffer.count;

  host_next := 0;
  extra_next := IN_TURN;
  for a: Access do
    status[a] := UNSENT;
    refused[a] := false;
  end;
  node_request := false;
  undefine node_access;

  ring_phase := RING_IDLE;
  req := false;
  done := false;
  answer_error := false;
  ack_sync := false;
  ready_sync := true;

  req_sync := false;
  req_seen := false;
  ack := false;
  busy := false;
  cancelled := false;
  undefine captured;
  result_valid := false;
  undefine result_access;
  result_error := false;

  core_resets := 0;
  ring_resets := 0;

  for e: Event do
    accepted[e] := false;
    dispatched[e] := false;
    undefine expected[e];
  end;
  for a: Access do
    performed[a] := false;
    performed_epoch[a] := 0;
  end;
  not_ready_seen := false;
end;

-- PROPERTIES

function Drained(): boolean;
begin
  return source = EVENTS & !admit_link.full & !completion_link.full & !credit_link.full
    & !dispatch_buffer.full & !release_buffer.full & park_count = 0
    & core_phase = CORE_READY & ring_phase = RING_IDLE & !node_request & !done
    & host_next = IN_TURN & !HostWaits()
    & forall q: Queue do forall s: Sequence do !held[q][s] end end;
end;

invariant "outstanding within the limit and covering the window"
  forall q: Queue do
    next[q] - head[q] <= outstanding[q] & outstanding[q] <= limit[q]
  end;

invariant "outstanding counts sequenced events not yet credited"
  forall q: Queue do
    outstanding[q] = next[q] - released[q]
      + (credit_link.full & credit_link.queue = q ? credit_link.count : 0)
  end;

invariant "one woken entry per queue, and it is the oldest"
  forall i: ParkIndex do
    i < park_count & park[i].woken ->
      forall j: ParkIndex do
        j < i -> QueueOf(park[j].event) != QueueOf(park[i].event)
      end
  end;

invariant "a queue with room has its oldest parked entry woken"
  forall q: Queue do
    Parked(q) & outstanding[q] < limit[q] & core_phase = CORE_READY ->
      exists i: ParkIndex do
        i < park_count & QueueOf(park[i].event) = q & park[i].woken
      end
  end;

invariant "window bits only between head and next"
  forall q: Queue do
    forall s: Sequence do
      window[q][s] -> head[q] <= s & s < next[q]
    end
  end;

invariant "drained means every accepted event was dispatched and released"
  Drained() ->
    forall e: Event do accepted[e] -> dispatched[e] end
    & forall q: Queue do
        released[q] = arrived[q] & head[q] = arrived[q] & outstanding[q] = 0
      end;

invariant "the node holds its request until the bridge is idle"
  (ring_phase = RING_BUSY | ring_phase = RING_DRAIN | done) -> node_request;

invariant "a held request waits for its answer"
  node_request -> status[node_access] = SENT;

invariant "an access refused as busy is never performed"
  forall a: Access do
    refused[a] -> !performed[a]
  end;

liveness "every state can drain"
  Drained();
