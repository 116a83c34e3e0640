The slice rebuilt with the ring fix, the denser M5 grid and an output hold budget (slice-final-2)
================================================================================================

The ring node's fix (``2026-12-21-ring-gap.rst``) changed the RTL, so the slice was built again from synthesis,
on eight threads (pinned in its configuration), with two more changes:

- M5 straps at 2.7 um, as in trial slice-pdn-1, for the static drop share of 0.5%.
- Every output holds its value for 50 ps after the slice's mean clock arrival (``set_output_delay -min -50``), so
  that the top's receiving registers may be clocked that much later than the slice's registers.

Synthesis gave 17,492 cells and the outline grew to 102.708 x 73.992 um (7,599.6 um2, against the goal of
7,600 um2; slice-eco-2 had 102.33 x 73.752 um).

Flow
----

::

   global route:    no overflow, setup -0.01 ps, hold +8.2 ps (margin 10 ps), 75 hold buffers
   detailed route:  iteration 0: 6,530   1: 1,366   2: 1,118   3: 42   4: 8   5: 8   6: 0   (2 h 5 min, 8 threads)
   vt_swap start:   worst setup -3.97 ps, worst hold -0.54 ps
   vt_swap round 1 (32 cells): worst setup 1.70 ps, worst hold -0.54 ps
   vt_swap hold round 1 (1 cells): worst setup 1.70 ps, worst hold 2.46 ps

Detailed routing left one path 0.54 ps short of hold, into a register file's write port (50 ps of library hold
time), and no repair runs after it. ``vt_swap.tcl`` gained a hold pass: low-threshold cells on paths short of
hold by less than the target, with 20 ps of setup slack through them, take their regular-threshold twins, and a
round that costs setup is undone. One cell did it. The flow's own final report, which extracts each corner
separately, still read -3.32 ps on that path; sign-off reads +2.46 ps.

Sign-off
--------

``signoff run signoff/rsch_slice.toml --out build/signoff_slice_new`` on the result:

::

   PASS  slack        42 of 42 items passed
         setup/func/SS 0.001696 ns, u_pipeline/u_bitmap/g_memory[0].u_memory/u_macro/rdata_out[39] to u_release...
         hold/func/FF 0.002464 ns, u_pipeline/u_credit/bypass_row[8]$_DFF_P_/QN to u_pipeline/u_credit/g_memo...
         output_hold/func/FF 0.009601 ns, u_ring_node/out_data[22]$_SDFFE_PN0P_/QN to ring_out_data[22]
   ir    drop/VDD 0.30671 % (at most 0.5), drop/VSS 0.31286 % (at most 0.5)
   FAIL  design       fail bench/runs: 13 runs (at most 12)
   FAIL  record       fail wire_length_um: 1.3246e+05, recorded as 1.278e+05 (within 2.56e+03)

Every other check passed, DRC, LVS, routing, equivalence, gate-level simulation and power among them. The
``design`` failure came from the ``ring_gap`` run, the bench's thirteenth: it now runs at the end of ``config``
(and alone as ``+test=ring_gap``). ``record`` compares with the recorded figures of slice-eco-2 and passes when
the run is recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-eco-2
     - slice-final-2
   * - setup at SS / TT / FF
     - +8.3 / +287.9 / +416.9 ps
     - +1.7 / +300.0 / +432.8 ps
   * - hold at FF / TT / SS
     - +1.8 / +12.5 / +15.8 ps
     - +2.5 / +9.7 / +12.8 ps
   * - output hold at FF (outputs held 50 ps past the mean)
     - not budgeted
     - +9.6 ps
   * - static drop VDD / VSS
     - 0.68% / 0.71%
     - 0.31% / 0.31%
   * - outline, cells placed, utilization
     - 102.33 x 73.752 um, 18,977, 58.9%
     - 102.708 x 73.992 um, 19,455, 58.9%
   * - detailed route
     - 2 h 24 min, 4 threads
     - 2 h 5 min, 8 threads

The slice keeps little setup and hold margin: 1.7 ps of setup at SS on the window's read path and 2.5 ps of hold
at FF into a register file. Flat timing across both levels is the check that shows whether that holds at the
top.

Recorded run
------------

With the ring-gap sweep moved to the end of ``config`` and the drop rows gone from ``signoff/pending``,
``signoff run signoff/rsch_slice.toml --record`` on the same database (commit 119d16a):

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rsch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice is signed off by the command. Our own checks on it (scan shift, flat timing with the top, budgets in
four placements) run with the top.
