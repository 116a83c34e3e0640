# Rectorite-SCH

Rectorite-SCH is the ordered event scheduler of a 32-core DPU. It keeps 1,024 ordered queues: each event that
enters on the west edge is looked up in a 4,096-entry flow table, gets the next sequence number of its queue and
leaves on the east edge as a dispatch to the cores. Completions come back in any order, and the scheduler
releases each queue's events strictly in sequence, as runs, on the east release port. It is built in ASAP7 at
800 MHz as two levels: the hardened slice `rsch_slice` (256 queues, four 128x64 register files), placed four
times, and the top `rsch_top` with the ingress and flow table, a 2x2 mesh, the egress, the configuration ring
and the thermal sensor.

![Routed top](runs/rsch_top_routed.png)

The routed top (302.56 x 161.46 um): the four slices as their abstracts in the corners, the spine between them
with the ingress, flow-table banks, mesh routers and egress, the sensor above the banks, and the 11.74 um
channels to the west and east edge ports. The routed slice is in `runs/rsch_slice_routed.png`.

The design is **not signed off**. The slice is: its rebuild with the ring-node fix, the denser M5 grid and
its output hold budget gives SIGNOFF PASS (slice-final-2). The top is being rebuilt against it with a new clock
tree and upper grid; its last full sign-off (top-final-1, OPEN) predates those changes, and every miss stands in
`signoff/pending`. The figures below name the run that gave them (see `runs/runs.rst`).

## Targets

The figures come from the files of commit 67bbef7 (the slice's ECO and the top's full build); `runs/runs.rst`
names the commit of every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty; hold at FF | setup +1.7 ps at SS, +300.0 ps at TT, +432.8 ps at FF; hold +2.5 ps at FF, +12.8 ps at SS; outputs held 50 ps past the mean with 9.6 ps to spare; shift met | sign-off, slice-final-2 |
| core clock, top | as above | setup +11.9 ps at SS; hold -6.7 ps at FF (11 endpoints, router 3 into router 2); flat across both levels setup met, hold -6.7 ps at FF and -1.7 ps at SS | sign-off and `make flat-timing`, top-final-1 |
| ring clock | 200 MHz, 150 ps setup uncertainty | met at both levels in both modes at every corner | sign-off |
| admissions, completions, releases | one each per cycle | 1000, 1000, 1000 per kcycle, events spread evenly over the slices | bench run workload |
| release latency | 16 cycles or fewer | 11 cycles | bench run latency |
| slice utilization | 54% at the start, outline about 1.4:1, die at most 7,600 um2 | 58.9% routed; 102.708 x 73.992 um (1.39:1, 7,599.6 um2) | slice-final-2 |
| top outline | about 1.8:1, plain channels at most 12 um | 302.56 x 161.46 um (1.87:1, die 48,852 um2, core 47,854 um2), channels 11.74 um with no rows | top-final-1 |
| sensor | within 20 um of the centre, 6 um keep-out, nothing below M6 | 16.6 um from the centre, no cell in the keep-out, no wire or via below M6 over it | `make check-targets`, top-final-1 |
| SLVT share | at most 32% at each level | 0% at the slice (18,977 cells) and at the top (38,216 cells) | `make check-targets` |
| clock slew | 60 ps at TT | slice met; top 275.9 ps at 334 of 8,497 clock pins, on leaf nets routed on M2 and M3 | sign-off, top-final-1 |
| cells | 26,000 a slice and 16,000 top (estimates) | 17,185 a slice after synthesis with 24 dispatch entries, 18,977 routed; 33,116 at the top after synthesis, 41,081 routed with taps; the specification's planned sizes are corrected | sign-off |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.31% VDD and 0.31% VSS (slice-final-2); top 2.74% VDD and 3.07% VSS on top-final-1's grid, 1.33% and 1.39% estimated for the new grid on the rebuilt top's placement | sign-off; `runs/2026-12-21-top-ir.rst` |
| sensor interface timing | 0.5 ns setup, 0.1 ns hold, 1.5 ns output | met at the top at every corner | sign-off, top-final-1 |
| scan | full scan, chains balanced per clock | slice 3 x 1,317 on `core_clk`, 185 on `ring_clk`; top 16 chains, 12 of 1,989 or 1,990 flops on `core_clk` and 4 of 289 on `ring_clk` with the slices' chains; shift simulation passes on both routed netlists | `make scan-shift-slice`, `make scan-shift-top` |
| coverage | 90% of lines and branches | slice 99.4% and 99.0%, top 99.7% and 99.1% | sign-off coverage |
| flat timing, budgets | both levels signed off | flat timing fails on hold (above); the slice budgets fail on the hold side of the slices' outputs in all four placements | `make flat-timing`, `make check-budgets` |

## Sign-off status

`signoff run` has been made in full at both levels on the routed layouts.

- The slice gives SIGNOFF PASS: 28 checks pass, setup, hold, static drop, DRC and LVS among them
  (slice-final-2, recorded in `runs/signoff.csv`).
- The top ends OPEN: 23 checks pass, routing, DRC, LVS, parasitics, crossings, equivalence, gatesim, bench,
  coverage, mutants and the goals among them. Hold misses by 6.7 ps at FF on 11 endpoints, clock slew reaches
  275.9 ps against 60 ps on leaf nets that the router ran on M2 and M3, and 19 pins are up to 12 ps over the
  0.32 ns data slew limit.
- The top's limits no longer list the slice's register file as a macro of the top, and its power and drop are
  measured: on top-final-1's grid the drop was 2.74% on VDD and 3.07% on VSS against 1.5%.

Every miss stands in `signoff/pending` with its figure and cause.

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

- the top's rebuild against the signed-off slice: its clock tree now keeps its buffers beside their registers
  (no clock pin over 60 ps at TT at global route, top-grt-7, `runs/2026-12-21-top-clock.rst`) and its upper
  grid is denser (`runs/2026-12-21-top-ir.rst`); its routing, sign-off and our checks on it are not done;
- the hold side of the slice budgets: the slice holds its outputs 50 ps past its mean, but at SS the top's
  gated receiving registers come up to 86 ps after a slice's mean at global route (six groups up to 35.9 ps
  over); a trial that moves their clock gates up the tree left three groups, up to 30.0 ps (top-grt-budget);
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
