Spare cells at both levels
==========================

Both levels now carry groups of spare gates and flip-flops, added by the flow after global placement
(``flow/scripts/spares.tcl``, planned by ``flow/spares.py``) and checked by ``flow/spare_check.py`` inside the
floorplan and layout target checks. The specification's section Spare cells gives the mix and the reach. We
built each level once with the spares before the release run, the slice from commit 915ec2f and the top
against that slice's views with the threshold swap's spare guard of cf21a8e.

Plan
----

The planner printed, in the global placement stage of each level::

   spares: 20 groups (20 at a plan reach of 19.5 um for a share of 20, 0 more for the exact cover), 8 with a ring flop, 188 spare cells
   spares: 26 groups (26 at a plan reach of 22.0 um for a share of 26, 0 more for the exact cover), 8 with a ring flop, 242 spare cells

In the slice the share of 1% set the number of groups, and the reach then shrank to 19.5 um. In the top the
reach set it, since the spine holds pockets beside the banks and the sensor. The gap between the banks got five
groups of its own. On the final layouts the spare check passed at both levels, for example at the top::

   ok    rsch_top: every spare and tie cell has the cell, place and orientation that the inserting stage gave it (268 there)
   ok    rsch_top: 242 spare cells (38.5 um2) and 26 tie cells (1.1 um2), 0.92% of 26188 standard cells (about 1%, 0.75 to 1.25%)
   ok    rsch_top: each of 58368 places on the rows, 0.5 um apart, within 25 um (x plus y) of every gate of a spare group, on a path clear of macros, blockages and channels
   ok    rsch_top: each of 26188 standard cells within 25 um of every gate of a spare group
   ok    rsch_top: each of 421 ring_clk registers within 25 um of every gate of a group with a ring_clk spare flop

Damaged inputs. ``make check-floorplan-spares-bad`` takes the placed slice, removes the XOR of the group nearest
the middle of the strip between the register files and leaves one spare NAND input open. The check then
reports the incomplete group, the open input and 832 places on the rows out of reach (at x 11.7 um, beside the
west register files). The same edit inside ``tests/cases/targets_broken.tcl`` takes a group out of the gap
between the banks at the top, where 81 places and 41 cells fall out of reach, and the comparison with the
inserting stage names the removed XOR.

Scan reorder and the tree's dummy loads
---------------------------------------

The scan reorder after the tree used to delete every buffer without a load. In the first slice build with the
spares the new rule, which deletes only buffers passed on the chains, printed ``scan: 0 buffers without loads
removed`` where release 1.1 printed 147. The slice's tree stage had left 178 buffers without loads, 20 spare
buffers and 158 of the tree builder's dummy loads (``clkload*``). The old rule had thus taken the dummy loads
out of the trees that the builder balanced with them, 147 in the slice and 71 at the top in release 1.1. The
trees now keep them. The top's chains still pass 25 buffers that the reorder leaves unloaded and deletes.

Slice setup short of the release target (slice-spares-1)
--------------------------------------------------------

The slice signed off (29 checks) with setup +13.9 ps at SS, short of the release target of +16 ps (release 1.1:
+19.3). The flow's threshold swap had stopped at its own target of 3 ps::

   vt_swap start: worst setup -11.53 ps, worst hold 5.54 ps
   vt_swap round 1 (26 cells): worst setup 13.92 ps, worst hold 5.54 ps

The swap's extraction and the sign-off gave the same figure (13.923 ps), so we set ``VT_SWAP_TARGET`` to 20 ps,
the release target with 4 ps to spare. A first try of the final stage with 20 ps stopped in the swap's hold
rounds, which used the same target, reached an output port (``ring_out_data[47]``) as a path's last output and
found no cell pin for it (``STA-2200 get_property object is null``). The hold rounds now have their own target
(``VT_SWAP_HOLD_TARGET``, 3 ps as before) and skip ports, as does the top's swap. The final stage on the same
routed slice then gave::

   vt_swap round 1 (78 cells): worst setup 22.39 ps, worst hold 5.54 ps

Both threshold swap steps also pass over every spare, since the hold rounds would otherwise move the
low-threshold spare flops on the chains to regular threshold.

Top (top-spares-1)
------------------

Against slice-spares-1's views the top reached +135.5 ps at global route (release 1.1: +126.2) with no
overflow, and signed off in everything but the record of release 1.1's wire length (242,740 um against
232,880 recorded). Setup +141.0 ps at SS and hold +8.0 ps at FF at sign-off, power 55.03 mW, drop 0.70% on VDD
and 0.63% on VSS. The final threshold swap moved three clock cells of port registers and nothing for setup.

An earlier look at the top's stages up to global route, run at 6 threads against release 1.1's slice views
in a scratch folder, reached only +30.9 ps, on a path inside router 3 with 40 ps of clock skew and two hold
buffers on it. That run did not use the pinned 12 threads, and the pinned run above did not repeat it, so it
decided nothing but is noted here.

Placed cells by kind
--------------------

``flow/placed_kinds.py`` on the slice's final layouts (release 1.1 and slice-spares-1):

.. list-table::
   :header-rows: 1

   * - Kind
     - release 1.1
     - slice-spares-1
   * - spare cells
     - 0
     - 188 (30.3 um2)
   * - tie cells
     - 264 (11.5 um2)
     - 284 (12.4 um2)
   * - clock tree buffers and dummy loads
     - 696 (243.7 um2)
     - 850 (269.7 um2)
   * - hold buffers
     - 1,036 (75.5 um2)
     - 1,075 (78.4 um2)
   * - port, scan port and other repair buffers
     - 1,236 (108.4 um2)
     - 1,239 (109.2 um2)
   * - cells from synthesis
     - 16,223 (2,652.5 um2)
     - 16,224 (2,653.0 um2)
   * - placed standard cells
     - 19,455 (3,091.6 um2)
     - 19,860 (3,153.0 um2)

The 405 more cells are the 208 spares and their ties, 154 clock tree cells (the tree keeps its dummy loads), 39
hold buffers for the new chain order and tree, and 4 others.
