CREDIT proofs for slice 100 and the underflow branch
====================================================

A slice takes a CREDIT flit from the mesh into its CREDIT input buffer, and once ``ready`` is high the
pipeline grants it ahead of every class but an urgent CONFIG. In its second cycle the CREDIT lowers the queue's outstanding
count by the count of the release that left the east port, and counts an underflow when the count is larger
than the outstanding one. Two items of the survivors record rested on an argument over the whole top: mutant
slice 100 (``credit_go`` without ``ready``, ``rsch_slice_pipeline.sv:143``) and the branch
``rsch_slice_pipeline.sv:450`` (``if (underflow_event)``). We wrote three proofs in the style of the others,
each with a control task that must end with a counterexample. Two of them closed.

Slice 100 (credit_ready)
------------------------

The argument turned out to need none of the top. The slice's input register drops every flit that arrives
while ``ready`` is low (``rsch_slice_input.sv`` line 272), and ``ready`` falls only under the synchronized
core reset, which clears the input register and the CREDIT buffer in the same edge. So ``credit_valid``
implies ``ready`` whatever the mesh sends, and the mutant's ``credit_go`` equals the original in every
reachable state.

- Model: the whole ``rsch_slice`` with every port free, the core reset and ``test_mode`` included, and both
  clocks on the proof's clock. The reset synchronizer goes through ``async2sync``.
- Abstracted: the four memories are cut (free read data), and the ring bridge's four access outputs
  to the pipeline are cut free, which covers any ring clock and any access sequence.
- Assumptions: none.
- Asserted: ``credit_valid -> ready`` at the pipeline, and ``credit_go == credit_valid``. Two helper
  assertions say that the input register's flit and a non-empty CREDIT buffer both imply ``ready``.
- Control: the input register's ``ready`` is cut free and the helpers are left out. Both assertions fail at
  step 1.

The underflow branch (credit_underflow)
---------------------------------------

This one is split in two, and only the slice's half is proved. The slice's half says that, as long as every
CREDIT offered to the pipeline for a queue carries no more than that queue is owed, the branch condition
never holds. The queue is any one queue, chosen free and held for the run, so the result stands for each
queue under that queue's own assumption.

- Model: ``rsch_slice_pipeline`` with every input free, the synchronized reset included, ``scan_en`` low.
- Abstracted: the memory model is replaced by ``formal/watched_regfile.sv``. Each memory keeps exactly the
  row that holds the watched queue (row q[7:1] of head/next and credit, row q[6:0] in both bitmap banks);
  every other row reads free data in every cycle.
- Ghost: ``owed`` is the sum of the run lengths released for the watched queue (``release_push``) less the
  sum of the CREDIT counts taken for it (``credit_take``), cleared by the reset.
- Assumption: a CREDIT offered for the watched queue (``credit_valid`` with its queue) carries a count of
  ``owed`` or less.
- Asserted: ``underflow_event`` never rises from a CREDIT of the watched queue (the branch condition at the
  counter), and ``s2_credit`` on that queue never meets ``underflow``.
- Helpers: outstanding equals ``next - head`` plus ``owed`` plus a CREDIT of the queue in its second cycle,
  and ``next - head`` and ``owed`` are at most 64. Window bits are set only after the head and before
  ``next``. A bypass entry for the watched row equals the memory row, each second-cycle operation holds a
  read of every table it uses, and the row it read equals the committed one. During initialization nothing
  is in flight and the rows already written are zero.
- Control: the assumption and the helpers are left out, with BMC (``abc bmc3``) to depth 136. It fails at
  step 129, the first cycle in which a CREDIT can be in its second cycle after the 128 cycles of
  initialization.

The assumption is what the slice's input buffers, the egress and the mesh must guarantee together. None of
that was proved (see below).

The input buffers (credit_input, not closed)
--------------------------------------------

