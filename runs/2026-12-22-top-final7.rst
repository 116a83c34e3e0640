The channels' port nets on M4 and M6 (top-final-7)
==================================================

top-final-6 left one sign-off item open: the data slew at SS on ``hold5411/A``, the hold buffer on the
``evt_data[21]`` port net, 0.3263 ns against 0.32 ns (``runs/2026-12-21-top-final5.rst``). This record is the
class's fix and the top's build with it.

The tool's lines (top-final-6)
------------------------------

::

   OPEN  electrical   slew/func/SS: 1 pins over; worst hold5411/A 0.3263 ns (at most 0.32)
                      slew/shift/SS: 1 pins over; worst hold5411/A 0.3263 ns (at most 0.32)

Cause
-----

The west and east channels between the north and south slices hold no rows, so every port net of the west and
east edges runs about 104 um from its pin to its first cell, driven by the port budget's ``BUFx2_ASAP7_75t_R``.
The edge pins cycled through M2, M4 and M6 (``top_pins.tcl``), and a net whose pin stood on M2 kept M2 across
the channel. M2 has about twice M4's resistance, and the flow rates signal wires at an average of the layers,
so repair did not see the slew of those nets. Moving the pins is not enough on its own: where the slices'
abstracts end, a strip of M2 along each slice's channel edge is free (the abstract obstructs M2 from 0.175 um
inside the slice's edge, about four tracks), and the global router used it.

