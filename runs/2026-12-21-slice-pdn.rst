The slice's static drop with M5 straps at half the pitch (slice-pdn-1, a trial)
================================================================================

The slice's static drop misses its 0.5% share (0.68% VDD, 0.71% VSS in slice-eco-2). The worst points are the
ends of the rows beside the register files' halos, where a register file's clock buffer (``BUFx24``) sits up to
4.3 um from the nearest M5 strap; the next strap to the east stands over the halo and touches no row. Each
crossing of an M2 rail with an M5 strap is one stack of single cuts (V2 and V3 at 17.2 ohm, V4 at 11.8 ohm), so
the drop at a cell follows the number of strap crossings near it more than the straps' own resistance.

The trial halved the M5 pitch to 2.7 um and kept M6 as it is, so that the slice's M6 supply pins, and with them
its abstract's pins, stay where they were. It was run from the same synthesis to GDS in a build folder of its
own on four threads (``PDN_TCL`` set on the command line to a copy of ``flow/scripts/slice_pdn.tcl`` with
``-pitch 2.7`` on the M5 stripe); the repository's grid was not changed.

::

   detailed route: iteration 0: 9,303   1: 1,597   2: 1,294   3: 52   4: 6   5: 6   6: 0   (3 h 3 min)
   vt_swap start: worst setup -9.27 ps, worst hold 4.81 ps
   vt_swap round 1 (10 cells): worst setup 2.66 ps, worst hold 4.81 ps
   vt_swap: MISSED, worst setup 2.66 ps stays below the target of 3.00 ps

``signoff run signoff/rsch_slice.toml --only lock,design,power,ir,drc,routing,slack`` on the result, from a
clean clone whose slice results folder pointed at the trial's:

::

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed      (26.6 mW)
   PASS  drc          3 of 3 items passed
   ir: VDD 0.31 % (2.18 mV), VSS 0.32 % (2.22 mV), at most 0.5 %
         (the check reported FAIL only because the pending rows for the old misses had nothing left to hold)

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-eco-2 (M5 at 5.4 um)
     - slice-pdn-1 (M5 at 2.7 um)
   * - static drop VDD / VSS
     - 0.68% / 0.71%
     - 0.31% / 0.32%
   * - setup at SS after the threshold swaps
     - +8.3 ps
     - +2.7 ps
   * - hold at FF
     - +1.8 ps
     - +4.8 ps
   * - routed cells, utilization
     - 18,977, 58.9%
     - 20,409, 59.0%
   * - detailed route, four threads
     - 2 h 24 min
     - 3 h 3 min

The denser grid meets the drop share with margin. It was not adopted in this pass: the slice's timing views
change with any new build, and the top, built against slice-eco-2's views, would have to be built again
against them (about 3.5 hours). The rest of the sign-off checks were not run on the trial.
