A second ring request at every gap behind the first (ring_gap)
==============================================================

The testbench used to keep away from one case: a second request reaching a node within a few ring cycles of
the node's answer. The new run ``ring_gap`` sends it on purpose. At each of the seven nodes (top registers,
flow table, slices 0 to 3, sensor) it reads a register and sends a write of the same register 1 to latency + 6
ring cycles after the read, whatever comes back meanwhile, and requires both to be answered and the node to
answer the next access. The host breaks the one-request rule to do this, so the run covers what a faulty
host can do as well as the smallest gap a ring can produce.

Before the fix
--------------

On the RTL of commit 730b5c5, with the bench's stop after ten failed checks raised for the record:

::

   CHECK FAILED [ring_gap] cycle 479: ring_gap: node 0 offset 1: unexpected word {kind 1 node 0 address 0x000 data 0x0000002a}
   ...
   CHECK FAILED [ring_gap] cycle 1471: ring_gap: node 0 offset 7: 1 words back, read answered 1, write answered 0
   CHECK FAILED [ring_gap] cycle 1503: ring_gap: node 0 offset 7: register reads 0xa7267681, expected 0x00000000
   ring_gap: node 0 latency 14 ring cycles, 0 writes performed, 0 refused as busy
   ...
   BENCH FAIL: ring_gap, 390 failed checks

Two faults show. A write that reaches a top or slice node while the node holds the read comes back
unanswered, as the request word itself (offsets 1 to 6). A write that arrives just after the read's answer
(offset 7) is taken by the node while its bridge still waits in drain for the synchronized acknowledge to
fall. Drain waited for the node's request to be low as well, and the new request kept it high, so the bridge
never returned to idle: the node answered nothing from then on, and every later request passed through it as a
request word. The sensor's node, which answers in the ring domain, performed every write that reached it after
the read's answer and passed the early ones on unanswered.

Fix
---

- The bridge gives ``done`` when it leaves drain, once the acknowledge has fallen. The node keeps its request,
  and its answer, until the crossing is idle again, so no request can be taken while the bridge drains.
- A request for a node that still holds one is refused in place with error 4 (busy), carrying its node and
  address. It is not performed.
- The config run's word-train case, which expected the early second read to pass unanswered, now expects the
  busy refusal.

The answer of a top or slice node now leaves 3 ring cycles later than before (latency 17 ring cycles from the
host's send to the answer, against 14).

After the fix
-------------

Verilator, commit f322e5a:

::

   ring_gap: node 0 latency 17 ring cycles, 14 writes performed, 9 refused as busy
   ring_gap: node 1 latency 17 ring cycles, 14 writes performed, 9 refused as busy
   ring_gap: node 2 latency 17 ring cycles, 14 writes performed, 9 refused as busy
   ring_gap: node 3 latency 17 ring cycles, 14 writes performed, 9 refused as busy
   ring_gap: node 4 latency 17 ring cycles, 14 writes performed, 9 refused as busy
   ring_gap: node 5 latency 17 ring cycles, 14 writes performed, 9 refused as busy
   ring_gap: node 6 latency 10 ring cycles, 14 writes performed, 2 refused as busy
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Before (730b5c5)
     - After (f322e5a)
   * - ring_gap
     - fails, 390 checks, every top and slice node wedged
     - passes
   * - config
     - fails (word-train case expects the busy refusal)
     - passes
   * - workload, latency, out_of_order, same_queue, hot_queue, stray_completion, core_reset, ring_reset,
       ring_core_reset, sensor, credit_limit
     - pass
     - pass (1000/1000/1000 events a kcycle, release latency 11 cycles)

The RTL changed after freeze for this fault, so both levels were built again from synthesis.
