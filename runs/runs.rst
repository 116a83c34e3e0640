Runs
====

One row for each run that decided something. Timing is at the SS corner with 5% OCV and 40 ps setup
uncertainty, hold at FF with 10 ps. "Ideal" means before the clock tree. Areas are cells and the register
files, as the flow reports them. The commit is the one whose files gave the run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 8 8 10 9

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), util.
     - Commit
   * - slice-place-1
     - rsch_slice
     - global placement
     - -43.5
     - -276
     - -5.3 ideal
     - not run
     - not run
     - 3,293, 52%
     - 14f7e94
   * - top-place-1
     - rsch_top
     - global placement
     - -925 (see record)
     - -183,616
     - -1,369
     - not run
     - not run
     - not taken
     - 14f7e94
   * - slice-cts-1
     - rsch_slice
     - clock tree
     - +3.5
     - 0
     - +8.7
     - not run
     - not run
     - 3,898, 59%
     - af6bc9a
   * - top-place-2
     - rsch_top
     - global placement
     - +104.0 ideal
     - 0
     - -60.3 ideal
     - not run
     - not run
     - not taken
     - af6bc9a
   * - top-cts-trial
     - rsch_top
     - clock tree, failed
     - -194.5
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - af6bc9a plus trial settings
   * - top-place-3
     - rsch_top
     - global placement
     - +91.5 ideal
     - 0
     - -55.2 ideal
     - not run
     - not run
     - 36,068, 84%
     - 122ae4c
   * - slice-grt-1
     - rsch_slice
     - global route
     - -9.9
     - -52.8
     - met after repair
     - 0
     - not run
     - not taken
     - 122ae4c
   * - slice-cts-2a
     - rsch_slice
     - clock tree with scan, stopped in hold repair
     - not reached
     - not reached
     - -33.7, 3,437 endpoints
     - not run
     - not run
     - not taken
     - 50fdca1 without scan_reorder.tcl
   * - slice-cts-2
     - rsch_slice
     - clock tree with scan
     - +0.4
     - 0
     - +10.0
     - not run
     - not run
     - 4,169, 58%
     - 50fdca1
   * - slice-grt-2
     - rsch_slice
     - global route with scan
     - +3.0
     - 0
     - +10.0
     - 0
     - not run
     - 4,220, 59%
     - 50fdca1
   * - slice-final-1
     - rsch_slice
     - GDS, sign-off OPEN
     - -15.3
     - -15.3
     - +1.8
     - 0
     - 0 router, DRC passed
     - 3,058 cells, 59%
     - 50fdca1
   * - top-cts-1
     - rsch_top
     - clock tree (280.96 um top, scan)
     - -2.6
     - -2.6
     - +7.1
     - not run
     - not run
     - 37,674, 88%
     - 277afdf plus trial settings
   * - top-grt-1
     - rsch_top
     - global route, stopped in overflow iterations
     - not taken
     - not taken
     - not taken
     - overflow
     - not run
     - 37,674, 88%
     - 277afdf plus trial settings
   * - top-place-5
     - rsch_top
     - global placement (302.56 um top)
     - -15.4 ideal
     - -15
     - -51.1 ideal
     - not run
     - not run
     - 38,909, 81%
     - 95fc010
   * - top-cts-2
     - rsch_top
     - clock tree
     - +9.6
     - 0
     - +4.4
     - not run
     - not run
     - 39,369, 82%
     - 95fc010
   * - top-grt-2
     - rsch_top
     - global route
     - +5.3
     - 0
     - +8.6
     - 0
     - not run
     - 39,385, 82%
     - 95fc010
   * - top-route-1
     - rsch_top
     - detailed route, stopped in pass 1 (4 threads)
     - not taken
     - not taken
     - not taken
     - 0
     - 13,596 after pass 0
     - 39,385, 82%
     - 95fc010
   * - top-route-2
     - rsch_top
     - detailed route, eight threads, stopped in pass 1
     - not taken
     - not taken
     - not taken
     - 0
     - 13,596 after pass 0
     - 39,385, 82%
     - 95fc010
   * - top-grt-2 sign-off
     - rsch_top
     - sign-off on the global route, FAIL
     - flat +40.2 top, -15.3 slices
     - not taken
     - flat -32.6 SS, -16.9 FF
     - 0
     - not run
     - 5,585 um2 of cells, 82%
     - 95fc010
   * - slice-eco-1
     - rsch_slice
     - ECO by threshold swaps, stopped
     - +6.6 before rerouting
     - 0
     - not taken
     - 0
     - 8 nets unrouted, 287,860 in the repair route
     - not taken
     - 95fc010 plus the hook in its record

   * - slice-eco-2
     - rsch_slice
     - GDS, threshold-swap ECO, sign-off OPEN (ir)
     - +8.3
     - 0
     - +1.8
     - 0
     - 0 (sign-off DRC passed)
     - 3,058 um2 of cells, 58.9%
     - 67bbef7
   * - top-cts-3
     - rsch_top
     - clock tree, against the routed slice's views
     - +1.2
     - 0
     - +10.0 after 83 hold buffers
     - not run
     - not run
     - 5,527 um2 of cells, 82%
     - 67bbef7
   * - top-grt-3
     - rsch_top
     - global route
     - +3.9
     - 0
     - -19.3 (10 endpoints) after 818 hold buffers
     - 0
     - not run
     - 5,861 um2 of cells, 82.7%
     - 67bbef7
   * - top-final-1
     - rsch_top
     - GDS, sign-off OPEN (hold, clock and data slew; power and drop not measured)
     - +11.9
     - 0
     - -6.7 at FF (11 endpoints)
     - 0
     - 0 router violations; sign-off DRC passed
     - 5,778 um2 of cells, 82.7%
     - 67bbef7
   * - slice-pdn-1
     - rsch_slice
     - GDS, trial with M5 straps at 2.7 um; sign-off slack, power, ir, drc and routing only
     - +2.7
     - 0
     - +4.8
     - 0
     - 0 router violations; sign-off DRC passed
     - 59.0%
     - 67bbef7 with the M5 pitch in its record
   * - slice-final-2
     - rsch_slice
     - GDS with the ring fix, M5 at 2.7 um and outputs held 50 ps; sign-off PASS
     - +1.7
     - 0
     - +2.5 at FF
     - 0
     - 0 router violations; sign-off DRC passed
     - 3,092 um2 of cells, 58.9%
     - 119d16a
   * - top-cts-trial
     - rsch_top
     - global route, trial of the tree without obstruction avoidance on top-final-1's placement
     - met
     - 0
     - met, 94 hold buffers
     - 0
     - not run
     - 5,645 um2 of cells
     - 695cbe5 with -no_obstruction_aware
   * - top-grt-4
     - rsch_top
     - global route, rebuilt against the new slice's outline, bank split
     - +4.9
     - 0
     - +5.9, 150 hold buffers
     - 0
     - not run
     - 82.3%
     - f93d681
   * - top-grt-5
     - rsch_top
     - global route, leaves cut to 30 um, M7 straps at 2.7 um
     - +4.4
     - 0
     - +10.0, 72 hold buffers; 47 scan-enable pins at 430 ps
     - 0
     - not run
     - 82.3%
     - 5011d9f
   * - top-cts-6
     - rsch_top
     - clock tree with the test controls' hold multiplier in launch cycles; discarded
     - -378
     - not read
     - hold chains of hundreds of buffers behind test_mode
     - not run
     - not run
     - not read
     - 183a94a
   * - top-grt-7
     - rsch_top
     - global route, leaf buffers moved, test controls at eight periods
     - +20.5
     - 0
     - +10.0, 62 hold buffers
     - 0
     - not run
     - 82.3%
     - 4146f65
   * - top-grt-budget
     - rsch_top
     - global route, trial moving the slice-facing clock gates up the tree
     - +4.2
     - 0
     - +7.5, 160 hold buffers
     - 0
     - not run
     - not read
     - 4146f65 with a trial step
   * - top-final-2
     - rsch_top
     - GDS against the signed-off slice; sign-off FAIL (LVS shorts and the slice abstract from the early view set, hold on the event input register, 3 slew pins)
     - +34.0
     - 0
     - -12.2 at FF (12 endpoints)
     - 0
     - 0 router violations; sign-off DRC passed; 4 LVS shorts
     - 5,585 um2 of cells, 82.3%
     - 4146f65
   * - top-cts-gated
     - rsch_top
     - clock tree, trial with the gates' middle levels removed and the slice-facing lift of top-grt-budget
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - d6a4121 with the trial's lift settings
   * - top-grt-8
     - rsch_top
     - global route with the slice-facing gates lifted onto upper nets; discarded (21 clock pins over 60 ps at TT)
     - -5.0
     - -5.0
     - +10.0
     - 0
     - not run
     - not read
     - d6a4121 without the lift buffers
   * - top-grt-9
     - rsch_top
     - global route, lifted gates with a buffer of their own
     - +3.6
     - 0
     - +10.0, 66 hold buffers
     - 0
     - not run
     - not read
     - d6a4121
   * - top-cts-budget-view
     - rsch_top
     - clock tree, trial reading the slice's budget view at the fast corner
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - d6a4121 with a trial view
   * - top-final-3
     - rsch_top
     - GDS against the signed-off slice's final views; sign-off FAIL (hold, clock slew 0.3 ps over at one pin, 1 data slew pin)
     - +16.9
     - 0
     - -4.7 at FF (9 endpoints)
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 5,582 um2 of cells, 82.3%
     - d6a4121
   * - top-final-4
     - rsch_top
     - top-final-3 with threshold swaps in the final stage; sign-off FAIL (one clock pin 0.285 ps over at TT)
     - +16.9
     - 0
     - +4.7 at FF
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 5,582 um2 of cells, 82.3%
     - 91a3b09
   * - top-cts-5
     - rsch_top
     - clock tree, hold repair against the slice's budget views (fast and slowhold corners), leaf split mended
     - +3.6
     - not read
     - +10.0, 1,795 hold buffers
     - not run
     - not run
     - not read
     - a985d22
   * - top-grt-10
     - rsch_top
     - global route; budgets (estimated) pass with 30.5 ps in hand, no clock pin over 52 ps at TT
     - +0.7
     - 0
     - +10.0, 205 hold buffers
     - 0
     - not run
     - 39,670 um2 with the banks, 82%
     - a985d22
   * - top-final-5
     - rsch_top
     - GDS; sign-off FAIL (port skew 71.4 ps at two event buffer registers, one data slew pin 0.3263 ns)
     - +32.5
     - 0
     - +3.2 at FF
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 5,660 um2 of cells
     - a985d22 (final stage with ae0725f's listing)
   * - top-final-6
     - rsch_top
     - top-final-5 with port-register swaps in the final stage; sign-off OPEN (one data slew pin, pending); our checks all pass
     - +32.5
     - 0
     - +3.2 at FF
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 5,660 um2 of cells, 82.4%
     - ae0725f
   * - top-cts-6
     - rsch_top
     - clock tree with the edge pins on M4 and M6; ten gates or leaves over port registers kept in place
     - not read
     - not read
     - 1,590 hold buffers
     - not run
     - not run
     - not read
     - 8ad6788
   * - top-grt-11
     - rsch_top
     - global route with M2 blocked over the channels (no port net with 20 um of M2 there); budgets (estimated) pass with 22.3 ps in hand
     - +1.5
     - 0
     - +6.0, 251 hold buffers
     - 0
     - not run
     - not read
     - 7e796c9
   * - top-final-7
     - rsch_top
     - GDS; setup swaps in the final stage (48 cells); sign-off PASS; our checks all pass
     - +13.7
     - 0
     - +6.8 at FF
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 5,643 um2 of cells, 82.4%
     - b269514

   * - release-run, slice
     - rsch_slice
     - GDS from a clean clone; sign-off PASS, --release PASS; same figures as slice-final-2
     - +1.7
     - 0
     - +2.5 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,092 um2 of cells, 58.9%
     - 9879faf
   * - release-run, top
     - rsch_top
     - GDS from a clean clone; sign-off PASS, --release PASS; same figures as top-final-7; make signoff failed on xcheck-bad
     - +13.7
     - 0
     - +6.8 at FF
     - 0
     - sign-off DRC and LVS passed
     - 5,643 um2 of cells, 82.4%
     - 9879faf
   * - release-1.0, slice
     - rsch_slice
     - GDS from a clean clone; sign-off PASS, --release PASS; same figures as slice-final-2
     - +1.7
     - 0
     - +2.5 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,092 um2 of cells, 58.9%
     - b447097
   * - release-1.0, top
     - rsch_top
     - GDS from a clean clone; sign-off PASS, --release PASS; same figures as top-final-7; make signoff passed
     - +13.7
     - 0
     - +6.8 at FF
     - 0
     - sign-off DRC and LVS passed
     - 5,643 um2 of cells, 82.4%
     - b447097
   * - slice-final-3
     - rsch_slice
     - GDS, rebuilt with the threshold swap's targets in ps (58 cells to LVT, 2 back for hold); sign-off: 28
       checks pass, record fails on power (9.90 mW on the new basis against 26.67 recorded)
     - +19.3
     - 0
     - +2.6 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,092 um2 of cells, 58.9%
     - ef4e85e
   * - top-grt-12
     - rsch_top
     - global route of the narrowed link buffers at 1.8:1 (291.6 x 162.0 um), against release 1.0's slice views
     - +126.2
     - 0
     - +10.0
     - 0
     - not run
     - 4,025 um2 of cells, 50.9% of the rows
     - 6ffa9e9
   * - release-1.1, slice
     - rsch_slice
     - GDS from a clean clone; sign-off PASS, --release PASS; same figures as slice-final-3
     - +19.3
     - 0
     - +2.6 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,092 um2 of cells, 58.9%
     - e93f72f
   * - release-1.1, top
     - rsch_top
     - GDS from a clean clone, 291.6 x 162.0 um; sign-off PASS, --release PASS; make signoff passed; no
       threshold swap for setup
     - +130.2
     - 0
     - +5.4 at FF
     - 0
     - sign-off DRC and LVS passed
     - 4,025 um2 of cells, 82.2%
     - e93f72f
   * - slice-spares-1
     - rsch_slice
     - GDS with 20 spare groups; sign-off PASS (29 checks), setup short of the release target after 26 threshold
       swaps at a swap target of 3 ps
     - +13.9
     - 0
     - +5.5 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,153 um2 of cells
     - 915ec2f
   * - top-spares-1
     - rsch_top
     - GDS with 26 spare groups, against slice-spares-1's views; sign-off passed every check but the record of
       release 1.1's wire length
     - +141.0
     - 0
     - +8.0 at FF
     - 0
     - sign-off DRC and LVS passed
     - 4,105 um2 of cells
     - cf21a8e

   * - release-1.2-run-1, slice
     - rsch_slice
     - GDS from a clean clone with the spares; sign-off PASS (28), --release PASS (29)
     - +22.4
     - 0
     - +5.5 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,153 um2 of cells, 59.8%
     - cf21a8e
   * - release-1.2-run-1, top
     - rsch_top
     - GDS from a clean clone with the spares; sign-off PASS (29), --release PASS (30); make signoff failed on
       flat timing (hold -3.1 ps at SS) and the slice budgets (-5.1 ps at SS)
     - +141.0
     - 0
     - +8.0 at FF
     - 0
     - sign-off DRC and LVS passed
     - 4,105 um2 of cells, 82.4%
     - cf21a8e
   * - top-guard-1
     - rsch_top
     - release-1.2-run-1's routed top, final stage again with the port register guard; flat hold at SS still
       -3.3 ps, slice budgets met
     - +141.3
     - 0
     - -3.3 flat at SS
     - 0
     - not run
     - 4,105 um2 of cells
     - 7467729
   * - top-hold-1
     - rsch_top
     - from release-1.2-run-1's placed top, 45 ps of flow hold at the west inputs; stopped in detailed routing
     - +95.7 at global route
     - 0
     - +9.5 at global route
     - 0
     - not run
     - not measured
     - 7467729 with 45 ps
   * - top-hold-2
     - rsch_top
     - from release-1.2-run-1's placed top, 30 ps of flow hold at the west inputs and the guard; routed, flat
       timing and slice budgets met at SS
     - +123.5 (flow)
     - 0
     - +8.1 flat at FF
     - 0
     - not run
     - not measured
     - 7467729
   * - release-1.2-run-2, slice
     - rsch_slice
     - GDS from a clean clone; sign-off PASS (28), --release PASS (29); identical to release-1.2-run-1
     - +22.4
     - 0
     - +5.5 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,153 um2 of cells, 59.8%
     - 7467729
   * - release-1.2-run-2, top
     - rsch_top
     - GDS from a clean clone; sign-off PASS (29), --release PASS (30); make signoff passed every check
       (release 1.2)
     - +123.1
     - 0
     - +8.1 at FF
     - 0
     - sign-off DRC and LVS passed
     - 4,110 um2 of cells, 82.4%
     - 7467729
   * - eco-paths-1
     - rsch_top_eco1
     - ECO rewired and routed on a copy of release-1.2-run-2's top, dev sign-off so1; the hit by an inverter
     - +29.0 (admit buffer's push, a new path)
     - 0
     - +8.1 at FF
     - 0
     - 17 routing markers
     - 4,110 um2 of cells, 82.4%
     - uncommitted, before c00147f
   * - eco-route-2
     - rsch_top_eco1
     - rounds of keep-outs at the routing markers
     - not timed
     - not timed
     - not timed
     - 0
     - 15, then 3; the third round's router stalled
     - 4,110 um2 of cells
     - uncommitted, before 0a40b2c
   * - eco-route-3
     - rsch_top_eco1
     - marked neighbours kept as regular nets in the scratch layout
     - not timed
     - not timed
     - not timed
     - 0
     - 19, then 7 with a short
     - 4,110 um2 of cells
     - uncommitted, before 0a40b2c
   * - eco-route-4 (so2)
     - rsch_top_eco1
     - ECO to GDS, held wiring with its patches, NOR2 hit and OA21 beside it; dev sign-off so2 without drc
     - +123.3 (new paths at least +164.6)
     - 0
     - +8.1 at FF
     - 0
     - 17 routing markers (corner spacing)
     - 4,110 um2 of cells, 82.4%; 22 nets rerouted
     - 5c7d4f1
   * - eco-route-5
     - rsch_top_eco1
     - the router on the whole rewired database, every net regular
     - not timed
     - not timed
     - not timed
     - 0
     - stopped with DRT-1231 (a pin without access point), 592 violations in its first pass
     - 4,110 um2 of cells
     - scratch script, on the rewiring of 0a40b2c
   * - eco-route-6 (so3)
     - rsch_top_eco1
     - ECO to GDS with the held wiring as obstructions; dev sign-off so3 without drc
     - +123.2 (new paths at least +164.6)
     - 0
     - +8.1 at FF
     - 0
     - routing and drc (a run of its own) passed, 0 markers
     - 4,110 um2 of cells, 82.4%; 22 nets rerouted
     - 93cd236
   * - release-1.3-run-1, slice
     - rsch_slice
     - GDS from a clean clone; sign-off PASS (28), --release PASS (29); identical to release-1.2-run-2
     - +22.4
     - 0
     - +5.5 at FF
     - 0
     - sign-off DRC and LVS passed
     - 3,153 um2 of cells, 59.8%
     - 75005e0
   * - release-1.3-run-1, top
     - rsch_top
     - GDS from a clean clone; sign-off PASS (29), --release PASS (30); identical to release-1.2-run-2
     - +123.1
     - 0
     - +8.1 at FF
     - 0
     - sign-off DRC and LVS passed
     - 4,110 um2 of cells, 82.4%
     - 75005e0
   * - release-1.3-run-1, ECO
     - rsch_top_eco1
     - ECO to GDS on that top; sign-off PASS (30), --release PASS (31); make signoff passed every check
       (release 1.3)
     - +123.2 (new paths at least +164.1)
     - 0
     - +8.1 at FF
     - 0
     - 0 routing markers; sign-off DRC and LVS passed
     - 4,110 um2 of cells, 82.4%; 22 nets rerouted
     - 75005e0

Records:

- ``2026-12-20-slice-place.rst``: the first placed slice and the move to the clock tree
- ``2026-12-20-top-place.rst``: the top against placement views, then against tree views at 1.8:1
- ``2026-12-20-yosys-merge.rst``: the flow-table write merge that Yosys read wrong
- ``2026-12-20-supplies.rst``: port buffers left off the supply nets at placement
- ``2026-12-20-mutants.rst``: the first mutant runs and their survivors
- ``2026-12-20-slice-scan.rst``: scan in the slice, and chains restitched by clock leaf after the tree
- ``2026-12-20-coverage.rst``: line and branch coverage at both levels, and the branches left
- ``2026-12-20-slice-final.rst``: the slice to GDS and its first sign-off
- ``2026-12-20-top-cts.rst``: the top's clock tree, balanced to the slices' views
- ``2026-12-20-top-spine.rst``: the spine sized from the top's cells
- ``2026-12-20-top-route.rst``: the top's global route and the first detailed route pass
- ``2026-12-20-top-signoff.rst``: sign-off of the top at global route, flat timing and the slice budgets
- ``2026-12-21-slice-eco.rst``: the slice's setup miss closed by threshold swaps on the routed database
- ``2026-12-21-top-final.rst``: the top against the routed slice, to GDS and its first full sign-off
- ``2026-12-21-slice-pdn.rst``: the slice's static drop with M5 straps at half the pitch, a trial
- ``2026-12-21-ring-gap.rst``: a second ring request at every gap, the wedge it showed and the node's fix
- ``2026-12-21-slice-rebuild.rst``: the slice rebuilt with the ring fix, the denser grid and the output hold budget
- ``2026-12-21-survivors.rst``: mutant survivors and unreachable branches, by test or proof
- ``2026-12-21-top-clock.rst``: the top's clock tree, with its buffers beside their registers
- ``2026-12-21-top-ir.rst``: the top's static drop, first measured, and the denser upper grid
- ``2026-12-21-top-final2.rst``: the top rebuilt against the signed-off slice, to GDS and its sign-off
- ``2026-12-21-top-budgets.rst``: the slices' hold budgets and the gated registers that take their outputs
- ``2026-12-21-top-final3.rst``: the top rebuilt against the slice's final views, with threshold swaps at the end
- ``2026-12-21-top-final5.rst``: the top with hold repair against the slice's budgets, and the port registers
- ``2026-12-22-top-final7.rst``: the channels' port nets on M4 and M6, setup swaps at the end, and the top's PASS
- ``2026-12-22-credit-proofs.rst``: proofs for mutant slice 100 and the CREDIT underflow branch, and what is left
- ``2026-12-22-release.rst``: the release run at 9879faf, both levels PASS, and the check that failed in a clean folder
- ``2026-12-22-release-1.0.rst``: release 1.0 at b447097, one clean ``make signoff`` and ``--release`` at both levels
- ``2026-12-23-power-basis.rst``: power and drop of release 1.0 on the memories' stated figures and the traffic window
- ``2026-12-23-top-area.rst``: the top's cells by unit and kind, the narrowed link buffers, and why the top has
  2.6 other cells a flip-flop
- ``2026-12-23-release-1.1.rst``: release 1.1 at e93f72f, one clean ``make signoff`` and ``--release`` at both levels,
  before and after against release 1.0
- ``2026-12-23-spares.rst``: spare cells at both levels, the tree's dummy loads that the scan reorder deleted, and
  the slice's threshold swap aimed at the release target
- ``2026-12-23-credit-mesh-proofs.rst``: proofs of the mesh and egress half of the CREDIT rules, and mutant top 109
- ``2026-12-23-release-1.2-run.rst``: the first release run with the spares at cf21a8e, both levels PASS, flat
  timing and one slice budget short at SS, and two trials that cost too much setup
- ``2026-12-23-release-1.2.rst``: the fixes for those two misses (top-guard-1, top-hold-1, top-hold-2) and the
  release 1.2 run at 7467729
- ``2026-12-23-eco1.rst``: release 1.3's ``drop_miss`` in metal on release 1.2's top, the new paths' timing, the
  routing trials and the dev sign-off of the ECO's database
- ``2026-12-24-release-1.3.rst``: release 1.3 at 75005e0, one clean ``make signoff`` and ``--release`` at the three
  configurations, before and after against release 1.2, and the picture of the ECO's wiring
