Release 1.1 at e93f72f
======================

Release 1.1 narrows the top's mesh link buffers to the bits that each link's class carries, builds the top at
a 1.8:1 outline, corrects the basis of the power and drop figures, and mends the slice's threshold swap step.
We built it once by ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder, start
to end, with the slice's flow at 8 threads and the top's at 12 (the pinned counts). The run ended with exit
status 0 and ``signoff: every level and check passed``. Both levels gave SIGNOFF PASS, every check of ours
passed, each damaged-input check rejected its input, and ``signoff run --release`` passed at both levels.

The clone was made at 6ffa9e9. While the top's clock tree was being built, a review of that commit found that
the top's sign-off configuration still listed three removed registers under ``[[retimed]]``, which would have
stopped sign-off's ``rtl`` check. The fix, e93f72f, changes only ``signoff/rsch_top.toml``, and the clone was
moved to it at 04:33:38 with ``git pull --ff-only``, before the top's sign-off started. The commits between
change records and documents only. Every file that the run read is therefore the same as in e93f72f, and
release 1.1 is that commit. The commits after it add a damaged case to ``make router-class-bad``, records and
documents. No tag is claimed: a clean clone of main shows none.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Step
     - Wall time
     - UTC
   * - slice, synthesis to GDS and its views
     - 1 h 07 min
     - 03:12 to 04:20
   * - top, synthesis to GDS and its views, with the slice's sign-off beside it (5 min)
     - 52 min
     - 04:20 to 05:12 (detailed route 27 min 25 s)
   * - top sign-off, beside the top's views and our local checks
     - 9 min
     - 05:12 to 05:21
   * - our checks on the sign-off's netlists and SPEF, then the hand-off
     - 5 min
     - 05:21 to 05:26
   * - ``make signoff`` in all
     - 2 h 13 min 13 s
     - exit status 0
   * - ``signoff run signoff/rsch_slice.toml --release``
     - 4 min
     - 04:27 to 04:31, during the top's placement
   * - ``signoff run signoff/rsch_top.toml --release``
     - 9 min
     - 05:29 to 05:38, after ``make signoff``

CI on a clean clone, proof runs and helper simulations shared the machine for parts of the slice's run. The
thread counts were pinned, so the results do not depend on the load. The top's databases up to global routing
came out bit for bit as in top-grt-12 (the same SHA-1 at each stage we compared, synthesis, macro placement,
taps, grid, placement, tree and global route), which was built against release 1.0's
slice views, so the slice's new views changed nothing that the top's flow reads before detailed routing.

Verdicts
--------

::

   make signoff
   rsch_slice  SIGNOFF PASS  28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rsch_top    SIGNOFF PASS  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run --release
   rsch_slice  SIGNOFF PASS  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rsch_top    SIGNOFF PASS  30 passed; not applicable: frozen, antenna, rebuilt, faults

``--record`` wrote the new figures to ``runs/signoff.csv``, which is committed with this record, and each
``--release`` run compared 19 of 19 of them.

Lines from the top's sign-off:

