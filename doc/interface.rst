Rectorite-SCH interface
=======================

Rectorite-SCH takes events and completions on its west edge and sends dispatches and releases on its east edge.
It is configured over a register ring that enters and leaves on its north edge. This document gives what is seen
at those ports and registers, so that the block can be verified from it. The design behind it is in
*Rectorite-SCH specification*.

Ports
-----

Budgets are the delay outside the block, against the clock edge at the port. The maximum is given, and the
minimum is zero. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 12 26 22

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Protocol
     - Budget
   * - ``core_clk``
     - 1
     - in
     - south
     -
     - 800 MHz, 100 MHz in ``shift``
     -
   * - ``core_rst_n``
     - 1
     - in
     - south
     - ``core_clk``
     - active low, asserted asynchronously
     - 1.25 ns, no hold
   * - ``ring_clk``
     - 1
     - in
     - north
     -
     - 200 MHz, 100 MHz in ``shift``
     -
   * - ``ring_rst_n``
     - 1
     - in
     - north
     - ``ring_clk``
     - active low, asserted asynchronously
     - 1.25 ns, no hold
   * - ``scan_en``
     - 1
     - in
     - south
     - ``core_clk``
     - 0 in ``func``, 1 in ``shift``
     - 0 ps (settled at the edge)
   * - ``test_mode``
     - 1
     - in
     - south
     - ``core_clk``
     - 0 in ``func``, 1 in ``shift``
     - 0 ps (settled at the edge)
   * - ``scan_in``
     - 16
     - in
     - south
     - chain's
     - scan chains
     - 500 ps, 2.0 ns for chains 3, 7, 11, 15
   * - ``scan_out``
     - 16
     - out
     - south
     - chain's
     - scan chains
     - 500 ps, 2.0 ns for chains 3, 7, 11, 15
   * - ``evt_valid``
     - 1
     - in
     - west
     - ``core_clk``
     - valid/ready
     - 560 ps
   * - ``evt_ready``
     - 1
     - out
     - west
     - ``core_clk``
     - valid/ready
     - 560 ps
   * - ``evt_data``
     - 64
     - in
     - west
     - ``core_clk``
     - valid/ready
     - 560 ps
   * - ``cmp_valid``
     - 1
     - in
     - west
     - ``core_clk``
     - credit
     - 680 ps
   * - ``cmp_data``
     - 48
     - in
     - west
     - ``core_clk``
     - credit
     - 680 ps
   * - ``cmp_credit``
     - 1
     - out
     - west
     - ``core_clk``
     - credit
     - 680 ps
   * - ``dsp_valid``
     - 1
     - out
     - east
     - ``core_clk``
     - credit
     - 680 ps
   * - ``dsp_data``
     - 80
     - out
     - east
     - ``core_clk``
     - credit
     - 680 ps
   * - ``dsp_credit``
     - 1
     - in
     - east
     - ``core_clk``
     - credit
     - 680 ps
   * - ``rel_valid``
     - 1
     - out
     - east
     - ``core_clk``
     - valid/ready
     - 500 ps
   * - ``rel_ready``
     - 1
     - in
     - east
     - ``core_clk``
     - valid/ready
     - 500 ps
   * - ``rel_data``
     - 64
     - out
     - east
     - ``core_clk``
     - valid/ready
     - 500 ps
   * - ``ring_in_valid``
     - 1
     - in
     - north
     - ``ring_clk``
     - ring word
     - 2.0 ns
   * - ``ring_in_data``
     - 48
     - in
     - north
     - ``ring_clk``
     - ring word
     - 2.0 ns
   * - ``ring_out_valid``
     - 1
     - out
     - north
     - ``ring_clk``
     - ring word
     - 2.0 ns
   * - ``ring_out_data``
     - 48
     - out
     - north
     - ``ring_clk``
     - ring word
     - 2.0 ns

The supplies are ``VDD`` and ``VSS`` (digital, on the M9 and M8 mesh) and ``VDDA`` and ``VSSA`` (the sensor rail,
on separate bump points above the sensor).

