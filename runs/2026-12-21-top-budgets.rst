The slices' hold budgets: gated receivers at the top
====================================================

``make check-budgets`` failed on top-final-2 at SS in all four placements and both modes, on the hold side of the
slices' dispatch and release outputs: six groups up to 38.2 ps over. The slice holds each output 50 ps past its
mean clock arrival, and the registers at the top that take those outputs came up to 88 ps after that mean. Two
attempts had not closed it (the 50 ps output hold itself, and the gates moved up the tree in trial
top-grt-budget). This record is the third.

Cause
-----

We traced the clock path of the worst receiver at SS on top-final-2's extracted parasitics (u_slice1's
``dsp_data[1]`` into the egress's dispatch buffer 1, entry 2)::

   clkbuf_leaf_17_core_clk/Y            331.2 ps
   g_entry[2].u_gate/u_cell/GCLK        361.9   ICGx1_ASAP7_75t_R
   clkbuf_0_.../entry_clk[2]/Y          397.4   BUFx12, 8 loads
   clkbuf_3_5__f_.../entry_clk[2]/Y     433.8   BUFx12, 14 loads
   value[1]$_DFF_P_/CLK                 436.0

The builder balanced the gate's ``CLK`` pin with the ungated registers and then grew a tree of two ``BUFx12``
levels below each gate, so every gated register came about 100 ps after the gate's own leaf. Every one of the
122 gates at the top has such a subtree. The gate itself is an RVT ``ICGx1``, slower at SS than the LVT
buffers around it. At SS the slices sit 5 to 25 ps before the top's mean, since their own latency scales less
between corners than the top's tree, and on-chip variation spreads a 400 ps path by about 40 ps, so a receiver
must be clocked at or before its slice's mean to leave the 50 ps.

Fixes
-----

Both are steps in ``top_cts_post.tcl``:

- Each gate's middle level goes, so the gate drives the leaf buffers itself from the middle buffer's place, and
  every gate becomes an LVT ``ICGx3`` (up to four loads) or ``ICGx5``.
- A register that takes a slice's output and still comes after that slice's mean at SS has its gate, or its leaf
  buffer, lifted one level up the tree, three times at most. A lifted gate gets a ``BUFx12`` beside it. Hung
  straight on an upper net, a gate made that net a leaf, which global routing kept on M2 and M3, and 21 clock
  pins read over 60 ps at TT (up to 102.3 ps, top-grt-8).

Results
-------

Budgets are from ``make check-budgets`` with estimated parasitics on the named database, against the routed
slice (slice-final-2). Figures are the groups over budget and the worst margin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - SS (func)
     - FF (func)
     - TT clock pins over 60 ps
     - Note
   * - top-final-2, routed
     - 6, -38.2 ps
     - 0
     - 0 (sign-off)
     - before
   * - top-cts-gated (placement)
     - 3, -29.8 ps
     - 2, -3.3 ps
     - not measured
     - middle levels removed, lift at 25 ps late, two passes, no own buffer
   * - top-cts-8 (placement)
     - 0
     - 2, -3.3 ps
     - not measured
     - lift at 0 ps late, three passes, no own buffer
   * - top-grt-8 (global route)
     - 1, -3.7 ps
     - not run
     - 21, up to 102.3 ps
     - discarded for the clock slew
   * - top-cts-9 (placement)
     - 2, -6.2 ps
     - 2, -3.3 ps
     - 0
     - lifted gates with a buffer of their own
   * - top-grt-9 (global route)
     - 1, -1.8 ps
     - 4, -5.8 ps
     - 1, 69.6 ps
     - the run taken to GDS
   * - top-final-4, routed
     - 3, -21.6 ps
     - 2, -4.5 ps
     - 1, 60.285 ps (sign-off)
     - sign-off's parasitics

At global route the SS side was nearly closed, but the routed layout gives up to 21.6 ps back on u_slice1's
release outputs (u_slice0's release outputs -6.5 ps, dispatch outputs -0.9 ps); u_slice2 and u_slice3 fit. We
have not traced why routing cost those receivers 20 ps. The FF side now misses on the slices' inputs, which fitted in
top-final-2: at global route the mesh, release credit and ring inputs of u_slice0 and u_slice1, up to 5.8 ps, and
routed the release credit inputs, up to 4.5 ps. We have not traced the launching registers. Whatever moved them,
the flow cannot see these misses, because it repairs hold against the slice's timing view, which asks much less
than the budget (the release credit input holds 82 ps after the slice's clock pin at FF in the view, against
about 145 ps to the slice's mean).

Trial top-cts-budget-view read, for the fast corner only, a copy of the slice's view whose hold checks ask at
least the slice's mean latency and whose outputs change at the mean plus 50 ps. With the same tree, hold repair
after the tree added 96 more buffers, and the FF side passed in both modes at placement. That copy cannot serve
the slow corner, whose setup repair needs the real clock-to-output, and a library read for min analysis after the
design is loaded had no effect in OpenSTA. The next rebuild should take the fast copy and a third, hold-only slow
corner with the slow copy.

An ECO stage on the routed database was also tried on top-final-2's layout: repair added 146 hold buffers and 10
slew buffers and resized 7 cells in 3 minutes, but detailed routing of the 321 changed nets had 479,071
violations 30% into its first pass and was stopped. No ECO stage is in the flow.
