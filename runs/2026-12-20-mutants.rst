Mutant check
============

The first mutant runs on the passing bench (``signoff run ... --only mutants``) fell short of the bar of 26
caught out of 30 at both levels:

::

   rsch_slice  fail all: 83.333 % (at least 85), 25 of 30 caught
   rsch_top    fail all: 76.667 % (at least 85), 23 of 30 caught

A mutant sits in one instance, so each new case drives the very slice or router that holds it. The cases went
into the existing runs (no run was added):

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Mutants it catches
   * - config
     - limit writes of 63, 65, 64, 72, 1, 0, 0x105 and 0x80000002 at every slice, each read back
     - top 10
   * - config
     - a second read meeting a pending one at gaps of 2 to 4 ring cycles, with answer words around them
     - top 16, 106
   * - out_of_order
     - runs of mixed lengths across the window's wrap in the second bitmap bank of slice 0
     - slice 18, 20, 108
   * - hot_queue
     - a full parking buffer in slice 3 drained one credit at a time, then refilled out of entry order
     - top 8
   * - stray_completion
     - strays past the newest event, and a release of 8 across the wrap
     - top 91, 107
   * - ring_core_reset
     - limit writes swept over the end of slice 0's initialization
     - top 6

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - rsch_slice
     - all (bar 26)
     - 25 of 30
     - 27 of 30
   * - rsch_slice
     - control (bar 14)
     - 14 of 20
     - 15 of 20
   * - rsch_top
     - all (bar 26)
     - 23 of 30
     - 27 of 30
   * - rsch_top
     - control (bar 14)
     - 14 of 20
     - 17 of 20

The survivors that remain were read against the RTL. None was proved equivalent by a tool; the arguments below
are reasoning only.

- Slice: the credit table's bypass valid flag cleared every cycle (the held entry only ever equals the memory
  row, so only the one-cycle path matters); a clock gate's SE stuck at 0 (``scan_en`` is 0 in function mode);
  the dispatch data register loaded every cycle (it changes ``dsp_data`` only while ``dsp_valid`` is low, which
  the egress ignores, so only a slice-level bench could see it); the bridge's ``access_valid``, the
  underflow event and ``credit_go`` without their reset or ready terms (all are cleared within the three-edge
  reset); the ring node's ``request_write`` toggling (the core side copies it one ring cycle after the absorb,
  under the one-request rule); the bridge's DRAIN exit inverted (one ring cycle of answer latency).
- Top: router 1's and router 0's Y arbiters (no flit that those routers receive or inject turns Y there), router
  3's one-input round robin, flow-table bank 1 enabled while idle, and slice 2's credit memory read while idle
  (no result uses those reads).

A probe while writing the ring cases found a weakness: a second request that reaches a slice node after its
answer but before the bridge has left its drain state (a gap of about 7 ring cycles) wedges the node. A host
that keeps one request outstanding cannot send it that early, because the answer needs about 8 ring cycles to
come round. It stays listed in the README.
