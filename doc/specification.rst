Rectorite-SCH specification
===========================

Rectorite-SCH is the ordered event scheduler of our 32-core DPU. It keeps 1,024 ordered queues for the cores.
An event that enters gets the next sequence number of its queue and goes to the cores as a dispatch. The cores
return completions in any order, and the scheduler releases the events of each queue strictly in sequence. The
chip carries one instance.

We build it in ASAP7 at 800 MHz in two levels. The slice ``rsch_slice`` is hardened once and placed four times.
Each slice owns 256 queues and keeps their state in four 128x64 register files. The top ``rsch_top`` holds the
ingress with the 4,096-entry flow table, a 2x2 mesh of routers in a vertical spine, the egress, the top node of
the configuration ring and the thermal group's sensor. The specification puts the block at about 120,000 cells
as placed, with 18 memories and the sensor macro. As built it comes to about 103,000 (see Sizes and margins).

The ports, formats and registers are specified bit by bit in *Rectorite-SCH interface*. This document gives the
design behind them, its budgets and its floorplan.

Normal operation
----------------

Data flow
~~~~~~~~~

An event takes this path:

- It arrives on the west edge as a 64-bit descriptor on a valid/ready link and waits in a two-entry skid buffer.
- The ingress looks its flow (descriptor bits [11:0]) up in the flow table, which gives the queue. Queue bits
  [9:8] name the home slice and bits [7:0] the queue inside it.
- The ingress injects an ADMIT flit at router R0, and the mesh carries it to the home slice.
- The slice gives the event the queue's next sequence number, counts it as outstanding and puts {descriptor,
  queue, sequence} into its dispatch buffer.
- The egress merges the four dispatch links and sends the event out on the east edge, one for each dispatch
  credit from the cores.

A completion takes this path:

- The cores send {queue, sequence, core} on the west completion link, one for each completion credit they hold.
- The ingress injects a COMPLETE flit at router R2, and the mesh carries it to the home slice.
- The slice sets the sequence's bit in the queue's 64-bit window. If the bit at the queue's head is now set, it
  takes the run of set bits from the head, clears them, advances the head and writes one release {queue, first
  sequence, count} into its release buffer.
- The egress merges the four release links and sends each run out on the east release link.
- For each release accepted on the east port, the egress sends a CREDIT flit with the run's count to the home
  slice, which lowers the queue's outstanding count by that much.

The outstanding count covers an event from its sequencing until its release has left the east port. No event
is sequenced while outstanding is at the queue's limit (1 to 64), so outstanding never exceeds 64, the distance
from head to next is at most 64 and the window cannot alias.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Unit
     - Module
     - Level
     - Contents
   * - Ingress
     - ``rsch_ingress``
     - top
     - event input register and skid buffer, flow lookup, flow-table banks ``u_bank0`` and ``u_bank1``
       (``fakeram_256x128``), ADMIT injection, completion input register and buffer of 8, completion credits
   * - Top registers
     - ``rsch_top_registers``
     - top
     - ring input register, the ring node of codes 0 and 1 with its bridge, ``default_queue``,
       ``flow_miss_count`` and ``status``
   * - Routers R0 to R3
     - ``rsch_router``, ``rsch_router_arbiter``, ``rsch_round_robin``
     - top
     - one router per slice, four-flit buffers on the injection port and on each neighbour input, a register at
       each output, a credit counter for each class of the slice link
   * - Egress
     - ``rsch_egress``
     - top
     - four-entry buffers for each slice's dispatch and release links, round-robin merges, dispatch credit
       counter, four-entry release staging, CREDIT queues and injection
   * - Ring
     - ``rsch_ring_node``, ``rsch_ring_bridge``
     - both
     - daisy-chained configuration ring on ``ring_clk`` and its crossing into ``core_clk``
   * - Sensor
     - ``tv_sensor``, ``rsch_sensor_node``
     - top
     - the thermal group's temperature and voltage sensor (black box, 30 x 24 um) and its ring node
   * - Slice
     - ``rsch_slice`` and its units ``rsch_slice_input``, ``rsch_slice_pipeline``, ``rsch_slice_table``,
       ``rsch_slice_window``, ``rsch_slice_parking``, ``rsch_slice_output``
     - slice
     - input register and class buffers, operation pipeline, four ``fakeregfile_128x64`` with their bypasses,
       window update, parking buffer, dispatch and release buffers with their output registers

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 12 14

   * - Slice
     - Position
     - Queues
     - Router
     - Orientation
   * - ``u_slice0``
     - NW
     - 0 to 255
     - R0
     - R0
   * - ``u_slice1``
     - NE
     - 256 to 511
     - R1
     - MY
   * - ``u_slice2``
     - SW
     - 512 to 767
     - R2
     - MX
   * - ``u_slice3``
     - SE
     - 768 to 1023
     - R3
     - R180

Formats
~~~~~~~

An event descriptor is 64 bits and carries its flow in bits [11:0]. The rest is opaque and reaches the cores
unchanged. A dispatch is {descriptor 64, queue 10, sequence 6}. A completion carries {queue 10, sequence 6,
core 5} and reserved bits. A release is {queue 10, first sequence 6, count 7} and covers a run of consecutive
events of one queue. Reserved output bits are driven to zero. Flits in the mesh are 80 bits {class 2,
destination slice 2, payload 76}. Ring words are 48 bits {kind 2, node 3, address 11, data 32}. The bit
positions of all formats are in *Rectorite-SCH interface*, section Formats.

Ingress and flow table
~~~~~~~~~~~~~~~~~~~~~~

The flow table has 4,096 entries of 16 bits {valid, reserved 5, queue 10} in two ``fakeram_256x128`` banks.
Flow bit 11 picks the bank, bits [10:3] the row and bits [2:0] the entry in the 128-bit row.

An accepted event is registered at the port and looked up straight from that register when the skid buffer is
empty, otherwise from the buffer's head. The read is registered, so a lookup takes two cycles, and the ingress
starts one each cycle. A lookup starts only when its bank is free and the two-entry ADMIT queue behind it has
room for every lookup in flight, because nothing stalls after the read. An event whose entry is not valid goes
to the queue held in the ``default_queue`` register, or, from release 1.3 while its bit ``drop_miss`` is set, is
not pushed into the ADMIT queue at all (section Release 1.3: drop_miss by ECO). The miss is registered and
counted one cycle later in both cases. The ADMIT queue feeds the flit register that injects into R0, against four credits for R0's injection buffer.

A ring access to the flow table reads the row in one cycle and, for a write, writes the merged row in the next.
The bank is busy for one cycle on a read and two on a write. Events are looked up in order, so an event whose
bank is busy holds back the events behind it as well. A write takes effect for events accepted after its
response has been sent. An event already in the ingress may see either value.

The completion link has an input register and an eight-entry buffer, which is bypassed when empty. The
COMPLETE flit register injects into R2. The block returns one credit pulse for each completion that it sends
into the mesh and sends eight pulses on consecutive cycles after initialization. A completion that arrives
before initialization has ended is dropped and not counted.

Mesh
~~~~

Routers R0 to R3 stand at the corners of the sensor and serve slices 0 to 3. Routing is dimension ordered, X
first (R0 with R1, R2 with R3), then Y (R0 with R2, R1 with R3). The ingress injects ADMIT flits at R0 and
COMPLETE flits at R2. The egress injects CREDIT flits at R1 for the north slices and at R3 for the south slices.
With these injection points each directional link between routers carries one class, the routes of each class
form a tree, and no route is longer than two hops.

Each router has three inputs (injection, X neighbour, Y neighbour), each with a four-flit buffer, and three
output registers (X, Y and slice). A flit that finds its input buffer empty and its output free goes straight to
the output register, so an uncontended hop takes one cycle. Following X then Y, a flit from the injection port
can take any output, a flit from the X neighbour only the Y output or the slice, and a flit from the Y neighbour
only the slice.

Each link between routers carries one class, so an input buffer and the X and Y output registers keep only a
flit's destination and the payload bits that its class uses, from bit 0 up. The class bits are constant on the
link and the other payload bits are zero, so the flit is rebuilt whole at the head of the buffer. The slice
output register keeps the class and the 72 payload bits of ADMIT, since the slice reads neither the destination
nor the reserved bits. A Y output takes flits only from the input whose class its link carries. With the
injection points above no flit needs any other turn, and the bench asserts in every run that each input sees only
its link's class and that no head asks for a turn that its link does not carry.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Input buffers and output registers
     - Class
     - Bits kept
   * - R0 injection, X link from R0 to R1, Y links from R0 to R2 and from R1 to R3
     - ADMIT
     - 74
   * - R2 injection, X link from R2 to R3, Y links from R2 to R0 and from R3 to R1
     - COMPLETE
     - 21
   * - R1 and R3 injection, X links from R1 to R0 and from R3 to R2
     - CREDIT
     - 17

Where two inputs compete for an output, the injection port wins, and the neighbour inputs take turns round
robin. An injected stream of one flit a cycle cannot make up a lost cycle, while a neighbour's stream is slower
and can. A neighbour input that has lost to the injection port for 8 cycles in a row wins the next cycle, so no
input waits longer than that.

All links use credit flow control, and every credit returned upstream is registered. The router-to-slice link
carries all three classes, with a separate buffer and credit counter for each class in the slice, so that a
blocked ADMIT never holds up a COMPLETE or a CREDIT. A flit of class 3 is never generated. If one reached a
slice, the slice would drop it without a credit.

Egress
~~~~~~

The egress takes each slice link into a four-entry buffer and merges the four dispatch links and the four
release links round robin. A dispatch link's buffer keeps 78 of the 80 bits, because the top two bits of the
queue name the home slice and are restored at the head. A dispatch leaves only with a port credit, and the counter restarts at
``DSP_CREDITS`` (16) after a core reset. The incoming ``dsp_credit`` pulse is registered before it is counted.

A release moves from its link buffer into a four-entry staging buffer only when the staging buffer has room and
the CREDIT queue of its injection router has a free slot, which the release then reserves. Slices 0 and 1 send
their CREDIT flits through R1 and slices 2 and 3 through R3, and each of the two CREDIT queues holds four flits.
The release output register is loaded whenever it is empty or ``rel_ready`` is high, from the staged release
behind the one on the port, or else from the release staged in that cycle. ``rel_ready`` thus drives only the
load select of that register. A release leaves the staging buffer in the cycle after the port accepted it, and
its CREDIT flit {queue, count} enters the CREDIT queue or goes straight to the injection register. Because the
slot was reserved before ``rel_valid`` rose, ``rel_valid`` stays high until the release is taken.

Back-pressure
~~~~~~~~~~~~~

A held port stops only the traffic behind it:

- When the cores return no dispatch credits, the dispatch buffers fill and ADMIT stalls in the slices. ADMIT
  flits back up through the mesh to the ingress, and ``evt_ready`` falls. Completions, releases and credits keep
  moving, so the cores can still finish their work.
- When ``rel_ready`` is held low, the release buffers fill and COMPLETE stalls in the slices. COMPLETE flits
  back up to the completion buffer, and the block stops returning completion credits. Admission goes on until
  the queues reach their limits, because outstanding events are not released.
- A CREDIT flit exists only for a release that has left, and its class has its own links and buffers, so it can
  always be delivered. No cycle of waits runs through the three classes.

A full parking buffer holds up more than its own slice. When a slice's parking buffer is full, its ADMIT flits
back up through the mesh to R0 and the ingress, events for every slice wait behind them, and ``evt_ready`` stays
low until one of its parked events is sequenced. Queues of other slices wait even below their limits, because all
events enter by one port and all ADMIT flits by R0 (*Design review*, row R2).

Slice pipeline
--------------

State
~~~~~

Four ``fakeregfile_128x64`` hold the state of the slice's 256 queues. Both clocks of each memory run on
``core_clk``. Local queue q is q[7:0].

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Memory
     - Row
     - Contents
   * - bitmap 0, bitmap 1
     - bank q[7], row q[6:0]
     - 64-bit window, bit s set when sequence s has completed and is not yet released
   * - head/next
     - row q[7:1], half q[0]
     - head [15:0] and next [31:16] of the 32-bit half (half 0 is bits [31:0])
   * - credit
     - row q[7:1], half q[0]
     - limit modulo 64 [5:0] (64 is stored as 0), outstanding [12:6] (0 to 64), the rest zero

Head and next are 16-bit counts. The sequence number of an event is the low six bits of next at its sequencing.
Because a limit of 64 is stored as 0, the rows that initialization writes to zero give every queue the default
limit of 64. A read of the limit register turns the stored 0 back into 64.

The bit at the head of a stored window is always clear. Every accepted completion clears the run of set bits
that starts at the head, so a completion can release events only when its own sequence is ``head[5:0]``.

