# Rectorite-SCH

Rectorite-SCH is the ordered event scheduler of a 32-core DPU. It keeps 1,024 ordered queues: each event that
enters on the west edge is looked up in a 4,096-entry flow table, gets the next sequence number of its queue and
leaves on the east edge as a dispatch to the cores. Completions come back in any order, and the scheduler
releases each queue's events strictly in sequence, as runs, on the east release port. It is built in ASAP7 at
800 MHz as two levels: the hardened slice `rsch_slice` (256 queues, four 128x64 register files), placed four
times, and the top `rsch_top` with the ingress and flow table, a 2x2 mesh, the egress, the configuration ring
and the thermal sensor.

![Placed top level](runs/rsch_top_placed.png)

The design is **not signed off**. Both levels are placed and the slice has its clock tree; the top's clock
tree, routing, GDS and the full sign-off run are still to come. The figures below name the run that gave them (see `runs/runs.rst`).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | +3.5 ps setup WNS after the clock tree, +8.7 ps hold at FF; -9.9 ps at global route, at a parking clock gate's enable, with no overflow | slice-cts-1 (af6bc9a), slice-grt-1 |
| core clock, top | as above | +91.5 ps setup WNS at global placement, ideal clocks; hold -55.2 ps before repair | top-place-3 |
| ring clock | 200 MHz, 150 ps setup uncertainty | met at placement: the worst path over both clocks has +91.5 ps | top-place-3 |
| admissions, completions, releases | one each per cycle | 1000, 1000, 1000 per kcycle, events spread evenly over the slices | bench run workload |
| release latency | 16 cycles or fewer | 11 cycles | bench run latency |
| slice utilization | 54% at the start, outline about 1.4:1 | 53.7%, 98.55 x 71.02 um (1.39:1) | slice-cts-1 |
| top outline | about 1.8:1, plain channels at most 12 um | 280.96 x 156.07 um (1.80:1), channels 11.83 um holding only tap cells | top-place-3 |
| sensor | within 20 um of the centre, 6 um keep-out, nothing below M6 | 19.3 um from the centre, keep-out and M1 to M5 blockage held by `check_floorplan.py` | top-place-3 |
| SLVT share | at most 32% at each level | 0% at both levels | slice-cts-1, top-place-3 |
| cells | 26,000 a slice and 16,000 top (estimates) | about 18,600 a slice after the tree, 33,116 at the top after synthesis; the specification's planned sizes are corrected | slice-cts-1, top-place-2 |
| static IR drop | 2% (0.5% slice, 1.5% top) | not measured yet | |
| sensor interface timing | 0.5 ns setup, 0.1 ns hold, 1.5 ns output | setup met; hold -55.2 ps before the top's tree and hold repair | top-place-3 |
| flat timing, sign-off | both levels signed off | not run yet | |

## Closed and open

Closed: the specification and interface, the reference model, the Murphi models of the message protocol and
the slice pipeline (`make model`, six rule faults found and fixed), the full RTL of both levels, the testbench
(twelve runs, all passing on the RTL, and the mutant check at 27 of 30 at both levels), constraints for both modes, the floorplan and the flow through placement at
both levels and through the clock tree at the slice.

Open (the records in `runs/` give the figures):

- the top's clock tree, which does not build yet (run top-cts-trial), and hold at the sensor's inputs;
- placed timing with scan flops: the placements so far use plain flops, so the scan flops' cost (about 18 ps
  a path on ASAP7) is not in the figures;
- a weakness found by a bench probe: a second ring request that reaches a slice node after its answer but
  before the node's bridge has returned to idle (a gap of about 7 ring cycles) wedges that node. A host that
  keeps one request outstanding cannot send it that early, so the bench limits that case to shorter gaps;
- scan insertion and its shift simulation, routing, GDS, parasitics, the hand-off views, static IR drop, flat
  timing across both levels and the full sign-off run, none of which has run yet.

## Building and testing

The test command, which CI (`.ci/run`) calls on a clean clone, is

    make ci

It runs the reference model's tests, a four-state Icarus simulation in which no control output may be unknown
after reset (`make xcheck`), `signoff run --only lock,design,bench,mutants` at both levels, the slice flow
through global placement with `flow/check_floorplan.py` and `flow/scripts/check_supplies.tcl` on it, and
`signoff run --early` at both levels. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the message protocol and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make slice-place`, `make top-place` | each level through global placement; databases per stage in `build/<level>/results` |
| `make check-floorplan-moved-sensor` | shows the floorplan check failing on a moved sensor |
| `make xcheck-bad` | shows the four-state check failing on a copy of the RTL with one reset removed |

Tools the project needs, all installed on the build machine: the sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.11 with pytest (installed by CI).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (wrappers, FIFO, ring node and bridge), `slice/`, `top/` |
| `views/` | the sensor's LEF, Liberty (SS, TT, FF), LVS netlist and model; our own memory models |
| `tb/` | the top-level testbench (twelve runs) |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | constraints, ORFS configurations, floorplan and Tcl hooks, floorplan check |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |
