Top routing
===========

top-grt-2 routed the top of top-cts-2 (302.56 x 161.46 um, slice views with scan) globally on M2 to M7, with the
constraints read again from the source before the route (``top_grt.tcl``). It had no overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              421496        127224           30.18%             0 /  0 /  0
   M3              560819        170075           30.33%             0 /  0 /  0
   M4              427848        107573           25.14%             0 /  0 /  0
   M5              441574         80791           18.30%             0 /  0 /  0
   M6              313493         57207           18.25%             0 /  0 /  0
   M7              322615         21895            6.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 386531 um

The flow's repair after the route added 48 buffers for 21 slew misses and 98 hold buffers, and left setup at
+5.3 ps and hold at +8.6 ps with route parasitics. Pin access took 9 minutes of the 13.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-2
     - top-grt-2
   * - Setup WNS (SS)
     - +9.6 ps
     - +5.3 ps
   * - Hold WNS (FF)
     - +4.4 ps
     - +8.6 ps
   * - Overflow
     - not run
     - 0
   * - Standard cells with taps, area with macros
     - 38,227, 39,369 um2
     - 38,373, 39,385 um2

Detailed routing of top-grt-2 (top-route-1) took 55 minutes for its first pass on four threads and left
13,596 violations, most of them on M2 and M3 in the spine:

::

   [INFO DRT-0199]   Number of violations = 13596.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1204     54    416     22    160     38    125      4     41      2      0
   eolKeepOut           0   3444      0    424      0    375      0     45      0      0      0      0
   Total wire length = 323348 um.

The run was stopped from outside 3 minutes into its second pass, with no routed database written:

::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 13596 violations.
   Terminated

The routed figures, the DRC count, the extracted timing, the GDS and the drop analysis are therefore not taken.
Whether the repair passes clear the violations is open. No wire was put above M7.