::

   PASS  slack        setup/func/SS 0.13019 ns, g_router[3].u_router/g_input[1].u_buffer/count[0] to
                      g_router[3].u_router/slice_out_payload[20]; hold/func/FF 0.005423 ns
   PASS  electrical   slew/func/SS: 0 pins over; worst output369/Y 0.2944 ns (at most 0.32)
   PASS  clocks       port_skew/func/SS/core_clk 0.047152 ns (at most 0.0625); slew/func/TT 24.69 ps
   PASS  ir           drop/VDD 0.65386 %, drop/VSS 0.60286 %, drop/VDDA 0.050429 %, drop/VSSA 0.046429 %
   PASS  power        54.13 mW on the run test=workload, mode func, corner TT
   PASS  goals        6 of 6 items passed (die_area_um2 47,239.2 against the project's 47,239.2 and the
                      specification's 49,300)

Before and after
----------------

Release 1.0's power and drop are given on both bases. The old basis read the memories' clock pin energy from
the platform's Liberty on top of their stated figures, and averaged activity over the whole workload run. The new
basis gives each memory exactly its stated figure and takes the activity over the run's traffic window
(``runs/2026-12-23-power-basis.rst``). The fall from 124.15 to 54.13 mW is almost all that change of basis, not a
saving: on the new basis release 1.0's block reads 55.45 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (b447097)
     - Release 1.1 (e93f72f)
   * - top cells after synthesis
     - 33,337 (8,497 flip-flops)
     - 24,059 (6,072 flip-flops)
   * - routers without their input buffers, cells
     - 7,151
     - 3,923
   * - router input buffers, cells
     - 11,784
     - 5,812
   * - egress dispatch buffers, cells
     - 3,928
     - 3,836
   * - rest of the top (egress, ingress, registers, sensor node), cells
     - 10,474
     - 10,488
   * - top placed cells, cell area routed
     - 36,281, 5,643 um²
     - 25,612, 4,025 um²
   * - top outline
     - 303.21 x 162.00 um, 1.87:1, 49,120 um², spine 95.63 um
     - 291.60 x 162.00 um, 1.80:1, 47,239 um², spine 84.02 um
   * - sensor centre from the outline centre, channels
     - 16.3 um, 11.83 um
     - 16.3 um, 11.83 um
   * - top setup at SS, TT, FF
     - +13.7, +231.8, +297.4 ps
     - +130.2, +303.9, +362.3 ps
   * - top hold at FF, TT, SS
     - +6.8, +11.3, +15.0 ps
     - +5.4, +16.4, +30.7 ps
   * - cells swapped to LVT for setup in the top's final stage
     - 48, in router 3
     - 0
   * - router 3, clock at its input buffer registers and at its slice data registers (SS)
     - 126 ps apart
     - 405.9 and 376.5 ps, 29.4 ps apart
   * - worst data slew at SS, clock slew at TT, port skew at SS
     - 0.2995 ns, 24.4 ps, 47.4 ps
     - 0.2944 ns, 24.7 ps, 47.2 ps
   * - slice setup at SS, hold at FF
     - +1.7 ps, +2.5 ps
     - +19.3 ps, +2.6 ps
   * - flat timing across both levels, setup at SS and hold at FF
     - +11.4 ps, +5.2 ps
     - +24.1 ps, +5.4 ps
   * - slice budgets, least margin on the hold side
     - 27.8 ps at FF, 25.3 ps at SS
     - 30.7 ps at FF, 22.9 ps at SS (both in shift mode, scan ports)
   * - power, slice and block, old basis
     - 26.67 and 124.15 mW
     - not measured
   * - power, slice and block, new basis
     - 9.90 and 55.45 mW
     - 9.90 and 54.13 mW
   * - static drop VDD and VSS, slice, old basis
     - 0.31%, 0.31%
     - not measured
   * - static drop VDD and VSS, top, old basis
     - 1.34%, 1.39%
     - not measured
   * - static drop VDD and VSS, slice, new basis
     - 0.231%, 0.233%
     - 0.231%, 0.233%
   * - static drop VDD and VSS, top, new basis
     - 0.561%, 0.582%
     - 0.654%, 0.603%
   * - bench rates and release latency
     - 1,000 each a kcycle, 11 cycles
     - 1,000 each a kcycle, 11 cycles
   * - home slice at random, seeds 1, 2 and 3 (admit per kcycle)
     - 967, 982, 974
     - 967, 982, 974
   * - top coverage, mutants
     - 99.7% lines, 99.1% branches; 29 of 30, 18 of 20
     - 99.7% lines, 99.1% branches; 29 of 30, 18 of 20

Release 1.1's top drop rose from 0.56% to 0.65% on VDD against release 1.0 on the same basis. The narrower
outline holds 14 VDD and 13 VSS bumps on the same 40 um grid, and its worst point is a clock buffer in the spine
beside the east banks, where the spine now carries the same slices' links on less width.

The random-home figures were measured on release 1.0's RTL and on release 1.1's with the same bench change in
a scratch copy outside the project (``traffic_balanced`` cleared in ``run_workload``), Verilator 5.046 with
``+verilator+seed+1`` to ``+3``. The two RTLs gave the same three figures and the same event count for each seed.
The specification's earlier 975 to 983 came from an older bench whose seeds were not recorded, so those seeds
could not be repeated. Every one of these runs printed BENCH PASS.

Our checks
----------

All ran inside ``make signoff`` on the sign-off's netlists and SPEF: flat timing in both modes at SS and FF
(PASS, each 69 to 71 s), the slice budgets in all four placements and both modes (PASS), the layout targets at
both levels (outline 1.800:1 at most 1.82:1, channels 11.83 um, sensor 16.3 um from the centre, no cell in its
keep-out, no wire below M6 over it, no SLVT cell), scan shift at both levels, the four-state check, and every
damaged-input check, among them ``router-class-bad`` (at this commit it showed the injection-class assertion;
the damaged case for all five assertions came after) and ``check-targets-bad`` with the widened die. ``make
handoff`` wrote 47 files with their SHA-1 under commit e93f72f, with ``runs/signoff.csv`` noted as the one file
that the run itself changed.

What was not run
----------------

- Release 1.1 was not measured on the old power basis.
- The one-hot read select that ``runs/2026-12-23-top-area.rst`` measured is not in this release.
- The mutant survivors are the three of release 1.0, renumbered (top 13, 102 and 109, formerly 14, 104 and
  110). Top 109 still rests on reasoning only. The proofs that read the changed files were run again and pass,
  each with its control failing.
