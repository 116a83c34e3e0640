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
