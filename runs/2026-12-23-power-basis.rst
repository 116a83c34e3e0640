Power on the stated memory figures and the traffic window
=========================================================

Release 1.0 gave 26.67 mW for a slice and 124.15 mW for the block, and 23.75 mW of the slice's figure was its
four register files. Two faults in the sign-off configurations caused most of that. We fixed both and ran
sign-off's ``power`` and ``ir`` checks again on release 1.0's routed databases, so the layouts are unchanged and
only the basis of the figures moved. The flow's memory Liberty copies then lost the memories' leakage as well, and
we ran both checks once more on that final basis. It gives 9.90 mW for a slice and 55.45 mW for the block.

Cause
-----

The ``[[macro]]`` entries of ``fakeregfile_128x64`` and ``fakeram_256x128`` named no Liberty, so sign-off read
the platform's files. Their clock pins charge 1.345 pJ on each edge of both clocks, and ``macro_mw`` then added
the specification's figure to that. Release 1.0's ``power/instances.tsv`` of the slice, in watts (internal,
switching, leakage, total):

::

   u_pipeline/u_bitmap/g_memory[0].u_memory/u_macro  fakeregfile_128x64  0.0043091  0.0  0.0001289  0.0044380

Each register file thus counted 4.44 mW from Liberty and 1.5 mW from ``macro_mw``, and each flow-table bank
2.29 mW and 3.0 mW. The flow itself already read copies without internal power (``flow/strip_internal_power.py``).

The workload's activity was also taken from 0 to the end of the run at 5,839.37 ns. Traffic runs only from
1,859.37 to 4,983.28 ns, and the rest is reset, ring configuration, drain and the counter reads.

Fix
---

- Both configurations give the two memories ``lib`` for the slow, typical and fast roles, each pointing at the
  flow's stripped copy (``build/rsch_slice/macros/fakeregfile_128x64.lib`` and
  ``build/rsch_top/macros/fakeram_256x128.lib``). The platform has one Liberty for each memory, so one file serves
  all three roles, and the copy differs from it only in its ``internal_power`` groups and its leakage (see
  below).
- ``flow/flow.mk`` gathers the two copies under ``memory-views``, and ``bench``, ``early`` and ``signoff`` make
  it before they run the sign-off command. A missing copy fails the checks that read it. An early run on a clone
  with no build folder gave, for ``sdc``, ``constrained`` and ``exceptions``:

  ::

     error run: corner SS: there is no file build/rsch_slice/macros/fakeregfile_128x64.lib

  ``bench`` alone passed without the copies. ``make memory-views`` in a clean clone wrote both files, equal to
  release 1.0's before the leakage change.
- Both configurations set ``[power] from_ns = 2483.281`` and ``to_ns = 4983.281``.

Memory leakage
--------------

