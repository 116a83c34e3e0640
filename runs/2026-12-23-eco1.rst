ECO 1: drop_miss in metal on release 1.2's top
===============================================

Release 1.3 adds ``drop_miss`` (bit 10 of node 0's register 0x000) as a metal-only change of release 1.2's routed
top (specification, section Release 1.3: drop_miss by ECO). These runs built the change on a copy of release
1.2's build (release-1.2-run-2, commit 7467729), with the ECO stage of ``flow/eco.mk``, and judged it with the
sign-off configuration ``rsch_top_eco1``. No release run of 1.3 has been made yet.

Logic and timing
----------------

The rewiring (``flow/scripts/eco1_rewire.py``) uses nine spares: ``spare_08_flop_0`` as the register, and gates of
groups 06, 08 and 11. On the first try (eco-paths-1) the hit was an inverter after the lookup's miss OR2, and the
push's OA21 the nearest free one to the admit buffer, 39 um from its loads. The path from the flow table's read to
the admit buffer's entry clock gates then kept 29.0 ps of setup at SS, under the 62.5 ps asked of a new path::

   1155.2 v u_ingress/_2656_/Y (OR2x2_ASAP7_75t_L)
   1253.2 ^ spare_07_inv/Y (INVx1_ASAP7_75t_R)
   1349.3 ^ spare_10_oa21/Y (OA21x2_ASAP7_75t_R)
   1415.4 ^ u_ingress/u_admit_buffer/g_entry[1].u_gate/u_cell/ENA (ICGx5_ASAP7_75t_L)
     29.0   slack (MET)

The hit is now a NOR2 of the OR2's two inputs, a stage earlier (eco-paths-2: 66.7 ps), and the push's OA21 is
picked first and stands beside that NOR2, so that its x2 output drives the wire to the buffer (eco-paths-3).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - New net, worst path (ps)
     - eco-paths-1 SS setup
     - eco-paths-2 SS setup
     - eco-paths-3 SS setup
   * - ``eco_admit_push``
     - 29.0
     - 66.7
     - 164.6
   * - ``eco_drop_miss_next``
     - 535.1
     - 534.9
     - 535.1
   * - ``eco_answer_bit10``
     - 810.8
     - 812.7
     - 812.4

eco-paths-1 and 2 come from ``flow/eco1_paths.tcl`` on the flow's own extraction, eco-paths-3 from ``make
eco-paths`` on sign-off's extraction of dev run so2, each timed flat with the slice of release-1.2-run-2. In
eco-paths-3 every new net passes in both modes at both corners, with hold at least 167.4 ps at SS and 70.7 ps at FF
on the register's paths.

Routing
-------

Only the 22 nets whose pins change are routed: the 8 new nets, 10 that they tap and 4 that lose pins (the three
used groups' tie nets and the AO22's old select). Every other net is held as special wiring in a scratch layout
read from the DEF (``eco1_route.py``, ``eco1_route.tcl``). The router found no violation there, yet the router's
checker on the spliced database, which sign-off's routing check runs, found markers beside held neighbours::

   Corner Spacing/M2: net2090 and u_registers/_0025_ at 151.692 51.399 um
   Corner Spacing/M2: table_access_write and u_registers/_0468_ at 148.334 56.025 um
   Lef58EolKeepOut/M3: u_registers/_0329_ and u_registers/net1896 at 145.692 57.130 um

The router keeps no corner or end-of-line spacing against special wiring. Most markers sit where a rerouted
tapped net (the reset branch ``net2090``, ``table_access_write``, ``table_access_address[1]``, the hold select
``u_registers/net1896``) reaches a pin beside a held net's pin access.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Trial
     - Change
     - Markers on the ECO's nets
   * - eco-route-1
     - held nets as special wiring from the path shapes
     - 17 (sign-off's routing check, dev run so1, on the eco-paths-1 picks)
   * - eco-route-2
     - rounds of keep-outs on each marker, bloated 36 nm
     - 15, then 3; the third round's router stalled at 6 to 9 violations after 60 iterations near the pins
   * - eco-route-3
     - marked neighbours kept as regular nets with their wiring
     - 19, then 7, one of them a short: the router moved a neighbour that stays where it was in the database
   * - eco-route-4
     - patch rectangles of the held wiring added to the special wiring, eco-paths-3 picks
     - 17 (eco1_check.tcl; sign-off's routing check in dev run so2: 6 on M2 and 11 on M3, all corner spacing)
   * - eco-route-5
     - the router on the whole rewired database, every net regular
     - stopped with DRT-1231
   * - eco-route-6
     - held nets' wiring and patches as obstructions, not special wiring
     - 0 (eco1_check.tcl; sign-off's routing check in dev run so3)

A fifth trial (eco-route-5) ran the router on the whole rewired database with every net regular: it stopped with
DRT-1231, a pin without an access point, after 592 violations in its first pass. The keep-out and neighbour rounds
were taken out again. The sixth (eco-route-6) turns the held nets' wiring, patches included, into obstructions on
their layers instead of special wiring. The router keeps every rule against obstructions, and the spliced
database has no marker on the ECO's nets, in one round of 2.5 minutes. The stage routes once this way and lists
any marker (``eco1_check.tcl``).

Sign-off of the ECO's database (dev run so2)
--------------------------------------------

``signoff run signoff/rsch_top_eco1.toml`` on eco-route-4, with every check but lock, bench, coverage, mutants,
drc, levels and the record (``--out`` of its own, so no slice run was beside it):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check or figure
     - rsch_top_eco1 (so2)
     - release 1.2's top (release-1.2-run-2)
   * - equiv, rtl
     - PASS: 6,045 registers' next states equal to the patched RTL and its synthesis
     - PASS
   * - frozen
     - PASS: ports, clock tree, placement, base layers, pins, pin order, outline, M8, M9, V8
     - not configured
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
   * - ``nets_rerouted``
     - 22 (at most 22)
     -
   * - setup at SS (func)
     - +123.3 ps
     - +123.1 ps
   * - hold at FF, TT, SS
     - +8.1, +14.8, +27.3 ps
     - +8.1, +14.8, +27.3 ps
   * - port skew
     - 52.5 ps
     - 52.4 ps
   * - static drop, VDD
     - 0.684%
     - 0.690%
   * - gatesim, lvs, ir, slack, clocks, electrical
     - PASS
     - PASS
   * - routing
     - FAIL: 17 corner-spacing markers
     - PASS

Dev run so3 repeated this on eco-route-6 (commit of this record): the routing check passes with no marker, and
every other check of so2 passes again with the same figures (setup +123.2 ps at SS, hold +8.1 ps at FF, port
skew 52.4 ps, drop 0.685%, 22 nets rerouted). A frozen check with every layer listed showed M1 to M6 and V1 to V5
changed by the ECO's nets and M7 to M9 and V6 to V8 unchanged, which the configuration now names. drc was not
run on this database before the record was written.

A whole ``signoff run signoff/rsch_top_eco1.toml`` on the same build (dev run so4, 10 min 8 s, with the slice's
run of release-1.2-run-2 beside it) passed 30 checks, drc, bench, coverage, mutants and levels among them, and
failed only ``record``, since ``runs/signoff.csv`` has no row for the configuration until a release run records
one.

``make eco-check-targets`` passes on the eco-route-4 database: the six used spare gates and the flop are left out of the tie
and open-output checks, every unused spare is still tied, open and marked, and the reach of what is left is
reported (2,263 of 26,251 cells now lack a complete group within 25 um, around groups 06, 08 and 11). ``make
eco-paths-bad`` (the used OA21s' nets fifty times longer) fails as it must, with ``eco_admit_push`` at -29,228 ps.

The bench of the ECO (``eco/tb.patch``) keeps every check of the locked bench and folds the new checks into the
twelve runs, 4.24 s of simulation in all. On the patched RTL: lines 99.71%, branches 99.07%, mutants 29 of 30 and
18 of 20, with no drawn mutant on the new logic and the three survivors of release 1.2. The seven hand mutants of
the new logic (``make eco-mutants-bad``) each fail at least one run. Gate-level simulation of the patched bench
passes on the synthesized netlist and on the ECO's netlist (so2, 24 items). The locked bench unchanged passes on the ECO's netlist too: a one-off configuration, ``signoff/rsch_top.toml``
with its files pointed at the ECO's synthesis and database and not committed, gave gatesim PASS (24 of 24 items,
the twelve locked runs on both netlists from random and all-ones starts). On the eco-route-6 database ``make
eco-scan-shift`` passes through all 16 chains, ``spare_08_flop_0`` on its chain, and ``make eco-xcheck`` passes
on the patched RTL.
