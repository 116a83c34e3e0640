The top to GDS and its first full sign-off
==========================================

The top was built again from synthesis against the routed slice's views (the slice of slice-eco-2, whose
abstract and Liberty views are those of slice-final-1 byte for byte), on eight threads, and taken to GDS in one
pass: top-cts-3, top-grt-3 and top-final-1. The flow's files are those of commit 67bbef7; the make rules were
changed to content stamps later (94890cf) without a rebuild.

Clock tree (top-cts-3)
----------------------

``top_cts_post.tcl`` balanced the slices to the top's mean register latency from their routed views:

::

   slice clocks: u_slice0 registers -27.0 ps (slow), +13.4 ps (fast) from the top's mean
   slice clocks: u_slice1 registers -10.1 ps (slow), +22.1 ps (fast) from the top's mean
   slice clocks: u_slice2 registers -0.3 ps (slow), +8.1 ps (fast) from the top's mean
   slice clocks: u_slice3 registers -2.9 ps (slow), +6.1 ps (fast) from the top's mean

Repair after the tree inserted 83 hold buffers.

Global route (top-grt-3)
------------------------

No overflow, 403,614 um of wire. Setup +3.9 ps after repair. Hold repair found 1,428 endpoints short and
inserted 818 buffers, many more than top-grt-2 (98), and the flow still reported -19.3 ps at 10 endpoints
after the router closed its changes. The worst is router 3's x link into router 2's west input buffer: its
capture clock comes through ``clknet_2_0__leaf_core_clk``, whose global route has 132 um on M3 and 72 um on M4,
and gave a wire delay of 96 ps and a slew of 290 ps at the next buffer's input. The platform sets M4 to M7 for
clock nets (``MIN_CLK_ROUTING_LAYER``), but the guides show M3 runs.

Flat timing on this database (global-route parasitics at the top, extracted at the slices) gave hold -20.2 ps
at FF on the same paths, and +0.2 ps on the slices' dispatch links into the egress, which missed by 32.6 ps
when the top was balanced to the slice's clock-tree views (top-grt-2).

Detailed route and finish (top-final-1)
---------------------------------------

Detailed routing took 2 hours 16 minutes on eight threads:

::

   iteration 0: 14,729   1: 1,668   2: 1,226   3: 31   4: 10   ...   28: 2   ...   60: 1   61: 0
   [INFO DRT-0198] Complete detail routing.

The final stage, the GDS merge with the slice's layout, the three timing views of the top (one corner a
session) and its picture ``runs/rsch_top_routed.png`` followed.

Sign-off
--------

``signoff run signoff/rsch_top.toml --record``, once the pending rows named the routed top's misses, ends
``SIGNOFF OPEN rsch_top (not signed off): 23 passed; open: power, ir, slack, clocks, electrical, levels``:

::

   PASS  routing, drc, lvs, parasitics, grid, macros, placement, crossings, equiv, gatesim, rtl, bench,
         coverage, mutants, structure, design, size, corners, sdc, constrained, exceptions, goals
   OPEN  slack        fail hold/func/FF: -0.00669 ns, g_router[3].u_router/x_out_data[4]$_DFF_P_/QN to
                      g_router[2].u_router/g_input[1].u_buffer/g_entry[3].value[4]$_DFF_P_/D; 11 of 17137 endpoints miss
   OPEN  clocks       fail slew/func/TT: 275.9 ps (at most 60), g_router[2].u_router/g_input[1].u_buffer/
                      g_entry[2].value[79]$_DFF_P_/CLK; 334 of 8497 pins over
   OPEN  electrical   fail slew/func/SS: 19 pins over; worst u_egress/_1524_/B2 0.3316 ns (at most 0.32)
   OPEN  power, ir    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power
                      above zero
   OPEN  levels       the slice's own run is OPEN

