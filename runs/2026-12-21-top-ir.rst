The top's static drop, first measured
=====================================

Sign-off measured the top's power and drop for the first time once the limits no longer listed the slice's
register file as a macro of the top. On top-final-1's layout (``signoff run signoff/rsch_top.toml --only
power,ir``, at 695cbe5 with the new limits):

::

   PASS  power        4 of 4 items passed      (123.7 mW; each rsch_slice counts with the 26.64 mW of its own run)
   FAIL  ir           2 of 4 items passed
         fail drop/VDD: 2.7413 % (at most 1.5), 19.2 mV at u_slice0 (52.245, 123.669)
         fail drop/VSS: 3.0657 % (at most 1.5), 21.5 mV at u_slice2 (52.245, 38.163)

Cause
-----

The worst points are the slices' centres. Sign-off feeds a slice's current in at the middle of each of its M6
supply pins: the 140 M6-to-M7 connections over slice 0 carried 38.8 mA, and the M6 pin segments next to the
slice's centre line carried 2.7 mA each. Summing the current squared times resistance over every segment of
the solver's current report gave where the loss sat:

.. list-table::
   :header-rows: 1

   * - Layer
     - top-final-1 grid (M7 10.8 um, M8/M9 9 um)
     - M7 5.4 um, M8/M9 6 um
   * - M6 (the slices' pins)
     - 52%
     - 38%
   * - M7
     - 6%
     - 5%
   * - M8
     - 29%
     - 46%
   * - M9
     - 12%
     - 10%

So the current ran up to 7 um along the slices' 0.288 um M6 pins to an M7 strap of its net (10.8 um apart),
and then through M8 and M9 straps that covered 44% of their layers.

Fix
---

M8 and M9 carry no signals at the top and their straps are at the rules' widest (2 um), so they now stand as
close as the rules allow (1 um apart, every 6 um for each net, two thirds of each layer). M7 straps of each net
stand every 2.7 um, so no point of a slice's M6 pin lies more than 1.35 um from one. The bump grid is unchanged
(40 um, ``VDD`` and ``VSS`` in a checkerboard), and each 16 um bump now covers three M9 straps of its net.

We judged each grid before routing: the grid was generated again on the rebuilt top's placement and sign-off's
own drop script run on it with the instance powers of top-final-1's run (the slices, which carry 86% of the
power, match by name; renamed top cells are left out, about 4 mW of 124).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-final-1 (sign-off)
     - 2.74%
     - 3.07%
   * - M7 5.4 um, M8/M9 6 um (estimate on the placement)
     - 1.50%
     - 1.67%
   * - M7 2.7 um, M8/M9 6 um (estimate on the placement)
     - 1.33%
     - 1.39%

Only the grid above M6 changed, which no stage before the clock tree reads, so the grid of the built placement
and clock-tree databases was generated again with the new script rather than placing the top again.
