Slice to GDS and its first sign-off
===================================

The slice with scan (slice-cts-2, slice-grt-2) was routed, filled and streamed out in run slice-final-1, and
``signoff run signoff/rsch_slice.toml`` ran in full on it.

Detailed routing took 2 hours 24 minutes on four threads, most of it in the first three iterations:

::

   [INFO DRT-0199]   Number of violations = 8072.     (iteration 0, 28 minutes)
   [INFO DRT-0199]   Number of violations = 1163.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 874.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 24.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

M2 carried most of the first iteration's violations (2,061 end-of-line keep-out, 717 shorts). A trial with
global-route adjustments of 0.55 on M2 and 0.4 on M3 sent more wire to M4 to M6 and left 6,644 violations after
the first iteration instead of 8,072, but that iteration took as long, so we stopped it and kept the stock
0.25. Detailed routing, not global routing, is where this slice spends its time.

The first sign-off run failed three checks (figures below are the same in the second run, which ended OPEN
with the two remaining misses in ``signoff/pending``):

::

   FAIL  slack   fail setup/func/SS: -0.015346 ns (at least 0), u_pipeline/u_bitmap/g_memory[0].u_memory/u_macro/rdata_out[32]
                 to u_pipeline/u_head_next/g_memory[0].u_memory/u_macro/wdata_in[34]; 1 of 8659 endpoints miss
   FAIL  sdc     fail input_delay/func: scan_in[0], scan_in[1], scan_in[2]: no [[timing.port]] gives input_ns
   FAIL  ir      fail drop/VDD: 0.67714 % (at most 0.5), 4.74 mV at u_pipeline/u_head_next/g_memory[0].u_memory/u_macro_clock_buffer
                 fail drop/VSS: 0.71343 % (at most 0.5), 4.99 mV

- The setup miss is the COMPLETE window update, from a bitmap register file's read data through the run count
  to the head/next write data. The path had +3.0 ps after repair at global route, and routing took the rest.
- The scan ports had budgets in the SDC but none in the sign-off configuration. They now have the link budget
  of their chain's clock, 0.5 ns on ``core_clk`` and 2.0 ns on ``ring_clk``.
- The static drop is over the slice's 0.5% share on both nets, worst at the north edge beside a register
  file's clock buffer. The M5 straps stand 5.4 um apart and feed the M1/M2 rails too sparsely there. A denser
  M5 pitch needs a new floorplan, so the miss stands in ``signoff/pending``.

Everything else passed: bench, coverage, mutants (28 of 30, 15 of 20 in control logic), gatesim on both
netlists, equiv and rtl with scan enable held low, structure, crossings, placement, grid, macros, routing, LVS,
DRC, power (26.6 mW), parasitics, electrical, clocks, constraints and exceptions. Our own scan shift simulation
passed on the routed netlist, and ``make check-targets`` found the slice within its targets (58.9% final
utilization, SLVT 0%, ``core_clk`` insertion 240 to 328 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-grt-2
     - slice-final-1 (sign-off)
   * - setup WNS, SS
     - +3.0 ps
     - -15.3 ps
   * - hold, FF
     - +10.0 ps
     - +1.8 ps
   * - area
     - 4,220 um2 with the register files
     - 3,058 um2 of cells without them, 7,167 um2 core
   * - router violations
     - not run
     - 0

An ECO on the routed database (slice-eco-1, not kept)
------------------------------------------------------

We tried to close the setup miss by threshold swaps alone, in a hook ahead of the final report, since a swap
keeps the cell's footprint and pins. ``repair_timing -setup -sequence vt_swap`` on the extracted parasitics
swapped four cells from RVT to LVT and reached +6.6 ps:

::

   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   worst slack max 6.6

The resizer reports every swap to the global router, and without ``global_route -start_incremental`` it
stopped with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``. With the global router opened and
closed around the repair, closing it dropped the wires of the eight nets on the swapped cells (19,194 routed
signal nets before, 19,186 after). A ``detailed_route`` on the whole routed database to mend them reported
287,860 violations at 30% of its first pass, so we stopped it, removed the hook and rebuilt the final stage
without it. The next attempt swaps the masters in the database directly, outside the resizer, and routes only
the nets it touches.