Pipeline stages
~~~~~~~~~~~~~~~

A flit passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - input
     - ``mesh_valid`` and ``mesh_data`` are registered. A flit that arrives before the slice is initialized is
       dropped here and returns no credit. From the input register the flit goes into its class buffer, or
       straight to the arbiter when that buffer is empty and the class is taken in the same cycle.
   * - cycle 1
     - The arbiter chooses one operation from the class buffer heads (or the input register), the parking
       buffer and the pending CONFIG. The queue's addresses are registered into the memories, the operation's
       fields into the operation registers, and each bypass hit is decided and registered. The taken flit's
       class bit of ``mesh_credit`` is set at the same edge.
   * - cycle 2
     - The operation computes from the read data or the bypass row, writes the full rows back, and pushes into
       the dispatch, parking or release buffer.

Arbitration and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One operation enters cycle 1 each cycle. The arbiter chooses among the operations that can start, in the order
CREDIT, COMPLETE, CONFIG, REISSUE, ADMIT. A CONFIG that has waited 15 cycles wins over all others, so a CONFIG
starts within 16 cycles of its request reaching the pipeline.

- CREDIT can always start.
- COMPLETE needs a free release-buffer entry.
- REISSUE needs a woken parking entry and a free dispatch-buffer entry.
- ADMIT needs a free dispatch-buffer entry and a free parking entry, even when it will be dispatched.

Buffers are pushed at the end of cycle 2, so a free entry is counted after the entry that the operation in
cycle 2 may still fill. This is the only reservation, because only one operation is ever in cycle 2.

The REISSUE arbiter takes the oldest woken entry, but it must skip the entry whose REISSUE is in cycle 2. That
entry's woken mark is still set in that cycle, and without the skip the entry would be issued twice. The same
entry is left out of the parking lookups of cycle 2. A REISSUE carries its entry's event and index from cycle 1.

Memories and bypass
~~~~~~~~~~~~~~~~~~~

A memory returns the old data when one row is read and written on the same edge, and ADMIT and COMPLETE each
write two memories. Only the row written at the edge on which an operation's read is registered can be stale,
so one bypass entry for each table is enough:

- The two bitmap memories share one entry, keyed by bank and row (q[7:0]).
- Head/next and credit each have their own entry, keyed by row (q[7:1]).

Each entry holds the full 64-bit row. Every operation that reads a table leaves its row in that table's entry,
changed or not, so the entry always equals the memory once the write has landed. The hit is decided in cycle 1
against the entry as it will be after that edge and is registered, so cycle 2 only selects between the entry
and the memory's read data. Initialization clears the entries.

Every write carries the full row, both halves or the whole window, built from the bypassed read. An ADMIT that
parks and a REISSUE that finds its queue full write their rows back unchanged. The Murphi pipeline model writes
nothing in those cases, and both choices are correct because the bypass then holds what the memory holds. With
these rules back-to-back operations on one queue, or on the two queues that share a row, see each other's updates.

Operations
~~~~~~~~~~

ADMIT (an event for local queue q)
  In cycle 2, if outstanding is below the limit and no parking entry holds q, the event takes sequence
  ``next[5:0]``, next and outstanding increase by one and {descriptor, {slice_id, q}, sequence} enters the
  dispatch buffer. Otherwise {descriptor, q} enters the parking buffer in order of arrival. A queue at its limit
  thus holds back only its own events until the parking buffer is full.

REISSUE (parking entry p, the oldest parked entry of its queue q, marked woken)
  In cycle 2, if outstanding is below the limit, the event is sequenced as ADMIT does (without the parked test)
  and p is removed. If another entry of q is still parked and the new outstanding is below the limit, the
  oldest remaining entry of q is woken. Otherwise p loses its woken mark and stays parked.

CREDIT (local queue q, count c)
  Outstanding becomes ``max(0, outstanding - c)``, and a count above outstanding is counted as one underflow.
  If q has a parked entry and the new outstanding is below the limit, the oldest parked entry of q is woken
  unless it already is.

COMPLETE (local queue q, sequence s)
  With ``offset = (s - head[5:0]) mod 64`` and ``span = next - head`` (16 bits), the completion is dropped and
  counted when the offset is not below the span or window bit s is already set. Otherwise bit s is set. If s is
  ``head[5:0]``, the run of set bits from there (circular, up to 64) is cleared, head advances by the run, and
  the release {q, old ``head[5:0]``, run} is written into the release buffer. Its class-buffer entry and mesh
  credit are freed when it starts, whether it is dropped or not.

CONFIG (an access from the ring bridge)
  It reads or writes the slice registers listed in *Rectorite-SCH interface*, section Registers. Its error
  response is decided in cycle 1 and its value read or written in cycle 2. A limit write takes effect at once for
  the operations behind it. A lowered limit takes effect as credits return. After an accepted limit write, if q
  has parked entries and outstanding is below the new limit, the oldest is woken. When the write did not raise
  the limit that entry is already woken, so this equals waking only on a raise.

Only one entry of a queue is woken at a time. A credit of count 8 thus restarts up to eight parked events of its
queue, one after another.

Window update
~~~~~~~~~~~~~

The window update of COMPLETE runs in cycle 2 without a rotate. The completed bit s is added to the window as a
carry is added at bit s, over a 64-bit parallel prefix (Kogge-Stone, six levels). The carry runs up through the
set bits, and where it stops is the end of the run. A run that passes bit 63 continues from bit 0, so the end is
found a second time with the prefix from bit 0, and the carry out of bit 63 selects between the two ends. The
run length is encoded from the one-hot end position with masks that depend only on the registered sequence, so
no subtraction follows the prefix. Since the head bit is always clear, the run starts only when s equals
``head[5:0]``, and that comparison uses the registered sequence as well. The new head is the end position, and
the carry out of bit 63 increments ``head[15:6]``.

Counters
~~~~~~~~

The dropped-completion and credit-underflow counters are 32 bits and wrap. To keep the increments off the
memory read path, each event is registered before it is counted, so a counter changes one cycle after the
operation's cycle 2.

Buffers
~~~~~~~

- Class buffers: four flits for each class, written from the input register. Each flit taken by the arbiter
  returns one pulse on its class's bit of ``mesh_credit``, whether it came from the buffer or straight from the
  input register.
- Parking buffer: ``PARK_ENTRIES`` (8) entries of {descriptor 64, q 8, woken}, kept in order of arrival by an age
  matrix. A queue is parked while any entry holds it, and the occupancy register counts the entries from the
  buffer itself.
- Dispatch buffer: a FIFO of ``DISPATCH_ENTRIES`` (24) 80-bit entries, then an output register, sent to the
  egress against four credits.
- Release buffer: a FIFO of eight 23-bit runs, then an output register, sent to the egress against four credits.

The output register holds an entry only in the cycle in which it is sent. A held dispatch link therefore stops the
slice's ADMIT after 24 + 4 dispatches, and a held release link stops COMPLETE after 8 + 4 releases. The output
links send when they hold a credit or when a credit returns in the same cycle. The returning pulse is registered
at the slice's input. The output data registers are cleared in reset, so the slice's ports never show unknown
values.

Initialization and resets
-------------------------

Each clock domain has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``. A reset is asserted
asynchronously at the port. Each level, slice and top, synchronizes each reset port in its own domain with its
own three-stage synchronizer. Both levels synchronize the same port, so they leave reset three edges after the
port rises, within one edge of each other. All other flip-flops use a synchronous reset from the synchronizer's
output, so the clock must run during reset and the reset must last at least four cycles of its clock. In
``test_mode`` the synchronizer passes the port through.

A reset port that is low from power-up, with no falling edge, still resets the logic. The synchronizer is
cleared by the first clock edge at the latest while the port is low, and the flip-flops behind it reset at the
following edges. The testbench drives each reset port high and then low before the first clock edge.

Core reset alone
  All core-domain flip-flops return to their reset values. After the reset each slice writes each row of its
  four memories (128 cycles), and the ingress writes zero to each row of both flow-table banks (256 cycles). All
  queues then have head and next 0, outstanding 0 and limit 64, and any parked, buffered or in-flight event,
  completion, release and credit is gone. ``core_rst_n`` is also the reset of the link partners on the
  completion and dispatch links, so the credit counters on both sides restart together. The cores must discard
  all dispatched events and pending completions (see Decisions). The ring keeps running.

  The top takes its initialized state from the flow-table clear and does not look at the slices. The clear
  lasts 256 cycles against the slices' 128, and both levels leave reset together, so the slices are always
  ready first. ``evt_ready`` stays low, no completion credit is sent and the ``status`` register reads 0 until the
  clear ends. The ring side of each bridge answers an access to a core-domain node with error 1 (not ready)
  until the logic behind it is initialized. For nodes 0 and 1 that is the end of the flow-table clear, and for
  each slice's node the end of that slice's own initialization.

  ``evt_ready`` and ``rel_valid`` leave the top through an AND with the output of the top's core reset
  synchronizer, and they are the only outputs of the top that do not come straight from a flip-flop. That
  output falls with the port, so both handshakes close before the first edge at which the
  logic behind them is reset, and no transfer is accepted or offered at an edge where that logic is in reset.

Ring reset alone
  The ring nodes, the top's ring input register, the ring side of each bridge, the sensor node and the sensor
  return to their reset state. Words on the ring are lost, and a pending access gets no response. An access
  already taken by the core side is carried out once and its result is dropped. Core-domain state, including
  limits, the flow table and the counters, keeps its value, and core traffic is not disturbed.

No port accepts a transfer while the logic behind it is in reset or initializing. The port-by-port behaviour,
including the first cycle after each reset, is in *Rectorite-SCH interface*, section Resets at the ports.

Configuration ring
------------------

The ring runs on ``ring_clk`` (200 MHz) and enters and leaves on the north edge. Its order is the top's ring
input register, the top node (node codes 0 and 1), slice 0, slice 2, slice 3, slice 1, the sensor node (code 6),
ring output. Each node registers the word, one ``ring_clk`` cycle per node, and the input register adds one
more, so a word that passes takes seven ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. A slice's node code
is 2 plus its ``slice_id``, which the top ties to 0 to 3.

The host keeps one transaction outstanding at a time. A node absorbs a read or write for its own codes when it
holds no request, and later sends its response or error in its place. It holds the request until its answer
is issued, which for a node of core-domain state is when the bridge reports done. Responses, errors and words
for other nodes pass on unchanged. An answer that meets a passing word waits in a holding register until the
ring has a free cycle. The sensor node answers in the ring domain. All other nodes own core-domain registers.

A request that arrives while the node still holds one can only come from a host that breaks the one-transaction
rule. The node refuses it in place: the word leaves as kind 3 with the request's node and address and error 4
(busy), and the access is not carried out. The top's node serves codes 0 and 1, so a request for either is
refused while it holds one for the other.

Registers that the core logic uses live in the core domain and take their reset values from ``core_rst_n``. An
access to them crosses by a four-phase handshake in ``rsch_ring_bridge``, which owns all synchronizers of the
crossing:

- The ring side raises its request with the access fields held stable.
- The core side synchronizes the request, acts once on its rising edge, captures the result and raises its
  acknowledge.
- The ring side synchronizes the acknowledge, takes the held result and drops its request.
- The core side drops its acknowledge. Once the ring side sees it low, it reports done with the result, and the
  node issues the answer and drops its own request.

Each side is a small state machine:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - ``RING_IDLE``
     - No access. A node request with done low goes to ``RING_DRAIN`` with error 1 if "core ready" is low, and
       otherwise raises the request and goes to ``RING_BUSY`` once the synchronized acknowledge is low.
   * - ``RING_BUSY``
     - Request high. When the synchronized acknowledge rises, the core side's result is taken. When "core ready"
       falls first, error 1 is taken. Either way the request falls and the state goes to ``RING_DRAIN``.
   * - ``RING_DRAIN``
     - Waits for the synchronized acknowledge to be low, then gives done for one cycle and returns to
       ``RING_IDLE``.
   * - ``CORE_IDLE``
     - Waits for a rising edge of the synchronized request. The access starts (``CORE_WAIT``), or with the logic
       not initialized the result is error 1 and the acknowledge rises (``CORE_ACK``).
   * - ``CORE_WAIT``
     - Access in progress. When it is done the result is captured and the acknowledge rises (``CORE_ACK``). If
       the request fell meanwhile, the state returns to ``CORE_IDLE`` with no acknowledge.
   * - ``CORE_ACK``
     - Acknowledge high until the synchronized request falls, then ``CORE_IDLE``.

The ring side also sees a synchronized "core ready" flag, which stays low from a core reset through
initialization. Resets of either domain can cut the handshake at any step, so the bridge keeps these rules. The
first two come from the plan. The next five were added after the Murphi message model found a failing case for
each rule as first written (see Verification). The next settles a case that the rules had left open, and the
last was added after a testbench probe found a node that stopped answering:

- The core side's edge detector resets to the "seen" state, so a request that is already high when a core reset
  ends is ignored until it falls.
- A request that finds "core ready" low is answered with error 1 at once, without raising the request.
- While the request is high and the synchronized acknowledge is low, a low "core ready" ends the request. The
  request falls and the node answers error 1. Without this, a request raised just before the ring side sees
  "core ready" fall would wait for ever, because the core side leaves reset with the request marked seen.
- The core side's result register (data and error flag) has no reset and is written only when an access
  completes. An acknowledge still high after a core reset then reports the access's own result and never a
  reset value.
- The ring side raises its request only while the synchronized acknowledge is low, also in its first cycle after
  a ring reset. An access right after a ring reset therefore never takes the stale acknowledge of the access
  that the reset cut.
- The core side registers the access fields (write flag, node, address, data) when the access starts, and the
  slice's CONFIG and the top's registers use that copy. A ring reset clears the ring node's request while a
  CONFIG may still wait up to 16 cycles for its slot.
- If the synchronized request falls while an access is in progress, the access completes but raises no
  acknowledge, and the edge detector is armed again. A request that is high when the access finishes then starts
  a new access. Without this, the late acknowledge of an access cut by a ring reset would answer the next one.
  Raising the acknowledge only while the request is still high is not enough, because the next request may
  already be high.
- A request edge that the core side sees while its logic is not initialized is answered at once with error 1
  and starts no access.
- The ring side reports done only when it leaves ``RING_DRAIN``, and it starts nothing while done is high,
  because the node's request is then the one just answered. The node holds its request until done, so a second
  request finds the node holding one and is refused with error 4. As first built, done came with the
  acknowledge and the drain state waited for the node's request to be low. A request absorbed during the drain
  kept it high, and the node never answered again.

The rules rely on three timing facts, and the RTL keeps them for any ``ring_clk`` from 12 MHz up to 200 MHz:

- Every level of the request lasts at least one ring cycle, which is four core cycles or more at 200 MHz and
  below, so the core side's synchronizer and edge detector see every level. The request changes only at a ring
  clock edge, also at a ring reset, because its flip-flop has a synchronous reset.
- "Core ready" stays low from a core reset through initialization. In a slice that is at least 134 core cycles
  (167.5 ns), counting the shortest reset of four cycles, the synchronizer and the 128 rows of initialization. The
  top's flag stays low longer. A ring period of at most half of that (83.75 ns) keeps two ring edges inside the
  low level, so the ring side samples it low at least once even when one edge falls in the synchronizer's setup
  and hold window. ``ring_clk`` must therefore run at 12 MHz (83.3 ns) or faster.
- An acknowledge pulse can be shorter than a ring cycle, for example when a core reset drops it. The ring side
  may miss it, and the rules do not depend on seeing it.

A reset of either domain alone thus returns both sides to idle, with no access made twice or made from reset
data.

The interface gives ``ring_clk`` a range of 40 to 200 MHz, narrower than these facts need, so that a ring access
in the first ring cycle after a core reset is refused with error 1 at nodes 0 to 5, as the interface states. Such
a word is taken in from ``ring_in`` at most two ring cycles after ``core_rst_n`` rises, and slice 1's node, the
last of nodes 2 to 5, reads its synchronized "core ready" as sampled four ring cycles later. A slice's flag rises
at least 130 core cycles (162.5 ns) after ``core_rst_n`` rises, so six ring cycles must be shorter than that,
which holds from 37 MHz up.

The answer latency follows from the handshake. A node of core-domain state raises its request one ring cycle after
it absorbs the word, and the core side starts the access within three core cycles, because the request's two-stage
synchronizer may miss one edge. The access then takes 2 core cycles to the acknowledge at node 0, 4 at node 1 and
in a slice whose pipeline takes the CONFIG at once, and 19 when the CONFIG waits its full 15 cycles for a slot.
The ring side drops its request within three ring cycles of the acknowledge. The acknowledge falls within three
core cycles of that, the ring side gives done three ring cycles after dropping the request, and the node's output
register takes the answer at the next edge. At 200 MHz, with four core cycles to a ring cycle and both clocks in
their worst phase, an answer leaves its node 9 ring cycles later than a passing word would, or 13 cycles when the
CONFIG waits 15. On top of the ring's seven cycles that gives 16 and 20 ring cycles from ``ring_in`` to
``ring_out``. The sensor node answers two cycles after it absorbs a word, 9 cycles in all. A slower ``ring_clk``
takes fewer ring cycles. An answer that meets a passing word waits one cycle for each.

Sensor
------

The sensor ``tv_sensor`` is the thermal group's combined temperature and voltage sensor, a 30 x 24 um black box
on the ring clock. Its pins ``CLK``, ``RST_N``, ``START``, ``SEL``, ``DONE`` and ``VALUE[11:0]`` face north on M5.
Its supplies are ``VDDA`` and ``VSSA`` only, on M6 bars across its width. Inputs set up 0.5 ns and hold 0.1 ns at
``CLK``, and outputs are valid 1.5 ns after ``CLK`` rises.

A ring write to the sensor node drives ``SEL`` and pulses ``START`` for one ``ring_clk`` cycle. ``DONE`` falls at
the start and rises when ``VALUE`` is valid. At 200 MHz the node has 5.0 - 0.5 - 0.15 = 4.35 ns from its clock
edge to the sensor's inputs, and 5.0 - 1.5 - 0.15 = 3.35 ns from the sensor's outputs to the node's registers,
less their setup. The 0.1 ns hold at the sensor is met with hold buffers where needed and checked at the fast
corner. ``RST_N`` is the synchronized ring reset. The node samples ``DONE`` and ``VALUE`` straight into its answer
register.

We write the sensor's LEF, Liberty (SS, TT and FF, with the same figures), LVS netlist and behavioural model from
these figures. They are in ``views/``.

Release latency
---------------

A completion at the head of its queue, with the block idle, must leave the east release port within the
specification's 16 cycles of the west pin. The longest route is two mesh hops, from R2 by R3 to R1 and slice 1.
The RTL takes 11 cycles on it:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step (register loaded at the end of the cycle)
   * - 1
     - west input register
   * - 2
     - completion buffer bypassed, COMPLETE flit register at the injection into R2
   * - 3
     - R2, input buffer bypassed, X output register
   * - 4
     - R3, input buffer bypassed, Y output register
   * - 5
     - R1, input buffer bypassed, slice output register
   * - 6
     - slice input register
   * - 7
     - class buffer bypassed, arbitration, memory addresses and operation registers (cycle 1 of COMPLETE)
   * - 8
     - window update, run count, release pushed into the release buffer (cycle 2 of COMPLETE)
   * - 9
     - release buffer to the slice output register
   * - 10
     - egress link buffer
   * - 11
     - round-robin merge, CREDIT slot reserved, release staged and loaded into the east output register

The testbench measures the figure as the ``core_clk`` cycles from the cycle in which ``cmp_valid`` is sampled
high to the cycle in which ``rel_valid`` and ``rel_ready`` are sampled high together. The latency run measured
11 cycles. A pipeline stage added for timing on this path must be entered in the table.

Throughput
----------

The block sustains one admission, one completion and one release per cycle, with queues spread over the slices.
The argument has three parts.

Operation load per slice
~~~~~~~~~~~~~~~~~~~~~~~~

With queues spread evenly, each slice receives a quarter of each class. Its pipeline, which starts one operation
per cycle, sees 0.25 ADMIT, 0.25 COMPLETE and at most 0.25 CREDIT per cycle, because a CREDIT follows a release
and a release follows a COMPLETE. That is 0.75 of its capacity. REISSUE adds one operation per parked event and
occurs only for queues at their limit. CONFIG is bounded by the ring, whose host keeps one access outstanding
and needs at least about ten ``ring_clk`` cycles (40 core cycles) for each, so its share is below 0.03. The
flow table loses two cycles of one bank per ring write, which is negligible for the same reason.

Mesh link loads
~~~~~~~~~~~~~~~

Loads in flits per cycle, with queues spread evenly and one admission, completion and release per cycle:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Link
     - Class
     - Load
     - Traffic
   * - ingress to R0
     - ADMIT
     - 1.0
     - all admissions
   * - R0 to R1
     - ADMIT
     - 0.5
     - slices 1 and 3
   * - R0 to R2, R1 to R3
     - ADMIT
     - 0.25 each
     - slice 2, slice 3
   * - ingress to R2
     - COMPLETE
     - 1.0
     - all completions
   * - R2 to R3
     - COMPLETE
     - 0.5
     - slices 3 and 1
   * - R2 to R0, R3 to R1
     - COMPLETE
     - 0.25 each
     - slice 0, slice 1
   * - egress to R1, egress to R3
     - CREDIT
     - 0.5 each
     - north slices, south slices
   * - R1 to R0, R3 to R2
     - CREDIT
     - 0.25 each
     - slice 0, slice 2
   * - router to slice
     - all
     - 0.75
     - a quarter of each class

No link exceeds one flit per cycle. A burst for one slice can load its router-to-slice link fully, and then the
slice's own pipeline is the limit, which is why the specification asks for queues spread over the slices.

Credit loops and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit-based link runs at one transfer per cycle when the receiver's buffer holds at least as many entries as
the cycles for which a credit is away. Each depth below follows from its loop.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Buffer
     - Depth
     - Derivation
   * - event skid buffer
     - 2
     - ``evt_ready`` is registered, so after it falls one more event can be sampled. Two entries keep one event
       per cycle.
   * - completion buffer
     - 8
     - From the cycle in which the partner drives a completion to the first cycle in which it can drive another
       on the returned credit takes 5 cycles in our logic (input register, injection, credit count, credit
       register, the partner's sampling). The other 3 entries cover 3 cycles of the partner's own pipeline and
       wire.
   * - router input
     - 4
     - Send at the output register, arrival and onward move in the next cycle, the credit registered back in
       the cycle after: 3 cycles. We keep one spare entry. Each entry holds only its link class's bits (see
       Mesh), which leaves the loop unchanged.
   * - slice class buffer
     - 4 per class
     - Router output register, slice input register, operation start and credit register, router counter
       update: 4 cycles, so each class alone can run at one flit per cycle.
   * - dispatch buffer
     - 24 (8 to 24)
     - The ADMIT reservation is held for 3 cycles (start, push, pop into the output register), so 3 entries keep
       one dispatch per cycle. The rest only absorbs bursts while the egress serves the other slices.
   * - release buffer
     - 8
     - The COMPLETE reservation is held for 3 cycles in the same way. The other five entries absorb the shared
       east port and the staging of CREDIT flits.
   * - egress link buffers
     - 4 per link
     - Slice output register, egress buffer, pop and credit register, slice counter update: 4 cycles. A
       dispatch entry holds 78 bits (see Egress), which leaves the loop unchanged.
   * - cores' dispatch entries
     - 16
     - ``DSP_CREDITS``. At one dispatch per cycle each credit may be away for 16 cycles. The block's output
       register, its ``dsp_credit`` register and the counter update take 3 of them, so the cores must return
       each credit pulse within 13 cycles of receiving the dispatch to receive one dispatch per cycle.
   * - parking buffer
     - 8
     - Not a rate buffer. It sets how many events of queues held at their limit a slice keeps before its ADMIT
       class stalls.

The dispatch buffer's depth does not change throughput. The east port carries one dispatch per cycle for all
four slices, and any depth of at least 3 keeps it busy whenever some slice has an event. A deeper buffer lets a
burst for one slice run longer before ADMIT stalls and ``evt_ready`` falls, and in that time the port is serving
the other slices.

