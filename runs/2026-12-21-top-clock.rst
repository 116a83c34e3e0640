The top's clock tree: buffers beside their registers
====================================================

top-final-1 missed the clock slew limit at TT (275.9 ps against 60 ps on 334 of 8,497 clock pins) and hold at
FF (-6.7 ps on 11 endpoints, router 3's x link into router 2's west input buffer). Trials with the clock layers
set in the routing session had not moved the leaves. This record follows the leaf nets to their cause.

Cause
-----

We listed every clock net of top-final-1's tree database with its driver's place and its registers' centre.
The gated registers between the two flow-table banks (x 141 to 161 um, router 2's and 3's input buffers and the
lookup) were clocked from buffers at x = 121.5 or 180.1 um, the outer edges of the two banks, 20 to 40 um away.
Router 3's input 1, entry 3 is typical::

   net g_router[3].u_router/g_input[1].u_buffer/entry_clk[3]  driver ICGx1 at (149.7, 54.5)
   clkbuf_0_...           BUFx12 at (121.5, 54.0)
   clkbuf_3_2__f_...      BUFx12 at (121.5, 52.6)   12 registers at x 151-157, y 42-47
   clkbuf_3_7__f_...      BUFx12 at (121.5, 60.2)   12 registers at x 154-157, y 62-70

The builder's own log placed this subtree's sink region at x 143.5 to 157.5 um, so the buffers were moved after
the topology was built. The builder reports "3 blockages from hard placement blockages and placed macros", and
every buffer that lands between the banks ends on the banks' outer edges, as if the two banks and the column
between them were one obstruction. Detailed placement after the tree moved no cell more than 10.9 um, so it
was not the legalizer. Those leaves then crossed a bank. Global routing keeps its clock layers (M4 to M7) for
nets that drive buffers only, so the leaves, which drive registers, ran on M2 and M3 around or over the bank.

Three more causes showed once the first was fixed, each at global route on estimated parasitics at TT:

- The two north slices' ``ring_clk`` pins shared one ``BUFx12`` with the sensor, 90 um from each pin (103 ps).
- The ingress admit buffer's registers spread over 135 um of the spine, so some leaves spanned 50 to 100 um,
  and the builder left some leaf buffers 20 to 50 um from their registers (up to 73 ps).
- At one core_clk period the scan-enable tree to 8,600 pins missed setup by 79 ps in the mode-free flow, and
  setup repair at global route removed the buffers that slew repair had put in (47 scan-enable pins at 430 ps
  against the 320 ps limit at SS). This is the same conflict that left top-final-1 with 19 pins over the data
  slew limit.

Fixes
-----

- ``-no_obstruction_aware`` for the tree builder, which keeps its own places. Legalization moves the few buffers
  that land on a bank.
- A step in ``top_cts_post.tcl`` cuts any leaf whose registers lie on both sides of a bank, or span more than
  30 um, into groups, each with its own copy of the leaf buffer at its centre. A leaf buffer more than 10 um
  from its registers' centre moves there. In the built top this cut 22 leaves and moved 24 buffers.
- Macro sinks get clusters of 30 um at most, so each slice's ``ring_clk`` pin gets its own buffer.
- In the mode-free flow the test controls' paths take eight core_clk periods (they are constant in function mode
  and change only at the 100 MHz shift clock). The hold multiplier counts capture cycles: counted in launch
  cycles, a core_clk launch into a ring_clk register had its hold edge 26 ns late, and the tree stage strung
  hundreds of hold buffers behind ``test_mode`` before this was seen (top-cts-6, discarded).
- Repair at global route aims 20% inside the slew and capacitance limits.

Results
-------

Clock pins over 60 ps at TT are counted on global-route parasitics (``estimate_parasitics -global_routing``),
which gave 352 for top-final-1 where sign-off measured 334 after extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Leaves > 20 um from registers
     - Clock pins > 60 ps (TT)
     - Hold buffers at global route
     - Setup / hold WS at global route
   * - top-final-1
     - as landed
     - 71
     - 352 (worst 361 ps)
     - 818
     - -, hold TNS -151 ps
   * - top-cts-trial
     - no obstruction avoidance, on top-final-1's placement
     - 30
     - 21 (150 ps, slices' ring_clk)
     - 94
     - met, met
   * - top-grt-4
     - rebuilt top, bank split
     - not counted
     - 18 (103 ps)
     - 150
     - +4.9 / +5.9 ps
   * - top-grt-5
     - leaves cut to 30 um
     - not counted
     - 7 (67 ps); 47 scan-enable pins at 430 ps
     - 72
     - +4.4 / +10.0 ps
   * - top-grt-7
     - leaf buffers moved, test controls at eight periods
     - not counted
     - 0
     - 62
     - +20.5 / +10.0 ps

The M7 grid changed between top-grt-4 and top-grt-5 (``2026-12-21-top-ir.rst``); global routing had no
overflow in any of these runs (23.2% of the resources used in top-grt-7).

The commit messages of this work call top-cts-trial "top-cts-trial-2", and top-grt-4 and top-grt-5 "top-grt-3"
and "top-grt-4"; the names here are the ones in ``runs.rst``, where top-grt-3 is the first top's global route.
