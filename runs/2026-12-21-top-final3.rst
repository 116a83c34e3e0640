The top against the slice's final views (top-final-3 and top-final-4)
=====================================================================

The top was built again from synthesis against slice-final-2's routed views, with the tree steps of
``2026-12-21-top-budgets.rst``, 20 ps more hold on the core links' inputs in the mode-free flow, and 12 threads.
The build started from the flow's own targets, so it placed and routed against the final abstract.

::

   global route (top-grt-9): no overflow, setup +3.6 ps, hold +10.0 ps (66 hold buffers), no slew violation
   detailed route: iteration 0: 15,531   1: 1,544   ...   3: 10   last: 0   (1 h 42 min, 12 threads)

Sign-off of top-final-3
-----------------------

``signoff run signoff/rsch_top.toml --record`` on the layout of commit d6a4121:

::

   FAIL  slack        hold/func/FF: -0.004664 ns, u_ingress/complete_data_in[6]$_DFF_P_/QN to
                      u_ingress/u_complete_buffer/g_entry[6].value[6]$_DFF_P_/D; 9 of 17137 endpoints miss
                      hold/func/TT: -0.000607 ns, same path; hold/func/SS: -0.001361 ns, 1 endpoint
   OPEN  electrical   slew/func/SS: 1 pins over; worst output444/Y 0.3304 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 60.285 ps (at most 60), g_router[2].u_router/g_input[1].u_buffer/
                      g_entry[1].value[55]$_DFF_P_/CLK; 1 of 8497 pins over
   PASS  ir           drop/VDD 1.3376 %, drop/VSS 1.3921 %, drop/VDDA 0.050429 %, drop/VSSA 0.05 %
   PASS  lvs, drc     (the pending rows for top-final-2's shorts and abstract difference had nothing left under them)
   SIGNOFF FAIL rsch_top (not signed off): 24 passed; failed: macros, lvs, slack, clocks; open: electrical

The build against the final abstract removed the four shorts and the abstract difference, as expected. The hold
misses sit on registers whose own data paths had no repair after detailed routing: the ingress's completion
input register feeds the completion buffer through one RVT inverter.

Threshold swaps (top-final-4)
-----------------------------

The final stage's hook (``top_final_rc.tcl``) now extracts the routed database and swaps thresholds, which keeps
footprint and pins so that the routing stands:

- LVT drivers on paths under 3 ps of hold with 20 ps of setup left take their RVT twins. One round swapped ten
  flip-flops, among them the completion input register's bits 6, 10, 11, 12 and 16, and the flow's own hold
  figure went from -4.66 to -3.81 ps.
- The RVT driver of any net with a pin over 300 ps takes its LVT twin: five output port buffers and one repeater
  on the east edge (output444 had 330.4 ps).
- A step that would swap the leaf clock buffer of a register still short of hold found no such buffer and
  swapped nothing; we have not found out why.

Sign-off of top-final-4, on the same routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-2
     - top-final-3
     - top-final-4
   * - hold at FF / TT / SS
     - -12.2 / -5.3 / +1.7 ps
     - -4.7 / -0.6 / -1.4 ps
     - met at every corner
   * - data slew at SS
     - 3 pins, up to 0.336 ns
     - 1 pin, 0.330 ns
     - none over
   * - clock slew at TT
     - 40.4 ps
     - 60.285 ps, 1 pin
     - 60.285 ps, 1 pin
   * - setup at SS
     - +34.0 ps
     - +16.9 ps
     - +16.9 ps
   * - LVS
     - 4 shorts
     - clean
     - clean

Once the rows that top-final-4 no longer fails were taken out of ``signoff/pending``, ``signoff run --only
macros,lvs,slack,clocks,electrical`` passed macros, electrical, slack and LVS and left clocks open on its
pending rows (SIGNOFF PARTIAL, as an ``--only`` run must be).

The clock slew miss is one leaf of router 2's input 1, entry 1. Its buffer stands at the west flow-table bank's
outer edge, about 23 um from the registers between the banks, and the leaf also carries a dummy load that the
tree builder added (a ``CKINVDCx8``). Trying the six registers at regular threshold in a timing session gave
60.13 ps, so a threshold swap cannot mend it. The cure belongs in the tree step: keep leaf buffers off the banks'
outer edges and take dummy loads off long leaves.

Our checks on top-final-4
-------------------------

- ``make flat-timing``: passes at SS and FF in both modes.
- ``make scan-shift-top``: passes, 16 chains (12 of 1,989 or 1,990 flops on ``core_clk``, 4 of 289 on
  ``ring_clk``).
- ``make check-budgets``: see ``2026-12-21-top-budgets.rst``.
- ``make check-targets``: see the README.

Weaknesses found
----------------

- The slice's threshold-swap hook (``vt_swap.tcl``) passes its 3 ps target to ``find_timing_paths -slack_max``
  as 3e-12 and compares a pin's ``slack_max`` with 20e-12, but both take ps (a timing session on top-final-4
  read 1074.5 for a pin's ``slack_max`` where ``sta::worst_slack_cmd`` reads seconds). Its setup and hold passes
  therefore act only on paths below 0 ps, and its hold pass asks for non-negative setup rather than 20 ps. The
  slice was signed off with it as it stands; any edit rebuilds the slice's final stage, so it is left for the
  next slice build. The top's hook uses ps throughout.
- The build's content stamps include each level's design description, whose bench list does not reach
  synthesis, so an edit to that list alone re-synthesizes the level. It happened once in this pass; the slice's
  synthesis result was restored from a clean CI clone, whose database has the same SHA-1.