The workload run measures the rates (``FIGURE admit_per_kcycle``, ``complete_per_kcycle`` and
``release_per_kcycle``, each at least 1,000) over 2,000 cycles after 500 cycles of warm-up. Its events are spread
evenly over the four slices, with the home slice taken in turn, and the sign-off bench run measured 1,000 of
each. The figure of 1,000 refers to that traffic. With the home slice drawn at random for each event (the
workload run with ``traffic_balanced`` cleared, in a scratch copy of the bench, Verilator's
``+verilator+seed+N``), the rates fall below 1,000. Release 1.0's RTL and the narrowed link buffers of release
1.1 gave the same figures for each seed (``runs/2026-12-23-release-1.1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - ``admit_per_kcycle``
     - ``complete_per_kcycle``
     - ``release_per_kcycle``
   * - 1
     - 967
     - 966
     - 967
   * - 2
     - 982
     - 982
     - 981
   * - 3
     - 974
     - 974
     - 975

Each event costs three operations at its home slice (ADMIT, COMPLETE and CREDIT), so a short burst of events for
one slice asks more than its one operation per cycle, and the cycles lost there are not made up.

Sizes and margins
-----------------

Cells
~~~~~

We count standard cells without tap, end and filler cells, and we give buffers apart from the other (logic)
cells, because timing repair and the clock tree add mostly buffers. The specification estimated 26,000 cells for
each slice and 16,000 for the top as placed, about 120,000 for the block. The built levels come out as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 12 24 14

   * - Level
     - Stage
     - Logic cells
     - Buffers
     - Area
     - Run
   * - slice
     - synthesis, 16 entries
     - 15,185 in all
     -
     -
     - slice-place-1
   * - slice
     - synthesis, 24 entries
     - 15,969
     - 1,216
     - 2,335 um² of logic cells
     - slice-cts-1
   * - slice
     - clock tree, 24 entries
     - 16,416
     - 2,190
     - 3,898 um² with the register files, 59% of the core
     - slice-cts-1
   * - slice
     - routed, with scan
     - 18,977 placed cells in all
     -
     - 3,058 um² of cells, 58.9% of the core with the register files
     - slice-final-1
   * - top
     - synthesis
     - 30,630
     - 2,486
     - 4,344 um² of logic cells
     - top-place-2
   * - top
     - synthesis, release 1.0
     - 33,337 in all
     -
     - 4,607 um² of cells
     - release-1.0, top
   * - top
     - synthesis, narrowed link buffers
     - 24,059 in all
     -
     - 3,333 um² of cells
     - release-1.1, top
   * - top
     - routed, with scan, narrowed link buffers
     - 25,612 placed cells in all
     -
     - 4,025 um² of cells
     - release-1.1, top

The slice takes about 19,000 cells routed with scan (18,977 at slice-final-1), 27% below the estimate of 26,000 (its 15,969 logic
cells after synthesis are 39% below it). The plan reached 26,000 from a count of 13,170 cells after synthesis,
3,800 for repair and the tree, and 9,030 held as margin for trial synthesis. Synthesis gave 17,185 cells,
with eight more dispatch entries than the count assumed, and repair and the tree added only 1,421, so the margin
went unused. The top's own logic came to about twice its estimate of 16,000 at release 1.0 (33,337 cells after
synthesis, 36,281 placed). With the link buffers narrowed to their classes it is 24,059 after synthesis and
25,612 placed in release 1.1, still about 1.6 times the estimate, for the reasons given below the top's table.
We neither pad the design toward the estimates nor cut it to them, and we take the measured figures as the sizes
of record.

With four slices at 19,455 placed cells and the top at 25,612 (release 1.1), the block comes to about 103,000
cells, against the specification's estimate of 120,000.

The slice by unit, after synthesis with 24 dispatch entries (logic cells include the flip-flops, buffers are
left out). The plan's count was made for 16 entries.

.. list-table:: Slice
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Flip-flops
     - Logic cells
     - Plan
   * - input register and class buffers (3 x 4 flits)
     - 503
     - 1,631
     - 1,130
   * - pipeline: arbiter, operation registers, four tables with their bypasses, window update, sequence and
       credit arithmetic
     - 466
     - 5,454
     - 4,830
   * - parking buffer (8) and wake logic
     - 656
     - 1,584
     - 2,070
   * - dispatch buffer (24) and output register
     - 2,020
     - 5,385
     - 3,380
   * - release buffer (8) and output register
     - 222
     - 709
     - 550
   * - ring node and bridge
     - 275
     - 1,188
     - 1,090
   * - reset synchronizers and ties
     - 6
     - 18
     - 120
   * - after synthesis
     - 4,148
     - 15,969
     - 13,170

The top by unit, after synthesis, at release 1.0 and as built now (cells include buffers and inverters; the
plan's figures counted the top's units without buffers). ``flow/area_table.py`` gives the full table by unit
and kind (``runs/2026-12-23-top-area.rst``).

.. list-table:: Top
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Unit
     - Flip-flops, release 1.0
     - Cells, release 1.0
     - Flip-flops
     - Cells
   * - routers R0 to R3 without their input buffers
     - 1,084
     - 7,151
     - 739
     - 3,923
   * - router input buffers, 12 of four entries
     - 3,924
     - 11,784
     - 1,876
     - 5,812
   * - egress dispatch buffers, 4 of four entries
     - 1,308
     - 3,928
     - 1,276
     - 3,836
   * - egress release buffers, CREDIT queues, merges, staging, dispatch credits
     - 822
     - 3,420
     - 822
     - 3,434
   * - ingress: skid buffer, lookup, ADMIT queue, completion buffer
     - 771
     - 3,740
     - 771
     - 3,740
   * - top registers with their ring node and bridge
     - 400
     - 2,052
     - 400
     - 2,052
   * - sensor node, reset synchronizers, top-level glue
     - 188
     - 1,262
     - 188
     - 1,262
   * - after synthesis
     - 8,497
     - 33,337
     - 6,072
     - 24,059

At release 1.0 the router input buffers kept all 80 flit bits in each of their four entries, and the X and Y
output registers all 80 bits, while the plan had counted only the payload bits of each link's class. With
hierarchical synthesis the constant class and zero payload bits that the ingress and egress drive never reach the
routers' modules, so nothing there was removed. The buffers and registers now keep what their link's class
carries (see Mesh), and the top has 24,059 cells after synthesis, 2,425 flip-flops fewer. The top still has 2.6
other cells for each flip-flop, buffers left out. Each ``DFFHQNx1`` has only an inverted output, and a four-entry
buffer reads its entries on a binary pointer, which takes about seven cells for each bit (two inverters, two
AO21, an OA211, a NOR2 and a NAND2) beside its four flip-flops. A one-hot read select would save about one cell
a stored bit, but the buffer module serves the slice too (``runs/2026-12-23-top-area.rst``).

Dispatch buffer entries
~~~~~~~~~~~~~~~~~~~~~~~

``DISPATCH_ENTRIES`` moves the slice's size most. We set it to 24, the end of the accepted range of 8 to 24
nearest the estimate of 26,000 cells. The slice went from 15,185 cells after synthesis at 16 entries
(slice-place-1) to 17,185 at 24 (slice-cts-1), about 250 cells an entry against the 176 planned. Throughput is
the same across the range, as shown under Throughput. The parameter keeps its default at all four instances.

Slice outline
~~~~~~~~~~~~~

The floorplan script takes the synthesized cell and memory area, divides it by the 54% starting utilization and
shapes the core at 1.4:1 on the placement grid, with a 1.08 um margin on each side. It counts each flop at the
size of the scan flop that the flow puts in its place, so the starting utilization holds with scan. The core is
never lower than the two stacked register files (67.2 um) and one M4 pitch. For the slice of slice-final-1:

- Cells: 17,185 at 2,745 um² with the flops at their scan size (2,443 um² as synthesized).
- Register files: four of 8.36 x 33.6 um, 1,124 um² (an estimate, from the abstract memory view).
- Core area: (2,745 + 1,124) / 0.54 = 7,165 um², which at 1.4:1 is 71.5 um high. The register files need
  67.2 um, so the area sets the height.
- On the grid: 71.55 um (265 rows) by 100.17 um, which is 54.0% starting utilization.
- Die: 102.33 x 73.75 um (1.39:1). The north margin is 1.122 um, because a copy mirrored about the x axis keeps
  its M4 pins on the top's tracks only when the die is 24 nm above a multiple of the 48 nm pitch.

After the clock tree the slice is at 58% (slice-cts-2), and routed at 58.9% (slice-final-1).

Top outline
~~~~~~~~~~~

The top's height follows from the slices. Two slices of 73.99 um, a channel of at most 12 um and the margins
give 162.00 um, cut to whole rows. Every cell of the top stands in the spine, because the channels hold no rows.
The spine takes the largest of three widths: the one that the 1.8:1 outline leaves between the slices, the two
banks with their lookup gap and a 12 um router strip beside each, and the one that the top's cells need.

The cells' width comes from the synthesized cell area, a growth factor and the fill at which the spine's rows
still route. We take both from top-final-7 (release 1.0), the last top that routed with no overflow, by kind of
cell between its synthesized and its routed database:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Area (um²)
     - Share of synthesis
   * - after synthesis, 33,337 cells with 8,497 flip-flops
     - 4,607.0
     - 100%
   * - scan flip-flops in place of the plain ones (0.073 um² each)
     - +618.7
     - +13.4%
   * - clock tree, 1,699 buffers, and the resized clock gates
     - +308.6
     - +6.7%
   * - hold buffers, 1,479
     - +145.4
     - +3.2%
   * - port and repair buffers, 860
     - +86.7
     - +1.9%
   * - logic resized or removed by repair
     - -123.3
     - -2.7%
   * - routed (6_1_fill)
     - 5,643.2
     - 122.5%

The growth is therefore 1.23. The routed cells filled 57.8% of the spine's 9,757.9 um² of rows, so the script
allows a fill of 58%. Scan and the tree scale with the flip-flops, which make up about the same share of the
top's area after the link buffers were narrowed (53% against 54%), so the growth carries over. At 1.8:1 with the
release 1.0 spine's 65% fill, global routing had overflowed (top-grt-1, 86% of the rows after the tree), so the
fill is held to what has routed.

For release 1.1 the synthesized area is 3,333.1 um². At a growth of 1.23 and a fill of 58% the cells need 7,068
um² of rows, a spine of about 80 um. The 1.8:1 outline leaves 84.02 um, which therefore sets the spine, and the
cells are expected to fill about 53% of it. The die is 291.6 x 162.0 um (1.80:1, 47,239 um²), against 303.21 x
162.00 um (1.87:1, 49,120 um²) at release 1.0, and the top's configuration holds that area as a goal. The sensor's
centre is 16.3 um from the outline's centre. Global routing of that outline (top-grt-12, against release 1.0's
slice views) had no overflow and +126 ps of setup.

Global placement put cells into the channels until the floorplan put a placement blockage over each (top-place-3).
The channels now hold no rows at all, and port buffers may move up to 110 um out of them in detailed placement.

Channels
~~~~~~~~

The channels between the north and south slices are plain: wires only, with no rows. The specification allows
12 um. The script takes the largest core of whole rows whose channel stays within 12 um, and the slices, which
stand on the M4 pitch, leave 11.83 um between them. The pins at each mouth are spread evenly over it, alternately
on M4 and M6: the east mouth carries 148 signals (dispatch and release), 80 nm apart, so that the pins of one
layer stand 160 nm apart (3.3 tracks of M4, 2.5 of M6); the west mouth carries 116 signals, 102 nm apart.

A port net runs about 104 um across its channel before its first cell, driven by the port budget's ``BUFx2``.
On M2 such a net reached 0.3263 ns of slew at SS against 0.32 ns (top-final-6, when a third of the edge pins
stood on M2). The pins therefore stand on M4 and M6 only, and global routing closes M2 over each channel and
1 um into the slices on either side, where a slice's abstract leaves a strip of M2 free along its edge. Plain
global routes of the tree stage's database counted the nets with more than 20 um of M2 there: 122 with pins on
M2, M4 and M6; 73 with pins on M4 and M6; 27 when M2's capacity over the channels was cut by 99%; none with the
blockage. The blockage is a routing rule only and is not written to the GDS.

Sensor and flow table
~~~~~~~~~~~~~~~~~~~~~

The two flow-table banks are 16.72 x 84 um each (an estimate, from the abstract memory view). They stand side
by side at the south end of the spine, flush with the south edge, 20 um apart with their pins facing each other
across the lookup logic, and reach 85.1 um from the bottom of the outline. Together with their gap they take
53.5 um of the 84.02 um spine and leave 15.3 um on each side.

The sensor stands above the banks. The outline centre is 81.0 um from the bottom, so the script raises the
sensor 16.2 um from the centred position, and its centre lies 16.3 um from the outline's centre, inside the
specification's 20 um. The plan raised it by up to 10 um.
That could not hold because the slices came out 74 um tall rather than 86, which brought the outline centre down
while the banks stayed 84 um tall. Banks that flank the sensor, with its keep-out between them, would need a
wider spine still.
Standard cells keep 6 um clear of the sensor, and the sensor's LEF blocks M1 to M5 over it.

Window update path
~~~~~~~~~~~~~~~~~~

COMPLETE's cycle 2 is the slice's longest path. Before the RTL we budgeted it at SS for a rotate by the head
and a count of trailing ones, as follows (an estimate, because the memory figures come from the abstract model's
typical view with 10% derate):

- register file read after the clock: 0.24 ns (0.218 ns and derate)
- bypass select: 0.06 ns
- 64-bit rotate by the head, six levels: 0.18 ns
- count of trailing ones: 0.15 ns
- mask, clear and write-data select: 0.13 ns
- register file setup and derate: 0.06 ns
- wire and clock uncertainty: 0.14 ns

