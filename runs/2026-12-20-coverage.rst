Coverage
========

``signoff run --only coverage`` measures the top-level testbench's line and branch coverage of each level's
RTL. Both were above the 90% bar before any change:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - ``rsch_slice`` (``dut.u_slice0``)
     - 97.5% (349/358)
     - 99.4% (356/358)
     - 97.4% (185/190)
     - 99.0% (188/190)
   * - ``rsch_top``
     - 98.6% (644/653)
     - 99.7% (651/653)
     - 98.1% (312/318)
     - 99.1% (315/318)

Two checks were added to the bench for behaviour that it had not reached. In ``ring_core_reset``, six ring
writes to slice 0 meet a core reset of the minimum four cycles at staggered times, and each must be refused
with error 1 while the slice initializes and leave the limit at 64. In ``core_reset``, a reset with
``test_mode`` high must release ``evt_ready`` exactly three edges earlier than one without (258 against 261),
since the reset synchronizers pass the port through.

Three branches are left, and we found no input at the top's ports that reaches them:

- ``rsch_slice_pipeline.sv`` line 177, an urgent configuration access that is not granted. The access only
  starts while the slice is ready, and an urgent one is always granted then.
- ``rsch_router_arbiter.sv`` line 38, the wait limit reached with a neighbour requesting and nothing granted.
  The round-robin always grants when any request is present.
- ``rsch_slice_pipeline.sv`` lines 450 and 451, the counter of CREDIT underflows. The egress sends a credit
  only for a release, which never covers more events than are outstanding, and a core reset clears slice, mesh
  and egress together. Only a slice bench that drives the mesh port directly could reach it. We have none.

Coverage joined CI with this change (``make bench``). After it, the mutant check caught 28 of 30 at the slice
(15 of 20 in control logic) and 29 of 30 at the top (18 of 20). The tool drew some mutants afresh, so the gain
over the earlier 27 of 30 is not the new checks' doing. The survivors are slice 4, 11, 96, 98, 103, 104 and 105,
and top 14, 104 and 110.
