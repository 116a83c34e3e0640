CREDIT proofs for slice 100 and the underflow branch
====================================================

A slice takes a CREDIT flit from the mesh into its CREDIT input buffer, and once ``ready`` is high the
pipeline grants it ahead of every class but an urgent CONFIG. In its second cycle the CREDIT lowers the queue's outstanding
count by the count of the release that left the east port, and counts an underflow when the count is larger
than the outstanding one. Two items of the survivors record rested on an argument over the whole top: mutant
slice 100 (``credit_go`` without ``ready``, ``rsch_slice_pipeline.sv:143``) and the branch
``rsch_slice_pipeline.sv:450`` (``if (underflow_event)``). We wrote three proofs in the style of the others,
each with a control task that must end with a counterexample. Two of them closed at the first attempt, and
``credit_input`` closed at the second.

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

The assumption is what the slice's input buffers, the egress and the mesh must guarantee together. The input
buffers' part is proved below. The egress and the mesh are not.

The input buffers (credit_input)
--------------------------------

This proof carries the assumption from the pipeline's CREDIT head back to the slice's mesh port, over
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
assumption of ``credit_underflow``. The pair does not argue in a circle, because the bound on ``owed`` in a
cycle follows from the CREDIT counts taken before it, and the count offered in that cycle rests on that bound.

First attempt
~~~~~~~~~~~~~

The helpers bounded the buffer's count and pointers and said that ``owed_port`` plus the watched counts held
in the input register and the buffer never exceed ``owed_pipeline``, with the buffer's entries selected by
the read pointer and the count. The base case passed, but the induction did not close. At depth 2 the solver
stalled in the step-1 query and was stopped after 15 min, at depth 1 after 10 min, and ``abc pdr`` timed out
on one of its outputs from frame 3 onward and was stopped after 15 min.

Second attempt
~~~~~~~~~~~~~~

We first ran the old files again and then tried three forms of the helpers. The times below are wall times.

- The old files, k-induction with yices, stalled in the step-1 query and were stopped after 5 min, with z3
  after 4 min. BMC from reset was slow as well. Step 4 took 3 min 49 s with the helpers, and without them
  (assumption kept) step 5 did not finish in 3 min. So the counting itself is hard for the solvers, not only
  the sum selected by the pointers.
- One ghost per buffer entry and one for the input register, as planned. Each holds ``owed_pipeline`` less
  the watched counts ahead of its flit and is raised by every release, and each helper relates a flit to its
  neighbour only. The induction stalled again (yices at depth 2 stopped after 10 min, z3 at depth 1 after
  10 min, ``abc pdr`` after 3 min). With each helper checked alone and the others assumed in both cycles,
  the helpers that carry a release through a difference took 13 s to 40 s with yices, and ``owed_port``
  against the last flit's ghost did not finish in 60 s (38 s with z3).
- Positions in one stream. The owed counts became differences of running totals (released, arrived, accepted
  by the input register, taken), which give the same values modulo 256. Each flit keeps the total accepted
  when it arrived, so the head sits at the total taken and each flit starts where the one ahead ends, and no
  ghost changes after it is written. These equalities proved in 1 s on their own. The inequalities, checked
  together with the equalities assumed, stalled (yices and z3 stopped after 5 min, ``abc pdr`` after
  10 min), although each of them passed within 27 s with z3 when all the others were assumed in both cycles.
- The same helpers in groups, one proof task each, as below. A first grouping with ``spacing``, ``order``
  and ``totals`` in one task stalled and was stopped after 10 min. Split into three tasks, they prove in
  seconds, and the proof closed.

The helper groups, in the order in which the tasks prove them:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Task
     - Helpers
   * - ``positions``
     - buffer count and pointers, the head at the total taken, each entry starting where the one ahead ends,
       the input register's flit after the last entry, and the stream's end at the total accepted
   * - ``spacing``
     - no entry's end wraps past its start
   * - ``order``
     - each entry ends before every later entry starts
   * - ``totals``
     - the input register's flit within the counts in flight, counts in flight no more than arrived less
       taken, that no more than ``owed_pipeline``, and ``owed_port`` no more than ``owed_pipeline``
   * - ``bounds``
     - each entry ends within the counts in flight and before the input register's flit starts
   * - ``proof``
     - the property, with every helper assumed