Every output comes straight from a flip-flop except ``evt_ready`` and ``rel_valid``. Each of them passes through
an AND with the output of the core reset synchronizer, so that both close as soon as ``core_rst_n`` falls. Every
data input goes into flip-flops, and ``rel_ready`` also drives the load select of the release output register.
``scan_en`` and ``test_mode`` change only between tests and are timed as settled at the ``core_clk`` edge.

Clocks, resets and modes
------------------------

``core_clk`` and ``ring_clk`` are asynchronous to each other. In mode ``func`` they run at 800 MHz and 200 MHz,
with ``scan_en`` and ``test_mode`` low. ``ring_clk`` may run at any frequency from 40 MHz up to 200 MHz, and every
rule below holds across that range. In mode ``shift`` both carry the 100 MHz scan clock, ``scan_en`` is high
and ``test_mode`` hands each reset straight to its port.

``core_rst_n`` and ``ring_rst_n`` are active low. Each may be asserted asynchronously and is released through a
synchronizer in its own domain. The logic resets synchronously behind the synchronizer, so the clock of the
domain must run during reset, and a reset must be held low for at least four cycles of its clock.
A reset port that is low from power-up, with no falling edge, resets the logic at the first clock edges. The
testbench drives each reset port high and then low before the first clock edge.

Scan chain 4s + c of the top carries chain c of slice s and a share of the top's flip-flops of the same domain.
Chains 3, 7, 11 and 15 are on ``ring_clk`` and the others on ``core_clk``.

Formats
-------

A queue is numbered q[9:0]. Its home slice is q[9:8] and its local index in that slice is q[7:0]. A sequence
number is six bits, the low six bits of the queue's 16-bit count of sequenced events. The first event of a queue
after a core reset has sequence 0.

.. list-table:: ``evt_data`` (event descriptor)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:12]
     - opaque, carried to ``dsp_data`` unchanged
   * - [11:0]
     - flow

.. list-table:: ``cmp_data`` (completion)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [47:21]
     - reserved, ignored
   * - [20:11]
     - queue
   * - [10:5]
     - sequence
   * - [4:0]
     - core

.. list-table:: ``dsp_data`` (dispatch)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [79:16]
     - descriptor, as received on ``evt_data``
   * - [15:6]
     - queue
   * - [5:0]
     - sequence

.. list-table:: ``rel_data`` (release)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:23]
     - zero
   * - [22:13]
     - queue
   * - [12:7]
     - first sequence
   * - [6:0]
     - count, 1 to 64

A release covers the ``count`` consecutive sequences of its queue that start at ``first sequence``, taken modulo
64. The releases of one queue follow each other without gap or overlap.

