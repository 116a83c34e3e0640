# Rectorite-SCH

Rectorite-SCH is the ordered event scheduler of a 32-core DPU. It keeps 1,024 ordered queues: each event that
enters on the west edge is looked up in a 4,096-entry flow table, gets the next sequence number of its queue and
leaves on the east edge as a dispatch to the cores. Completions come back in any order, and the scheduler
releases each queue's events strictly in sequence, as runs, on the east release port. It is built in ASAP7 at
800 MHz as two levels: the hardened slice `rsch_slice` (256 queues, four 128x64 register files), placed four
times, and the top `rsch_top` with the ingress and flow table, a 2x2 mesh, the egress, the configuration ring
and the thermal sensor.

![Routed top](runs/rsch_top_routed.png)

The routed top (303.21 x 162.00 um): the four slices as their abstracts in the corners, the spine between them
with the ingress, flow-table banks, mesh routers and egress, the sensor above the banks, and the channels to the
west and east edge ports. The routed slice is in `runs/rsch_slice_routed.png`.

Both levels are **signed off**. **Release 1.0** is commit b447097, tagged `v1.0`. One `make signoff` from a
clean clone of that commit with an empty build folder rebuilt both levels to GDS in 2 h 38 min, gave
SIGNOFF PASS at the slice and at the top built against its views, with the same figures as slice-final-2 and
top-final-7 to the last digit, and passed every check of ours (flat timing across both levels, slice budgets in
all four placements, layout targets, scan shift, the four-state check, and each damaged-input check rejecting
its input). `signoff run --release` then passed at both levels (`runs/2026-12-22-release-1.0.rst`).
`signoff/pending` is empty. The figures below name the run that gave them (see `runs/runs.rst`).

## Targets

The slice's figures come from slice-final-2 (commit 119d16a) and the top's from top-final-7 (commit b269514);
`runs/runs.rst` names the commit of every run. The release 1.0 run at b447097 gave the same figures at both
levels and in our own checks, and the first release run at 9879faf did too.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty; hold at FF | setup +1.7 ps at SS, +300.0 ps at TT, +432.8 ps at FF; hold +2.5 ps at FF, +12.8 ps at SS; outputs held 50 ps past the mean with 9.6 ps to spare; shift met | sign-off, slice-final-2 |
| core clock, top | as above | setup +13.7 ps at SS, +231.8 ps at TT, +297.4 ps at FF; hold +6.8 ps at FF, +11.3 ps at TT, +15.0 ps at SS; flat across both levels: met at SS and FF in both modes | sign-off and `make flat-timing`, top-final-7 |
| ring clock | 200 MHz, 150 ps setup uncertainty | met at both levels in both modes at every corner | sign-off |
| admissions, completions, releases | one each per cycle | 1000, 1000, 1000 per kcycle, events spread evenly over the slices | bench run workload |
| release latency | 16 cycles or fewer | 11 cycles | bench run latency |
| slice utilization | 54% at the start, outline about 1.4:1, die at most 7,600 um2 | 58.9% routed; 102.708 x 73.992 um (1.39:1, 7,599.6 um2) | slice-final-2 |
| top outline | about 1.8:1, plain channels at most 12 um, die at most 49,300 um2 | 303.21 x 162.00 um (1.87:1, die 49,120 um2, core 48,120 um2) | top-final-7 |
| sensor | within 20 um of the centre, 6 um keep-out, nothing below M6 | 16.3 um from the centre, no cell in the keep-out, no wire or via below M6 over it; channels 11.83 um | `make check-targets`, top-final-7 |
| SLVT share | at most 32% at each level | 0% at the slice (19,455 cells) and at the top (36,281 cells) | `make check-targets`, slice-final-2 and top-final-7 |
| clock slew | 60 ps at TT | slice 33.4 ps; top 24.4 ps (60.285 ps at one pin in top-final-4, 275.9 ps in top-final-1) | sign-off, slice-final-2 and top-final-7 |
| data slew | 0.32 ns | slice met; top 0.2995 ns at SS at worst (0.3263 ns in top-final-6, on a port net that crossed a channel on M2) | sign-off, top-final-7 |
| cells | 26,000 a slice and 16,000 top (estimates) | 17,492 a slice after synthesis with 24 dispatch entries, 19,455 placed; 33,337 at the top after synthesis, 36,281 placed; the specification's planned sizes are corrected | sign-off, slice-final-2 and top-final-7 |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.31% VDD, 0.31% VSS; top 1.34% VDD, 1.39% VSS, 0.05% on VDDA and VSSA; both levels 1.65% VDD, 1.70% VSS | sign-off, slice-final-2 and top-final-7 |
| sensor interface timing | 0.5 ns setup, 0.1 ns hold, 1.5 ns output | met at the top at every corner | sign-off, top-final-7 |
| scan | full scan, chains balanced per clock | slice 3 x 1,317 on `core_clk`, 185 on `ring_clk`; top 16 chains, 12 of 1,989 or 1,990 flops on `core_clk` and 4 of 289 on `ring_clk` with the slices' chains; shift simulation passes on both routed netlists | `make scan-shift-slice`, `make scan-shift-top`, slice-final-2 and top-final-7 |
| coverage | 90% of lines and branches | slice 99.4% and 99.0%, top 99.7% and 99.1% | sign-off coverage |
| flat timing, budgets | both levels signed off | flat timing: met at SS and FF in both modes (setup +11.4 ps at SS, hold +5.2 ps at FF); slice budgets: met in all four placements, both modes and both corners, the hold side with at least 27.8 ps at FF and 25.3 ps at SS | `make flat-timing`, `make check-budgets`, top-final-7 |