The sum is 0.96 ns against the 1.25 ns period, which leaves about 0.29 ns. The RTL has neither the rotate nor
the count (see Window update). Its six-level prefix works on the window as read, and the run length and the
head comparison use masks and values fixed by the registered sequence, so the prefix, the encode of its end
position and the final selects are all that follow the memory read. The bypass select is registered in cycle 1
and is a single AND-OR in cycle 2.

As built the path has much less in hand than the budget. At global placement with ideal clocks all ten worst
paths of the slice were this one, at -43.5 ps (slice-place-1). After the clock tree it has +15.7 ps
(slice-cts-1). Both figures rest on the abstract memory model and are estimates.

Floorplan
---------

Top
~~~

The top is 291.6 x 162.0 um (1.80:1). The slices fill the four corners with their pin edges toward the
spine. The positions below are those that the floorplan script writes for release 1.1, from the outline's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Object
     - x (um)
     - y (um)
   * - ``u_slice2`` (MX), ``u_slice0`` (R0)
     - 1.08 to 103.79
     - 1.10 to 75.10, 86.93 to 160.92
   * - ``u_slice3`` (R180), ``u_slice1`` (MY)
     - 187.81 to 290.52
     - 1.10 to 75.10, 86.93 to 160.92
   * - west and east channels
     - 0 to 103.79, 187.81 to 291.60
     - 75.10 to 86.93
   * - spine
     - 103.79 to 187.81
     - 0 to 162.00
   * - flow-table banks ``u_bank0`` (MY) and ``u_bank1`` (R0)
     - 119.07 to 135.79, 155.84 to 172.56
     - 1.08 to 85.08
   * - sensor ``u_sensor`` (R0)
     - 130.79 to 160.79
     - 85.32 to 109.32
   * - sensor keep-out for cells
     - 124.79 to 166.79
     - 79.32 to 115.32

Inside the spine there are no reserved strips or placement regions. Global placement puts the routers, the
ingress and the egress from their connections. The south routers R2 and R3 sit in the 15.3 um beside the banks,
next to the pins of slices 2 and 3, and the north routers R0 and R1 beside the sensor, so the north-south links
split around the sensor.

Pins of the top:

- The event and completion links on the west edge across the mouth of the west channel, on M4 and M6.
- The dispatch and release links on the east edge across the mouth of the east channel, on M4 and M6.
- The ring, ``ring_clk`` and ``ring_rst_n`` on the north edge over the spine, on M5 and M7.
- ``core_clk``, ``core_rst_n`` and the test ports on the south edge over the spine, on M5 and M7.

Slice
~~~~~

The slice is drawn for the NW position (R0), with all signal pins on its east edge. The pins are spread over the
core height in the order of the data flow from the south end: mesh input, dispatch, release, ring, test, resets
and clocks. All 305 pins are on M4, about 0.23 um apart, because a copy mirrored about the x axis cannot keep
pins of two layers on the top's tracks. MY and R180 turn the pins to the west edge, and MX and R180 run their
order from the north end. In each placement the pins therefore face the spine and the mesh pins lie nearest the
channel.

The four register files stand in two stacked pairs that span the core height. The lower file of each pair is
flush with the south edge and the upper one with the north edge, one M4 pitch lower because the macro's origin
is moved onto the pin tracks. About 1.6 um are left between them. The bitmap pair stands flush with the west
edge in MY, with its pins turned east. The head/next and credit pair stands in R0, 20 um further east, with its
pins facing the bitmaps across the bypass and window update logic. The rest of the logic and the buffers lie in
the 60 um between that pair and the pin edge. The memories are flush with an edge or at least 14 um from it.

Spare cells
-----------

Each level carries spare gates and flip-flops, so that a change of function found after the base layers are
fixed can be made in metal only. The flow adds them after global placement (``flow/scripts/spares.tcl``, with
the plan from ``flow/spares.py``), ahead of the scan stitch, so the RTL and the cells after synthesis are
unchanged. The plan depends only on the rows, macros, blockages and the ring registers' places, so a rebuild
gives the same spares.

**Mix.** A group holds nine spares and a tie cell in two adjacent rows, about 3 um wide. Its kinds follow the
shares of both levels' placed netlists at release 1.1 (slice 19,455 cells, top 25,612):

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 12 12

   * - Kind
     - Spares in a group
     - Group
     - Slice
     - Top
   * - flip-flops
     - 2 ``SDFHx1_ASAP7_75t_L`` on ``core_clk``
     - 22%
     - 21%
     - 23%
   * - inverters and buffers
     - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 22%
     - 27%
     - 31%
   * - AND-OR and OR-AND
     - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
     - 22%
     - 24%
     - 23%
   * - other logic
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``, ``XOR2x2_ASAP7_75t_R``
     - 33%
     - 26%
     - 21%

These are the sizes and thresholds that the flow itself picks most for each function. A group with a ring
register within 30 um adds a third ``SDFHx1_ASAP7_75t_L`` on ``ring_clk``.

**Reach.** Every standard cell lies within 25 um, measured as x plus y, of every gate of some group, on one of
the two L-shaped paths between them that crosses no macro, sensor keep-out or channel blockage. 25 um of signal
wire in the flow's RC figures (32.3 ohm and 0.173 fF a um) is 0.81 kohm and 4.3 fF, so a spare that drives it
from a ``BUFx2_ASAP7_75t_R`` at SS loses 1.8 ps in the wire and 20 ps in its driver and the next input's slower
edge, about 22 ps in all, under 2% of the core clock's 1,250 ps.

**Groups.** The script covers the rows' places, sampled 1 um apart, with groups on a plan reach around each
group's centre, greedily, and shrinks that reach in steps of 0.5 um until the groups hold 1% of the level's
standard cells. It then checks the exact rule on places 0.5 um apart and adds groups where it fails. The
groups' places on the sites skip the tap cells.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Slice
     - Top
   * - plan reach
     - 19.5 um
     - 22.0 um (coverage needs more than the share)
   * - groups, with a ring flop
     - 20, 8
     - 26, 8
   * - spares, area
     - 188 cells, 30.3 um2
     - 242 cells, 38.5 um2
   * - tie cells, area
     - 20, 0.9 um2
     - 26, 1.1 um2
   * - share of the standard cells at insertion
     - 1.05% of 17,925
     - 1.05% of 23,093

The slice's 20 groups serve all four placements, since the slice is one macro. In the slice the two register
file pairs split the rows into a west strip between them and the east part, joined by the corridor between the
upper and lower files. The top's cells all lie in the spine, since the channels hold no rows, and the gap
between the two flow-table banks, which the sensor's keep-out closes to the north, has five groups of its own.

**Connections.** Every input of a spare gate, and each spare flop's data input, is tied to its group's
``TIELOx1_ASAP7_75t_L``, and every spare gate's output is left open. The spare flops are scan flops on the
ungated clock net of ``core_clk`` or ``ring_clk`` and on the level's scan enable, so the tree builder gives them
a leaf of the register tree ahead of every clock gate, and the scan stitch puts them on the chains of their
clock. Only their data input is tied. Each spare and tie cell stands on a free site, takes its supplies by
``global_connect``, and is then fixed. The gates, the tie cells and the tie nets are then set ``dont_touch``,
which keeps repair, resizing and the threshold swap off them. The flops are left without ``dont_touch``, since
it would stop the tree builder and the scan reorder, and the threshold swap passes over every spare by name.

The scan reorder after the tree (``flow/scripts/scan_reorder.tcl``) deletes only the buffers that it passed on
the chains and left without loads. Up to release 1.1 it deleted every buffer or delay cell without a load,
which would take the spare buffers and also took the tree builder's dummy loads (``clkload*``). Release 1.1
lost 147 cells so in the slice and 71 at the top. The slice's tree now keeps all 158 of its unloaded dummy
buffers.

Release 1.3: drop_miss by ECO
-----------------------------

Release 1.3 adds one bit to node 0's register 0x000, ``drop_miss`` in bit [10], as the block's first change of
function after its base layers were fixed. While it is 1, an event whose flow entry is not valid is taken from
the event port and counted in ``flow_miss_count`` as before, but is not pushed into the ADMIT queue, so no slice
sees it. It is reset to 0 by ``core_rst_n`` alone, and a write meets a lookup under the ``default_queue`` rule of
*Rectorite-SCH interface*, section Where requests meet. The change is made in metal only on release 1.2's routed
top. The frozen RTL, bench and reference model stay as they are, and their changes are patches in ``eco/`` that
the build applies to a copy (``build/rsch_top_eco1/src``).

**RTL.** The register sits beside ``default_queue`` in ``rsch_top_registers`` and is written and read with it. In
the ingress the ADMIT queue's push becomes ``lookup_valid && !(drop_miss && !lookup_hit)``. A dropped miss held
its room in the queue while in flight (``admit_room`` counts every lookup), so nothing else changes. The push
feeds the whole queue, its entry clock gates included, so a dropped event writes no entry. This is the form that
the rewiring matches register by register: every load of ``lookup_valid`` inside the queue moves to the new push.

**Gates.** Each function is made of spare cells, nine in all:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Net
     - Function
     - Spare
   * - ``drop_miss`` (QN)
     - the register, on the ungated ``core_clk`` and its scan chain
     - SDFHx1
   * - ``eco_drop_miss_kept``
     - NAND2(QN, hold), hold being the default queue's inverted write enable
     - NAND2
   * - ``eco_drop_miss_choice``
     - OA21(access_data[10], hold, kept): the written bit or the held one
     - OA21
   * - ``eco_drop_miss_next``
     - OA21(choice, choice, core_rst_sync_n), the register's data input
     - OA21
   * - ``eco_drop_miss_read``
     - NOR2(write, QN): ``drop_miss`` on a read
     - NOR2
   * - ``eco_answer_bit10``
     - AO21(write, access_data[10], read): bit 10 of the answer
     - AO21
   * - ``eco_address_low_zero``
     - NOR2(address[0], address[1]): the answer's select for address 0
     - NOR2
   * - ``eco_lookup_hit``
     - NOR2 of the two halves of the entry select whose OR2 is the miss
     - NOR2
   * - ``eco_admit_push``
     - OA21(QN, hit, lookup_valid): the ADMIT queue's push
     - OA21

A spare flop has only QN and no reset pin, so the reset is logic on its data input and holding its value is too.
Bit 10 of the answer enters the existing AO22 of that bit, whose write-echo pair now takes the two nets above in
place of the written bit and the write select of address 0. The hit is taken from the two halves of the miss
because the lookup's result arrives late from the flow table's read, and an inverter after the OR2 cost the
admit buffer's entry clock gates all but 29 ps of setup at SS (trial eco-paths-1).

