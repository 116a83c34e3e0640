Release 1.2: the two SS misses of the first run, and the release run
=======================================================================

The first release run of the spare cells (release-1.2-run-1, ``runs/2026-12-23-release-1.2-run.rst``) signed off
at both levels, but flat timing missed hold at two west inputs by up to 3.1 ps at SS, and ``u_slice3``'s
``dsp_*`` outputs went 5.1 ps over their hold budget at SS. Both are fixed in the top's flow at commit 7467729.
The slice is unchanged.

Causes
------

**Flat hold at the west inputs.** The input delays count from a register near the clock's mean arrival. The top
alone takes the mean over its own registers (398.1 ps at SS), flat timing over the slices' registers as well,
which the top's tree clocks earlier (means of 352.1 to 378.2 ps). In run 1 ``evt_data[25]`` had +18.2 ps at the
top's sign-off and -3.1 ps flat, at SS. At FF the two readings differ by about 6 ps.

**Slice 3's dispatch outputs.** The final stage's port register step moved the gated branch of router 3's
dispatch entry 2 to regular threshold, because one of its registers sat 53.3 ps before the mean (the step acts
above 50 ps, the sign-off limit is 62.5 ps). The later clock took hold from every path of that entry from
``u_slice3``. The flow's own view listed them 9.3 ps short after the step, and nothing after it repairs hold.

Trials
------

Each starts from run 1's placed top (``3_place.odb``) or routed top in a scratch folder, against run 1's slice,
at 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Trial
     - Change
     - Result
   * - top-guard-1
     - run 1's routed top, final stage only: the port register step keeps a branch whose registers it would
       leave under 0 ps of hold and worse than before
     - branch kept ("hold of its 85 registers would fall from 12.2 to -9.3 ps"); budgets pass at SS in both modes,
       ``u_slice3`` ``dsp_*`` output min +32.3 ps; setup +141.3 ps; flat hold at SS still -3.3 ps
   * - top-hold-1
     - the flow's extra input hold at the west inputs only (``evt_*``, ``cmp_*``) raised from 20 to 45 ps
     - +95.7 ps at global route (run 1: +135.5 ps); stopped in detailed routing. The worst path is now
       ``cmp_data[17]``, whose hold buffer (``HB4xp67``) takes 155 ps at SS
   * - top-hold-2
     - 30 ps at the west inputs, 20 ps at ``rel_ready`` and ``dsp_credit``, and the guard of top-guard-1
     - +127.1 ps at global route, +123.5 ps at the end (worst path ``cmp_data[4]``, with one ``HB4xp67``);
       flat timing passes (hold at SS +26.8 ps, inside the slices, the top's registers +27.3; at FF +5.5 and
       +8.1 ps); budgets pass at SS in both modes (least margin 19.3 ps)

Hold buffers take about three times as much delay at SS as at FF, and the west inputs' paths are the ones that
get them, so each ps of hold asked at FF costs these paths about 3 ps of setup at SS. That is why the earlier
trials that raised the margin for every core-link input, or the flow's hold margin for every path, cost the
top 40 to 45 ps of setup: ``rel_ready``'s paths to the release output registers set the top's setup slack. The
committed constraints ask 30 ps of extra hold at the west inputs and keep 20 ps at the east inputs. The top's
setup margin over the release target is then only about 3.5 ps, set by those input paths.

The port register step also printed a worst setup of -1535.93 ps after swapping a branch back, while every
path report gave +141.3 ps. OpenSTA's cached worst slack goes stale there, so the step's reports and its leaf
round now read the worst slack from the paths.

The release run
---------------

release-1.2-run-2 was made from a clean clone of main at commit 7467729 with an empty build folder, by ``make
signoff SIGNOFF_ARGS=--record`` at the pinned thread counts (slice 8, top 12). It ran from 14:05:33 to 16:05:05
UTC, 1 h 59 min 32 s, and ended::

   SIGNOFF PASS rsch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS func slow (85 s)
   signoff: every level and check passed

``signoff run --release`` then passed at both levels (29 and 30 checks). Every check of ours passed: flat timing and
the slice budgets in both modes at both corners, the layout targets with the spare checks at both levels, scan
shift at both levels, the four-state check, the floorplan checks, the hand-off with both spare lists, and every
damaged-input check. The slice came out identical to run 1's (the same figures in every sign-off item), and the
top identical to top-hold-2 (the same tree, hold repair and final slack, +123.46 ps in the flow).

At the top's sign-off the worst setup path at SS is ``cmp_data[4]`` to ``u_ingress/complete_data_in[4]`` at
+123.1 ps. Router 3's dispatch entry 2 is the register furthest from the mean, 52.4 ps before it at SS (limit
62.5 ps), which the guard left as the tree built it.

