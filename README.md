# Rectorite-SCH

Rectorite-SCH is the ordered event scheduler of a 32-core DPU. It keeps 1,024 ordered queues: each event that
enters on the west edge is looked up in a 4,096-entry flow table, gets the next sequence number of its queue and
leaves on the east edge as a dispatch to the cores. Completions come back in any order, and the scheduler
releases each queue's events strictly in sequence, as runs, on the east release port. It is built in ASAP7 at
800 MHz as two levels: the hardened slice `rsch_slice` (256 queues, four 128x64 register files), placed four
times, and the top `rsch_top` with the ingress and flow table, a 2x2 mesh, the egress, the configuration ring
and the thermal sensor.

![Routed top](runs/rsch_top_routed.png)

The routed top of release 1.2 (release-1.2-run-2, 291.60 x 162.00 um): the four slices as their abstracts in the corners, the spine
between them with the ingress, flow-table banks, mesh routers and egress, the sensor above the banks, and the
channels to the west and east edge ports. Release 1.3 changes only 22 of its nets (`runs/rsch_top_eco1_nets.png`).
The routed slice is in `runs/rsch_slice_routed.png`.

**Release 1.3** is **signed off**. Release 1.3 is commit 75005e0. It adds `drop_miss`, bit 10 of node 0's
register 0x000, which drops events that miss the flow table, as a metal-only change (ECO) of release 1.2's routed
top: nine spare cells (one scan flip-flop, one NAND2, three NOR2, three OA21 and one AO21) rewired and 22 nets
routed again, with no cell added, removed, moved or resized (specification, section Release 1.3: drop_miss by
ECO). The frozen RTL, bench and reference model stay as they are, and their changes are the patches in `eco/`. One
`make signoff` from a clean clone with an empty build folder rebuilt the slice and release 1.2's top to GDS,
applied the ECO, gave SIGNOFF PASS at `rsch_slice`, `rsch_top` and `rsch_top_eco1`, and passed every check of ours
in 2 h 34 min. `signoff run --release` then passed at all three (`runs/2026-12-24-release-1.3.rst`). The trials
that led to the ECO's routing method are in `runs/2026-12-23-eco1.rst`, and `runs/rsch_top_eco1_nets.png` shows
where the new wiring runs.

Both levels of **release 1.2** are **signed off**. Release 1.2 is commit 7467729. It adds spare cells to both
levels, so that a later change of function can be made in metal only: 20 groups in the slice (188 spare gates
and flip-flops, 30.3 um2, 0.95% of its placed cells) and 26 in the top's spine (242, 38.5 um2, 0.92%), each
within 25 um of every cell it serves, with its inputs tied, its outputs open and its flops on the scan chains
(specification, section Spare cells; `runs/2026-12-23-spares.rst`). The RTL and the cells after synthesis are
unchanged. One `make signoff` from a clean clone with an empty build folder rebuilt both levels to GDS in 1 h 59
min, gave SIGNOFF PASS at the slice and at the top, and passed every check of ours. `signoff run --release` then
passed at both levels (`runs/2026-12-23-release-1.2.rst`). The first release run, at cf21a8e, had missed flat
hold at two west inputs and one slice budget at SS (`runs/2026-12-23-release-1.2-run.rst`). The top now asks
30 ps of extra hold at the west inputs in its flow, and its final port register step keeps a clock branch that
a later clock would leave short of hold.

Release 1.1 is commit e93f72f. One `make signoff` from a clean clone with an
empty build folder rebuilt both levels to GDS in 2 h 13 min, gave SIGNOFF PASS at the slice and at the top, and
passed every check of ours (flat timing across both levels, slice budgets in all four placements, layout
targets, scan shift, the four-state check, and each damaged-input check rejecting its input). `signoff run
--release` then passed at both levels. The clone was made at 6ffa9e9 and moved to e93f72f, which changes only
the top's sign-off configuration, before the top's sign-off ran (`runs/2026-12-23-release-1.1.rst`). Release 1.1
narrows the top's mesh link buffers to the bits that each link's class carries (33,337 to 24,059 cells after
synthesis), builds the top at 1.80:1 and 47,239 um2, states power and drop with each memory at its stated figure
over the traffic window, and mends the slice's threshold swap step.

