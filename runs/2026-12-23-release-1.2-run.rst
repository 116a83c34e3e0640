Release 1.2 run at cf21a8e: both levels sign off, flat timing and one slice budget short at SS
=============================================================================================

The first release run of the spare cells (release-1.2-run-1) was made from a clean clone of main at commit
cf21a8e with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record`` at the pinned thread counts
(slice 8, top 12). It ran from 08:04:56 to 10:12:08 UTC, 2 h 7 min 12 s, at one commit, and ended::

   SIGNOFF PASS rsch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: flat-timing check-budgets

``signoff run --release`` then passed at both levels (29 and 30 checks). Every other check of ours passed in the
run: the layout targets with the spare checks at both levels, scan shift at both levels, the four-state check,
the floorplan checks, the hand-off with both spare lists, and every damaged-input check. Since two of our
checks failed, release 1.2 is not signed off. Release 1.1 (e93f72f) stays the signed-off release.

The two misses
--------------

::

   FLAT TIMING FAIL func slow: hold slack -3.1 ps (75 s)
   over budget: u_slice3 dsp_* output min (-5.1 ps)
   BUDGETS FAIL func slow: 1 groups over budget, 0 pins not measured (68 s)

The same budget group missed in ``shift`` at SS. Both misses are at SS only. At FF flat hold is +2.0 ps and the
least budget margin 29.1 ps.

**Flat hold at two inputs.** ``evt_data[25]`` and ``cmp_data[19]`` reach the ingress's input registers 3.1 and
1.5 ps short of hold. The sign-off of the top alone finds the same paths at +18.2 ps at SS. Both read the same
constraints, whose input delay counts from a register next to the clock's mean arrival. The top alone takes
the mean over its own registers (398.1 ps at SS), while flat timing takes it over the slices' registers as well
and picks a reference register in ``u_slice3`` clocked at 345.5 ps (early, with derate), so flat timing asks
about 21 ps more hold at every input. The flow already asks 20 ps more hold at the core links' inputs than
sign-off does, for the loss between global and detailed routing, and that was not enough for both.

**Slice 3's dispatch outputs.** The top's path from ``u_slice3/dsp_data[39]`` to
``u_egress/g_dispatch[3].u_buffer/g_entry[2].value[37]`` uses 55.1 ps of the slice's output hold budget of 50 ps.
The final stage's port register step found one register of that entry 53.3 ps before the mean and moved its
gated branch (leaf buffer, gate and lift buffer) to regular threshold, which clocks it later::

   threshold swap: port register u_egress/g_dispatch[3].u_buffer/g_entry[2].value[29]$_DFF_P_/CLK 53.3 ps before the mean: 3 clock cells of its branch

The flow's own view after that step already listed these paths short of hold, with no repair left to take
them.

Trials after the run
--------------------

Both trials start from the run's placed top (``3_place.odb``) in a scratch folder against the run's slice views,
at 12 threads, and rebuild the tree, routing and final stage.

- HOLD_SLACK_MARGIN of 30 ps instead of 10: flat timing and the budgets then pass at SS (flat hold +26.8 ps),
  but the flow's setup at the end falls from +141.3 to +95.6 ps, below the release target of +120 ps. Rejected.
- The flow's extra input hold raised from 20 to 45 ps on the core links only (``set_input_delay -min -45`` in
  the flow's branch of the constraints), with the port register step undone when it leaves hold below zero: the
  top reached only +98.1 ps at global route (the run: +135.5), so the trial was stopped there and not kept.

Both trials cost more setup than the top's target leaves, so the fix needs hold buffers only where flat timing
and the budgets fall short, or a routed-database ECO on those few pins. That is the next work.