Each task asserts its own group, assumes the earlier groups in the same cycle and the later groups one cycle
late. Every task is then an induction step from all helpers in the cycle before, and no group rests on a
later one in the same cycle, so the six tasks with their base cases prove the helpers and the property in
every reachable cycle. All tasks run k-induction at depth 1 with yices.

- Control: the assumption and the helpers are left out. It fails at step 1.
- With the assumption dropped and the helper groups kept, ``totals`` fails in its induction step and the
  other tasks pass.
- A variant of the file that asserts every helper and the property in one task, with no helper assumed, found
  no counterexample through step 21 with ``abc bmc3`` from reset. It was stopped after 15 min.

Note that a size cast keeps the sign of its operand. An early form of the helpers indexed the entry ahead as
``2'(i + 3)`` in a loop over an ``int``, so two of the four indexes fell outside the array and read as
undefined. We index with a constant in each generate block instead.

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
     - k-induction, depth 1, smtbmc yices, in six tasks
     - PASS, 1 min 4 s with its control
     - fails at step 1 (assumption and helpers dropped)

The wall times are from a machine shared with a release run. The tasks of ``credit_input`` took 2 s
(``positions``), 15 s (``spacing``), 41 s (``totals``) and under 1 s each for the others. Lines from the
logs:

::

   [build/formal/credit_ready/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_ready/control/sby] summary:   failed assertion credit_ready_check._witness_.assert_6766 at credit_ready.sv:46.5-46.75 step 1
   [build/formal/credit_ready/control/sby] summary:   failed assertion credit_ready_check._witness_.assert_6770 at credit_ready.sv:47.5-47.78 step 1
   [build/formal/credit_underflow/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_underflow/control/sby] summary:   failed assertion credit_underflow_check._witness_.check_5365 at credit_underflow.sv:120.5-120.96 step 129
   [build/formal/credit_input/positions/sby] DONE (PASS, rc=0)
   [build/formal/credit_input/spacing/sby] DONE (PASS, rc=0)
   [build/formal/credit_input/order/sby] DONE (PASS, rc=0)
   [build/formal/credit_input/totals/sby] DONE (PASS, rc=0)
   [build/formal/credit_input/bounds/sby] DONE (PASS, rc=0)
   [build/formal/credit_input/proof/sby] DONE (PASS, rc=0)
   [build/formal/credit_input/control/sby] summary:   failed assertion credit_input_check._witness_.check_491 at credit_input.sv:130.7-130.54 step 1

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
     - unreachable when the credits received at the slice's mesh port are owed, proofs ``credit_underflow``
       and ``credit_input``; the rest by reading

The sign-off command does not read these proofs, so its mutant and coverage figures do not change. The branch
is still reached by no bench run.

Commands
--------

::

   make formal-credit_ready
   make formal-credit_underflow
   make formal-credit_input

Not done
--------

- The top's half of the underflow argument: the egress and the mesh deliver to slice s, for queue q, no more
  CREDIT count than slice s released for q since the last core reset. A proof needs a ghost sum over the
  release links, the staging entries, the port register, the two CREDIT queues, the injection registers and
  the routers' CREDIT buffers, with one helper per buffer. It was not attempted. Note that ``owed`` counts
  releases at the pipeline, and the egress sees a release only after it leaves the slice's release link, so
  a bound stated at the link would be enough. After ``credit_input`` we would state such helpers as positions
  in one stream of counts and prove them in groups, since a sum over the buffers stalls the solvers.
- ``credit_input`` assumes that the router's four credits for the CREDIT class keep the buffer from
  overflowing. That is not proved.
- ``credit_underflow`` runs the pipeline in functional mode (``scan_en`` low).