- Hold and clock slew have one cause. The leaf net ``clknet_3_4_0`` of router 2's west input buffer, entry 2,
  has 16 clock pins within 25 x 15 um and 190 um of routed wire: 89 um on M3, 20 um on M2, 42 um on M6 and
  25 um on M7. M2 and M3 have about twice M5's resistance per um, and the tree was planned with M5's. The
  entries' clocks arrive late and slow, and router 3's short x link into them misses hold.
- Two global routes of top-cts-3's database, trials not kept, set the clock layers in the routing session.
  With the platform's ``-clock M4-M7`` (its ``fastroute.tcl`` sourced again), ``clknet_2_0__leaf_core_clk`` still
  had 120 um of guides on M3. With ``-clock M5-M7`` it went to M5 to M7 (165, 78 and 22 um, M3 only at its
  pins), but the entry-clock leaf above kept 30 um on M2 and 26 um on M3, and the route overflowed (97, run with
  ``-allow_congestion``). Why M4-M7 leaves M3 in use was not found. The tree's leaves need a fix of their own
  in any case: tighter clusters, or a tree planned with the resistance of the layers they take.
- The data slew misses are 12 ps over the limit at most, on paths that the flow did not repair after detailed
  routing.
- The limits give ``[power] macro_mw.fakeregfile_128x64``, but the register files are inside the hardened slice
  and no macro of the top's layout, so the power run stops with an error and ``ir`` needs its power. The limit
  misstates the design; the top's power and static drop are not measured.
- DRC ran on 106 of the die's 527 windows, as the command samples a die of this size.

Our own checks
--------------

On the same layout, with sign-off's extracted netlists and SPEF of both levels:

- ``make flat-timing``: setup met in both modes at SS and FF; hold -6.7 ps at FF (the top's paths above, and
  -3.7 ps from ``u_slice0``'s dispatch FIFO into a router input's scan input) and -1.7 ps at SS from
  ``u_slice0``'s dispatch link into the egress.
- ``make check-budgets``: fails in all four placements on the hold side of the slices' outputs. The top's
  receiving registers are clocked later than the slices' mean, so its paths from the dispatch and release
  outputs need up to 111 ps of hold from the slice, which promises 0 ps. Flat timing meets most of them, since
  the top's hold repair read the slices' real clock-to-output. The scan inputs were over their 4.0 ns in shift
  mode, by up to 264 ps, while the top's scan input ports also took 40% of the period, since each runs straight
  into a slice's scan input. With the top's scan inputs at 30% in shift mode, every input group fits; what is
  left is the output hold side, the scan outputs included: 10 groups at SS and 9 at FF in function mode, 16 and
  11 in shift mode.
- ``make check-targets``: passes at both levels. Top: SLVT 0 of 38,216 cells, 82.7% of the core, outline
  302.6 x 161.5 um (1.87:1), channels 11.74 um, sensor 16.6 um from the centre, nothing in its keep-out and no
  wire below M6 over it; ``core_clk`` insertion 345.7 to 566.5 ps (mean 423.9 ps), ``ring_clk`` 214.1 to
  259.1 ps.
- ``make scan-shift-top``: passes, 16 chains, two patterns of 2,022 bits through the routed netlists.
- ``make flat-timing-bad``, ``make check-budgets-bad`` and ``make check-targets-bad`` fail as they must. The first
  two first needed ``tests/cases/edit_spef.py`` to read the extractor's name map.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-2
     - top-final-1
   * - setup WNS, SS (flow, then sign-off)
     - +5.3 ps
     - +11.9 ps
   * - hold, FF
     - +8.6 ps (flow)
     - -6.7 ps (sign-off), 11 endpoints
   * - flat hold, SS / FF
     - -32.6 / -16.9 ps
     - -1.7 / -6.7 ps
   * - cells
     - 35,515
     - 41,081 with taps and tie cells, 5,778 um2 of cells
   * - router violations
     - 13,596 after iteration 0, stopped
     - 0