Release 1.1 and this run
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 (e93f72f)
     - release-1.2-run-1 (cf21a8e)
   * - cells after synthesis, slice and top
     - 17,492 and 24,059
     - 17,492 and 24,059
   * - placed cells, slice
     - 19,455 (3,091.6 um2), 58.9% routed
     - 19,860 (3,153.0 um2), 59.8%
   * - placed cells, top
     - 25,612 (4,025.2 um2), 82.2% of the core
     - 26,188 (4,105.1 um2), 82.4%
   * - spare cells and tie cells, slice
     - none
     - 188 (30.3 um2) in 20 groups, 8 with a ring flop, 20 tie cells (0.9 um2); 0.95% of the placed cells
   * - spare cells and tie cells, top
     - none
     - 242 (38.5 um2) in 26 groups, 8 with a ring flop, 26 tie cells (1.1 um2); 0.92% of the placed cells
   * - slice setup SS, hold FF
     - +19.3 ps, +2.6 ps (58 cells swapped to LVT)
     - +22.4 ps, +5.5 ps (78 cells swapped to LVT)
   * - top setup SS, TT, FF
     - +130.2, +303.9, +362.3 ps
     - +141.0, +283.2, +339.7 ps
   * - top hold FF, TT, SS
     - +5.4, +16.4, +30.7 ps
     - +8.0, +14.4, +18.2 ps
   * - flat timing setup SS, hold FF and SS
     - +24.1, +5.4 ps, met
     - +32.2, +2.0, -3.1 ps (two inputs)
   * - slice budgets, least margin FF and SS
     - 30.7 and 22.9 ps
     - 29.1 and -5.1 ps (``u_slice3`` ``dsp_*`` output min)
   * - clock slew at TT, slice and top
     - 33.4 and 24.7 ps
     - 27.1 and 29.6 ps
   * - power (new basis), slice and block
     - 9.90 and 54.13 mW
     - 10.05 and 55.03 mW
   * - static drop VDD, VSS, slice
     - 0.231%, 0.233%
     - 0.207%, 0.265%
   * - static drop VDD, VSS, top
     - 0.654%, 0.603%
     - 0.698%, 0.629%
   * - chains, slice
     - 3 of 1,317 on ``core_clk``, 185 on ``ring_clk``
     - 3 of 1,330 or 1,331, 193
   * - chains, top
     - 12 of 1,782 or 1,783, 4 of 289
     - 12 of 1,799 to 1,801, 4 of 299
   * - bench, coverage, mutants
     - 1,000 each a kcycle, latency 11; top 99.7% and 99.1%, 29 of 30 and 18 of 20
     - the same; slice 99.4% and 99.0%, 28 of 30 and 16 of 20
   * - SLVT share
     - 0%
     - 0%

Placed cells by kind (``flow/placed_kinds.py``), slice and top:

.. list-table::
   :header-rows: 1

   * - Kind
     - slice 1.1
     - slice run
     - top 1.1
     - top run
   * - spare cells
     - 0
     - 188 (30.3 um2)
     - 0
     - 242 (38.5 um2)
   * - tie cells
     - 264 (11.5 um2)
     - 284 (12.4 um2)
     - 108 (4.7 um2)
     - 134 (5.9 um2)
   * - clock tree buffers and dummy loads
     - 696 (243.7 um2)
     - 850 (269.7 um2)
     - 1,261 (227.3 um2)
     - 1,312 (240.0 um2)
   * - hold buffers
     - 1,036 (75.5 um2)
     - 1,075 (78.4 um2)
     - 1,445 (144.3 um2)
     - 1,629 (163.7 um2)
   * - port, scan port and other repair buffers
     - 1,236 (108.4 um2)
     - 1,239 (109.2 um2)
     - 1,201 (105.8 um2)
     - 1,273 (113.2 um2)
   * - cells from synthesis
     - 16,223 (2,652.5 um2)
     - 16,224 (2,653.0 um2)
     - 21,597 (3,543.1 um2)
     - 21,598 (3,543.8 um2)
   * - placed standard cells
     - 19,455 (3,091.6 um2)
     - 19,860 (3,153.0 um2)
     - 25,612 (4,025.2 um2)
     - 26,188 (4,105.1 um2)
   * - synthesis cells resized or swapped since global placement
     - 83
     - 115
     - 122
     - 122

Besides the spares and their ties, the slice gained 154 clock tree cells, because the scan reorder no longer
deletes the tree's dummy loads, and 39 hold buffers. The top gained 51 clock tree cells, 184 hold buffers and
72 repair buffers for its new placement and chain order. The top's sign-off gave the same figures as the top
built against the slice of slice-spares-1 (``runs/2026-12-23-spares.rst``), since the slice's new threshold
swaps lie inside it.

Not done
--------

- Release 1.2 is not signed off: the two misses above stand until a run at a fixed commit passes.
- The random-home rates were not measured again, since the RTL is unchanged.
