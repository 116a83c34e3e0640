The top rebuilt against the signed-off slice (top-final-2)
==========================================================

The top was built again from synthesis after the ring fix, with the clock-tree steps of
``2026-12-21-top-clock.rst``, the denser upper grid of ``2026-12-21-top-ir.rst``, slew repair 20% inside the
limits and the test controls at eight periods in the mode-free flow. So that it could start while the slice
was still being routed, it was placed and routed against an early view set of the new slice: the abstract
written from the slice's clock-tree database (same outline and pins) with slice-eco-2's Liberty. The finish
stage, the GDS merge and the top's own views then used the routed slice's final views.

::

   global route (top-grt-7): no overflow, setup +20.5 ps, hold +10.0 ps, no slew or capacitance violation
   detailed route: iteration 0: 10,018   1: 1,310   2: 773   3: 13   4: 2   5: 2   6: 0   (3 h 0 min, 8 threads)

Sign-off
--------

``signoff run signoff/rsch_top.toml --record``, on the layout built with the flow files of commit 4146f65:

::

   PASS  clocks       slew/func/TT 40.446 ps (at most 60); 0 of 8497 pins over
                      port_skew/func/SS/core_clk 0.035412 ns (at most 0.0625); 0 of 208 port registers over
   PASS  ir           drop/VDD 1.3374 % (at most 1.5), 9.36 mV at u_slice0 (52.434, 124.005)
                      drop/VSS 1.392 % (at most 1.5), 9.74 mV at u_slice3 (250.776, 38.403)
                      drop/VDDA 0.050429 %, drop/VSSA 0.05 %
   PASS  power        123.8 mW (each slice at the 26.67 mW of its own run)
   PASS  drc          3 of 3 items passed
   FAIL  slack        hold/func/FF: -0.012187 ns, evt_data[18] to u_ingress/event_data_in[18]$_DFF_P_/D;
                      12 of 17137 endpoints miss, by 0.06606 ns in all
                      hold/func/TT: -0.00531 ns, same path; 3 of 17137 endpoints miss
   FAIL  electrical   slew/func/SS: 3 pins over; worst output467/Y 0.3357 ns (at most 0.32), wire2793/A 0.3329 ns
   FAIL  macros       lef/rsch_slice: 10 differences from the LEF that the layout was made with: the obstructions ...
   FAIL  lvs          shorts: 4 shorts: dsp_data[67] to dsp_data[73] to rel_data[52] to rel_data[61], dsp_data[0]
                      to dsp_data[70] to rel_ready to the inside of u_slice3, VDD to cmp_credit to cmp_data[10] to
                      cmp_data[11], evt_data[44] to evt_data[55] to the inside of u_slice0
   SIGNOFF FAIL rsch_top (not signed off): 23 passed; failed: macros, lvs, slack, clocks, levels; open: electrical

``clocks`` and ``levels`` failed only on pending rows that nothing fails under any more (the old clock slew and
the slice's own verdict), which are now removed.

The abstract shortcut cost the layout: the early abstract's obstructions stopped 1 um inside three edges of the
slice, the routed slice has shapes in those bands, and top wires that entered them met those shapes in four
places. A build of the top against the final views, which the flow makes from a clean checkout, does not have
the difference. The shortcut is not part of the flow; it was a step of this session only.

Setup is met at every corner in both modes (+34.0 ps at SS). Hold misses at FF and TT only on paths straight
from ``evt_data`` into the ingress's event input register, which kept about 10 ps at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-1
     - top-final-2
   * - clock slew at TT
     - 275.9 ps, 334 pins over 60 ps
     - 40.4 ps, none over
   * - hold at FF
     - -6.7 ps, 11 endpoints (router 3 into router 2)
     - -12.2 ps, 12 endpoints (event input register)
   * - setup at SS / TT / FF
     - +11.9 / +260.4 / +318.0 ps
     - +34.0 / +243.2 / +300.3 ps
   * - data slew at SS
     - 19 pins, up to 0.332 ns
     - 3 pins, up to 0.336 ns
   * - static drop VDD / VSS (top share 1.5%)
     - 2.74% / 3.07% (measured once the limits were mended)
     - 1.34% / 1.39%
   * - sensor rail VDDA / VSSA
     - not measured
     - 0.05% / 0.05%
   * - die, placed cells, utilization
     - 48,852 um2, 38,216, 82.7%
     - 49,120 um2, 35,633, 82.3%

With the slice's own 0.31% on each rail, the two levels together drop 1.65% on VDD and 1.70% on VSS against the
specification's 2%.

Our checks
----------

On copies of sign-off's netlists and parasitics of both levels (``SIGNOFF_OUT=build/signoff_copy``):

::

   FLAT TIMING FAIL func slow: hold slack -2.3 ps      (evt_data[18] -> u_ingress/event_data_in[18]; setup +11.4 ps)
   FLAT TIMING FAIL func fast: hold slack -2.3 ps      (same path)
   FLAT TIMING PASS shift slow
   FLAT TIMING PASS shift fast
   BUDGETS FAIL func slow: 6 groups over budget        (u_slice1 dsp_* output min -38.2 ps worst)
   BUDGETS PASS func fast
   BUDGETS FAIL shift slow: 6 groups over budget       (the same groups)
   BUDGETS PASS shift fast
   TARGETS PASS rsch_slice                             (SLVT 0%, starting utilization 53.8%, 1.39:1)
   TARGETS PASS rsch_top                               (SLVT 0%, 1.87:1, channels 11.83 um, sensor 16.3 um from the centre)
   SCAN SHIFT PASS rsch_slice: 4 chains (core_clk 3 of 1317, ring_clk 1 of 185 flops)
   SCAN SHIFT PASS rsch_top: 16 chains (core_clk 12 of 1989 to 1990, ring_clk 4 of 289 flops)

No path inside a slice or across a slice's boundary misses in flat timing; the only miss is a top port path
that sign-off lists too. The budget check's hold-side misses are paths that flat timing meets: the top relies
on more clock-to-output than the slice promises.
