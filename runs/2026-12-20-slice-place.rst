Slice placement and clock tree
==============================

The first placement of the slice (``make slice-place``, commit 14f7e94, 16 dispatch entries) gave 15,286 cells
at 52% utilization in a 96.66 x 69.67 um die. Setup at global placement, ideal clocks:

::

   wns max -43.5
   tns max -276

All ten worst paths start at a bitmap register file's ``rdata_out`` and end at the head/next or bitmap
``wdata_in``: the COMPLETE window update after the registered read. Two earlier placements of nearly the same
netlist read -17 and +8 ps, so we took the figure as placement noise before repair and changed no RTL.

We then set ``DISPATCH_ENTRIES`` to 24, the end of its accepted range nearest the planned 26,000 cells. The
slice synthesized to 15,969 logic cells and 1,216 buffers, still well short of the plan, so the planned size is
corrected in the specification rather than the design.

Clock tree (commit af6bc9a). The tree builder first put the four register files on a macro tree of their own.
Hung directly on a register leaf net, their clock pins (25 fF each) made them 117 ps later than the flops, and
the COMPLETE path missed by 1.6 ps. Each register file now gets its own copy of the leaf buffer, driven one
level higher (``flow/scripts/cts_memory_clocks.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Memories on a leaf net (trial)
     - Own leaf buffers (slice-cts-1)
   * - Setup WNS
     - -1.6 ps
     - +3.5 ps
   * - COMPLETE path slack
     - not taken
     - +15.7 ps
   * - Hold at FF
     - not taken
     - +8.7 ps
   * - Hold buffers
     - 417
     - 647

Register insertion delay is 268 to 351 ps. The clock gates sit about 180 ps early on the builder's macro tree,
which is the next limit. Routing was not run.

slice-grt-1. A first global route of the slice from its tree database (stock route settings, M2 to M6) had no
overflow in any layer (M2 38.9% used, M3 32.5%, M4 12.6%, M5 10.6%, M6 7.9%), 124,015 um of wire for 18,663
nets. After the flow's repair 51 endpoints were still short of setup:

::

   WNS -9.932   StTNS -9683.0   EnTNS -52.8   u_pipeline/u_parking/g_entry[7].u_gate/u_cell/ENA

The worst is the clock-gating check on a parking entry's clock gate, whose clock pin sits early on the tree
(see above). Detailed routing was not started.