Release 1.1, run 1 and release 1.2
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - release 1.1 (e93f72f)
     - release-1.2-run-1 (cf21a8e)
     - release 1.2 (7467729)
   * - cells after synthesis, slice and top
     - 17,492 and 24,059
     - 17,492 and 24,059
     - 17,492 and 24,059
   * - placed cells, slice
     - 19,455 (3,091.6 um2), 58.9% routed
     - 19,860 (3,153.0 um2), 59.8%
     - 19,860 (3,153.0 um2), 59.8%
   * - placed cells, top
     - 25,612 (4,025.2 um2), 82.2% of the core
     - 26,188 (4,105.1 um2), 82.4%
     - 26,251 (4,110.4 um2), 82.4%
   * - spare and tie cells, slice
     - none
     - 188 (30.3 um2) in 20 groups, 20 ties (0.9 um2); 0.95%
     - the same
   * - spare and tie cells, top
     - none
     - 242 (38.5 um2) in 26 groups, 26 ties (1.1 um2); 0.92%
     - the same; 0.92% of 26,251
   * - slice setup SS, hold FF
     - +19.3, +2.6 ps
     - +22.4, +5.5 ps
     - +22.4, +5.5 ps
   * - top setup SS, TT, FF
     - +130.2, +303.9, +362.3 ps
     - +141.0, +283.2, +339.7 ps
     - +123.1, +248.4, +311.7 ps
   * - top hold FF, TT, SS
     - +5.4, +16.4, +30.7 ps
     - +8.0, +14.4, +18.2 ps
     - +8.1, +14.8, +27.3 ps
   * - top port skew at SS, ``core_clk``
     - 47.2 ps
     - 21.0 ps
     - 52.4 ps (limit 62.5)
   * - flat timing setup SS, hold FF and SS
     - +24.1, +5.4 ps, met
     - +32.2, +2.0, -3.1 ps
     - +32.2, +5.5, +26.8 ps
   * - slice budgets, least margin FF and SS
     - 30.7 and 22.9 ps
     - 29.1 and -5.1 ps
     - 33.0 and 19.3 ps (``u_slice0`` ``dsp_data[1]`` output min at SS)
   * - clock slew at TT, slice and top
     - 33.4 and 24.7 ps
     - 27.1 and 29.6 ps
     - 27.1 and 28.5 ps
   * - power, slice and block
     - 9.90 and 54.13 mW
     - 10.05 and 55.03 mW
     - 10.05 and 55.05 mW
   * - static drop VDD, VSS, slice
     - 0.231%, 0.233%
     - 0.207%, 0.265%
     - 0.207%, 0.265%
   * - static drop VDD, VSS, top
     - 0.654%, 0.603%
     - 0.698%, 0.629%
     - 0.690%, 0.676%
   * - bench, coverage, mutants
     - 1,000 each a kcycle, latency 11; top 99.7% and 99.1%, 29 of 30 and 18 of 20
     - the same; slice 99.4% and 99.0%, 28 of 30 and 16 of 20
     - the same
   * - SLVT share
     - 0%
     - 0%
     - 0%

Placed cells by kind at the top (``flow/placed_kinds.py``); the slice's table is run 1's, in
``runs/2026-12-23-release-1.2-run.rst``:

.. list-table::
   :header-rows: 1

   * - Kind
     - release 1.1
     - run 1
     - release 1.2
   * - spare cells
     - 0
     - 242 (38.5 um2)
     - 242 (38.5 um2)
   * - tie cells
     - 108 (4.7 um2)
     - 134 (5.9 um2)
     - 134 (5.9 um2)
   * - clock tree buffers and dummy loads
     - 1,261 (227.3 um2)
     - 1,312 (240.0 um2)
     - 1,312 (240.0 um2)
   * - hold buffers
     - 1,445 (144.3 um2)
     - 1,629 (163.7 um2)
     - 1,691 (169.0 um2)
   * - port, scan port and other repair buffers
     - 1,201 (105.8 um2)
     - 1,273 (113.2 um2)
     - 1,275 (113.3 um2)
   * - cells from synthesis
     - 21,597 (3,543.1 um2)
     - 21,598 (3,543.8 um2)
     - 21,597 (3,543.7 um2)
   * - placed standard cells
     - 25,612 (4,025.2 um2)
     - 26,188 (4,105.1 um2)
     - 26,251 (4,110.4 um2)
   * - synthesis cells resized or swapped since global placement
     - 122
     - 122
     - 122

The 62 more hold buffers are those of the west inputs.

Not done
--------

- The top's setup at SS is +123.1 ps, 3.1 ps over the release target, and the west inputs' hold-buffered paths
  set it. A hold buffer with less delay at SS on those paths would give it back; it was not tried.
- The random-home rates were not measured again, since the RTL is unchanged.
