Release 1.3: the release run of the drop_miss ECO
=================================================

Release 1.3 is release 1.2's routed top with ``drop_miss`` (bit 10 of node 0's register 0x000) added in metal
only (specification, section Release 1.3: drop_miss by ECO). The change itself, its trials and its development
sign-offs are in ``runs/2026-12-23-eco1.rst``. This record is the release run, release-1.3-run-1, and what it gave.

The run
-------

release-1.3-run-1 was made from a clean clone of main at commit 75005e0 with an empty build folder, by ``make
signoff SIGNOFF_ARGS=--record`` at the pinned thread counts (slice 8, top 12, the ECO's router 8), with signoff
1.6d. It ran from 01:14:33 to 03:48:07 UTC, 2 h 33 min 34 s, nearly alone on the build machine:

- the slice to GDS and its views in 1 h 04 min, its sign-off beside the top's build;
- the base top to GDS in 53 min, release 1.2's flow unchanged;
- the ECO on that routed top in 6 min (synthesis of the patched RTL, rewiring, 22 nets routed in 2 min 3 s with
  no violation, splice, the checker's 0 markers on the ECO's nets, final report and GDS);
- the two top sign-offs side by side with our local checks, 23 min, then our checks that read the sign-off's
  netlists and parasitics, and the hand-off, 7 min.

It ended::

   SIGNOFF PASS rsch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rsch_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: every level and check passed

``signoff run --release`` then ran at the three configurations side by side, each in a folder of its own, from
03:48:07 to 04:11:56 UTC. Each compared the locked limits (``lock``) and the figures just recorded (``record``, 19
of 19 items)::

   SIGNOFF PASS rsch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rsch_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

They took 12 min 30 s, 23 min 27 s and 23 min 49 s.

The slice and the base top came out identical to release-1.2-run-2 in every recorded figure, so their rows in
``runs/signoff.csv`` are unchanged. The run added the 17 recorded figures of ``rsch_top_eco1``.

Our checks
----------

Every check of ours passed, and every damaged-input check rejected its input. For the ECO's top:

- ``make eco-paths``: every path through the eight new nets keeps at least 62.5 ps of setup and 0 ps of hold in
  both modes at both corners. The least setup at SS is 164.1 ps (``eco_admit_push`` and ``eco_lookup_hit``, from
  the flow table's read to the admit buffer's entry clock gate ``g_entry[1]``), and the least hold at FF 71.0 ps
  (the ``drop_miss`` register's next state). ``make eco-paths-bad`` (the used OA21s' nets fifty times longer)
  fails with ``eco_admit_push`` at -29,254.3 ps.
- ``make eco-flat-timing``: the ECO's top with the four slices flat, on sign-off's netlists and SPEF, passes in
  both modes at both corners. The top's own registers read +145.4 ps of setup at SS (release 1.2: +147.6 ps) and
  +8.1 ps of hold at FF, the whole design +32.2 ps of setup at SS (inside the slices) and +5.5 ps of hold at FF.
- ``make eco-check-budgets``: the slice budgets hold in all four placements, both modes and corners. The least
  margin is 19.3 ps at SS (``u_slice0`` ``dsp_data[1]`` output min, as in release 1.2) and 33.2 ps at FF
  (``u_slice3`` ``scan_in[2]`` in shift mode; release 1.2: 33.0 ps).
- ``make eco-check-targets``, its first run on the final database: TARGETS PASS. The nine used spares are left out
  of the tie, open-output and ``dont_touch`` checks, and every unused spare is still tied, open, marked, fixed and
  in its inserted place. The reach of what is left is reported, not held: 2,263 of 26,251 cells, around groups 06,
  08 and 11, no longer have a complete group within 25 um.
- ``make eco-scan-shift`` passes through all 16 chains of the ECO's netlist, ``spare_08_flop_0`` on its chain, and
  ``make eco-xcheck`` passes on the patched RTL.

Release 1.2 and release 1.3
---------------------------

The top, from release-1.2-run-2 (commit 7467729) and release-1.3-run-1 (commit 75005e0). The slice is the same in
both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2, ``rsch_top``
     - release 1.3, ``rsch_top_eco1``
   * - setup at SS, TT, FF
     - +123.1, +248.4, +311.7 ps
     - +123.2, +248.6, +311.7 ps
   * - hold at FF, TT, SS
     - +8.1, +14.8, +27.3 ps
     - +8.1, +14.8, +27.3 ps
   * - port skew at SS, ``core_clk``
     - 52.4 ps (limit 62.5)
     - 52.4 ps
   * - static drop VDD, VSS, VDDA, VSSA
     - 0.690%, 0.676%, 0.050%, 0.046%
     - 0.691%, 0.676%, 0.050%, 0.046%
   * - flat timing setup at SS, hold at FF and SS
     - +32.2, +5.5, +26.8 ps
     - +32.2, +5.5, +26.8 ps
   * - the top's registers in flat timing, setup at SS
     - +147.6 ps
     - +145.4 ps
   * - slice budgets, least margin at SS and FF
     - 19.3 and 33.0 ps
     - 19.3 and 33.2 ps
   * - cells added, removed, moved, resized
     - none (no ECO)
     - 0, 0, 0, 0 (goals at most 0)
   * - nets rerouted
     - none
     - 22 (goal at most 22)
   * - new paths, least setup at SS and hold at FF
     - none
     - 164.1 and 71.0 ps
   * - placed cells, cell area
     - 26,251, 4,110.4 um2
     - 26,251, 4,110.4 um2
   * - wire length, vias
     - 242,918 um, 273,408
     - 243,186 um, 273,624
   * - power at TT over the traffic window
     - 55.05 mW
     - 55.05 mW
   * - bench
     - 1,000 admissions, completions and releases a kcycle, latency 11 cycles
     - the same, with the ``drop_miss`` checks folded into the twelve runs
   * - coverage, mutants
     - 99.7% and 99.1%; 29 of 30 and 18 of 20
     - 99.7% and 99.1%; 29 of 30 and 18 of 20 (survivors 13, 102, 109)

The ECO adds 268 um of wire and 216 vias. The worst setup path at SS is still ``cmp_data[4]`` to
``u_ingress/complete_data_in[4]``, which the ECO does not touch. Synthesis of the patched RTL gives 24,054 cells
against the frozen RTL's 24,059; it serves only as equivalence's reference, since the layout keeps release 1.2's
cells.

Hand-off
--------

The run's ``make handoff`` wrote ``build/handoff`` with its ``MANIFEST`` under commit 75005e0 (the only working-tree
change listed is ``runs/signoff.csv``, which ``--record`` writes). The top's views come from the ECO's database
(``build/rsch_top_eco1/results``), the reports from ``build/checks/eco1``:

- ``rsch_top/``: ``6_final.gds``, ``rsch_top.lef``, ``rsch_top_slow.lib``, ``rsch_top_typical.lib``,
  ``rsch_top_fast.lib``, ``6_final.v``, ``6_final.spef``, ``6_final.sdc``, ``spares.csv`` (268 cells in 26 groups,
  9 used);
- ``rsch_slice/``: the same eight views and ``spares.csv`` (208 cells in 20 groups, none used);
- ``tv_sensor/``: LEF, Liberty at SS, TT and FF, LVS netlist and model;
- ``reports/``: flat timing and slice budgets in both modes at both corners, and ``gds_cells.txt`` (GDS CELLS
  PASS: the slice's cell in the top's GDS holds 11,086,966 shapes).

The views are not committed.

Where the new wiring runs
-------------------------

.. image:: rsch_top_eco1_nets.png

``runs/rsch_top_eco1_nets.png`` is written by ``make eco-picture`` (``flow/eco1_picture_shapes.py`` and
``flow/eco1_picture.py``) from this run's ECO database. It shows the part of the top that the 22 nets cross, with
their wires and via cuts over the placement, the cells of the registers block and of the admit buffer marked, and
the nine used spares ringed in red. Most of the wiring around groups 08 and 11 belongs to the tapped nets,
which were routed again whole with every load they had: ``net2090``, a branch of the core reset's buffer tree
(113 um, the longest of the 22), and the register bridge's ``table_access_data[10]``, ``table_access_write``,
``table_access_address[0]`` and ``[1]``. The long M5 and M6 wires to the west carry ``eco_admit_push`` (95 um) and
``u_ingress/lookup_valid`` (99 um) to the admit buffer's entry clock gates. The router's small patch rectangles are not
drawn.

CI
--

``bash .ci/run`` on a clean clone of 75005e0 with an empty HOME, alone on the build machine after the release
runs, passed (rc 0) in 19 min 47 s.

Not run or open
---------------

- No drawn mutant falls on the new logic, so the seven hand mutants of ``make eco-mutants-bad`` stand in for them.
- The top's setup at SS is +123.2 ps, 3.2 ps over release 1.2's +120 ps aim, set by the west inputs'
  hold-buffered paths, which the ECO does not touch.
- Mutant survivor top 109 stays as in release 1.2.
- The spares' reach after the ECO is reported, not held (2,263 cells).
