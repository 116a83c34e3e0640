# Rectorite-SCH

Rectorite-SCH is the ordered event scheduler of a 32-core DPU. It keeps 1,024 ordered queues: each event that
enters on the west edge is looked up in a 4,096-entry flow table, gets the next sequence number of its queue and
leaves on the east edge as a dispatch to the cores. Completions come back in any order, and the scheduler
releases each queue's events strictly in sequence, as runs, on the east release port. It is built in ASAP7 at
800 MHz as two levels: the hardened slice `rsch_slice` (256 queues, four 128x64 register files), placed four
times, and the top `rsch_top` with the ingress and flow table, a 2x2 mesh, the egress, the configuration ring
and the thermal sensor.

![Routed slice](runs/rsch_slice_routed.png)

The routed slice (102.33 x 73.75 um), with its four register files in two stacked pairs on the west side and its
pins on the east edge. The top is not routed yet; its placed picture is `runs/rsch_top_placed.png`.

The design is **not signed off**. The slice is routed, streamed out and through a full sign-off run, which ends
OPEN with two misses. The top is through its clock tree and global route; its detailed route did not finish in
this pass, so it has no GDS yet. The figures below name the run that gave them (see `runs/runs.rst`), and the RTL
is frozen (see below).

## Targets

The slice's figures come from the files of commit 50fdca1 and the top's from 95fc010; `runs/runs.rst` names the
commit of every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty; hold at FF | setup -15.3 ps at SS (one endpoint, the window update), +278 ps at TT; hold +1.8 ps at FF, +15.8 ps at SS; shift mode met | sign-off, slice-final-1 |
| core clock, top | as above | setup +5.3 ps and hold +8.6 ps at global route (flow); flat across both levels setup +40.2 ps on the top's paths, hold -32.6 ps at SS and -16.9 ps at FF from `u_slice0`'s dispatch link | top-grt-2, `make flat-timing` |
| ring clock | 200 MHz, 150 ps setup uncertainty | met at the slice in both modes at every corner | sign-off, slice-final-1 |
| admissions, completions, releases | one each per cycle | 1000, 1000, 1000 per kcycle, events spread evenly over the slices | bench run workload |
| release latency | 16 cycles or fewer | 11 cycles | bench run latency |
| slice utilization | 54% at the start, outline about 1.4:1 | 54.0% at the start with scan flops, 58.9% routed; 102.33 x 73.75 um (1.39:1) | slice-final-1 |
| top outline | about 1.8:1, plain channels at most 12 um | 302.56 x 161.46 um (1.87:1, die 48,852 um2, core 47,854 um2), channels 11.74 um with no rows | top-grt-2 |
| sensor | within 20 um of the centre, 6 um keep-out, nothing below M6 | 16.6 um from the centre, no cell in the keep-out, M1 to M5 blocked; wires over it not yet checked, since the top is not routed | `make check-targets` on top-grt-2 |
| SLVT share | at most 32% at each level | 0% at the slice; 0% at the top (35,515 cells) | `make check-targets` |
| cells | 26,000 a slice and 16,000 top (estimates) | 17,185 a slice after synthesis with 24 dispatch entries, 19,000 routed; 33,116 at the top after synthesis and 35,515 at global route; the specification's planned sizes are corrected | sign-off |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.68% VDD and 0.71% VSS (over its share); top not measured (needs the routed top) | sign-off |
| sensor interface timing | 0.5 ns setup, 0.1 ns hold, 1.5 ns output | in the top's SDC and the sensor's Liberty; not yet timed by sign-off, which needs the routed top | |
| scan | full scan, chains balanced per clock | slice 3 x 1,317 on `core_clk`, 185 on `ring_clk`; top 16 chains, 12 of 1,989 or 1,990 flops on `core_clk` and 4 of 289 on `ring_clk` with the slices' chains; shift simulation passes | `make scan-shift-slice` (slice-final-1), `make scan-shift-top` (top-grt-2) |
| coverage | 90% of lines and branches | slice 99.4% and 99.0%, top 99.7% and 99.1% | sign-off coverage |
| flat timing, sign-off | both levels signed off | flat timing fails on hold (-32.6 ps at SS) and on the slice's setup; the budget check fails in all four placements; neither level signed off | |

## Sign-off status

`signoff run` has been made in full at both levels. The slice ends OPEN: it passes 25 checks, DRC and LVS among
them, and misses setup by 15.3 ps and the static drop share. The top was run in full on its globally routed
database and fails, as expected without a detailed route: it passes bench, coverage, mutants, gatesim, equiv,
structure, crossings, placement and its goals, and the layout and timing checks need the route. Every miss stands
in `signoff/pending` with its figure and cause.

## Closed and open

Closed: the specification and interface, the reference model, the Murphi models of the message protocol and
the slice pipeline (`make model`, six rule faults found and fixed), the full RTL of both levels, the testbench
(twelve runs, passing on the RTL and on both netlists of the slice), coverage and mutants at both levels,
constraints for both modes, full scan with its own shift simulation, the slice from RTL to GDS, and our own
checks for flat timing, slice port budgets and layout targets.

Open (the records in `runs/` give the figures):

- the slice's setup miss of 15.3 ps on the window update: four threshold swaps reach +6.6 ps in the flow's own
  timing, but the first ECO that made them lost eight nets' wires and was not kept (slice-eco-1);
- the slice's static drop, which needs a denser M5 strap pitch and so a new floorplan;
- the top's detailed route, GDS, sign-off timing, IR drop, DRC and LVS, and the hand-off views;
- the hold misses of flat timing and the slice budgets, which come from a top balanced to the slice's
  clock-tree views rather than its routed ones, and the scan inputs' budget in shift mode;
- a weakness found by a bench probe: a second ring request that reaches a slice node after its answer but
  before the node's bridge has returned to idle (a gap of about 7 ring cycles) wedges that node. A host that
  keeps one request outstanding cannot send it that early, so the bench limits that case to shorter gaps;
- the build tracks its inputs by date rather than content, leaves ORFS settings in `config.mk` and the SDC
  untracked, and makes `flow/floorplan.py` an input of both levels' floorplans, so an edit to the top's part
  rebuilds the slice too;
- three branches that no input at the top's ports reaches (see `runs/2026-12-20-coverage.rst`), and mutant
  survivors that were argued equivalent or unobservable by reasoning only.

## RTL freeze

The RTL is frozen at its state of commit af6bc9a, the last to change `rtl/`. The first full pass through both
levels called for no RTL change. A later change needs a reason from a report, a review or a failing test, named
in its commit.

## Building and testing

The test command, which CI (`.ci/run`) calls on a clean clone, is

    make ci

It takes about 18 minutes on the build machine. It runs the reference model's tests, a four-state Icarus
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
