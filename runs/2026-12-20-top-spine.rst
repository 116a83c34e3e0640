Top spine width
===============

Every cell of the top stands in the spine, since the channels between the slices are plain and hold no rows.
At 280.96 x 156.07 um the spine was 81.70 um wide and held 7,070 um2 of rows beside the two banks (16.72 x
84.00 um each) and outside the sensor's keep-out. The synthesized top has 4,592 um2 of cells. Scan, the tree
and hold repair brought that to 6,069 um2 after top-cts-1, 86% of the rows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Of the spine's rows
   * - synthesis
     - 33,116
     - 4,592
     - 65%
   * - placement with scan
     - 32,350
     - 5,111
     - 72%
   * - tree, hold repair (top-cts-1)
     - 40,196
     - 6,069
     - 86%

Global route of top-cts-1 (top-grt-1) found overflow in its first pass and was still in its extra iterations
to remove it after 17 of 30, when we stopped it:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 17/30

Fix. ``floorplan.py`` now also sizes the spine from the top's cells: the synthesized cell area times 1.35 (the
growth seen above) must fill no more than 65% of the spine's rows, after the banks, the sensor's keep-out and
the macros' 2 um halos. With the slice views of 98.55 x 71.02 um that gave a spine of 98.98 um and a die of
298.24 x 156.07 um (1.91:1).

The slice views then changed to the slice with scan, 102.33 x 73.75 um. The first floorplan against them
stopped, since the core is cut to whole rows and the north slices stood 0.06 um above it:

::

   [ERROR MPL-0034] Cannot place u_slice0 at (1.08, 86.688) (103.41, 160.44), outside of the core (1.08, 1.08) (301.428, 160.38).

The core height is now the largest whole number of rows whose channel stays within 12 um. The top is 302.56 x
161.46 um (1.87:1) with a spine of 95.74 um and channels of 11.74 um, against the specification's outline of
about 1.8:1. The height is set by the two slices and the channel, so the outline can only grow in width. The
sensor stands 16.47 um above the centre, inside its 20 um limit.