**Picking and rewiring.** ``flow/scripts/eco1_rewire.py`` finds each tapped signal from the registers that the
RTL names (the bridge's access registers, ``default_queue``, ``lookup_valid``, ``miss``, ``register_result[10]``)
and checks the cells that read them for the function above. It picks each spare as the nearest free one of its
kind to the logic it serves, the push path's two gates first, clears ``dont_touch`` on it and on its group's tie
net, moves its inputs from the tie net to their signals, and marks the tie net again. Every net whose pins change
loses its wiring.

**Routing.** Only those nets are routed. In a scratch layout read from the rewired DEF, every other net becomes
special and its wiring, patch rectangles included, becomes obstructions on its layers, so the router moves
nothing of it and keeps every spacing rule to it (``flow/scripts/eco1_route.py``, ``eco1_route.tcl``). The routed
nets' wiring is then copied path by path into the rewired database, so every other net, the clock tree and the
supply keep their wiring exactly. Held as special wiring instead, the other nets got no corner or end-of-line
spacing from the router, and the spliced layout broke those rules beside them (``runs/2026-12-23-eco1.rst``). The
spliced database is checked with the router's own checker, as sign-off does, and any marker on the ECO's nets is
listed (``eco1_check.tcl``).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``core_clk``
     - 800 MHz
     - 100 MHz
     - all data paths, memories, flow table
   * - ``ring_clk``
     - 200 MHz
     - 100 MHz
     - ring nodes, ring side of each bridge, sensor node, sensor ``CLK``

The two clocks are asynchronous. Setup uncertainty is 40 ps on ``core_clk`` and 150 ps on ``ring_clk``, and hold
uncertainty is 10 ps on both. Timing is checked at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
also at FF (0.77 V, 0 C). The only crossings are inside ``rsch_ring_bridge`` and the reset
synchronizers. They are bounded by a maximum delay of one ``core_clk`` period and have no hold check.

Each level builds its own ``core_clk`` and ``ring_clk`` trees, and each level synchronizes each reset in its
own domain. The flow rates clock wires at the resistance of M5 (about 19 ohm/um), on which the tree is routed,
rather than the platform's 51 ohm/um. Port budgets count from the built tree's mean arrival, so the slice's
flow repairs timing after the tree, once the constraints have been read again.

Slice tree
  The tree builder first put the four register files on a macro tree of their own. Hung directly on a
  register leaf net instead, their 25 fF clock pins made them 117 ps later than the flops. Each register file
  now gets its own copy of the leaf buffer that clocks its nearest register, driven from the net one level above
  that leaf, so the memories hang on the register tree. Register insertion delay is 240 to 328 ps at SS, mean
  280 ps, with 43 ps of skew, and the port registers lie within 16 ps of the mean (slice-final-1).
  The clock gates still sit on the builder's macro tree, about 180 ps early, and their enables are the
  slice's tightest setup paths after the window update.

Top tree
  The builder puts the top's 122 clock gates and the four slices' ``core_clk`` pins on one macro tree and then
  pads the ungated registers to meet it, which gave a 550 ps mean latency with the port registers up to 646 ps
  and broke hold at the ingress inputs (top-cts-1). The flow now takes the banks' and the slices' clock pins
  off before the tree (``top_cts_clocks.tcl``). After it (``top_cts_post.tcl``) the banks hang on the register
  tree as in the slice, the register tree's last delay buffer goes while the ungated registers stay more than
  15 ps late, each slice gets a branch of two buffers from the tree net that best meets the top's mean register
  latency less the slice's own latency from its timing view at both corners, a trunk at the port serves the
  north slices 130 um away, and a leaf that clocks a port register more than 20 ps late moves up a level. The
  top's registers then have a mean latency of 417 ps at SS and 252 ps at FF, port registers lie within 16 ps of
  the mean, and each slice meets the mean within 21 ps (top-cts-2).

  The builder treats the two flow-table banks as one obstruction and moved every buffer meant for the
  registers between them to the banks' outer edges, 20 to 40 um away, so those leaves crossed a bank on M2 and
  M3 and gave 276 ps of clock slew at TT (top-final-1). The builder now keeps its own places
  (``-no_obstruction_aware``), and ``top_cts_post.tcl`` cuts any leaf whose registers lie on both sides of a
  bank or span more than 30 um into groups, each with a copy of the leaf buffer at its centre, and moves any
  other leaf buffer more than 10 um from its registers' centre to it. Each slice's ``ring_clk`` pin gets its
  own cluster. Global routing keeps its clock layers (M4 to M7) for nets that drive buffers only, so the leaves
  stay on M2 and M3 and must be short. With these steps no clock pin reads over 60 ps at TT on global-route
  parasitics (top-grt-7, against 352 for top-final-1); ``2026-12-21-top-clock.rst`` has the steps.

  Below each clock gate, an ``ICGx1`` (RVT), the builder grew a subtree with two levels of ``BUFx12``, so gated
  registers came about 100 ps after the gate's own leaf at SS. The egress's dispatch and release buffers, which
  take the slices' outputs, are gated, and came up to 88 ps after a slice's mean (top-final-2). The flow now
  removes each gate's middle level, so the gate drives the leaf buffers itself, and makes every gate an LVT gate
  sized for its load (``ICGx3`` up to four loads, ``ICGx5`` above). A register that takes a slice's output and
  still comes after that slice's mean at SS then has its gate, or its leaf buffer, lifted one level up the tree,
  three times at most. A lifted gate gets a ``BUFx12`` of its own beside it, because global routing keeps the
  clock layers only for nets that drive buffers, and gates hung straight on upper nets read up to 102 ps at TT
  (top-grt-8, discarded). In top-grt-9, 122 middle levels went, 130 lifts were made and 37 gates got their own
  buffer, and one clock pin reads over 60 ps at TT on global-route parasitics (69.6 ps).

  That pin's leaf had five registers and a dummy load west of a flow-table bank and one register east of it, and
  was never split, because the split summed its two bank-side flags where it should have or-ed them. Mended, the
  step split 27 leaves (22 before), no clock pin read over 52 ps at TT on global-route parasitics (top-grt-10), and
  sign-off read 27.2 ps at worst (top-final-5). The slice-facing lift also moved the gate of the ingress's event
  buffer entry 1, whose registers take the ``evt_data`` ports, and sign-off found two of them 71.4 ps before the
  mean at SS, against 62.5 ps for port registers. The final stage now swaps the gated branch of any port register
  more than 50 ps early to regular threshold, and since top-final-7 the slice-facing step leaves a gate or leaf
  in place when it drives a port register (ten of them in top-cts-6), relying on hold repair against the slices'
  budget views.

  The slice-facing registers hang on the tree that also clocks the slices, ahead of the registers that launch
  into them. In top-final-7 the tree clocked router 3's slice data registers 126 ps before the input buffer
  registers that feed them (46 ps in top-final-6), and setup after detailed routing fell to -20.2 ps at SS. The
  final stage therefore also swaps the regular-threshold cells of any path under 3 ps of setup to their
  low-threshold twins, where each keeps 10 ps of hold: 48 cells in router 3, and setup rose to +13.7 ps in the
  flow's own timing (``runs/2026-12-22-top-final7.rst``).

  Without a mode, the flow would time ``scan_en`` and ``test_mode`` at one ``core_clk`` period, which never
  applies, and its setup repair then took out the buffers that slew repair had put on the scan-enable tree. The
  constraints give their paths eight periods (the 100 MHz shift clock) where no mode is set, with the hold
  check left at the launch edge; sign-off holds both by case analysis in each mode.

  Where no mode is set, the core links' inputs also carry a minimum input delay of -20 ps, so the flow leaves
  those paths 30 ps of hold with its own 10 ps margin. Detailed routing took 22 ps of hold from the event inputs'
  paths in top-final-2, and sign-off found 12 of them short at FF by up to 12.2 ps.

Timing so far, at SS with 5% on-chip variation and hold at FF. Figures of routed runs come from sign-off, the
others from the flow. Paths through the memories rest on their abstract, typical-only views, so those figures
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Run
     - Stage
     - Setup WNS
     - Hold and notes
   * - slice-cts-1
     - slice, 24 entries, clock tree, no scan
     - +3.5 ps
     - hold +8.7 ps at FF after 647 hold buffers
   * - slice-cts-2
     - slice with scan, clock tree
     - +0.4 ps
     - hold +10.0 ps at FF after 917 hold buffers, chains restitched by clock leaf
   * - slice-final-1
     - slice, routed, sign-off
     - -15.3 ps (one endpoint)
     - on the window update; +278 ps at TT; hold +1.8 ps at FF, +15.8 ps at SS; shift met at every corner
   * - slice-eco-2
     - slice, six threshold swaps on the routed database, sign-off
     - +8.3 ps
     - +287.9 ps at TT, +416.9 ps at FF; hold +1.8 ps at FF, +15.8 ps at SS; shift met at every corner
   * - top-cts-1
     - top with scan, clock tree, 280.96 um outline
     - -2.6 ps
     - hold +7.1 ps after 5,997 hold buffers, the spine 86% full, global route overflowed
   * - top-cts-2
     - top with scan, clock tree, 302.56 um outline
     - +9.6 ps
     - hold +4.4 ps after 995 hold buffers
   * - top-grt-2
     - top, global route
     - +5.3 ps
     - hold +8.6 ps after 98 more hold buffers, no overflow
   * - top-grt-3
     - top against the routed slice's views, global route
     - +3.9 ps
     - 818 hold buffers; -19.3 ps at FF on 10 endpoints once the router closed its changes, no overflow
   * - top-final-1
     - top, routed, sign-off
     - +11.9 ps
     - hold -6.7 ps at FF (11 endpoints), clock slew 275.9 ps at TT on leaf nets routed on M2 and M3
   * - slice-final-2
     - slice with the ring fix, M5 at 2.7 um and outputs held 50 ps, routed, sign-off (PASS)
     - +1.7 ps
     - +300.0 ps at TT, +432.8 ps at FF; hold +2.5 ps at FF, +12.8 ps at SS; output hold +9.6 ps at FF
   * - top-grt-7
     - top rebuilt with the tree steps above, global route
     - +20.5 ps
     - hold +10.0 ps after 62 hold buffers, no slew or capacitance violation, no overflow
   * - top-final-2
     - top, routed, sign-off
     - +34.0 ps
     - +243.2 ps at TT; hold -12.2 ps at FF and -5.3 ps at TT on the event input register from ``evt_data``;
       clock slew 40.4 ps at TT, no pin over 60 ps
   * - top-grt-9
     - top with the gated subtrees cut and the slice-facing gates lifted, global route
     - +3.6 ps
     - hold +10.0 ps after 66 hold buffers, no overflow
   * - top-final-4
     - top, routed against the final slice views, threshold swaps at the end, sign-off
     - +16.9 ps
     - hold met at every corner; clock slew 60.285 ps at TT on one pin (limit 60 ps); no data slew pin over
   * - top-final-6
     - top rebuilt with hold repair against the slice's budget views, port-register swaps at the end, sign-off
     - +32.5 ps
     - hold +3.2 ps at FF, +16.1 ps at SS; clock slew 27.2 ps at TT; port skew 59.4 ps at SS (limit 62.5 ps);
       one data slew pin 0.3263 ns at SS (limit 0.32 ns), open; slice budgets met in all four placements
   * - top-final-7
     - top rebuilt with the edge pins on M4 and M6 and M2 blocked over the channels, setup swaps at the end,
       sign-off (PASS)
     - +13.7 ps
     - hold +6.8 ps at FF, +15.0 ps at SS; clock slew 24.4 ps at TT; port skew 47.4 ps at SS; data slew
       0.2995 ns at SS; flat timing and slice budgets met

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``rsch_clock_gate``, with their test enable from
``scan_en``. At the top the tree step makes them LVT gates sized for their load (see Top tree). We use them for register arrays written one entry at a time (FIFO entries and buffers) and for
data registers that load only with a transfer (flit, link and port output registers). The
platform bars scan flip-flops (``SDF*``) and clock gates (``ICG*``) from synthesis and repair, and we keep that
bar. The clock gates come from the wrapper and the scan flops from the flow's own scan step, so no repair step
resizes either.

Scan is full. Every flip-flop is on a chain except the first stage of each synchronizer and the three flops of
each reset synchronizer, which keep their asynchronous clear because no scan flop of the library has one.
``test_mode`` bypasses the reset synchronizers, so the chains control every reset. Chains stay inside one clock
domain and are balanced within it. In ``shift`` both clock ports carry the 100 MHz scan clock, ``scan_en`` is
high and ``test_mode`` hands each reset to its port.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Chains
     - Assignment
   * - ``rsch_slice``
     - 4
     - chains 0 to 2 on ``core_clk`` (1,317 flops each), chain 3 on ``ring_clk`` (185 flops)
   * - ``rsch_top``
     - 16
     - chain 4s + c carries chain c of slice s and a share of the top's own flip-flops of the same domain, so
       chains 3, 7, 11 and 15 are on ``ring_clk``

The RTL ties ``scan_out`` to zero and leaves ``scan_in`` unused. The flow inserts scan in three steps, each a
script that finds its objects by query:

- Before placement, each plain flop is rebuilt as the SDFH scan flop of the same size and threshold under its
  own name, with its scan enable on ``scan_en`` (``scan_swap.tcl``). SDFH has only an inverted output, so every
  stage of a chain inverts.
- After global placement, each domain's flops are stitched in bands across the die and split into equal
  chains, with a buffer at each scan port (``scan_stitch.tcl``).
- After the clock tree, each chain is stitched again with the flops of one leaf clock net kept together
  (``scan_reorder.tcl``). Stitched by location alone, neighbouring flops on different leaves took 3,437 hold
  violations on the scan inputs, against 586 this way (slice-cts-2).

Power
-----

The digital supply is ``VDD`` and ``VSS`` at 0.7 V. The sensor has its own rail, ``VDDA`` and ``VSSA`` at 0.7 V.

- Slice grid: M1 and M2 rails, M5 straps of each net every 2.7 um and M6 straps every 5.4 um, and the M6 straps
  as the slice's supply pins. The register files' supply pins are M4 bars across each macro, reached by vias
  from the M5 straps over them. At a 5.4 um M5 pitch the rows beside a register file's halo ended up to 4.3 um
  from a strap and the slice read 0.68% (slice-eco-2).
- Top grid: rails and M5 and M6 straps in the spine and channels, M7 straps of each net every 2.7 um that also
  land on the slices' M6 pins, and an M8 and M9 mesh of 2 um straps every 6 um (two thirds of each layer), fed
  from bumps on a 40 um grid, ``VDD`` and ``VSS`` in a checkerboard, each 16 um bump feeding the M9 straps under
  it. Sign-off feeds each slice's current in at the middle of its M6 pins, so the M7 pitch sets how far that
  current runs on the pins before it climbs.
- Sensor rail: separate bump points on M8 and M9 above the sensor and separate straps down through M7 to the
  sensor's M6 bars, apart from the digital mesh. The digital grid keeps M5 and below off the sensor (the
  blockage covers them) and leaves the sensor's footprint free on M6 and M7.

