Supplies at placement
=====================

``flow/scripts/check_supplies.tcl`` holds the placed slice's supplies in CI. Its first run on the slice's
``3_3_place_gp.odb`` failed:

::

   unconnected supply pin input270/VDD
   unconnected supply pin input270/VSS
   ...
   supply check failed: 1820

The stock flow buffers the ports during global placement, after the grid was connected, and connects the new
buffers only at the final report. A hook after global placement (``flow/scripts/place_connect.tcl``) now runs
``global_connect``; the rebuilt slice passes both parts of the check (grid over macros and taps, and every
cell's supply pins).
