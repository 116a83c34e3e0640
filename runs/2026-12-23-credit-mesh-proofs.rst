CREDIT proofs over the mesh and egress, and mutant top 109
=========================================================

A release leaves a slice on its release link, waits in the egress link buffer and the staging entries, and is
shown on the east port. One cycle after the port accepts it, the egress pushes the release's queue and count
into the CREDIT queue of router 1 (slices 0 and 1) or router 3 (slices 2 and 3), and sends it as a CREDIT flit
to the home slice. Router 1 and router 3 deliver a flit for their own slice directly, and send one for slice 0
or 2 on the X link to router 0 or 2, which delivers it. The slice's half of the credit-underflow rule is proved
(*CREDIT proofs for slice 100 and the underflow branch*). It assumes that every CREDIT arriving at the slice's
mesh port for a queue carries no more than that queue is owed, and that the router's credits keep the slice's
CREDIT buffer from overflowing. We wrote ``credit_mesh`` to prove the first over the top, ``credit_link`` for
the second, ``credit_pipeline`` for the rules of the pipeline that both of them assume, and
``initialized_reset`` for the last mutant survivor of the top.

All four pass. ``credit_mesh`` proves the owed-credit assumption of ``credit_input`` at all four mesh ports,
with the owed count taken from the pipeline's release push as in ``credit_input``, and ``credit_link`` proves
its buffer assumption. ``initialized_reset`` proves that mutant top 109 changes nothing in the core domain,
and shows where it does reach a port. The ring answer to an access that meets the start of a core reset comes
one ring cycle later, so the mutant is not unobservable and stays a survivor.

Mesh and egress (credit_mesh)
-----------------------------

The model is ``rsch_top`` as written, with these modules cut to free outputs (``cutpoint -blackbox``):

- ``rsch_slice_pipeline`` in each slice, so each slice's release push and release data are free,
- ``rsch_slice_input`` in each slice, so the CREDIT returns of the slice's mesh port are free,
- ``rsch_ingress``, so the ADMIT and COMPLETE flits at routers 0 and 2 are free and may ignore their credits,
- ``rsch_top_registers``, ``rsch_ring_node``, ``rsch_ring_bridge``, ``rsch_sensor_node`` and the sensor.

Kept as RTL are the four routers, the egress, the core reset synchronizers of the top and of every slice, and
each slice's release link (``rsch_slice_output`` with its 8-entry buffer, link register and four credits).
``scan_en`` is tied low (mode ``func``), ``ring_clk`` is the core clock because nothing kept reads the ring
domain, and every other port, ``test_mode``, ``core_rst_n`` and ``rel_ready`` among them, is free in every cycle.

Assumptions:

- the core reset is low in the first cycle, as at power-up, and the checks start once it has acted,
- one watched queue, any of the 256, held for the run and checked at every slice,
- a release push carries its slice's number in bits 22 and 21 (``rsch_slice_pipeline.sv`` line 382),
- the pipeline never pushes into a full release buffer (``release_room``, line 141).

``credit_pipeline`` asserts the last two for the real pipeline.

Each point of the path keeps a ghost total of the watched counts that have crossed it, one 6-bit total for
each bit of the count. The points are the release push, the buffer's send, the link register, the egress
buffer's pop, the retire at acceptance, the CREDIT queue's send, the injection register, the router's
injection buffer, for slices 0 and 2 the X register and the X input buffer, and the mesh port. The owed count
is the sum over the bits of the difference between the first and the last total, which is exact because at most
32 releases or flits of one slice are in flight. It is the owed count of ``credit_input`` as an integer.

- Asserted: a CREDIT flit for the watched queue at a slice's mesh port, with the slice out of reset, carries
  the owed count or less, and each bit's difference is at most 32.
- Helper assertions, structure: the reset synchronizers of the top and the slices are equal, every buffer's
  count and pointers agree, the four credit loops each sum to four (slice release link, the egress's CREDIT
  queue room against the staged releases, egress to router injection, X link), the port shows a staged entry
  exactly while one waits, so an accepted release always retires one, and every held entry carries the slice
  or destination of its path.
