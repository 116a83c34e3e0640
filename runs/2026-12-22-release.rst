Release run at 9879faf
======================

We built commit 9879faf once by ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty build
folder, start to end, with the slice's flow at 8 threads and the top's at 12 (the pinned counts in
``flow/rsch_slice/config.mk`` and ``flow/rsch_top/config.mk``). Both levels gave SIGNOFF PASS with the same
figures as slice-final-2 and top-final-7, both ``signoff run --release`` runs passed, and every check of ours on
the design passed. The run still ended with exit status 2, because one of our damaged-input checks,
``xcheck-bad``, could not compile in a clean build folder. That is a fault of the Makefile, not of the design,
but the run is not the clean pass that release 1.0 needs, so no release was tagged.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Step
     - Wall time
     - UTC
   * - slice, synthesis to GDS and its views
     - 2 h 48 min
     - 11:36 to 14:24
   * - top, synthesis to GDS, with the slice's sign-off beside it
     - 3 h 00 min
     - 14:24 to 17:24
   * - top sign-off, beside the top's views and our local checks
     - 21 min
     - 17:24 to 17:45
   * - our checks on the sign-off's netlists and SPEF, then the hand-off
     - 12 min
     - 17:45 to 17:57
   * - ``make signoff`` in all
     - 6 h 21 min 31 s
     - exit status 2, ``signoff: failed: xcheck-bad``

The run shared the machine with other work for part of its time: a CI run in the first 28 minutes, two slice
``--release`` runs during the top's detailed routing, and proof runs on one or two cores. The wall times are
therefore longer than the run takes alone. The thread counts were pinned, so the results do not depend on it.

Verdicts
--------

::

   make signoff
   rsch_slice  SIGNOFF PASS  27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   rsch_top    SIGNOFF PASS  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run --release
   rsch_slice  SIGNOFF PASS  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   12 min 16 s
   rsch_top    SIGNOFF PASS  30 passed; not applicable: frozen, antenna, rebuilt, faults           24 min 57 s

The clone first stood where the sign-off command found no locked limits beside it, so the slice's run reported
``lock`` as not applicable. The locked limits were then placed beside the clone before the top's run, and
``signoff lock`` gave LOCK PASS (0 of 2 locked files missing or changed). The top's run and both ``--release``
runs compared them. A first ``--release`` run of the slice, made before the limits were in place, also gave
SIGNOFF PASS (28 passed) and is not counted.

Every figure that the record check writes came out as already held in ``runs/signoff.csv``, so the file is
unchanged. Among them are the slice's setup +1.696 ps at SS and hold +2.464 ps at FF, the top's setup +13.709
ps and hold +6.793 ps, 17,492 and 33,337 cells after synthesis, and power of 26.666 and 124.15 mW.

Our checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figure
   * - ``xcheck``
     - pass
     - no control output unknown after reset
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass
     - slice 4 chains (3 of 1,317 flops, 1 of 185), top 16 chains (12 of 1,989 to 1,990, 4 of 289)
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
     -
   * - ``flat-timing``
     - pass
     - setup +11.4 ps at SS, hold +5.2 ps at FF, function and shift mode
   * - ``check-budgets``
     - pass
     - all four placements, both modes, both corners; hold side at least 27.8 ps at FF and 25.3 ps at SS
   * - ``check-targets``
     - pass
     - both levels; SLVT 0%, channels 11.83 um, sensor 16.3 um from the centre
   * - damaged inputs
     - pass
     - ``check-floorplan-cut-chain``, ``check-floorplan-moved-sensor``, ``scan-shift-bad``,
       ``handoff-check-bad``, ``flat-timing-bad``, ``check-budgets-bad`` and ``check-targets-bad`` each
       rejected their input
   * - ``xcheck-bad``
     - **fail**
     - could not compile: ``tb/rsch_xcheck_tb.sv:20: error: Unknown module type: rsch_top``
   * - ``handoff``
     - pass
     - ``build/handoff`` with 47 files listed with their SHA-1 under commit 9879faf, slice cell not empty in the
       top GDS

Cause and fix
-------------

``xcheck-bad`` copies ``rtl/`` to ``build/xcheck_bad/rtl``, removes one reset there and compiles the copy. Its
file list was a ``wildcard`` on the copy's folder, which make expands when it reads the rule, before the recipe
makes the copy. In every earlier run the folder was left from a previous run, so the list was full. In a clean
build folder it was empty apart from the package, the views and the testbench, and Icarus did not find
``rsch_top``. The list is now taken from ``rtl/`` and moved to the copy's folder (commit 87464b4). In a fresh
clone with no build folder, ``make xcheck-bad`` now compiles and rejects the damaged copy (``XCHECK FAIL reset
cycle 20 ... dsp_valid x``), and ``make xcheck`` passes.

Not done
--------

- Release 1.0 is not made. The release run must be made again at a commit with the fix, from a clean clone.
  Nothing in the design, the constraints or the flow changed, so we expect the same figures.
- The open items of ``README.md`` stand as they were at top-final-7.
