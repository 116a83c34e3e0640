Top placement
=============

top-place-1 (commit 14f7e94) placed the top against slice views written at the slice's placement. Its setup
figure of -925 ps and hold of -1,369 ps meant nothing: without a tree each slice clock was one unbuffered net,
so the views carried 1.41 to 2.22 ns of clock delay. Paths that did not touch a slice had +33 ps at worst
(``test_mode`` to ``evt_ready``). The outline was 302.94 x 153.38 um (1.98:1), because the banks flanked the
sensor and the spine kept reserved router strips.

Fixes for top-place-2 (commit af6bc9a):

- slice views from the tree database, one corner per session, written from an SDC without the driving cell;
- banks side by side at the south end of the spine, 20 um apart with pins facing, the sensor above them;
- no reserved router strips: the south routers sit beside the banks, the north ones beside the sensor.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Die (um)
     - 302.94 x 153.38
     - 280.96 x 156.07
   * - Aspect
     - 1.98:1
     - 1.80:1
   * - Spine
     - 107.46 um
     - 81.70 um
   * - Setup WNS (ideal)
     - -925 ps
     - +104.0 ps
   * - Hold WNS (ideal)
     - -1,369 ps
     - -60.3 ps

The sensor now sits 19.3 um from the outline centre, inside the specification's 20 um by 0.7 um. The worst
hold is at the sensor's START, SEL and RST_N (its 100 ps hold, before the tree and hold repair). Global
placement still puts 875 um2 of cells into the 12 um channels, which must stay plain: placement blockages there
are open.

top-cts-trial. The slice's tree recipe on the top added 3,269 hold buffers (hold was -103 ps at the ingress
input registers), after which detailed placement stopped:

::

   [ERROR DPL-0036] Detailed placement failed.

Setup after repair was -194.5 ps at ``evt_ready``. We have not analysed it yet, so the top has no tree target.

top-place-3. After the slice's final tree run the top was placed again against the new views: setup +135.5 ps
and hold -60.2 ps, both with ideal clocks. Global placement still filled the 12 um channels with logic (the
links from the west and east pins to the spine), which the specification wants plain. ``top_macros.tcl`` now
puts a placement blockage over each channel, from the die edge to the spine side of each slice column, found
from the slices' boxes. Only tap cells remain there (133 and 201 taps, 7.7 and 9.5 um2), and the port buffers
move to the spine:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without channel blockages
     - top-place-3
   * - Setup WNS (ideal)
     - +135.5 ps
     - +91.5 ps
   * - Hold WNS (ideal)
     - -60.2 ps
     - -55.2 ps (sensor RST_N)
   * - Cell area in the channels
     - 875 um2 at top-place-2
     - 17 um2 of taps