The specification allows 2% static drop on each rail. Because the drops of the two levels add, we share it out:
0.5% inside the slice and 1.5% at the top, on each supply net.

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice (limit 0.5%)
     - Top (limit 1.5%)
     - Both levels (limit 2%)
   * - ``VDD``
     - 0.231% (release 1.1)
     - 0.654% (release 1.1)
     - 0.89%
   * - ``VSS``
     - 0.233% (release 1.1)
     - 0.603% (release 1.1)
     - 0.84%
   * - ``VDDA``
     - none
     - 0.050% (release 1.1)
     - 0.050%
   * - ``VSSA``
     - none
     - 0.046% (release 1.1)
     - 0.046%

Sign-off feeds the bumps' current in at points on the M9 straps under each bump, and each slice's current at the
middle of its M6 supply pins, at the power of its own run (9.90 mW). The sensor rail exists only at the top and is
held to the top's 1.5% although no slice drop adds to it. Its load is 0.4 mW, about 0.6 mA at 0.7 V, so the rail
may have up to 18 ohms from bump to pin, far more than its straps have.

Macro power is taken as the specification states: 1.5 mW for each ``fakeregfile_128x64``, 3 mW for each
``fakeram_256x128`` and 0.4 mW for the sensor. The platform Liberty of the register file implies about 4.4 mW at
800 MHz, so the flow and sign-off both read run-time copies of the memories' Liberty without internal power or
leakage, and the locked limits add the stated figure to each instance through ``macro_mw``. A register file
therefore counts 1.5 mW and a flow-table bank 3.0 mW, with a few microwatts of switching on their outputs. Logic
power comes from the workload run's activity over its measurement window, from 2,483.281 to 4,983.281 ns, where
the block sustains one event a cycle. Release 1.1 gives 9.90 mW for a slice and 54.13 mW for the block with its
four slices.

Release 1.0's figures (26.7 mW for a slice, 124.1 mW for the block, and 0.31% and 1.34% of drop on ``VDD``) also
counted each memory's clock pin energy from the platform's Liberty and averaged over the ring configuration. On
the present basis its layouts give 9.90 and 55.45 mW, and 0.231% and 0.561% of drop
(``runs/2026-12-23-power-basis.rst``), so the change from release 1.0 to 1.1 is almost all the change of basis.

The flow offers LVT and RVT cells only, so neither level uses SLVT cells (the specification allows 32%). The
placed reports of slice-cts-1 and top-place-2 count none.

Top port budgets
----------------

The specification gives the delay outside the block for one direction of each link. We hold the return signal
of each link to the same figure, because its partner sits at the same distance. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 10 fF, in both modes. Minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Link
     - Budget
     - Left inside
     - Path inside the block
   * - event (west)
     - 560 ps
     - 650 ps
     - the 100 um of the west channel and on into the spine to the ingress's input register, with repeaters
   * - completion (west)
     - 680 ps
     - 530 ps
     - the same channel to the completion input register
   * - dispatch (east)
     - 680 ps
     - 530 ps
     - egress output register across the east channel
   * - release (east)
     - 500 ps
     - 710 ps
     - the same, and ``rel_ready`` into the load select of the release output register
   * - ring (north)
     - 2.0 ns
     - 2.85 ns
     - top ring node and sensor node, 5 ns period less 150 ps uncertainty
   * - test (south)
     - 500 ps or 2.0 ns
     - 710 ps or 2.85 ns
     - 40% of the function-mode period of the chain's clock, in both modes, as for the slice

"Left inside" is the period less the budget and the setup uncertainty. A wire of 125 um on M4 takes about 30 ps,
so each path has several times its need. Both resets are asynchronous and bounded by one ``core_clk`` period.

Slice port budgets
------------------

Each signal port of the slice goes straight into a flip-flop or comes straight from one, and so do the ports of
the router, egress and ring logic at the other end. A path across the slice boundary is therefore one
flip-flop, one wire and one flip-flop, cut by the boundary. We give each side 40% of the period as its budget,
and the static inputs 0.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``mesh_valid``, ``mesh_data``, ``dsp_credit``, ``rel_credit``
     - 0.50 ns
     -
     - ``core_clk``
   * - ``mesh_credit``, ``dsp_valid``, ``dsp_data``, ``rel_valid``, ``rel_data``
     -
     - 0.50 ns
     - ``core_clk``
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - 2.0 ns
     - 2.0 ns
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 40% of the period: 0.50 ns or 2.0 ns in ``func``, 4.0 ns in ``shift``
     - the same
     - the chain's clock
   * - ``slice_id``, ``scan_en``, ``test_mode``
     - 0.25 ns
     -
     - ``core_clk``

Minimum input delays are zero, so hold is closed inside the slice without credit from the top's wire. Every
output holds its value for 50 ps after the slice's mean clock arrival (a minimum output delay of -50 ps in both
modes), because the registers at the top that take the outputs are not clocked with the slice's mean:

- The top builds the slice's ``core_clk`` branch so that its registers meet the top's own mean register latency
  at both corners; it leaves each slice within about 25 ps of that mean, earlier at SS and later at FF, since
  the slice's latency scales less between corners than the top's tree (top-cts-7: -24.7 to -4.5 ps at SS,
  0 to +30.8 ps at FF).
- Port-side registers at the top may lie up to 30 ps from the top's mean, the figure that sign-off holds the
  top's own port registers to.
- A receiving register's hold time at SS and FF is under 5 ps, and the top's wire from the pin only helps.

So the top may need an output held up to about 25 + 30 ps past the slice's mean, and 50 ps is the budget. The
slice meets it with 9.6 ps to spare at FF (slice-final-2). ``slice_id`` is
tied at the top, and the test controls change only between tests. Each of them arrives after the top's
distribution to the four slices alone, which 0.25 ns covers. They also reach ``ring_clk`` registers, and those
paths are timed from the same ``core_clk`` launch with one ``core_clk`` period, because the ``ring_clk`` edges
coincide with every fourth ``core_clk`` edge. The resets are asynchronous and bounded by one ``core_clk`` period.
The sign-off configuration of the slice holds the same figures as port budgets, with ``BUFx2_ASAP7_75t_R``
driving every input and 10 fF on every output.

The figures come from the worst placement. In all four placements the slice's pins face the spine and its router
stands in the spine beside them, because MY, MX and R180 are mirror images of the R0 layout. The longest wires
are those of the two west slices to the egress on the east side of the spine: about 80 um across the spine and
up to 70 um along it, about 150 um in all. At SS we estimate the top's side of the worst paths as follows:

- Slice input: router or egress flip-flop clock to output 0.10 ns, a buffer into the wire and the wire
  (about 26 fF and 4.8 kohm) 0.12 ns, clock skew between the top's register and the slice's 0.05 ns. In all
  0.27 ns.
- Slice output: the wire and a repeater 0.12 ns, setup at the egress register 0.06 ns, clock skew 0.05 ns. In all
  0.23 ns.

The slice's side needs even less. An input reaches a class-buffer entry whose write enable is decoded from the
class bits into a clock gate, about 0.25 ns with the uncertainty. An output leaves its register and a buffer in
about 0.21 ns. With 0.50 ns for the top and 0.71 ns for the slice (the period less the budget and 40 ps), each
side has about twice what it needs, and the top keeps 0.23 ns in hand. The
ring ports get the same share of their 5 ns period. The longest ring hop, from slice 2 to slice 3 across the
spine, is about 110 um and needs well under 1 ns.

``make check-budgets`` holds every pin of the four slices to these budgets in the flat design. Every max-side
group fits in both modes. The min side took three builds. On top-final-2 the egress's dispatch and release
buffers, which take the slices' outputs, each sat behind an entry clock gate and two buffers below a leaf of the
register tree and came up to 88 ps after a slice's mean at SS, so six groups missed by up to 38.2 ps. The tree
step then cut the gates' middle levels and lifted the slice-facing gates (see Top tree), and on top-final-4 three
groups missed at SS, by 21.6 ps the worst, and two at FF, by up to 4.5 ps, because the flow repaired the top's
hold against the slice's timing view, whose real clock-to-output and input hold lie well inside what the
budgets assume. The flow now repairs against copies of the view that ask the budgets (``flow/budget_view.py``):
every hold check at a slice input is at least the slice's mean clock latency, and every output changes no later
than that mean plus the 50 ps output hold. The fast corner reads the fast copy; a third corner, ``slowhold``,
reads the slow copy, while the slow corner keeps the real view, whose clock-to-output setup needs. Sign-off and
our checks read only the real views. On top-final-6 every group of all four placements fits in both modes at
both corners: the min side keeps at least 29.8 ps at FF (mesh inputs) and 34.5 ps at SS (release outputs), and
23.5 ps on the scan outputs in shift mode at SS. Flat timing meets these paths too. On top-final-7 the min side keeps at least 27.8 ps at FF
(mesh inputs) and 25.3 ps at SS (dispatch outputs).

Decisions
---------

The plan was reviewed twice by reading it against the specification and working cases by hand (see *Design
review*), and its ordering and handshake rules were model-checked (see Verification). The rules below fix its
open points.

Slice state
  The parked count is not kept in the credit memory. The parking buffer is the record, and a queue is parked
  while any parking entry holds it. The occupancy register reports the count from the buffer.

Limit encoding
  The credit memory stores the limit modulo 64 in six bits (1 to 63 as they are, 64 as 0), so that a zeroed row
  means the default limit of 64.

Write data
  A limit write takes the whole data word as the limit, so a stray high bit is refused with error 2 rather than
  dropped. Writes of ``default_queue`` and of the sensor register use only [9:0] (from release 1.3 [10:0]) and [0]
  and ignore the rest.
  Every accepted write is answered with its full request data.

Counters
  A CREDIT whose count exceeds outstanding counts one underflow. With the top's own CREDIT flits this count
  stays at zero in ``func``, since a slice never receives at its mesh port more CREDIT for a queue than its
  pipeline has released for it since the last core reset, and no slice input buffer overflows (``make
  formal``). The dropped-completion counter counts both reasons for a drop. A completion dropped at the top because initialization has not ended is not counted.

Full parking buffer
  An ADMIT needs a free parking entry even when it would be dispatched, so a full parking buffer stops every
  ADMIT of its slice.

Sensor register
  After a ring reset the selection, ``VALUE`` and ``DONE`` read 0. ``VALUE`` is defined only while ``DONE`` is 1.
  A start during a conversion restarts it.

Reissue
  A parked event is restarted by its own operation, REISSUE, and not as an ADMIT. REISSUE is exempt from the
  parked test and needs no free parking entry. The event leaves the parking buffer and counts as outstanding only
  when it is sequenced.

Wake
  After a CREDIT, a limit write or a REISSUE, the oldest parked event of the queue is woken while parked events
  remain and outstanding is below the limit. Only one event of a queue is woken at a time, so a credit of count 8
  restarts up to eight events, one after another.

Links to the egress
  The slices' dispatch and release links to the egress are credit-based, with four entries for each slice at the
  egress.

Flits
  Flits carry the local queue (8 bits) in the payload. The destination field gives the slice.

Core reset and the cores
  ``core_rst_n`` also requires the cores, as partners on the completion and dispatch links, to discard all
  dispatched events and pending completions before they accept new dispatches. The block cannot tell a
  completion left over from before the reset from one for a new event with the same queue and sequence, because
  a dispatch has no spare bits. This is an interface rule, stated in *Rectorite-SCH interface*, section
  Obligations of the link partners, with the hazard when it is broken.

Ring bridge
  The bridge follows the rules listed under Configuration ring. Five of them were added after model checking,
  and each closes a case in which a reset of one domain left the ring waiting for ever or answered an access
  with another access's result or with reset data. The last, on done, closes the case of a second request that
  left the node waiting for ever.

REISSUE arbitration
  The REISSUE arbiter skips the entry whose REISSUE is in cycle 2. Clearing the woken mark when the REISSUE
  starts would also do, and we chose the skip.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The Python model ``model/rsch_model.py`` is the executable form of this specification, at the level of
operations in order. It covers the flow table, each slice operation, the registers, the sensor register and
both resets. Its tests are in ``tests/``.

Murphi models
~~~~~~~~~~~~~

Two Murphi models check the block's ordering and handshake rules. They were written and checked before the slice
RTL. ``make model`` generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and runs it with
4 threads and a limit of 300 s. A failed invariant, liveness property or cover point, a deadlock or a run past
the limit fails the target. It runs outside CI.