The first stripped copies kept the platform's leakage of each memory, ``cell_leakage_power : 128.900`` in units
of 1 uW. A register file therefore counted 1.629 mW and a bank 3.129 mW before any switching, although the
specification's 1.5 mW and 3.0 mW stand for the whole memory. ``flow/strip_internal_power.py`` now also writes
``cell_leakage_power : 0`` into each copy. It stops unless the source has exactly one such line and no
``leakage_power`` group. The copies that it makes from the platform's files differ from release 1.0's in that one
line (the register file's copy shown):

::

   425c425
   <     cell_leakage_power : 128.900;
   ---
   >     cell_leakage_power : 0;

The window
----------

``run_workload`` in ``tb/rsch_tb.sv`` powers up, writes 16 flow-table words over the ring, turns the traffic on,
waits 500 core cycles of warm-up and then measures 2,000 cycles for the ``FIGURE`` lines. The bench prints no
times, so we built the RTL at 7449d5b with Verilator (``--binary --timing``, timescale 1ns/1ps, the memory and
sensor models from ``views/``) and bound a small probe to ``rsch_tb`` from a file outside the repository. The
bench itself is unchanged. The run used ``+test=workload +period_ns=1.25 +verilator+seed+1``, as sign-off's
does, and seed 7 gave the same times. The probe counts the scoreboard's transfers in each 100 cycles:

::

   1859.370 ns: traffic_on 1 at core edge 1487
   1983.135 ns: edge 1587 (+100): per 100 cycles admit 98 dispatch 85 complete 79 release 68
   2108.135 ns: edge 1687 (+200): per 100 cycles admit 100 dispatch 100 complete 100 release 100
   2483.135 ns: edge 1987 (+500): per 100 cycles admit 100 dispatch 100 complete 100 release 100
   4983.135 ns: edge 3987 (+2500): per 100 cycles admit 100 dispatch 100 complete 100 release 100
   FIGURE admit_per_kcycle 1000
   FIGURE complete_per_kcycle 1000
   FIGURE release_per_kcycle 1000
   4983.281 ns: traffic_on 0 at core edge 3987
   5108.135 ns: edge 4087 (+2600): per 100 cycles admit 2 dispatch 15 complete 21 release 32
   workload: 2500 events, 2500 dispatches, 2500 completions, 2500 releases, 32 ring accesses
   BENCH PASS
   5839.370 ns: end of run

Warm-up ends at edge 1987 (2,483.125 ns), and the bench's wait adds an eighth of a period, so the measurement
window starts at 2,483.281 ns. It ends at 4,983.281 ns, where the traffic stops and the ``FIGURE`` lines are
printed. That is 2,000 cycles of 1.25 ns, every one of them at one admission, completion and release. The
streams already run at that rate from about edge 1600, but we take the bench's own window so that the power
and the ``FIGURE`` lines describe the same cycles. The slice's bench is the top's bench around ``u_slice0``,
with the same clock and timescale, and sign-off's note at both levels reads the same span:

::

   note: activity is counted from 2483.28 to 4983.28 ns of the run's 5839.37

Results
-------

The old basis is release 1.0 (``runs/signoff.csv`` and ``2026-12-22-release-1.0.rst``, with the parts from that
run's reports). The runs of the two middle columns used ``signoff run CONFIG --only power,ir -j 4`` in a clone at
7449d5b with our configuration changes, its build folder pointing at release 1.0's, and a folder of its own for
each run. Their stripped copies still held the memories' leakage.

The final basis was run the same way in a clone at b447097, release 1.0's design and flow. The slice's
configuration there is the current one. The top's is release 1.0's own with the two window keys and the ``lib``
tables of the two memories added, and the slice's figure as described below. The committed one carries the bumps
and area goal of the new 1.8:1 outline, which do not fit release 1.0's layout. The clone's build folder holds
links to release 1.0's databases, results and reports, and its own ``macros`` folders with the copies that the
current ``flow/strip_internal_power.py`` writes from the platform's Liberty. The reports are in
``/var/cache/rsch/pw2_slice`` and ``/var/cache/rsch/pw2_top``. Both runs passed ``power`` and ``ir`` with every
pin annotated.

.. list-table:: Slice
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0
     - Liberty fixed, with memory leakage
     - Liberty and window fixed, with memory leakage
     - Final basis, no memory leakage
   * - ``power_mw``
     - 26.67
     - 9.43
     - 10.41
     - 9.90
   * - ``macro_power_mw``
     - 23.75
     - 6.52
     - 6.52
     - 6.00
   * - ``leakage_power_mw``
     - 0.539
     - 0.539
     - 0.539
     - 0.023
   * - ``clock_power_mw``
     - 1.357
     - 1.357
     - 1.482
     - 1.482
   * - ``sequential_power_mw``
     - 0.877
     - 0.877
     - 1.149
     - 1.149
   * - ``combinational_power_mw``
     - 0.677
     - 0.677
     - 1.263
     - 1.263
   * - ``ir_drop_pct`` on ``VDD``
     - 0.307
     - 0.229
     - 0.231
     - 0.231
   * - ``ir_drop_pct`` on ``VSS``
     - 0.313
     - 0.230
     - 0.233
     - 0.233
   * - activity span (ns)
     - 5,839.37
     - 5,839.37
     - 2,500.00
     - 2,500.00

.. list-table:: Top
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0
     - Liberty fixed, with memory leakage
     - Liberty and window fixed, with memory leakage
     - Final basis, no memory leakage
   * - ``power_mw``
     - 124.15
     - 50.90
     - 57.77
     - 55.45
   * - ``macro_power_mw``
     - 117.63
     - 44.38
     - 48.32
     - 46.00
   * - ``leakage_power_mw``
     - 0.301
     - 0.301
     - 0.300
     - 0.043
   * - ``clock_power_mw``
     - 2.535
     - 2.535
     - 3.135
     - 3.135
   * - ``sequential_power_mw``
     - 2.094
     - 2.094
     - 3.042
     - 3.042
   * - ``combinational_power_mw``
     - 1.883
     - 1.883
     - 3.272
     - 3.272
   * - ``ir_drop_pct`` on ``VDD``
     - 1.338
     - 0.554
     - 0.565
     - 0.561
   * - ``ir_drop_pct`` on ``VSS``
     - 1.392
     - 0.571
     - 0.587
     - 0.582
   * - ``ir_drop_pct`` on ``VDDA`` and ``VSSA``
     - 0.050
     - 0.050
     - 0.050
     - 0.050
   * - activity span (ns)
     - 5,839.37
     - 5,839.37
     - 2,500.00
     - 2,500.00

Each register file now counts 1.500 to 1.504 mW, the 1.5 mW of ``macro_mw`` and up to 4 uW of switching on its
outputs. Each bank counts 3.000 to 3.011 mW the same way, and the sensor 0.4005 mW. Without the leakage the slice
falls by 0.516 mW (four register files at 0.129 mW) and the block by 2.320 mW (four slices and two banks). Logic
in a slice rises from 2.91 to 3.89 mW once the idle time is left out, and the leakage change leaves it there.

The slice's drop is unchanged at 1.62 mV on ``VDD`` and 1.63 mV on ``VSS``, both at the clock buffer of the credit
table's memory. Less current into the memories does not move that worst point, which sits in the cell rows. The
top's drop falls by 0.005 points on both nets, and the sensor rail is unchanged. Both levels together now read
0.79% on ``VDD`` and 0.81% on ``VSS``, against 1.65% and 1.70% in release 1.0. The worst points moved from the
slices' centres to the top's core clock trunk buffer (``VDD``) and the clock buffer of bank 0 (``VSS``), and in
the slice from a bitmap register file to the clock buffer of the credit table's memory.

::

   drop/VDD 0.231 % (at most 0.5), 1.62 mV at u_pipeline/u_credit/g_memory[0].u_memory/u_macro_clock_buffer (26.514, 33.21)
   drop/VSS 0.23271 % (at most 0.5), 1.63 mV at u_pipeline/u_credit/g_memory[0].u_memory/u_macro_clock_buffer (26.514, 32.94)
   drop/VDD 0.56057 % (at most 1.5), 3.92 mV at core_clk_trunk_buffer_0 (156.006, 1.35)
   drop/VSS 0.58186 % (at most 1.5), 4.07 mV at u_ingress/u_bank0/u_macro_clock_buffer (144.126, 78.84)

The top counts each slice with the power of the slice's own run under ``build/signoff/rsch_slice``, but only of
a whole run. With the reports of our ``--only`` slice runs there, it counted the slices at nothing (13.18 and
16.12 mW, with the note ``the power of fakeram_256x128, tv_sensor, rsch_slice is only what Liberty and
power.macro_mw state``). With release 1.0's whole-run report it counted them at the old 26.67 mW (122.78 mW with
the window set). For the tables, our scratch copy of the top's configuration gave ``macro_mw.rsch_slice`` the
slice's figure of the same column (9.4296, 10.4138 and 9.8982 mW), which stands in for a whole slice run. The
slices' current still enters at their centres (``u_slice0`` at 0.69651 V on ``VDD``, 3.49 mV down, on the final
basis). The committed configuration does not carry that key.

Not run
-------

- No whole sign-off run at either level. Timing reads the same arcs from the stripped copies, since only their
  internal power and leakage differ, and was not run again.
- ``runs/signoff.csv`` still holds ``power_mw`` 26.6661 and 124.145, so the next whole run fails ``record`` at
  both levels unless it is made with ``--record``. The top's whole run must follow a whole slice run that passes,
  or it counts the slices at nothing.
- Release 1.0's layouts were made with copies that kept the memories' leakage. Synthesis of each level depends
  on its copy, so the next ``make`` rebuilds both levels from synthesis. Leakage enters no timing arc, and we
  expect the same layouts, but none was built with the new copies.
- The README and the drop table of the specification still give release 1.0's figures. The specification's
  power section gives the final basis and points here.
- The final-basis runs were made on release 1.0's layouts only, not on the 1.8:1 outline.
- ``make bench``, ``make early`` and ``make signoff`` were not run with the new prerequisite, only
  ``make memory-views`` in a clean clone.