We tried to carry the assumption from the pipeline's CREDIT head back to the slice's mesh port, over
``rsch_slice_input`` alone. ``formal/credit_input.sv`` counts what the watched queue is owed twice, at the
port (``owed_port``, releases less CREDIT counts arriving) and at the pipeline (``owed_pipeline``, releases
less counts taken). Its assumptions and the assertions that they pair with:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Assumption in ``credit_input``
     - Paired with
   * - a count arriving for the watched queue is ``owed_port`` or less
     - the egress and the mesh, not proved
   * - ``credit_take`` only with ``credit_valid``, and ``owed_pipeline`` at most 64
     - ``rsch_slice_pipeline.sv`` line 149 by reading, and the helper ``owed <= 64`` of ``credit_underflow``
   * - no push into a full CREDIT buffer
     - the router's four credits for the class, not proved

It asserts that a CREDIT offered for the watched queue carries ``owed_pipeline`` or less, which is the
assumption of ``credit_underflow``. The helper assertions bound the buffer's count and pointers and say that
``owed_port`` plus the watched counts held in the input register and the buffer never exceed
``owed_pipeline``. The base case passed, and the control (assumption and helpers dropped) fails at step 1, but
the proof did not close:

- k-induction, depth 2: the solver stalled in the step-1 query and was stopped after 15 min.
- k-induction, depth 1: stalled in the step-0 query, stopped after 10 min.
- ``abc pdr``: timed out on one of the outputs from frame 3 onward and restarted, stopped after 15 min.

The files are kept for a later attempt and are not in ``FORMAL_PROOFS``. The stall is in the induction
query itself rather than in a counterexample, so we suspect the sum over the buffer entries, which is
selected by the read pointer and the count, and would next try one helper per entry position.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Proof
     - Method
     - Result
     - Control
   * - ``credit_ready``
     - k-induction, depth 2, smtbmc yices
     - PASS, 5 s with its control
     - fails at step 1 (free ``ready`` at the input register)
   * - ``credit_underflow``
     - k-induction, depth 2, smtbmc yices
     - PASS, 12 min 39 s
     - fails at step 129 (assumption dropped)
   * - ``credit_input``
     - k-induction, depth 1 and 2; ``abc pdr``
     - not closed, stopped after 10 to 15 min
     - fails at step 1 (assumption dropped)

The wall times are from a machine shared with a release run. Lines from the logs:

::

   [build/formal/credit_ready/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_ready/control/sby] summary:   failed assertion credit_ready_check._witness_.assert_6766 at credit_ready.sv:46.5-46.75 step 1
   [build/formal/credit_ready/control/sby] summary:   failed assertion credit_ready_check._witness_.assert_6770 at credit_ready.sv:47.5-47.78 step 1
   [build/formal/credit_underflow/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_underflow/control/sby] summary:   failed assertion credit_underflow_check._witness_.check_5365 at credit_underflow.sv:120.5-120.96 step 129

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - slice 100, ``credit_go`` without ``ready``
     - reading
     - equivalent, proof ``credit_ready``
   * - ``rsch_slice_pipeline.sv:450`` (if)
     - reading
     - unreachable when the credits received are owed, proof ``credit_underflow``; the rest by reading

The sign-off command does not read these proofs, so its mutant and coverage figures do not change. The branch
is still reached by no bench run.

Commands
--------

::

   make formal-credit_ready
   make formal-credit_underflow
   sby -f -d build/formal/credit_input/proof formal/credit_input.sby proof      # not closed

Not done
--------

- The top's half of the underflow argument: the egress and the mesh deliver to slice s, for queue q, no more
  CREDIT count than slice s released for q since the last core reset. A proof needs a ghost sum over the
  release links, the staging entries, the port register, the two CREDIT queues, the injection registers and
  the routers' CREDIT buffers, with one helper per buffer. It was not attempted. Note that ``owed`` counts
  releases at the pipeline, and the egress sees a release only after it leaves the slice's release link, so
  a bound stated at the link would be enough.
- The step from the slice's mesh port to the pipeline's CREDIT head rests on reading, because
  ``credit_input`` did not close: the CREDIT buffer of ``rsch_slice_input`` keeps its flits in order and
  with their counts, so an assumption that holds for each flit as it arrives also holds when the flit is
  offered to the pipeline.
- ``credit_underflow`` runs the pipeline in functional mode (``scan_en`` low).
