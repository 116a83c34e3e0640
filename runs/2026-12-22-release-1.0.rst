Release 1.0 at b447097
======================

We built commit b447097 once by ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty build
folder, start to end, with the slice's flow at 8 threads and the top's at 12 (the pinned counts in
``flow/rsch_slice/config.mk`` and ``flow/rsch_top/config.mk``). The run ended with exit status 0 and
``signoff: every level and check passed``. Both levels gave SIGNOFF PASS with the same figures as
slice-final-2 and top-final-7, every check of ours passed, each damaged-input check rejected its input, and
``signoff run --release`` passed at both levels. This commit is release 1.0. A tag made for it in the build
machine's checkout does not reach a clone of main, so the release is named by its commit.

The commit differs from 9879faf, the first release run, only in the fix to ``xcheck-bad`` (87464b4), the CREDIT
proofs in ``formal/``, and the records and documents. Nothing that the flow or the sign-off command reads
changed.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Step
     - Wall time
     - UTC
   * - slice, synthesis to GDS and its views
     - 1 h 01 min
     - 19:16 to 20:17
   * - top, synthesis to GDS and its views, with the slice's sign-off beside it (5 min 38 s)
     - 1 h 20 min
     - 20:17 to 21:37
   * - top sign-off, beside the top's views and our local checks
     - 10 min
     - 21:37 to 21:48
   * - our checks on the sign-off's netlists and SPEF, then the hand-off
     - 6 min
     - 21:48 to 21:54
   * - ``make signoff`` in all
     - 2 h 38 min 12 s
     - exit status 0
   * - ``signoff run signoff/rsch_slice.toml --release``
     - 6 min 8 s
     - during the top's detailed routing
   * - ``signoff run signoff/rsch_top.toml --release``
     - 11 min 9 s
     - 21:55 to 22:06, after ``make signoff``

The run took well under half the time of the first release run (6 h 21 min), on a different build machine of
the same size (15 cores, 48 GB) and mostly alone. A proof run on one or two cores, a slice ``--release`` run of
6 minutes and, near 20:50, three solver processes for a few minutes shared the machine with it. The thread
counts were pinned, so the results do not depend on the load.

Verdicts
--------

::

   make signoff
   rsch_slice  SIGNOFF PASS  28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rsch_top    SIGNOFF PASS  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run --release
   rsch_slice  SIGNOFF PASS  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rsch_top    SIGNOFF PASS  30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run compared the locked limits (``lock``: 2 of 2 items passed). The ``--release`` runs also compared the
recorded figures (``record``: 19 of 19 items passed at each level). The record check of the first two runs wrote
the figures to ``runs/signoff.csv`` and left the file unchanged, since every figure equals the one held there:

::

   rsch_slice  synth_cells=17492 die_area_um2=7599.6 cell_area_um2=3091.6 power_mw=26.666
               setup_slack_ns=0.001696 hold_slack_ns=0.002464 timed_endpoints=17650
   rsch_top    synth_cells=33337 die_area_um2=49120 cell_area_um2=5643.2 power_mw=124.15
               setup_slack_ns=0.013709 hold_slack_ns=0.006793 timed_endpoints=34654

Our checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figure
   * - ``xcheck``
     - pass
     - no control output unknown after reset
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass
     - slice 4 chains (3 of 1,317 flops, 1 of 185), top 16 chains (12 of 1,989 to 1,990, 4 of 289)
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
     -
   * - ``flat-timing``
     - pass
     - 114,120 cells; setup +11.4 ps at SS, hold +5.2 ps at FF (function); shift setup +162.2 ps at SS, hold
       +5.2 ps at FF
   * - ``check-budgets``
     - pass
     - all four placements, both modes, both corners; hold side at least 27.8 ps at FF and 25.3 ps at SS
   * - ``check-targets``
     - pass
     - both levels; SLVT 0%, channels 11.83 um, sensor 16.3 um from the centre
   * - damaged inputs
     - pass
     - ``xcheck-bad``, ``check-floorplan-cut-chain``, ``check-floorplan-moved-sensor``, ``scan-shift-bad``,
       ``handoff-check-bad``, ``flat-timing-bad``, ``check-budgets-bad`` and ``check-targets-bad`` each
       rejected their input
   * - ``handoff``
     - pass
     - ``build/handoff`` with 47 files listed with their SHA-1 under commit b447097, no working-tree change,
       slice cell not empty in the top GDS

Lines from the log:

::

   XCHECK FAIL reset cycle 20: evt_ready 0 cmp_credit 0 dsp_valid x rel_valid 0 ring_out_valid 0   (xcheck-bad, expected)
   FLAT TIMING PASS func slow (84 s)
   BUDGETS PASS func fast (79 s)
   TARGETS PASS rsch_top
   rsch_slice: 11065076 shapes, 230449 of them in the cell itself, 299625 instances (must hold shapes)
   GDS CELLS PASS: shapes in rsch_slice
   signoff: every level and check passed

Hand-off list
-------------

The list that ``make handoff`` wrote in ``build/handoff/MANIFEST``, in part:

::

   # commit b4470970b61c86bb11ac97e1eac733f1f57c7587
   8dbbe4f31a8015054a042607036bbf3eab07c3dc  reports/budgets/func-fast/budgets.txt
   6e17c9f58b39d74b3e63688427be57b9da836929  tv_sensor/tv_sensor_ff.lib
   1595ddd25ccf5a68cb2142fc870ff47788095cc1  tv_sensor/tv_sensor_ss.lib
   95106ea43bd104cb62f1699be6c58cf0f9300826  tv_sensor/tv_sensor_tt.lib

The views themselves are not committed. They are rebuilt by the same command from the tag.

Not done
--------

- The open items of ``README.md`` stand as they were at top-final-7. Release 1.0 carries them: the top's setup
  margin of 13.7 ps at SS on 48 low-threshold swaps, the slice's threshold swap step that stops at +1.7 ps, and
  the test items listed there.
- The first release run's record (``2026-12-22-release.rst``) stays as it was.
