Setup ECO on the routed slice by threshold swaps
================================================

Run slice-eco-2 closes the one setup miss of slice-final-1 (-15.3 ps at SS in function mode, the window update
from a bitmap register file's read data to the head/next write data) on the routed database, without new
routing.

The final stage's hook ``flow/scripts/vt_swap.tcl`` (``PRE_FINAL_REPORT_TCL``) extracts the routed database in
a process of its own, reads the SPEF for the slow and the fast corner, and swaps every RVT cell on a path with
less than ``VT_SWAP_TARGET`` (3 ps) of setup slack for its LVT twin. The twins have the same footprint and pin
shapes, so the wires stand and only the GDS's threshold layers change. A round that leaves hold worse than
before and below zero is undone. The earlier attempt (slice-eco-1) used ``repair_timing``, which reports each
change to the global router and lost eight nets' wires when that router closed; the hook calls no router.

The hook's lines in ``6_report.log``:

::

   vt_swap start: worst setup -15.35 ps, worst hold 1.84 ps
   vt_swap round 1 (6 cells): worst setup 8.30 ps, worst hold 1.84 ps
   vt_swap: 6 cells swapped to low threshold: u_pipeline/u_bitmap/_607_ u_pipeline/u_bitmap/_608_
     u_pipeline/u_bitmap/_609_ u_pipeline/u_window/_2330_ u_pipeline/u_window/_2878_ u_pipeline/_2722_

The slice's timing views were written again from the new database, one corner a session; the abstract and the
three Liberty views came out byte for byte the same as before the ECO, since no swapped cell lies on a path to
or from a port.

``signoff run signoff/rsch_slice.toml --record`` on the result: OPEN, 26 checks passed, only ``ir`` open (its
cause is unchanged, see ``2026-12-20-slice-final.rst``).

::

   PASS  slack        42 of 42 items passed, 87 s
   PASS  drc          3 of 3 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 128 s
   OPEN  ir           0 of 2 items passed, 410 s
   SIGNOFF OPEN rsch_slice (not signed off): 26 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +8.3
     - +287.9
     - +416.9
   * - hold, func
     - +15.8
     - +12.5
     - +1.8
   * - setup, shift
     - +395.9
     - +651.1
     - +774.7
   * - hold, shift
     - +15.8
     - +12.5
     - +1.8

Scan port budgets
-----------------

The same run took the scan ports' new budgets: 40% of their clock's period in each mode, which is the link
budget in function mode (500 ps on ``core_clk``, 2,000 ps on ``ring_clk``) and 4,000 ps of the 100 MHz shift
clock in shift mode. The slice's and the top's SDC compute it from the mode's period, both sign-off
configurations state it as ``input_pct`` and ``output_pct``, and ``flow/check_budgets.tcl`` takes the same figures
per mode. The mode-free flow reads the function-mode figures, as before.