Plain global routes of the tree stage's database (``global_route`` alone, no repair, 4 threads) counted the
nets with more than 20 um of M2 guide over the channels and the slices' edge strips:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Trial
     - Nets
   * - edge pins on M2, M4 and M6 (top-final-5's tree database)
     - 122
   * - edge pins on M4 and M6
     - 73
   * - edge pins on M4 and M6, M2's capacity over the channels cut by 99%
       (``set_global_routing_region_adjustment``)
     - 27
   * - edge pins on M4 and M6, M2 blocked over the channels and 1 um into the slices
     - 0

Fix
---

- ``top_pins.tcl``: the west and east edge pins stand on M4 and M6 only, alternately (commit 8ad6788).
- ``top_grt.tcl``: before global routing, a routing blockage on M2 over each channel and 1 um into the slices on
  either side, so the port nets cross on M4 and M6 (commit 7e796c9). The stream-out writes no blockages
  (the platform's KLayout technology has ``produce-blockages`` off), so the GDS is unchanged by it.
- ``top_cts_post.tcl``: the tree's slice-facing step leaves a clock gate or leaf in place when it drives a port
  register, and takes a register's clock pin from the start point's cell (commit 8ad6788). Before, it lifted the
  gate of the event buffer's entry 1, which made top-final-5's port skew miss, mended since in the final stage.

Stages
------

The top was built from synthesis on 12 threads against slice-final-2's views; the global route and the stages
after it were redone with the blockage.

::

   tree (top-cts-6):          10 gates or leaves kept above port registers, 1,590 hold buffers, 10 min 6 s
   global route (top-grt-11): no overflow; setup +1.5 ps, hold +6.0 ps; 251 hold buffers; 28 min 30 s
   detailed route:            iteration 0: 15,738   1: 1,812   2: 1,190   3: 29   4: 0
                              (1 h 47 min 38 s, 12 threads)
   final stage:               8 min 6 s, with the setup step below

Judged before detailed routing: ``make check-budgets PARASITICS=estimated`` on the global route, the slice's
routed database beside it, passed in all four placements and both modes; the tightest min side was 22.3 ps
(mesh inputs, shift mode at FF).

Setup after detailed routing
----------------------------

The first final stage on the routed database (commit 7e796c9) read -20.18 ps of setup at SS in the flow's own
timing, 131 ps in all, on router 3's slice data registers, for example from ``g_input[2]``'s count register to
``slice_data[45]``. The slice-facing registers hang on the tree that also clocks the slices, and the tree clocked
router 3's slice data registers 126 ps before the input buffer registers that launch into them (top-final-6: 46
ps, with the same path at +77.7 ps). The path has about 600 ps of regular-threshold cells. Commit b269514 adds a
step to the final stage's hook, after the port registers and before the hold rounds: the regular-threshold cells
on every path under 3 ps of setup take their low-threshold twins where their output keeps 10 ps of hold in the
flow's timing. One round swapped 48 cells, all in router 3, and the flow's setup rose to +13.71 ps; the hold
rounds found nothing to do. Footprints and routing stand.

::

   threshold swap start: worst setup -20.18 ps, worst hold -9.68 ps
   threshold swap port registers: worst setup -20.18 ps, worst hold 0.58 ps
   threshold swap setup round 1: worst setup 13.71 ps, worst hold 0.58 ps
   threshold swap: 48 cells to low threshold for setup
   threshold swap end: worst setup 13.71 ps, worst hold 0.58 ps

The flow's hold reads the slices' budget views at FF, so it is stricter than sign-off's.

Sign-off of top-final-7
-----------------------

``signoff run signoff/rsch_top.toml --record`` on the layout of commit b269514, at commit d9d6981, which
empties ``signoff/pending``. A first run gave SIGNOFF FAIL on ``levels`` alone ("no run of its own has judged
this GDS"): its build folder held no sign-off of the slice, so the slices also counted without their power
(17.48 mW in all, 0.62% drop on VDD). The second run, beside a sign-off of slice-final-2's GDS (SIGNOFF PASS, 29
checks, the same day), is the one recorded:

::

   PASS  slack        setup +13.7 ps SS, +231.8 TT, +297.4 FF; hold +6.8 ps FF, +11.3 TT, +15.0 SS;
                      shift met at every corner
   PASS  electrical   slew at SS 0.2995 ns worst (output489/Y; limit 0.32), no pin over in either mode
   PASS  clocks       port skew at SS 47.4 ps (limit 62.5 ps), clock slew at TT 24.4 ps worst of 8,497 pins
   PASS  ir           drop/VDD 1.3377 %, drop/VSS 1.3921 %, drop/VDDA 0.050429 %, drop/VSSA 0.05 %
   PASS  power        124.1 mW at TT on the workload, each slice at the 26.67 mW of its own run
   PASS  drc, lvs, routing, levels, rtl, mutants, gatesim, equiv, bench, coverage, goals and the rest
   SIGNOFF PASS rsch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Our checks on the same layout (``SIGNOFF_OUT`` a copy of the sign-off's layout and parasitics beside
slice-final-2's):

- ``make flat-timing``: PASS in all four runs; setup +11.4 ps at SS (inside the slices), hold +5.2 ps at FF
  (inside ``u_slice0``) and +15.0 ps at SS.
- ``make check-budgets``: PASS in all four placements, both modes, both corners; the min side keeps at least
  27.8 ps at FF (mesh inputs) and 25.3 ps at SS (dispatch outputs).
- ``make check-targets``: PASS at both levels; the top has 36,281 placed cells, 82.4% of the core, SLVT 0%,
  channels 11.83 um, the sensor 16.3 um from the centre.
- ``make scan-shift-top``: PASS, 16 chains, two patterns of 2,022 bits.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-final-6
     - top-final-7
   * - data slew at SS, worst pin
     - 0.3263 ns (``hold5411/A``), open
     - 0.2995 ns (``output489/Y``)
   * - channel port nets with more than 20 um of M2
     - 122 (plain global route of the tree)
     - 0
   * - setup at SS
     - +32.5 ps
     - +13.7 ps
   * - hold at FF
     - +3.2 ps
     - +6.8 ps
   * - port skew at SS
     - 59.4 ps
     - 47.4 ps
   * - clock slew at TT
     - 27.2 ps
     - 24.4 ps
   * - flat hold at FF
     - +3.2 ps
     - +5.2 ps
   * - placed cells
     - 36,440
     - 36,281
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS

Weaknesses left
---------------

- The setup margin at SS fell from 32.5 to 13.7 ps. The cause is the tree's skew between the register tree and
  the slices' tree at router 3, which the final stage covers with threshold swaps rather than a tree that keeps
  the two in step.
- The worst data slew at SS is 0.2995 ns against 0.32 ns, on an output port's buffer.
- The final stage's slew step printed about 350 OpenSTA warnings (STA-0101), one for each output without a
  net. It skips those outputs since commit e63d400; the final stage run again with it on the same routed
  database printed none and wrote the same database, netlist and DEF (SHA-1), and the same SPEF and GDS but for
  their dates.
