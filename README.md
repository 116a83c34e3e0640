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

The design is **not signed off**. The slice is: rebuilt with the ring-node fix, the denser M5 grid and its
output hold budget, it gives SIGNOFF PASS (slice-final-2). The top, rebuilt against it with a new clock tree and
upper grid (top-final-2), passes 23 checks, its clock slew, static drop, power and DRC among them, but fails LVS
with 4 shorts and the slice abstract comparison, because it was routed against an early abstract of the rebuilt
slice; hold misses by 12.2 ps at FF on the ingress's event input register, and 3 pins are up to 16 ps over the
data slew limit. Every miss stands in `signoff/pending`. The figures below name the run that gave them (see
`runs/runs.rst`).

## Targets

The slice's figures come from slice-final-2 (commit 119d16a) and the top's from top-final-2 (flow files of commit
4146f65); `runs/runs.rst` names the commit of every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty; hold at FF | setup +1.7 ps at SS, +300.0 ps at TT, +432.8 ps at FF; hold +2.5 ps at FF, +12.8 ps at SS; outputs held 50 ps past the mean with 9.6 ps to spare; shift met | sign-off, slice-final-2 |
| core clock, top | as above | setup +34.0 ps at SS, +243.2 ps at TT, +300.3 ps at FF; hold -12.2 ps at FF and -5.3 ps at TT (the event input register), +1.7 ps at SS; flat across both levels: setup met (+11.4 ps), hold -2.3 ps on the same register in function mode, met in shift | sign-off and `make flat-timing`, top-final-2 |
| ring clock | 200 MHz, 150 ps setup uncertainty | met at both levels in both modes at every corner | sign-off |
| admissions, completions, releases | one each per cycle | 1000, 1000, 1000 per kcycle, events spread evenly over the slices | bench run workload |
| release latency | 16 cycles or fewer | 11 cycles | bench run latency |
| slice utilization | 54% at the start, outline about 1.4:1, die at most 7,600 um2 | 58.9% routed; 102.708 x 73.992 um (1.39:1, 7,599.6 um2) | slice-final-2 |
| top outline | about 1.8:1, plain channels at most 12 um, die at most 49,300 um2 | 303.21 x 162.00 um (1.87:1, die 49,120 um2, core 48,120 um2) | top-final-2 |
| sensor | within 20 um of the centre, 6 um keep-out, nothing below M6 | 16.3 um from the centre, no cell in the keep-out, no wire or via below M6 over it; channels 11.83 um | `make check-targets`, top-final-2 |
| SLVT share | at most 32% at each level | 0% at the slice (19,455 cells) and at the top (35,633 cells) | `make check-targets`, slice-final-2 and top-final-2 |
| clock slew | 60 ps at TT | slice 33.4 ps; top 40.4 ps, no pin over (275.9 ps at 334 pins in top-final-1) | sign-off, slice-final-2 and top-final-2 |
| cells | 26,000 a slice and 16,000 top (estimates) | 17,492 a slice after synthesis with 24 dispatch entries, 19,455 placed; 33,337 at the top after synthesis, 35,633 placed; the specification's planned sizes are corrected | sign-off, slice-final-2 and top-final-2 |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.31% VDD, 0.31% VSS; top 1.34% VDD, 1.39% VSS, 0.05% on VDDA and VSSA; both levels 1.65% VDD, 1.70% VSS | sign-off, slice-final-2 and top-final-2 |
| sensor interface timing | 0.5 ns setup, 0.1 ns hold, 1.5 ns output | met at the top at every corner | sign-off, top-final-2 |
| scan | full scan, chains balanced per clock | slice 3 x 1,317 on `core_clk`, 185 on `ring_clk`; top 16 chains, 12 of 1,989 or 1,990 flops on `core_clk` and 4 of 289 on `ring_clk` with the slices' chains; shift simulation passes on both routed netlists | `make scan-shift-slice`, `make scan-shift-top`, slice-final-2 and top-final-2 |
| coverage | 90% of lines and branches | slice 99.4% and 99.0%, top 99.7% and 99.1% | sign-off coverage |
| flat timing, budgets | both levels signed off | flat timing: setup met, hold -2.3 ps in function mode on the event input register (a top port path), shift met; slice budgets: the hold side of the dispatch and release outputs misses at SS in all four placements (six groups, up to 38.2 ps), FF passes | `make flat-timing`, `make check-budgets`, top-final-2 |

## Sign-off status

`signoff run --record` has been made in full at both levels on the routed layouts.

- The slice gives SIGNOFF PASS: 28 checks pass, setup, hold, static drop, DRC and LVS among them
  (slice-final-2).
- The top gives SIGNOFF FAIL with every miss now in `signoff/pending` (top-final-2): 23 checks pass, clocks,
  static drop on all four rails, power, DRC, routing, equivalence, gate-level simulation, bench, coverage and
  mutants among them. LVS finds 4 shorts and the slice's abstract differs from the one the top was routed
  against, because the top was placed and routed against an early abstract of the rebuilt slice, whose
  obstructions stopped 1 um inside three of its edges (a shortcut of this pass, not of the flow). Hold misses
  by 12.2 ps at FF on 12 endpoints, all on paths from `evt_data` into the ingress's event input register, and
  3 pins are up to 16 ps over the 0.32 ns data slew limit.

## Closed and open

Closed: the specification and interface, the reference model, the Murphi models of the message protocol and
the slice pipeline (`make model`), the full RTL of both levels, the testbench (twelve runs, passing on the RTL
and on the netlists of both levels), coverage and mutants at both levels, constraints for both modes, full scan
with its own shift simulation, the slice signed off from RTL to GDS with its hand-off views, the build tracking
its stages by content, and our own checks for flat timing, slice port budgets, layout targets and the hand-off
GDS, each seen to fail on a damaged input. The ring node's wedge, found by a bench probe, is fixed: a node answers
only with its crossing idle and refuses a second request with the busy error (`runs/2026-12-21-ring-gap.rst`).
Two mutant survivors are now killed by the bench, seven are proved unobservable and two uncovered branches
unreachable (`make formal`, `runs/2026-12-21-survivors.rst`).

Open (the records in `runs/` give the figures):

- the top's LVS shorts and abstract difference, which a build against the slice's final views removes (the
  flow builds so from a clean checkout; this pass did not, to save the time of a second detailed route);
- the top's hold at FF on the event input register (-12.2 ps), and 3 pins over the data slew limit at SS;
- the hold side of the slice budgets: the slice holds its outputs 50 ps past its mean, but at SS the top's
  gated receiving registers come up to 88 ps after a slice's mean (six groups up to 38.2 ps over, top-final-2);
  a trial that moves their clock gates up the tree left three groups, up to 30.0 ps, at global route;
- flat timing: hold -2.3 ps in function mode on the same event input register;
- mutant survivors top 110 and slice 100 and the credit-underflow branch, which rest on reasoning only.

## RTL freeze

The RTL was frozen at commit af6bc9a. It changed once since, at f322e5a, for the ring node's wedge that the
bench run `ring_gap` showed (`runs/2026-12-21-ring-gap.rst`), and both levels were built again. A later change
needs a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which CI (`.ci/run`) calls on a clean clone, is

    make ci

It takes about 18 minutes on the build machine. A stage is redone when the content of one of its inputs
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
