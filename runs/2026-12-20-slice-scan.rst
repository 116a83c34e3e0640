Scan in the slice
=================

The slice now has full scan. ``flow/scripts/scan_swap.tcl`` rebuilds each plain flop as the SDFH scan flop of
its size before placement, and ``flow/scripts/scan_stitch.tcl`` stitches three ``core_clk`` chains of 1,317
flops and one ``ring_clk`` chain of 185 after global placement, in bands across the slice. The three
synchronizer first stages and the six reset synchronizer flops stay plain. The floorplan counts each flop at
its scan size, so the outline grew from 98.55 x 71.02 um to 102.33 x 73.75 um at 54% starting utilization.

Stitched by location alone, the first run (slice-cts-2a) found hold violations on nearly every scan input
once the tree was built:

::

   [INFO RSZ-0046] Found 3437 endpoints with hold violations.
         1930 |       0 |    2008 |            0 |    +3.5% | -33.720 | -2249.456 | u_release/u_fifo/count[2]$_SDFFE_PN0P_/SI

Hold repair had inserted 2,008 buffers and stalled at -33.7 ps, so we stopped it. With ideal clocks every scan
input had at least 10 ps of hold slack at FF (4,136 pins, none below 10 ps), so the misses came from the
skew between neighbouring flops on different leaves of the tree. The worst one joined a flop behind a FIFO
entry's clock gate to an ungated counter flop.

``flow/scripts/scan_reorder.tcl`` now stitches each chain again after the tree is built, before timing
repair. It keeps each chain's flops, groups them by leaf clock net, orders each group in bands and the groups
by their centres. The second run (slice-cts-2):

::

   scan: chain 0 restitched, 1317 flops on 149 clock leaves
   scan: 157 buffers without loads removed
   [INFO RSZ-0046] Found 586 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 917 hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold violations after the tree
     - Hold buffers
     - Setup WNS after repair (ps)
   * - slice-cts-1 (no scan)
     - not taken
     - 647
     - +3.5
   * - slice-cts-2a (chains by location)
     - 3,437
     - 2,008, stopped
     - not reached
   * - slice-cts-2 (chains by clock leaf)
     - 586
     - 917
     - +0.4

Global route (slice-grt-2) had no overflow (M2 43%, M3 39%), and repair left setup at +3.0 ps and hold at
+10.0 ps with 49 more hold buffers. The cell area is 4,220 um2, 59% of the core.

The repair after the tree fixed a clock-gate enable that started at -130.6 ps
(``u_release/u_fifo/g_entry[6].u_gate``). These enables remain the slice's tightest setup paths, because each
gate's clock pin sits about 180 ps ahead of the flops that it clocks.
