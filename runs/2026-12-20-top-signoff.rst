Top sign-off at global route, and flat timing
=============================================

The top's detailed route did not finish in this pass. Its first pass took 55 minutes on four threads and left
13,596 violations (top-route-1), and an eight-thread copy of the same job (top-route-2) finished that pass in
about 30 minutes with the same count before it was stopped in its second pass. Going by the slice, whose route
needed five times its first pass, the top needs about two and a half hours on eight threads.

We ran ``signoff run signoff/rsch_top.toml -D stage=5_1_grt`` in full on the globally routed database
(top-grt-2) to have every check run once:

::

   SIGNOFF FAIL rsch_top (not signed off): 12 passed; failed: rtl, macros, grid, routing, power, ir, drc, lvs,
   corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: levels

- Passed: lock, design, bench, coverage (99.7% of lines, 99.1% of branches), mutants, gatesim on both
  netlists, size, structure, crossings, equiv with scan held off, placement and the goals (1,000 admissions,
  completions and releases per 1,000 cycles, latency 11 cycles).
- ``rtl`` found nine registers of the RTL that synthesis had removed as constant (a class bit that one router
  input never carries, bit 47 of each node's held answer, the turn flag of each Y arbiter), and every next-state
  difference came through them. They are now listed under ``[[retimed]]``, and a rerun of ``rtl`` and
  ``equiv`` passed.
- Routing, parasitics and every timing check need the detailed route. DRC and LVS need the GDS.
- ``grid`` found 6,360 supply pins of buffers added after placement that are joined only at the final stage.
- ``macros`` found the slice's LEF changed: the top was built against the slice's clock-tree LEF, and the
  routed slice's LEF obstructs up to 0.2 um from the edge instead of 0.8 um.
- ``levels`` is open because the slice's own run is OPEN.

Flat timing (``make flat-timing``) read the top's netlist with parasitics estimated from its global route and
the four slices with their extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, top (ps)
     - Setup, slices (ps)
     - Hold, top (ps)
     - Hold, slices (ps)
   * - func, SS
     - +40.2
     - -15.3
     - -32.6
     - +28.1
   * - func, FF
     - +331.1
     - +445.5
     - -16.9
     - +4.5
   * - shift, SS
     - +192.7
     - +407.4
     - -32.6
     - +28.1
   * - shift, FF
     - +671.6
     - +788.0
     - -16.9
     - +4.5

Every hold miss runs from a slice's dispatch or release link register into the egress buffers, worst from
``u_slice0``. The top's tree was balanced to the slice's clock-tree views, whose latency differs from the routed
slice's. The sign-off tool's notes (``signoff help closing``) report the same effect, a top balanced to tree
views that missed hold by 27 ps on the final views. Inside the slices hold is 4.5 ps at FF flat, against 1.8 ps
in the slice's own sign-off.

The budget check (``make check-budgets``) fails in all four placements on the same data. The top's paths from
the slices' outputs leave up to 130 ps less hold margin than the slice's minimum of 0 ps assumes, for the same
reason, and the scan inputs arrive at 745 ps (chains 0 to 2) and 2,155 ps (chain 3), against the 500 ps and
2,000 ps that the slice's constraints give them in both modes. ``make check-targets`` passed on the top:
SLVT 0 of 35,515 cells, outline 1.87:1, channels 11.74 um, the sensor 16.6 um from the centre with nothing in
its keep-out. No wire was over the sensor, but only global routes existed.

What follows: route the top against the routed slice's views (``make signoff`` does so in order), which should
remove the hold misses and the LEF difference; give the scan inputs a shift-mode budget; and close the slice's
window update by an ECO.