- Helper assertions, counts: for each bit and each pair of neighbouring points, the difference of their totals
  equals the count held between them. The release buffer keeps a ghost copy of each entry's watched count.
- Control: the helper assertions and the slice-number assumption are left out, with ``abc bmc3`` to depth 30.
  It fails at step 8, where slice 3 releases one event for a queue that names slice 1 and the CREDIT reaches
  slice 1, which released nothing.
- Reach: under the proof's assumptions, a CREDIT with a count above zero arrives at every slice (cover,
  reached at steps 8, 8, 9 and 9).

The helper assertions are proved in groups, one task each, in the scheme of ``credit_input``. A task asserts
its group, assumes the earlier groups in the same cycle and the later groups one cycle late, so every task is
an induction step from all helper assertions in the cycle before. All tasks run k-induction at depth 1 with
yices.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Task
     - Asserts
     - Wall time
   * - ``structure``
     - buffers, pointers, credit loops, stage and port, slices and destinations
     - 4 s
   * - ``release_buffers``
     - the release buffers' ghost copies and counts
     - 63 s
   * - ``egress_buffers``
     - egress link buffers
     - 7 s
   * - ``stage``
     - staging entries
     - 10 s
   * - ``credit_queues``
     - the two CREDIT queues
     - 7 s
   * - ``injection_buffers``
     - the injection buffers of routers 1 and 3
     - 7 s
   * - ``x_buffers``
     - the X input buffers of routers 0 and 2
     - 6 s
   * - ``registers``
     - link, injection, X and slice output registers
     - 8 s
   * - ``proof``
     - the property
     - 11 s
   * - ``reach``
     - cover, a CREDIT at each slice
     - 15 s
   * - ``control``
     - the property, without assumption and helper assertions
     - fails, 8 s

``make formal-credit_mesh`` took 2 min 33 s.

Attempts
~~~~~~~~

The first form kept one 13-bit total at each point and asserted, with the structure and the property in the
same task, that the difference of two neighbouring totals equals the sum of the watched counts held between
them. Its induction stalled in the step-1 query and was stopped after 15 min. Split into tasks, the structure
passed in 3 s, and all the sums in one task stalled again (stopped after 5 min). With every other sum assumed,
the sum over one CREDIT queue of one slice still did not close in 4 min, with yices or ``abc pdr``. On
``rsch_fifo`` alone, with four entries, a sum of 7-bit counts did not close in 90 s with yices, z3 or ``abc
pdr``, a sum of 3-bit counts closed in 4 s and one of 1-bit counts at once. Counting by bit
then closed every 4-entry buffer in seconds, one buffer kind per task, although all the counts in one task
still stalled for over 5 min.

The 8-entry release buffer did not close by bit either, with the entries taken from the pointers: over 4 min in
the model, over 2 min on the buffer alone, and BMC from reset on the buffer alone took 72 s to reach step 13.
A ghost copy of each entry's count, written and cleared with the pointers, closes the buffer alone in 1 s and
the model's task in 63 s.

Checks by hand, outside ``make formal``:

- An egress changed to push a CREDIT on the port's valid instead of its acceptance fails ``structure`` in
  induction, and with the helper assertions left out and the assumptions kept, BMC finds the extra credit at
  step 9.
- An egress whose CREDIT head always takes the retiring release fails ``structure`` and ``credit_queues``.

Router to slice (credit_link)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``credit_input`` also assumes that no CREDIT flit is pushed into a full buffer. ``credit_link`` runs the same
top with the pipelines, the egress, the ingress, the ring and the sensor cut to free outputs, and keeps the
four routers and every slice's ``rsch_slice_input`` as RTL. The pipeline's ``ready`` and its three takes are
free, with one assumption, that a class is taken only when it is offered (``rsch_slice_pipeline.sv`` lines 143
to 157), which ``credit_pipeline`` asserts. The same first-cycle reset as above starts the checks.