- ``model/murphi/messages.m`` has one slice with two queues (limits 1 and 2), four events, the cores, the egress,
  the slice's ring node and the ring bridge with the states given under Configuration ring. Each slice operation
  is one atomic step. Each mesh class is a channel of one entry, so order is kept within a class and is free
  across classes. The synchronized request, acknowledge and "core ready" are delayed copies that may lag without
  bound, and node and ring side update together in each ring cycle. A core reset and a ring reset can each
  happen once, at any point. The core reset clears the slice, the top, every link and the cores, as the
  link-reset rule requires. The ring reset clears the node and the ring side, and the host gives up the accesses
  it waits for. The host sends two accesses in turn, a write that raises queue 0's limit to 2 and a read of it.
  Once, at any time while it waits for an answer, it may also send a third, a write of the same limit, out of
  turn. An answer may wait without bound on its way back, so that write can reach the node while it holds the
  first request or after the first answer has left.
- ``model/murphi/pipeline.m`` runs the slice pipeline one core cycle at a time on three queues. Queues 0 and 1
  share head/next and credit row 0, and queue 2 has row 1 and the other bitmap bank. It has seven events, two
  operations in flight, the four memories with old data on a read during a write, a full-row bypass for each
  memory, a parking buffer of 2 with wake marks, REISSUE, the three reservations, the arbitration order and one
  limit write that either raises a limit or lowers it below outstanding. A sequential reference applies every
  operation in issue order, and after each cycle the memories and the parking buffer must equal it.

A message that a state does not expect is an error, for example a dropped completion, a credit underflow, a
request edge during an access, or a response that carries another access's result or reset data. Both models
check that:

- every event is dispatched at most once, with the sequence number of its arrival order in its queue
- releases come in sequence order and cover completed events only
- outstanding is never negative, never above the largest limit (which stands for 64) and never below
  ``next - head``
- at most one entry of a queue is woken, it is the queue's oldest parked entry, and a queue with room has its
  oldest parked entry woken
- every state can drain, so that all events are released, all credits return and all ring accesses are
  answered, which also covers deadlock
- no ring access is performed twice, answered twice or answered from reset data, an access refused with error 4
  is never performed, and the node holds its request while its bridge is busy or draining (message model)

Cover points fail a run when a collision that the model is meant to exercise cannot be reached. They include
back-to-back ADMITs and COMPLETEs of one queue, operations on row neighbours, each bypass supplying a newer row,
a REISSUE that finds its queue full, a core reset during a ring request, a ring reset while the core side is
busy, a request refused with error 4 while the bridge drains and in the cycle of done, and a request out of turn
carried out after the first answer has left.

With the rules of this specification both models pass. Our ``make model`` run gave:

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 18 18 18

   * - Model
     - State bits
     - States
     - Rules fired
     - Time, 4 threads
     - Result
   * - messages
     - 215
     - 4,786,550
     - 26,551,059
     - 121 s
     - no error found
   * - pipeline
     - 385
     - 192,350
     - 484,248
     - 3 s
     - no error found

The whole target takes about two and a half minutes with code generation and compilation. Most of the message
model's time goes to proving its liveness property after the states are explored. With two requests out of turn it
reached about 27 million states in 200 s and had not proved liveness after 600 s, so the model allows one.

To check the models themselves, we took out one rule at a time and ran them again. In the pipeline model each
of these removals failed within 21,000 states: any one bypass, the row key of any bypass, full-row writes, any
one of the three reservations, the ADMIT parked test, the CREDIT wake, the limit-write wake, the REISSUE wake of
the next entry and the clearing of released window bits. In the message model the three wakes and the window
clearing failed within 16,000 states. Exchanging the REISSUE and ADMIT priorities changes nothing, because the
parked test keeps the order. The pipeline needs the parked test even though REISSUE has priority, because an
ADMIT in cycle 2 can meet an entry that was woken during its cycle 1. Only the atomic message model can do
without it. Without the wake of the next entry after a REISSUE neither model deadlocks, because a queue with
room and an unwoken parked event always gets another CREDIT. That wake is therefore a throughput rule, and the
models check it through the invariant on woken entries.

We also ran the message model with the ring side as first built, with done given on the acknowledge and the drain
state waiting for the node's request to be low, and with no request out of turn. That variant is not kept. It fails
"every state can drain" after 662,762 states. The host takes an answer and sends its next access, which the node
absorbs while the bridge drains with the synchronized acknowledge still high, and the drain never ends. This needs
only a synchronized acknowledge that lags, which the model does not bound. In the RTL the answer's way round the
ring kept a compliant host too late to meet the drain, and the testbench found the case with a second request sent
early. Without the test of done in ``RING_IDLE`` the model fails its invariant on the node's request within 276
states, because the bridge starts the answered request again.

The models found six faults in the rules as first written, one in the pipeline and five in the ring handshake.
Each fix is the smallest change we found that passes, and each is now a rule in Slice pipeline or Configuration
ring. The failing cases are rows M1 to M6 of *Design review*, which also name the testbench run that replays
each case or comes closest to it.

The models leave out the following, which the reference model and the testbench cover:

- Sequence numbers never wrap, because a queue gets at most three events. The 6-bit window arithmetic, the
  16-bit span and aliasing at 64 outstanding are not modelled.
- Sizes are cut down: limits 1 and 2 (2 stands for the default of 64), 2 parking entries instead of 8, dispatch
  and release buffers of 1 (messages) or 2 (pipeline) entries, input buffers of one entry a class, and at most
  three queues.
- Mesh credits and the egress and core credit counters are free channel entries. The routers, their arbitration
  and routes between slices, the flow lookup, descriptors and the release output registers are left out.
- The message model runs each slice operation atomically. The pipeline model has no resets, no initialization,
  no ring, no CONFIG reads and no 16-cycle CONFIG timer.
- Cores are compliant, so the stray-completion hazard of a broken link-reset rule is not modelled. With
  compliant cores no completion is dropped and no credit underflows after a core reset, which confirms the
  link-reset rule at this size.
- Errors 2 and 3, the other ring nodes, the sensor and ring forwarding are left out. A request reaches the node
  when it is sent, and only the way back to the host can wait. Once the request out of turn has been sent, the
  host takes each answer at once, since the wait would change nothing.

Testbench
~~~~~~~~~

One self-checking testbench of the top, ``rsch_tb``, is written from this specification by someone other than
the RTL's author. It checks all ports against its scoreboard. Its runs are selected by ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``workload``
     - sustained traffic with the home slice taken in turn, printing ``FIGURE admit_per_kcycle``,
       ``FIGURE complete_per_kcycle`` and ``FIGURE release_per_kcycle`` over its steady-state window (each at least
       1,000, measured 1,000), and the activity for power
   * - ``latency``
     - a completion at the head of a queue of slice 1 with the block idle, printing
       ``FIGURE release_latency_cycles`` (at most 16, measured 11)
   * - ``out_of_order``
     - completions in any order, runs longer than one, window wrap
   * - ``same_queue``
     - back-to-back ADMIT, COMPLETE and CREDIT on one queue and on the two queues of one row
   * - ``hot_queue``
     - a queue at a low limit among spread traffic, with the other queues keeping one admission per cycle, the
       hot queue keeping its order and a credit of count above one restarting that many parked events
   * - ``stray_completion``
     - completions for sequences never admitted, already released or already completed, and the counters read
       over the ring
   * - ``core_reset``
     - core reset alone in mid-traffic with the link partners reset with it, credits on both links, an event and
       a completion in the first cycle after initialization, an event for an unwritten flow, and a directed case
       in which the cores break the reset rule
   * - ``ring_reset``
     - ring reset alone in the middle of a ring access, and an access in the first cycle after
   * - ``ring_core_reset``
     - core reset alone in the middle of a ring access, and an access in the first cycle after
   * - ``ring_gap``
     - at each ring node, a read and then a write of the same register 1 to latency + 6 ring cycles apart, each
       answered, the write carried out or refused with error 4 and not carried out, and the node answering after
   * - ``config``
     - each register of each node, limits 0, 65 and 127 refused, flow 4,095, the default queue, error codes,
       a raised limit waking parked events
   * - ``sensor``
     - conversions of both kinds through the sensor node
   * - ``credit_limit``
     - queues held at their limits until the parking buffer is full, withheld dispatch credits and a held release
       port

The mutant check of the sign-off command catches 27 of 30 mutants at each level, and 15 (slice) and 17 (top)
of 20 in control logic, against bars of 26 and 14. The record of those runs in ``runs/`` lists the survivors
with the reason each one does not show at the top's ports. Each is killed by a bench run or shown by a proof in
``formal/`` to change no port, except top 109 (``rsch_ingress.sv`` line 201, the ingress's ``initialized``
flag without its reset). Its one change is an error-1 ring answer one ring cycle later for an access that meets
the start of a core reset, a latency that the interface leaves free (``runs/2026-12-23-credit-mesh-proofs.rst``).

Other checks
~~~~~~~~~~~~

These are the project's own checks, for what the sign-off command does not measure. Each has a target that
must fail on a damaged input kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - What must hold
     - Run
   * - ``make xcheck``
     - No control output is unknown from the fourth core edge of reset on, through initialization and after
       it, with the inputs idle (Icarus, four-state)
     - CI; ``make xcheck-bad``
   * - ``make check-floorplan``
     - Placed slice: utilization, pin edge, macro places and facing, supply pins, routing layers, every
       scan chain traced from port to port within one clock, balanced, with every flop but the synchronizer
       stages on one, and the spare cells (as in ``make check-targets``, their reach over the rows' places)
     - CI; ``make check-floorplan-cut-chain``, ``make check-floorplan-spares-bad`` (CI)
   * - ``make check-floorplan-top``
     - Placed top: slice orientations, pin edges, channels, the sensor's place, keep-out and blockage, chains
     - ``make check-floorplan-moved-sensor``
   * - ``make check-supplies``
     - Every supply net in one piece over its macros and taps, every cell's supply pins on a supply net
     - CI
   * - ``make scan-shift-slice``, ``make scan-shift-top``
     - Two patterns shifted through every chain of the final netlist (Icarus, the scan cone only), each bit
       out equal to the bit in, delayed by the chain's length and inverted by its parity
     - ``make scan-shift-bad``
   * - ``make flat-timing``
     - Setup and hold met in both modes at SS and FF on the top's and the slices' final netlists with each
       instance's extracted parasitics, every loaded net annotated
     - ``make flat-timing-bad``
   * - ``make check-budgets``
     - In the flat design, every pin of each of the four slices within the slice's port budgets
     - ``make check-budgets-bad``
   * - ``make check-targets``
     - Final databases: SLVT share, utilization, outlines, channels, the sensor's place, keep-out and
       blockage, the chains, and the spare cells: each group complete, every input tied through a tie cell,
       outputs open, flops on their clock ahead of every gate and on the chains, fixed, ``dont_touch``, on the
       supplies, unchanged in cell, place and orientation since the inserting stage, about 1% of the standard
       cells, and the reach of every cell, every place on the rows and every ``ring_clk`` register; skew and
       insertion delay are reported
     - ``make check-targets-bad``
   * - ``make handoff`` (``flow/check_gds_cells.py``)
     - The assembled top GDS holds shapes in the slice's cell; the sensor's black box is reported
     - ``make handoff-check-bad``
   * - ``make formal``
     - Each proof of a mutant survivor, an uncovered branch or a CREDIT rule passes, its cover tasks are
       reached, and its control task fails
     - the control tasks

In ``shift``, flat timing leaves ``scan_en`` free instead of holding it high, because OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1. Function and shift paths are then both timed at the
scan clock's 10 ns.

Sign-off
~~~~~~~~

Each level is signed off by the installed ``signoff`` command with its configuration in ``signoff/``. It checks
the testbench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in both modes at SS and
FF with extracted parasitics and 5% on-chip variation, port budgets, the layout, the power grid, static IR drop,
DRC and LVS. ``make signoff`` rebuilds both levels from a clean checkout and runs it with the checks above. The
design is signed off when one such run passes at both levels. Each miss stands in ``signoff/pending`` with its
figure and cause.

Full runs were made on the routed slice (OPEN, slice-eco-2: only the static drop misses) and on the routed top
(OPEN, top-final-1: hold at FF, clock and data slew; power and drop not measured, because the top's limits name
the slice's register file as a macro of the top). The run records in ``runs/`` give the misses.

RTL freeze
~~~~~~~~~~

The RTL is frozen at its state of commit af6bc9a. The first full pass through both levels called for no change
to it: the slice's setup miss and static drop, and the top's hold misses in flat timing, are matters of the
layout and its constraints. A later RTL change needs a reason from a report, a review or a failing test.