.. list-table:: Ring word (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [47:46]
     - kind: 0 read, 1 write, 2 response, 3 error
   * - [45:43]
     - node
   * - [42:32]
     - address
   * - [31:0]
     - data (write value, read value or error code)

.. list-table:: Flow-table entry (16 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15]
     - valid
   * - [14:10]
     - reserved, stored as written and ignored by the lookup
   * - [9:0]
     - queue

Flow bit 11 selects the bank, bits [10:3] the row and bits [2:0] the entry, which occupies bits [16e+15:16e] of
the 128-bit row.

Links
-----

Event link (valid/ready)
~~~~~~~~~~~~~~~~~~~~~~~~

Each rising edge of ``core_clk`` at which ``evt_valid`` and ``evt_ready`` are both high transfers one event. The
block places no other rule on the source. ``evt_ready`` comes from a register through the AND with the core reset
synchronizer. It falls as soon as ``core_rst_n`` falls, stays low until initialization ends (see
Initialization), and falls whenever the block cannot take more events. When a slice's parking buffer is full,
events for every slice wait behind that slice's ADMIT flits, and ``evt_ready`` stays low until one of its
parked events is sequenced.

The events of one queue are dispatched in the order in which they crossed this port, with consecutive sequence
numbers.

Completion link (credit)
~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle in which ``cmp_valid`` is high is one completion, and each cycle in which ``cmp_credit`` is high is one
credit. The partner may send one completion for each credit it holds. It holds none after a core reset. After
initialization the block sends eight credit pulses on consecutive cycles, then one pulse for each buffer entry
that it frees. A completion that arrives before initialization has ended is dropped and not counted. The partner
must not send without a credit.

Dispatch link (credit)
~~~~~~~~~~~~~~~~~~~~~~

Each cycle in which ``dsp_valid`` is high is one dispatch, and each cycle in which ``dsp_credit`` is high returns
one credit. The block holds 16 credits after a core reset and sends only with a credit. The partner must have 16
free entries after a core reset and return one pulse for each entry it frees, never more pulses than dispatches
it has received. Pulses while ``core_rst_n`` is low are ignored.

To receive one dispatch per cycle, the partner must return each pulse so that the block samples it at most 13
``core_clk`` edges after the edge at which the partner sampled ``dsp_valid`` high for that dispatch. The other 3
cycles of the 16-cycle credit loop are the block's own. A slower return lowers the dispatch rate and loses
nothing.

Release link (valid/ready)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rising edge at which ``rel_valid`` and ``rel_ready`` are both high transfers one release. Once ``rel_valid``
is high it stays high, with ``rel_data`` stable, until the release is transferred or a core reset begins.
``rel_ready`` may stay low for any time. The block then stops taking completions after its buffers fill and loses
none.

Ring
~~~~

A word is sent with its valid high for one ``ring_clk`` cycle, at most one word a cycle, with no back-pressure.
The host keeps one request (kind 0 or 1) outstanding and waits for the answer on ``ring_out`` before it sends the
next. The node that owns the request absorbs it and answers in its place:

- A read is answered with kind 2 and the register's value.
- A write is answered with kind 2 and the data as written.
- A refused access is answered with kind 3 and the error code in the data.

The answer carries the node and address of the request, and a write's answer carries the full data of the request.
Words of kind 2 or 3 sent by the host pass through unchanged. A request for node 7 belongs to no node and comes
back on ``ring_out`` unchanged. A word passes the top's input register and six node registers, so it takes at
least seven ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. An access to core-domain state adds the crossing
of the handshake. Counted in the same way, an access to nodes 0 to 5 is answered within 20 ``ring_clk`` cycles of
its word at ``ring_in``, and one to node 6 within 9, plus one cycle for each passing word that the answer meets.
Nodes 0 and 1 answer within 16, and so does a slice whose pipeline starts the access at once. The bounds do not
cover an access that meets a reset, nor the next access to a node at which a reset cut one, which waits for the
cut access to finish. The host must not rely on a fixed latency below the bounds.

A node holds a request from the cycle it absorbs it up to and including the cycle in which it issues the answer. A
second request that reaches the node in that last cycle is also refused, and the answer leaves one cycle after the
refusal. Nodes 0 to 5 issue the answer only when the handshake of the access is complete and the acknowledge has
been seen low, so the node and its crossing are idle again when the answer leaves. Node 6 holds a request for two
ring cycles. Nodes 0 and 1 are served by one ring node, so each counts as holding a request while the other does.

A host that sends a second request before the first answer is back, against the rule above, still gets an
answer to each. If the second request reaches its node while that node still holds a request, the node replaces
it with kind 3, the second request's node and address, and error 4. That access is not carried out, and the
host may send it again once the first answer is back. A second request that reaches its node after the node
has answered is carried out as usual.

Initialization
~~~~~~~~~~~~~~

After ``core_rst_n`` rises, the core logic of the top and of each slice leaves reset through its own synchronizer
of the same port, within one edge of each other. The ingress then writes zero to all 512 rows of the flow
table (256 cycles), while each slice writes all rows of its memories (128 cycles). The slices therefore finish
first, and each slice's node (2 to 5) answers as usual from then on. The top takes the end of the flow-table
clear as the end of initialization. Then the status register reads 1, nodes 0 and 1 answer as usual,
``evt_ready`` rises and the eight completion credits follow. All of this happens within 300 ``core_clk`` cycles
after ``core_rst_n`` rises. All queues then have head and next 0, outstanding 0, limit 64 and an empty window.
All flow-table entries are zero (not valid), ``default_queue`` is 0 (``drop_miss`` too) and the counters are 0.

Resets at the ports
-------------------

A reset of one domain alone leaves the other domain running. No port takes a transfer while the logic behind it
is in reset or initializing.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Port
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - event
     - ``evt_ready`` falls with the port and stays low until initialization ends, so no event is transferred
       while the logic is in reset. Events taken before the reset are discarded.
     - no effect
   * - completion
     - ``cmp_credit`` is low. Completions in the block are discarded. The partner is reset too and holds no
       credit, and eight credits follow initialization.
     - no effect
   * - dispatch
     - ``dsp_valid`` is low from the first edge. Dispatches in the block are discarded, and the credit count is
       16 when the reset ends.
     - no effect
   * - release
     - ``rel_valid`` falls with the port, so no release is offered while the logic is in reset. Releases in the
       block, including one shown on the port, are discarded.
     - no effect
   * - ring
     - Words pass as usual. Nodes 0 and 1 answer error 1 until initialization ends, and nodes 2 to 5 until their
       slice is initialized. A pending access to them is answered with error 1, or with its usual answer if it
       had already been carried out. Node 6 works as usual.
     - ``ring_out_valid`` is low from the first edge after the port falls. Words at ``ring_in`` are dropped and
       words in the ring are lost. A pending access gets no answer.
   * - sensor
     - no effect
     - A conversion in progress is abandoned. The sensor register reads zero until the next conversion starts.

The first access after a reset behaves as follows:

- After a core reset, the first event accepted finds a cleared flow table. It goes to queue 0 (the
  reset value of ``default_queue``), ``flow_miss_count`` becomes 1 and the event is dispatched with sequence 0.
  Its completion releases it with first sequence 0 and count 1. A completion for a queue with nothing outstanding
  is dropped and counted.
- A ring reset alone leaves ``drop_miss`` as it was, since the register is in the core domain. A miss accepted in
  the first cycle after a ring reset is dropped if the bit was set before it (release 1.3).
- After a core reset, a ring access to nodes 0 to 5 in the first ``ring_clk`` cycle after ``core_rst_n`` rises
  gets error 1, because initialization is still running. Once the node answers, accesses behave as usual.
- The ring logic leaves reset at the third ``ring_clk`` rising edge after ``ring_rst_n`` rises (its reset
  synchronizer has three stages). A word sampled at or before that edge is dropped, as the ring has no
  back-pressure, and one sampled at the next edge is carried. A ring access in the first cycle after that edge
  is carried out once. If the reset cut an access to core-domain state, the new access is carried out after the
  cut one has finished, and it is answered with its own result.
- An access cut by a ring reset was carried out at most once. Its effect, if any, stays. The host reads
  the register back to find out.

Registers
---------

.. list-table:: Nodes
   :header-rows: 1
   :widths: 12 40 48

   * - Node
     - Owner
     - Domain and reset
   * - 0
     - top registers
     - ``core_clk``, ``core_rst_n``
   * - 1
     - flow table
     - ``core_clk``, ``core_rst_n``
   * - 2 to 5
     - slices 0 to 3 (node is 2 plus ``slice_id``)
     - ``core_clk``, ``core_rst_n``
   * - 6
     - sensor
     - ``ring_clk``, ``ring_rst_n``
   * - 7
     - none
     -

.. list-table:: Error codes (data of a kind-3 answer)
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - 1
     - not ready: the core domain is in reset or initializing
   * - 2
     - value out of range, nothing written
   * - 3
     - no such register, or a write to a read-only register
   * - 4
     - busy: the node still held an earlier request, nothing done

Node 0, top registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 40 16

   * - Address
     - Name
     - Access
     - Data
     - Reset
   * - 0x000
     - ``default_queue``
     - RW
     - [9:0] queue for events whose flow entry is not valid. [10] ``drop_miss`` (release 1.3): while 1, such an
       event is taken and counted in ``flow_miss_count`` but not sent to a slice, so it is neither sequenced nor
       dispatched. Bits [31:11] are ignored on write and read as 0.
     - 0
   * - 0x001
     - ``flow_miss_count``
     - RO
     - [31:0] events whose flow entry was not valid, wrapping
     - 0
   * - 0x002
     - ``status``
     - RO
     - [0] initialized, set when the flow-table clear ends, which is after every slice's initialization. It
       reads 1 whenever the node answers, since the node answers error 1 until then.
     - 0

Other addresses, and writes to read-only registers, get error 3.

``drop_miss`` comes with release 1.3, which is a metal-only change (ECO) of release 1.2's routed top. The frozen
RTL in ``rtl/`` lacks it, and a block built from that RTL alone (release 1.2) reads bit 10 as 0 and ignores it on
write. ``eco/rtl.patch`` adds it to the copy of the RTL that the ECO's build patches.

Node 1, flow table
~~~~~~~~~~~~~~~~~~

The address is flow[11:1], so all 2,048 addresses exist. Data [15:0] is the entry of the even flow {address, 0}
and data [31:16] the entry of the odd flow {address, 1}. A write replaces both entries by a read-modify-write of
the 128-bit row. A read returns both. All entries reset to zero.

Nodes 2 to 5, slices
~~~~~~~~~~~~~~~~~~~~

Address bits [10:8] select the register and bits [7:0] the local queue q.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 48 16

   * - Register
     - Name
     - Access
     - Data
     - Reset
   * - 0
     - ``limit``
     - RW
     - [6:0] limit of q, 1 to 64. On a write the whole data word is the value, and a value outside 1 to 64
       gets error 2 and changes nothing.
     - 64
   * - 1
     - ``sequence``
     - RO
     - [15:0] head, [31:16] next
     - 0
   * - 2
     - ``occupancy``
     - RO
     - [6:0] outstanding, [11:8] parked events of q (0 to 8)
     - 0
   * - 3
     - ``window_low``
     - RO
     - window bits [31:0] (bit s set when sequence s has completed and is not yet released)
     - 0
   * - 4
     - ``window_high``
     - RO
     - window bits [63:32]
     - 0
   * - 5
     - ``counters``
     - RO
     - q = 0: dropped completions [31:0]. q = 1: credit underflows [31:0]. q = 2: [0] initialized. Both counts
       wrap.
     - 0

Registers 6 and 7, register 5 with q above 2, and writes to read-only registers get error 3. Unused data bits
read as 0.

Node 6, sensor
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 48 16

   * - Address
     - Name
     - Access
     - Data
     - Reset
   * - 0x000
     - ``sensor``
     - RW
     - Write: [0] selects temperature (0) or voltage (1) and starts a conversion. Read: [11:0] ``VALUE``, [12]
       selection of the last start, [16] ``DONE``. Other bits read as 0.
     - 0

Other addresses get error 3, for reads and writes. ``DONE`` falls when a conversion starts and rises when
``VALUE`` holds its result. ``VALUE`` is defined only while ``DONE`` is 1. A write during a conversion starts a
new one, and only the last start's result appears. The host waits for ``DONE`` before it takes ``VALUE``. After a
ring reset the register reads 0.

Where requests meet
-------------------

These are the cases in which two requests can meet on one address or resource, and their outcome. "The order is
free" means that either order can occur and both outcomes are correct.

Flow-table write and a lookup of the same flow
  An event accepted on the event port after the write's answer has left ``ring_out`` sees the new entry. For an
  event accepted earlier the order is free, because it may still wait in the skid buffer when the write is made,
  and it sees one whole entry, old or new. The access holds up a lookup only while the lookup's own bank
  is busy (one cycle for a read, two for a write), but events are looked up in order, so the events behind that
  lookup wait as well.

``default_queue`` write and an event that misses
  The same rule as for a flow-table write, for the queue and for ``drop_miss`` alike. An event accepted after the
  write's answer has left ``ring_out`` goes to the new queue, or is dropped under the new ``drop_miss``. For an
  event accepted earlier the order is free.

Limit write against ADMIT and CREDIT of the same queue
  The write is an operation in the slice's pipeline, so the outcome equals one order of the operations. As seen
  from the ports the rule is that of the flow table. Events accepted after the answer see the new limit, and for
  events accepted earlier the order is free, since they may still wait in a buffer when the write is made. A CREDIT that meets the write in
  one cycle goes first, unless the write has already waited 15 cycles for its slot. A lowered limit recalls
  nothing. Events already sequenced stay outstanding, and later events of the queue park until outstanding falls
  below the new limit. A raised limit wakes the oldest parked event of the queue when outstanding is below it.

Back-to-back operations on one queue, or on the two queues of one row
  Queues 2k and 2k + 1 of a slice share their head/next and credit rows. Each operation sees the results of all
  operations that entered the slice's pipeline before it, and the outcome equals doing them one at a time in that
  order. Two queues of one row never change each other's state. Operations that reach a slice in one cycle enter
  in the order CREDIT, COMPLETE, CONFIG, REISSUE, ADMIT, except that a CONFIG that has waited 15 cycles goes
  first. Flits of one class keep their order from injection to the slice. Between classes the order is free.

Order of dispatches and releases
  The dispatches of one queue leave in sequence order, and the releases of one slice leave in the order in which
  the slice made them. The order of dispatches of different queues of one slice is free, because a parked event
  can be reissued after later events of other queues. Between slices both orders are free.

ADMIT and REISSUE of one queue
  An ADMIT for a queue that has a parked event parks behind it, and a REISSUE goes ahead of an ADMIT in the same
  cycle. The events of a queue are therefore sequenced in the order in which they crossed the event port, however
  often the queue reaches its limit.

COMPLETE and CREDIT of one queue in consecutive cycles
  COMPLETE changes the window and head, CREDIT changes outstanding and may wake a parked event. Neither reads
  what the other writes, so the order is free and the outcome is the same. A CREDIT always follows the COMPLETE
  that made its release.

A completion for the sequence just admitted
  A completion is taken only if the ADMIT that gave its sequence entered the slice's pipeline before it. A
  COMPLETE in the cycle right after that ADMIT already sees it. A completion that reaches the slice first can come
  only from a partner that breaks the link rules, and it is dropped and counted.

Two completions for one sequence
  The second is dropped and counted while the first's window bit is set, and also after the release when the
  sequence lies outside the queue's outstanding span. See the obligations below for the case it cannot catch.

Ring read of a counter, window or occupancy during traffic
  The value is that of one cycle between the request and the answer. The order is free. A counter changes one
  cycle after the operation that it counts, so a read may leave out a drop or underflow by the operation just
  ahead of it.

Sensor write during a conversion
  A new conversion starts and the earlier one is abandoned. A read during a conversion returns ``DONE`` 0 and the
  new selection. Its ``VALUE`` bits are not defined.

Each reset alone in mid-traffic, and the first cycle after it
  See Resets at the ports.

A ring access during initialization
  Nodes 0 to 5 answer error 1 at once and nothing is changed. Nodes 2 to 5 answer as usual once their slice is
  initialized, which is before nodes 0 and 1 do. Node 6 works as usual. The host repeats the access until node 0
  answers.

Obligations of the link partners
--------------------------------

The cores, as partners on the completion and dispatch links, are reset by ``core_rst_n`` together with the block.

- After a core reset they discard all dispatched events and all pending completions before they accept new
  dispatches. Their completion credit count restarts at zero and their dispatch buffer is empty, so the block's
  16 dispatch credits are valid.
- They send exactly one completion for each dispatched event, with the queue and sequence of its dispatch.

The block cannot check either rule, because a dispatch has no spare bits (64 + 10 + 6 = 80) and a sequence is
only six bits. When a rule is broken, the result is as follows:

- A completion kept across a core reset. Queue 5 had event A dispatched with sequence 0 before the reset. After
  the reset queue 5 starts again at 0 and event B gets sequence 0. If the cores now send A's completion, the block
  takes it for B, releases B before the cores have finished it and later drops B's own completion as a duplicate.
- A duplicate inside the span. Queue 7 has head 10 and next 74. A second completion for the released sequence 8
  falls on sequence 72, which is outstanding, so the block takes it for sequence 72.

A duplicate or stray completion outside the queue's outstanding span, or on a window bit already set, is dropped
and counted, and is harmless.

The event source and the release consumer are not reset with the block. ``evt_ready`` and ``rel_valid`` fall with
``core_rst_n``, so no transfer happens while the block is in reset. Events taken and releases not yet taken
before the reset are lost. Because the fall passes straight through to both ports, it can come anywhere in the
partners' setup and hold window. While the event source and the release consumer keep running, ``core_rst_n``
must therefore be asserted in step with ``core_clk``, so that the fall reaches the partners on a path timed
within one ``core_clk`` cycle (1.25 ns). Otherwise both partners must be reset with the block at a core reset,
or synchronize ``evt_ready`` and ``rel_valid``.

The ring host must assume after a ring reset that a cut access may have been carried out, and after error 1 it
repeats the access later.

Slice boundary
--------------

The hardened slice ``rsch_slice`` has the ports below. All signal pins are on its spine-facing edge. Each output
comes straight from a flip-flop, and each input goes into a flip-flop (``ring_in`` through the ring node's
decode, ``mesh_valid`` through an AND with the slice's initialized flag). The budgets are those of the slice's own
constraints, each side 40% of the clock period, and 0.25 ns for the static inputs.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 14 40

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``mesh_valid``, ``mesh_data``
     - 1, 80
     - in
     - ``core_clk``
     - 0.50 ns
     - one flit a cycle from the home router, any class
   * - ``mesh_credit``
     - 3
     - out
     - ``core_clk``
     - 0.50 ns
     - one pulse per flit that the slice's arbiter takes, bit = class
   * - ``dsp_valid``, ``dsp_data``
     - 1, 80
     - out
     - ``core_clk``
     - 0.50 ns
     - dispatch to the egress, format of the top's ``dsp_data``
   * - ``dsp_credit``
     - 1
     - in
     - ``core_clk``
     - 0.50 ns
     - one pulse per freed egress entry
   * - ``rel_valid``, ``rel_data``
     - 1, 23
     - out
     - ``core_clk``
     - 0.50 ns
     - release to the egress, format of the top's ``rel_data[22:0]``
   * - ``rel_credit``
     - 1
     - in
     - ``core_clk``
     - 0.50 ns
     - one pulse per freed egress entry
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 48
     - in
     - ``ring_clk``
     - 2.0 ns
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 48
     - out
     - ``ring_clk``
     - 2.0 ns
     - ring words to the next node
   * - ``slice_id``
     - 2
     - in
     - ``core_clk``
     - 0.25 ns
     - tied at the top, gives queue bits [9:8] and node code 2 + ``slice_id``
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - chain's
     - 0.50 ns, 2.0 ns
     - chains 0 to 2 on ``core_clk``, chain 3 on ``ring_clk``

The clocks and resets are as at the top. ``scan_en`` and ``test_mode`` have 0.25 ns against ``core_clk`` at the
slice, which covers the top's distribution to the four slices. After a core reset the router holds four
credits for each class, and the slice holds four dispatch and four release credits toward the egress. While
``core_rst_n`` is low or initialization runs, the slice returns no mesh credits, sends nothing and drops any
flit that arrives. A flit of class 3 is never sent. The slice would drop it without a credit.

.. list-table:: Flit (``mesh_data`` and the mesh links)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [79:78]
     - class: 0 ADMIT, 1 COMPLETE, 2 CREDIT
   * - [77:76]
     - destination slice on the links between routers; zero on ``mesh_data``, which the slice does not read
   * - [75:0]
     - payload, by class as below, other bits zero

.. list-table:: Payload
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Fields
   * - ADMIT
     - local queue [71:64], descriptor [63:0]
   * - COMPLETE
     - local queue [18:11], sequence [10:5], core [4:0]
   * - CREDIT
     - local queue [14:7], count [6:0]