## Sign-off status

`signoff run --record` has been made in full at both levels on the routed layouts, and `runs/signoff.csv` holds
their figures.

- The slice gives SIGNOFF PASS: 28 checks pass, setup, hold, static drop, DRC and LVS among them
  (slice-final-2).
- The top gives SIGNOFF PASS (top-final-7): 29 checks pass, among them setup and hold at every corner in both
  modes, clocks (slew, port skew), data slew, static drop on all four rails, power with each slice at its own
  run's figure, levels, DRC, LVS, routing, equivalence, gate-level simulation, bench, coverage and mutants. The
  last open item of top-final-6, a port net that crossed the row-free west channel on M2 and read 0.3263 ns of
  slew at SS, is closed by edge pins on M4 and M6 and a routing blockage on M2 over the channels; a setup miss
  that the new clock tree left at router 3 after routing (-20.2 ps) is closed by threshold swaps in the final
  stage (`runs/2026-12-22-top-final7.rst`).

## Closed and open

Closed: release 1.0 from one clean `make signoff` with `--release` passing at both levels, both levels signed
off with our own checks passing on the same layouts, the slice's port budgets in all
four placements (`make check-budgets`, top-final-7), the top's clock slew, port skew and data slew, the
specification and interface, the reference model, the Murphi models of the message protocol and the slice
pipeline (`make model`), the full RTL of both levels, the testbench (twelve runs, passing on the RTL and on the
netlists of both levels), coverage and mutants at both levels, constraints for both modes, full scan with its
own shift simulation, the hand-off views, the build tracking its stages by content, and our own checks for flat
timing, slice port budgets, layout targets and the hand-off GDS, each seen to fail on a damaged input. The ring
node's wedge, found by a bench probe, is fixed: a node answers only with its crossing idle and refuses a second
request with the busy error (`runs/2026-12-21-ring-gap.rst`). Two mutant survivors are now killed by the bench,
seven are proved unobservable and two uncovered branches unreachable (`make formal`,
`runs/2026-12-21-survivors.rst`). Slice 100 is proved equivalent, and the slice's half of the credit-underflow
branch is proved under the rule that it never receives more credit than it released
(`runs/2026-12-22-credit-proofs.rst`).

Open (the records in `runs/` give the figures):

- the top's setup margin at SS is 13.7 ps, held by 48 low-threshold swaps in router 3, whose slice data
  registers the tree clocks 126 ps before the registers that feed them; the worst data slew at SS is 0.2995 ns
  against 0.32 ns;
- the slice's threshold swap step (`flow/scripts/vt_swap.tcl`) gives its 3 ps target to `find_timing_paths` in
  seconds where the command reads ps, so it picks only failing paths, and the slice's setup ends at +1.7 ps, not
  3 ps; it is left for the slice's next build, since mending it rebuilds the slice;
- mutant survivor top 110, which rests on reasoning only, and the mesh and egress half of the credit-underflow
  branch (that a slice never receives at its mesh port more credit than it released), which no proof has
  closed. The slice's input buffers are proved to carry that rule from the mesh port to the pipeline
  (`runs/2026-12-22-credit-proofs.rst`).

## RTL freeze

The RTL was frozen at commit af6bc9a. It changed once since, at f322e5a, for the ring node's wedge that the
bench run `ring_gap` showed (`runs/2026-12-21-ring-gap.rst`), and both levels were built again. A later change
needs a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which CI (`.ci/run`) calls on a clean clone, is

    make ci

It takes 11 to 26 minutes, as the build machine and its load vary (11 min 36 s at 9acaa07, alone). A stage is redone when the content of one of its inputs
changes (sources, settings, scripts or the previous stage's database), as SHA-1 stamps in `build/stamps`
record, not when a file is only touched. It runs the reference model's tests, a four-state Icarus
simulation in which no control output may be unknown after reset (`make xcheck`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement with
`flow/check_floorplan.py` (floorplan and scan chains) and `flow/scripts/check_supplies.tcl` on it, and `signoff
run --early` at both levels. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each, our own checks with the damaged inputs that each must reject, then the hand-off views; takes hours |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels, the sensor's views and the flat timing and budget reports, in `build/handoff` |
| `make slice-final`, `make top-final` | each level to GDS; databases per stage in `build/<level>/results` |
| `make scan-shift-slice`, `make scan-shift-top` | our scan shift simulation through every chain of the final netlists |
| `make flat-timing`, `make check-budgets`, `make check-targets` | flat timing across both levels, the slice's port budgets in all four placements, and the layout targets |
| `make model` | the Murphi models of the message protocol and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make xcheck-bad`, `make check-floorplan-cut-chain`, `make check-floorplan-moved-sensor`, `make scan-shift-bad`, `make flat-timing-bad`, `make check-budgets-bad`, `make check-targets-bad` | each of our checks failing on a damaged input from `tests/cases/` |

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
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | the reference model's tests, and the damaged inputs of our checks in `cases/` |