- Asserted: no flit of any class is pushed into a full buffer of any slice.
- Helper assertions: for each slice and class, the router's credits, the flit in the router's slice register,
  the flit in the slice's input register, the buffer's count and the credit on its way back add up to four at
  most, and the reset synchronizers of the top and the slices are equal. The sum falls below four when a flit
  arrives while the slice is not ready, because the input register drops it and returns no credit.
- Result: PASS by k-induction at depth 1, 3 s.
- Reach: every slice's CREDIT buffer fills (cover, steps 7 and 8).
- Control: the slices' credit returns are cut free, and the helper assertions are left out. A buffer
  overflows at step 7.

Pipeline rules (credit_pipeline)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``credit_pipeline`` runs the whole ``rsch_slice`` with every port free, as ``credit_ready`` does, with
``scan_en`` low, the four memories cut to free read data and the ring bridge's access outputs cut free. It
asserts the three rules above: a release push carries the slice's number, the release buffer is never pushed
when full, and each class is taken only when it is offered. One helper assertion says that the buffer holds at
most seven while a completion is in its second cycle, which is the reservation of ``release_room``.

- Result: PASS by k-induction at depth 2, 2 s.
- Control: ``release_room`` and the pipeline's ``ready`` are cut free, so that initialization is skipped, with
  ``abc bmc3`` to depth 24. The buffer is pushed while full at step 10.

What it gives
~~~~~~~~~~~~~

The assertion is the assumption of ``credit_input``, with its 8-bit difference replaced by the exact owed
count. The slice's proofs keep the owed count at 64 or less (``credit_underflow``, and ``credit_input``'s
helper that the count at the port is no more than at the pipeline), and there the 8-bit difference equals the
exact one. With ``credit_link`` for the buffer, each slice's CREDIT input buffers and pipeline get both their
assumptions from the mesh in every cycle. As with the slice's pair, the proofs do not argue in a circle. The
bound on the owed count in a cycle follows from the counts taken before it, neither ``credit_mesh`` nor
``credit_link`` assumes anything that the slice's pair asserts, and ``credit_pipeline`` assumes nothing.

Mutant top 109 (initialized_reset)
----------------------------------

The sign-off's mutant list (``mutants/mutants.csv`` of the release 1.1 top-level run, a row per mutant with its
place, change and verdict) gives it as

::

   109,control,survived,,"rtl/top/rsch_ingress.sv:201: g_router[0].u_router.g_input[0].u_buffer.rst_sync_n
   stuck at 1 in 'if (!rst_sync_n) begin', in the logic of u_ingress.initialized"

The net name is one alias of the core's synchronized reset. The mutant takes the flag's next value as
``!initializing`` in every cycle, without the reset term, so ``initialized`` stays high for one core cycle
after the first reset edge while the reset is still low.

The model is ``rsch_ingress`` with ``rsch_top_registers`` beside the same pair, with the same inputs and one
core reset synchronizer with ``test_mode`` low. The script replaces the driver of the mutant's flag with that
next value. The flow-table banks are cut to free read data, which the mutant's banks share, and the bank inputs
are asserted equal in both, so the sharing is sound. The ring side is cut at the crossing: the bridge's
request and the node's request fields are free in the original and shared by the mutant.

- Asserted: in every cycle every output of the ingress, every core-domain output of the top registers, the
  bridge's acknowledge and result toward the ring side, and the bank inputs are equal. The flag itself differs
  only in the cycle after the first reset edge, with the reset low and every register that reads it reset.
- Helper assertions: every register of the ingress and of the core side of the top registers is equal, the
  synchronizer's state is a reachable one, and a reset being released has set ``initializing``.
- Result: PASS by k-induction at depth 1, 5 s.
- Control: ``test_mode`` free, so a one-edge reset comes straight from the port, and the helper assertions and
  the flag's own assertion are left out. It fails at step 2, where the mutant raises ``evt_ready`` and
  ``cmp_credit`` after a one-edge reset.