**Release 1.0** is commit b447097 (`runs/2026-12-22-release-1.0.rst`), built the same way, with the top at
303.21 x 162.00 um (1.87:1, 49,120 um2), 33,337 cells after synthesis, setup +13.7 ps and hold +6.8 ps at the
top and +1.7 ps and +2.5 ps in the slice, and 124.15 mW and 1.34% of drop at the top on the old power basis
(55.45 mW and 0.56% on the new one). `signoff/pending` is empty. The figures below name the run that gave them
(see `runs/runs.rst`).

## Targets

The figures are release 1.3's (run release-1.3-run-1, commit 75005e0, the ECO's top `rsch_top_eco1`) beside
release 1.2's (run release-1.2-run-2, commit 7467729); release 1.1's are in `runs/2026-12-23-release-1.2.rst`, and
`runs/runs.rst` names the commit of every run.

| target | specification | release 1.3 | release 1.2 |
|---|---|---|---|
| core clock, slice | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty; hold at FF (release 1.2: setup at least +16 ps) | slice of release 1.2, unchanged | setup +22.4 ps at SS; hold +5.5 ps at FF; shift met |
| core clock, top | as above (release 1.2: setup at least +120 ps) | setup +123.2 ps at SS, +248.6 ps at TT, +311.7 ps at FF; hold +8.1 ps at FF, +14.8 ps at TT, +27.3 ps at SS; port skew 52.4 ps at SS | setup +123.1 ps at SS, +248.4 ps at TT, +311.7 ps at FF; hold +8.1 ps at FF, +14.8 ps at TT, +27.3 ps at SS; no threshold swap needed for setup |
| flat timing, budgets | both levels signed off | flat: setup +32.2 ps at SS (the top's registers +145.4 ps), hold +5.5 ps at FF and +26.8 ps at SS, both modes; slice budgets met in all four placements, both modes and corners, least margin 33.2 ps at FF and 19.3 ps at SS | flat: setup +32.2 ps at SS, hold +5.5 ps at FF and +26.8 ps at SS, both modes; slice budgets met in all four placements, both modes and corners, least margin 33.0 ps at FF and 19.3 ps at SS |
| ring clock | 200 MHz, 150 ps setup uncertainty | met at both levels in both modes at every corner | met at both levels in both modes at every corner |
| admissions, completions, releases | one each per cycle | 1000, 1000, 1000 per kcycle; the random-home rates were not measured again | 1000, 1000, 1000 per kcycle, events spread evenly over the slices; with the home slice at random, seeds 1 to 3 give 967, 982 and 974 admissions (specification, Throughput) |
| release latency | 16 cycles or fewer | 11 cycles | 11 cycles |
| slice utilization | 54% at the start, outline about 1.4:1, die at most 7,600 um2 | slice unchanged | 53.8% at the start, 59.8% routed; 102.708 x 73.992 um (1.39:1, 7,599.6 um2) |
| top outline | about 1.8:1, plain channels at most 12 um, die at most 49,300 um2 (release 1.1: at most 1.82:1 and 47,700 um2) | unchanged | 291.60 x 162.00 um (1.80:1, 47,239 um2), channels 11.83 um |
| sensor | within 20 um of the centre, 6 um keep-out, nothing below M6 | unchanged; no new wire or via below M6 over it | 16.3 um from the centre, no cell in the keep-out, no wire or via below M6 over it |
| SLVT share | at most 32% at each level | 0%, no cell changed | 0% at the slice (19,860 cells) and at the top (26,251 cells) |
| clock slew | 60 ps at TT | top 28.5 ps | slice 27.1 ps, top 28.5 ps |
| data slew | 0.32 ns | top 0.2998 ns at SS at worst | top 0.2998 ns at SS at worst |
| cells | 26,000 a slice and 16,000 top (estimates); release 1.1: top at most 28,000 after synthesis | placed cells unchanged (26,251 at the top); the patched RTL synthesizes to 24,054, as equivalence's reference only | slice 17,492 after synthesis, 19,860 placed; top 24,059 after synthesis, 26,251 placed; the specification's planned sizes are corrected |
| spare cells (release 1.2) | about 1% of each level's placed cells, every cell within 25 um of each gate of a group | 9 of the top's 242 used (groups 06, 08 and 11); the rest tied, open and fixed as before; 2,263 cells now lack a complete group within 25 um (reported, not held) | slice 188 (30.3 um2, 0.95%), top 242 (38.5 um2, 0.92%); reach, ties, open outputs, chains and fixed places met at both levels |
| static IR drop | 2% (0.5% slice, 1.5% top) | top 0.691% VDD, 0.676% VSS, 0.05% on VDDA and VSSA; both levels 0.90% VDD, 0.94% VSS | slice 0.207% VDD, 0.265% VSS; top 0.690% VDD, 0.676% VSS, 0.05% on VDDA and VSSA; both levels 0.90% VDD, 0.94% VSS |
| power (not a target) | memories at 1.5 and 3.0 mW, sensor 0.4 mW | block 55.05 mW at TT over the traffic window | slice 10.05 mW, block 55.05 mW at TT over the traffic window |
| sensor interface timing | 0.5 ns setup, 0.1 ns hold, 1.5 ns output | met at the top at every corner | met at the top at every corner |
| scan | full scan, chains balanced per clock | the top's chains unchanged, the used spare flop on its chain; shift simulation passes on the ECO's netlist | slice 3 x 1,330 or 1,331 on `core_clk`, 193 on `ring_clk`; top 16 chains, 12 of 1,799 to 1,801 flops on `core_clk` and 4 of 299 on `ring_clk` with the slices' chains; shift simulation passes on both routed netlists |
| coverage, mutants | 90% of lines and branches | top 99.7% and 99.1% on the patched RTL and bench; mutants 29 of 30 and 18 of 20 | slice 99.4% and 99.0%, top 99.7% and 99.1%; mutants slice 28 of 30 and 16 of 20, top 29 of 30 and 18 of 20 |
| metal-only change (release 1.3) | no cell added, removed, moved or resized | 0, 0, 0 and 0 | no ECO |
| nets rerouted (release 1.3) | at most 22, the nets that the change connects | 22 | no ECO |
| new paths (release 1.3) | 62.5 ps of setup at SS, hold met at FF, both modes | least setup 164.1 ps at SS, least hold 71.0 ps at FF | no ECO |

## Sign-off status

`signoff run --record` has been made in full at the three configurations in the release 1.3 run, and
`runs/signoff.csv` holds their figures.

- The slice gives SIGNOFF PASS: 28 checks pass, setup, hold, static drop, DRC and LVS among them.
- The base top `rsch_top` (release 1.2's layout, rebuilt) gives SIGNOFF PASS: 29 checks pass, among them setup
  and hold at every corner in both modes, clocks (slew, port skew), data slew, static drop on all four rails,
  power with each slice at its own run's figure, levels, goals (the built outline's die area), DRC, LVS, routing,
  equivalence, gate-level simulation, bench, coverage and mutants.
- The ECO's top `rsch_top_eco1` (release 1.3) gives SIGNOFF PASS: 30 checks pass, the same as the base top's and
  `frozen` (ports, clock tree, placement, base layers, pins, outline and the layers M7 to M9 and V6 to V8 against
  release 1.2's database), with the goals of a metal-only change.
- `signoff run --release` passes at all three (29, 30 and 31 checks, the recorded figures compared).

## Closed and open

Closed in release 1.3: `drop_miss` as a metal-only ECO of release 1.2's top, signed off in one clean run with its
own configuration (`frozen` and the metal-only goals among its checks), and our checks of the ECO (new paths, flat
timing, slice budgets, layout targets with the used spares, scan shift and the four-state check on the patched
RTL), each with a damaged input that it rejects (`make eco-paths-bad`, `make eco-mutants-bad`). The hand-off takes
the top's views from the ECO's database, and the integration notes list the spares used and the masks changed.

Closed in release 1.2: the spare cells at both levels with their checks (make-up, ties, open outputs,
clocks, chains, fixed places against the inserting stage, count and reach) in the floorplan and layout target
checks, each seen to fail on a damaged input (`make check-floorplan-spares-bad` in CI, `make
check-targets-bad`), and the spare lists in the hand-off. The scan reorder no longer deletes the clock tree's
dummy loads or the spare buffers (`doc/design_review.rst`, rows S1 to S9). The slice's threshold swap aims at
the release's setup target. The mesh and egress half of the credit-underflow rule is proved, with the slice
input buffers and the pipeline rules that both halves assume (`runs/2026-12-23-credit-mesh-proofs.rst`). The
random-home rates are given once, by seed, in the specification. The first release run's two misses at SS are
fixed in the top's flow (`runs/2026-12-23-release-1.2.rst`): flat timing takes the input delays from the mean
over the slices' registers too, about 21 ps earlier than the top's own mean, so the west inputs ask 30 ps of
extra hold in the flow, and the final port register step no longer moves a clock branch later where that
leaves its registers short of hold (it had put `u_slice3`'s dispatch outputs 5.1 ps over their hold budget).

Closed in release 1.1: the top's cells at their cause (`runs/2026-12-23-top-area.rst`: the table by unit and kind
at release 1.0 and now, and why the top has about 2.6 other cells a flip-flop), the 1.8:1 outline with its growth
and fill derived from top-final-7 in the specification, the memories' power counted once at their stated figures,
power and drop over the traffic window (`runs/2026-12-23-power-basis.rst`), the slice's threshold swap step with
its targets in ps, and router 3's setup without threshold swaps (its slice data registers are now clocked 29.4 ps
before its input buffer registers, not 126 ps). The change was reviewed against the requirements and the
specification (`doc/design_review.rst`, rows L1 to L6), and the router's link-class and turn assertions are each
seen to fire on a damaged input (`make router-class-bad`).

Closed before: both levels signed off with our own checks passing on the same layouts, the slice's port budgets
in all four placements, the specification and interface, the reference model, the Murphi models of the message
protocol and the slice pipeline (`make model`), the full RTL of both levels, the testbench (twelve runs, passing
on the RTL and on the netlists of both levels), coverage and mutants at both levels, constraints for both modes,
full scan with its own shift simulation, the hand-off views, the build tracking its stages by content, and our own
checks for flat timing, slice port budgets, layout targets and the hand-off GDS, each seen to fail on a damaged
input. The ring node's wedge is fixed (`runs/2026-12-21-ring-gap.rst`). Two mutant survivors are killed by the
bench, seven are proved unobservable and two uncovered branches unreachable (`make formal`,
`runs/2026-12-21-survivors.rst`), and the slice's half of the credit-underflow branch is proved
(`runs/2026-12-22-credit-proofs.rst`). The proofs that read files changed in release 1.1 were run again and pass.

Open (the records in `runs/` give the figures):

- release 1.3: the reach of the spares left is 2,263 of 26,251 cells short of a complete group around the three
  used groups (reported, not held); no drawn mutant falls on the ECO's new logic, and the seven hand mutants of
  `make eco-mutants-bad` stand in for them;
- a one-hot read select in the shared buffer module would take the top from 24,059 to 20,124 cells after
  synthesis and the slice from 17,492 to 15,039; it is measured but not built, since it rebuilds and reshapes
  both levels (`runs/2026-12-23-top-area.rst`);
- the top's static drop on the new basis rose from 0.56% to 0.65% on VDD with the narrower outline, within its
  1.5%;
- the slice budgets' least hold-side margin is 19.3 ps at SS (release 1.1: 22.9 ps), at `u_slice0`'s dispatch
  outputs;
- the top's setup at SS is +123.2 ps in release 1.3 (+123.1 ps in release 1.2), only 3.2 ps over release 1.2's
  +120 ps aim: the hold buffers at the west inputs take about three times as much delay at SS as at FF, and those
  paths, which the ECO does not touch, set it;
- the specification's earlier 975 to 983 per kcycle with the home slice at random came from an older bench whose
  seeds were not recorded; the specification now gives seeds 1 to 3 (967, 982 and 974 admissions a kcycle);
- mutant survivor top 109 (release 1.0's 110): a proof shows its core domain equal to the original's, and its
  one change at the ports is an error-1 ring answer one ring cycle later for an access that meets the start of a
  core reset, which the interface leaves free; only a bench test that times that answer could kill it, and the
  bench is locked.

## RTL freeze

The RTL was frozen at commit af6bc9a. It changed at f322e5a, for the ring node's wedge that the bench run
`ring_gap` showed (`runs/2026-12-21-ring-gap.rst`), and at 6ffa9e9, for the link buffers that the top's area
table showed (`runs/2026-12-23-top-area.rst`); both levels were built again each time. A later change needs a
reason from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which CI (`.ci/run`) calls on a clean clone, is

    make ci

It takes 11 to 26 minutes, as the build machine and its load vary (11 min 41 s at ab775fb, alone; 20 min 50 s at 5c7d4f1 and 19 min 20 s at 93cd236 with the ECO's configuration, beside other runs; 19 min 47 s at 75005e0, the release 1.3 commit, alone on a clean clone with an empty HOME). The ECO's configuration adds about 4 minutes of bench, coverage and mutants, most of it the mutants (229 s), and its hand mutants took 2 min 48 s with four jobs when timed alone from a fresh clone. A stage is redone when the content of one of its inputs
changes (sources, settings, scripts or the previous stage's database), as SHA-1 stamps in `build/stamps`
record, not when a file is only touched. It runs the reference model's tests and those of its ECO patch (`make eco-model-test`), a four-state Icarus
simulation in which no control output may be unknown after reset (`make xcheck`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels and on the ECO's configuration `rsch_top_eco1` (its patched
copy of the RTL and bench), the hand mutants of the ECO's new logic (`make eco-mutants-bad`), `make router-class-bad`, the slice flow through global placement with
`flow/check_floorplan.py` (floorplan and scan chains) and `flow/scripts/check_supplies.tcl` on it, and `signoff
run --early` at both levels. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the ECO of release 1.3 on the routed top, `signoff run` at the three configurations, our own checks with the damaged inputs that each must reject, then the hand-off views; takes hours |
| `make eco-final`, `make eco-synth` | the ECO on release 1.2's routed top to GDS (`build/rsch_top_eco1`), and the patched RTL synthesized as equivalence's reference |
| `make eco-flat-timing`, `make eco-check-budgets`, `make eco-check-targets`, `make eco-paths`, `make eco-scan-shift`, `make eco-xcheck` | our checks on the ECO's top; `eco-paths` holds every path through a new net to 62.5 ps of setup and to hold |
| `make eco-picture` | `runs/rsch_top_eco1_nets.png`, the ECO's 22 nets over the placement around the used spares, from the ECO's database |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels, the top's from the ECO's database (release 1.3), the sensor's views, the spare lists with the used spares marked, and the flat timing and budget reports, in `build/handoff` |
| `make slice-final`, `make top-final` | each level to GDS; databases per stage in `build/<level>/results` |
| `make scan-shift-slice`, `make scan-shift-top` | our scan shift simulation through every chain of the final netlists |
| `make flat-timing`, `make check-budgets`, `make check-targets` | flat timing across both levels, the slice's port budgets in all four placements, and the layout targets |
| `make area-table` | the top's cells after synthesis by unit and kind, in `build/rsch_top/area_table.rst` |
| `make model` | the Murphi models of the message protocol and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make router-class-bad`, `make area-table-bad`, `make xcheck-bad`, `make check-floorplan-cut-chain`, `make check-floorplan-moved-sensor`, `make scan-shift-bad`, `make flat-timing-bad`, `make check-budgets-bad`, `make check-targets-bad`, `make eco-paths-bad`, `make eco-mutants-bad` | each of our checks failing on a damaged input from `tests/cases/` |

Tools the project needs, all installed on the build machine: the sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.11 with pytest (installed by CI).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (wrappers, FIFO, ring node and bridge), `slice/`, `top/` |
| `views/` | the sensor's LEF, Liberty (SS, TT, FF), LVS netlist and model; our own memory models |
| `tb/` | the top-level testbench (twelve runs), the four-state check and the scan shift simulation |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | constraints, ORFS configurations, floorplan, scan and Tcl hooks, our own checks |
| `signoff/` | sign-off configurations (`rsch_slice`, `rsch_top`, and `rsch_top_eco1` for release 1.3), the locked limits, pending items |
| `eco/` | release 1.3's patches of the RTL, bench and reference model, and the patched model's tests |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | the reference model's tests, and the damaged inputs of our checks in `cases/` |
