Top clock tree
==============

The top was placed again with scan (8,488 flops swapped, 16 chains stitched) against the slice views with its
tree, and its tree was built in trials from that placement before the flow run. The trials measured the
latency of every register, split into the 7,393 behind the 122 clock gates and the 683 without one, and the
effective latency of each slice (its core_clk pin plus the mean of the view's min and max clock tree paths,
225 ps at SS and 148 ps at FF).

Causes
------

The slice's recipe on the top (top-cts-trial) left the tree builder one macro tree for the clock gates and the
four slices' core_clk pins, since it takes a clock gate for a macro. The builder met the slices' insertion
delay from the views by padding the ungated register tree:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 126 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 683 sinks.

With the stock settings on the new placement the registers came at 550 ps (SS) on average, the ungated ones at
580 ps and up to 646 ps. The ungated registers hold most port paths, so the ingress input registers, timed
against the mean, missed hold by about 100 ps (-103 ps in the trial) and ``evt_ready`` missed setup. The slices
were 30 to 70 ps early against the top's registers.

Two smaller causes added to it. The builder used BUFx24 alone, and even without the slices the tree reached
427 ps (414 ps with BUFx12). The flop-to-flop scan links (QN straight into the next SI) all need a hold cell
where the chain crosses between gated subtrees, whose arrivals spread over 40 ps at FF.

Detailed placement stopped before the tree as well. Global placement left port buffers and their repair
buffers in the blocked channels, up to 32 um from the spine, beyond the placer's reach of 27 um, and the tap
step had filled the channel rows with taps and end caps that then stood outside legal rows:

::

   [ERROR DPL-0036] Detailed placement failed.
   [WARNING DPL-0004] Placed in rows check failed (161).

Fixes
-----

- ``top_macros.tcl`` removes the channel rows with the blockage, and the detailed placer may move a cell up
  to 110 um.
- ``top_cts_clocks.tcl`` takes the banks' and the slices' core_clk pins off the net before the builder runs.
  The ring clock has no gates, and its slice pins stay for the builder.
- ``top_cts_post.tcl`` hangs the banks as the slice does, removes the register tree's last delay buffer while
  the ungated registers are more than 15 ps late, and feeds each slice by a branch of two BUFx12. A north
  slice lies 130 um from the clock port, so the top's trees move behind a trunk of two buffers at the port,
  and the south slices' branches move to a later net. Leaves that clock a port register more than 20 ps late
  move up one level.
- The clock buffer is BUFx12 (``CTS_ARGS``), and the HB delay cells are freed for the hold repair after the
  tree.
- The SDC times the reset ports from their own clock edge. With a reference pin the registers' latency
  (446 ps) counted against the 1.25 ns bound from ``core_rst_n`` to ``rel_valid``, which test mode passes
  through: -9.0 ps before, +315 ps after.

Result
------

top-cts-1 is the flow run with these scripts (``make top-cts``, 7 minutes) on the 280.96 um wide top. Its spine
was too full to route (``2026-12-20-top-spine.rst``). top-cts-2 is the same run on the wider top, against the
slice views with scan (102.33 x 73.75 um). The slices' effective latency meets the top's mean within 20 ps at
both corners:

::

   slice clocks: trunk of 3 buffers ahead of the top's trees
   slice clocks: u_slice0 registers -12.9 ps (slow), +21.1 ps (fast) from the top's mean
   slice clocks: u_slice1 registers -19.2 ps (slow), +15.8 ps (fast) from the top's mean
   slice clocks: u_slice2 registers -16.4 ps (slow), -1.3 ps (fast) from the top's mean
   slice clocks: u_slice3 registers -19.7 ps (slow), -3.7 ps (fast) from the top's mean

The view's latency scales less from SS to FF than the top's tree does, which leaves about 35 ps between the
two corners' figures for a north slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock builder (trial)
     - top-cts-1
     - top-cts-2
   * - Top register latency, SS (mean, ungated max)
     - 550 ps, 646 ps
     - 416 ps, 454 ps
     - 417 ps, 470 ps
   * - Top register latency, FF (mean)
     - 328 ps
     - 246 ps
     - 252 ps
   * - Port registers off the mean, worst (SS, FF)
     - about +100 ps
     - +19.8 ps, +20.8 ps
     - +16.0 ps, +12.8 ps
   * - Slices against the top's mean (SS, FF)
     - -67 to -31 ps (SS)
     - -26 to +17 ps
     - -20 to +21 ps
   * - ring_clk port registers off the mean
     - not taken
     - +1.5 ps
     - +3.2 ps
   * - Setup WNS (SS), hold WNS (FF)
     - -194.5 ps, -103 ps (trial)
     - -2.6 ps, +7.1 ps
     - +9.6 ps, +4.4 ps
   * - Hold endpoints before repair, hold cells after
     - 2,743 and 3,269, then DPL-0036 (trial)
     - 6,172 and 5,997
     - 1,518 and 995
   * - Area (cells and macros), spine rows used
     - not taken
     - 37,674 um2, 86%
     - 39,369 um2, 57%

Most of top-cts-1's hold buffers sat on scan links between differently gated subtrees. The same scripts on the
wider spine needed a tenth of them, and we have not yet traced which change of placement or scan order made the
difference. The remaining setup check of note is the clock-gating check at a router input buffer's clock gate,
whose clock pin sits ahead of its subtree. Figures are from placement parasitics. The slices' figures rest on
views of the slice with its tree, not the routed slice, and are estimates. Clock slew at typical was not checked
here. The ring clock's slice pins stay with the builder, which leaves the slices' ring registers 2 to 32 ps (SS)
and 16 to 49 ps (FF) after the top's (top-cts-1).