So the mutant reaches nothing in the core domain in mode ``func``. Its one other reader is the bridge's ring
side, which samples ``initialized`` through a synchronizer without reset. Task ``ring`` (cover, multiclock)
puts the top registers beside the same block fed by the mutant's flag, with the ring clock at four core cycles
a period and any phase, resets of four cycles at least, and the ingress's flag logic with a free end of
initialization in place of the row count. It reaches at step 66 (8 s) a request for node 0 that the original
refuses with error 1 while the mutant's bridge still sees ready, raises its request and refuses one ring cycle
later with the same word. *Rectorite-SCH interface*, section Ring, says that the host must not rely on a fixed
latency, so the answer is within the interface, but it is a change at ``ring_out``.

Only a bench test could close this survivor, one that times the refusal of a ring access meeting the first
core cycle of a core reset, and the interface would first have to fix that latency. The bench is locked. Top
109 stays a survivor, now with the core domain proved equal and the later ring answer shown by a trace.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Before
     - After
   * - CREDIT from the mesh and egress
     - reading
     - ``credit_mesh`` PASS, the assumption of ``credit_input`` at every mesh port; control fails at step 8
   * - CREDIT buffer of the slice input
     - the router's four credits, not proved
     - ``credit_link`` PASS; control fails at step 7
   * - pipeline rules behind both
     - reading
     - ``credit_pipeline`` PASS; control fails at step 10
   * - mutant top 109
     - reading
     - ``initialized_reset`` PASS for the core domain; ``ring`` reaches the later answer; control fails at
       step 2; still a survivor

Lines from the logs:

::

   [build/formal/credit_mesh/structure/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/release_buffers/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/egress_buffers/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/stage/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/credit_queues/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/injection_buffers/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/x_buffers/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/registers/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/reach/sby] DONE (PASS, rc=0)
   [build/formal/credit_mesh/control/sby] summary:   failed assertion credit_mesh_check._witness_.assert_13531 at credit_mesh.sv:476.7-476.32 step 8
   [build/formal/credit_link/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_link/reach/sby] DONE (PASS, rc=0)
   [build/formal/credit_link/control/sby] summary:   failed assertion credit_link_check._witness_.assert_8555 at credit_link.sv:137.5-137.27 step 7
   [build/formal/credit_pipeline/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_pipeline/control/sby] summary:   failed assertion credit_pipeline_check._witness_.assert_6784 at credit_pipeline.sv:54.5-54.21 step 10
   [build/formal/initialized_reset/proof/sby] DONE (PASS, rc=0)
   [build/formal/initialized_reset/ring/sby] engine_0: ##   0:00:06  Reached cover statement in step 66 at initialized_ring_cover: initialized_ring.sv:156.7-156.108 (_witness_.check_573)
   [build/formal/initialized_reset/control/sby] summary:   failed assertion initialized_reset_miter._witness_.assert_1857 at initialized_reset.sv:141.5-141.29 step 2

``make -j2 -k formal``, started before ``credit_link`` and ``credit_pipeline`` joined the list, ran every other proof in ``formal/``
and ended with exit status 0 in 19 min 33 s, every proof task passing and every control failing.
``make formal-credit_link`` and ``make formal-credit_pipeline`` then passed on their own in 11 s and 5 s.

Tools: Yosys 0.69+post with ``read_slang``, SBY v0.68, Yices 2.7.0 and the ABC of that Yosys. The wall times
are from a machine shared with layout runs, one task at a time. The sign-off command does not read these proofs,
so its mutant and coverage figures do not change.

Commands
--------

::

   make formal-credit_mesh
   make formal-credit_link
   make formal-credit_pipeline
   make formal-initialized_reset

Not done
--------

- Every proof here runs in mode ``func``. With ``scan_en`` high the clock gates are open, and none of these
  results is claimed.
- ``initialized_reset`` cuts the ring side, and ``ring`` is a cover on an abstracted ingress, not a proof that
  the ring answers are otherwise the same. By reading, a host that keeps to one request at a time gets the same
  answer one ring cycle later, and a host that sends a second request against that rule can meet a node that
  still holds the first, which then refuses it with error 4.
