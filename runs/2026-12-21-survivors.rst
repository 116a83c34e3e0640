Mutant survivors and unreachable branches
=========================================

The mutant check drew the same mutants in every run of this record, because the RTL did not change and the draw
follows the text of each expression. The first runs (``--only bench,coverage,mutants`` with ``--out
build/h2_top_base`` and ``build/h2_slice_base``) left these survivors and branches:

::

   rsch_top    all: 27 of 30 caught    survivors 0, 14, 32
               control: 18 of 20       survivors 104, 110
   rsch_slice  all: 28 of 30 caught    survivors 5, 11
               control: 16 of 20       survivors 97, 100, 105, 106
   branches:   rsch_slice_pipeline.sv:177 (else), rsch_slice_pipeline.sv:450 (if),
               rsch_router_arbiter.sv:38 (else)   (the first two also at the slice level)

A survivor that a port can show got a bench check. For the others we wrote a SymbiYosys proof in ``formal/``: the
RTL module beside a copy with the mutant (a patch in ``tests/cases/``), with the same inputs and every output
compared, or the branch condition asserted never to hold. Registers start at zero and every input, reset
included, is free at every cycle unless the proof states an assumption. The kit's clock gate is modelled by a
latch (``formal/icg.sv``) and turned into a clock enable by ``formalff -declockgate``. The proofs that need
both clocks run with ``multiclock on``. Internal registers are named in helper assertions, so that a short
induction closes. Each proof file also has a control task, a mutant that is seen or an environment with one
assumption removed, which must end with a counterexample. ``make formal`` runs them all, outside CI.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 13 33 17 37

   * - Mutant
     - Change
     - Method
     - Outcome
   * - top 0
     - ``rsch_slice_window.sv:56`` in slice 2, the level-1 prefix term of bit 16 stuck at 0, so a run that
       starts at sequence 13 or 14 and passes bit 16 is measured wrong
     - test
     - Killed by ``out_of_order``, which now also runs the mixed-length case on slice 2 after a lead-in of 13
       events
   * - top 14
     - ``rsch_round_robin.sv:26``, router 3's Y arbiter, ``eligible`` inverted while it holds
     - proof ``round_robin``
     - Equivalent. With one requester the grant is the request, whatever ``eligible`` holds (PASS, 1 s). The
       control, the same mutant with two requesters, fails at step 2
   * - top 32
     - ``rsch_fifo.sv:61``, slice 1's dispatch buffer entry 6, bit 42 stuck at 0
     - test
     - Killed, first by ``sensor`` in the mutant check's order of runs. The bench's event tags counted up from
       1, so descriptor bit 26 (dispatch bit 42) was never set. The tag is now spread by an odd multiplier,
       which keeps it unique
   * - top 104
     - ``rsch_slice_pipeline.sv:265``, slice 2's credit memory read enable stuck at 1
     - proof ``table``
     - Equivalent. A single-bank table with its memory read every cycle gives the same row (PASS, 18 to 22
       min). The control, the same miter with mutant slice 5, fails at step 3
   * - top 110
     - ``rsch_ingress.sv:201``, ``initialized`` without its reset
     - reading
     - Not equivalent, left as a survivor. The flag stays high for one more core cycle after ``core_rst_n``
       falls. Nothing that it feeds in the core domain is seen while the logic is in reset, but the top node's
       bridge samples it as "core ready", so a ring access that meets that edge raises its request and is
       refused with error 1 one ring cycle later than it would be. The answer is the same, and the interface
       does not fix its latency, so no bench check was added
   * - slice 5
     - ``rsch_slice_table.sv:56``, the credit table's bypass valid flag cleared in every cycle
     - proof ``table_bypass``
     - Unobservable under three rules of the pipeline. The table and its mutant give equal rows, with helper
       assertions that both memories are equal and that a valid bypass entry equals its memory row (PASS, 13
       to 15 min). The bypass only ever repeats what the memory holds, so reading the memory instead gives
       the same row. The control drops the rule that a read-only operation hands back the row it read and fails
       at step 3
   * - slice 11
     - ``rsch_slice_output.sv:71``, the dispatch data register loaded in every cycle
     - proof ``output_data_gate``
     - Unobservable. The link flag, the count and the data while the flag is high are the same, and so is
       everything that the egress link buffer holds and shows (PASS, 40 s). The egress reads
       ``slice_dsp_data`` only as that buffer's push data (``rsch_egress.sv`` line 93). The control, the data
       register never loaded, fails at step 2
   * - slice 97
     - ``rsch_ring_bridge.sv:121``, ``access_valid`` without its reset
     - proof ``bridge_reset``
     - Unobservable. Behind the two reset synchronizers, with each reset at least four cycles long, every
       other output is the same and ``access_valid`` differs only while the synchronized core reset is low
       (PASS, 1 s). The pipeline reads ``access_valid`` only under that reset (``rsch_slice_pipeline.sv`` lines
       166 to 171, by reading). The control, a one-edge reset in ``test_mode``, fails at step 11
   * - slice 100
     - ``rsch_slice_pipeline.sv:143``, ``credit_go`` without ``ready``
     - reading
     - Not proved. A CREDIT reaches a slice only for a release of its own, which needs an event that it
       admitted after initialization. A core reset clears the slices, the mesh and the egress together, and
       the slices are ready 128 cycles before ``evt_ready`` rises, so no CREDIT can arrive while ``ready`` is
       low. The argument spans the whole top and no proof of it was attempted
   * - slice 105
     - ``rsch_slice_pipeline.sv:439``, ``underflow_event`` without its reset
     - proof ``underflow_event``
     - Unobservable when the synchronized reset lasts two edges or more. Every output of the pipeline and of
       its mutant is equal, with helper assertions that every other register is equal (PASS, 4 min). The
       memories are cut, and both pipelines read the same free data, which is sound because a helper assertion
       keeps every memory input equal in both. The flag is computed in the first reset cycle only, while its
       counter is held at zero. The control allows a one-edge reset, which ``test_mode`` would pass straight
       from the port, and gives both pipelines one free ready flag to skip the initialization. The flag then
       differs out of reset at step 2, where the mutant would count an underflow
   * - slice 106
     - ``rsch_ring_node.sv:56``, the node's write flag inverted in every cycle that it holds
     - proof ``node_write_flag``
     - Unobservable with the specified clocks. The proof puts node and bridge beside the same pair with the
       mutant node, with the ring clock at four core cycles a period and any phase, resets of four cycles at
       least, and the pipeline's answer in cycles 4 to 19, counting the one with ``access_valid`` as 1 (PASS,
       PDR, 13 to 28 min). The mutant flag is right in the ring cycle after the absorb, and the core side
       copies it there. The control lets the answer take up to 40 cycles and fails. There a ring reset cuts an
       access, the next request arrives, and its fields are copied only when the slow answer of the cut access
       is in, two ring cycles after its absorb

.. list-table::
   :header-rows: 1
   :widths: 30 17 53

   * - Branch
     - Method
     - Outcome
   * - ``rsch_slice_pipeline.sv:177`` (else), an urgent configuration access without a grant
     - proof ``config_urgent``
     - Unreachable. With the pipeline and the core side of its bridge, the bridge's request free in every cycle
       and all pipeline inputs free, ``access_valid`` and ``config_pending`` both imply ``ready``, and an
       urgent pending access is then always granted (PASS, 1 s). The control hands the bridge a free ready
       flag and reaches the branch at step 19
   * - ``rsch_router_arbiter.sv:38`` (else), the wait limit reached with a neighbour waiting and no grant
     - proof ``router_wait``
     - Unreachable for one and two neighbour inputs, because the round-robin grants whenever a neighbour requests
       (PASS, 1 s each). The control asserts that the counting branch is never taken and fails
   * - ``rsch_slice_pipeline.sv:450`` (if), the CREDIT underflow counter
     - reading
     - Not proved. The egress returns credits only for releases, which never cover more events than are
       outstanding, and a core reset clears slices, mesh and egress together. The argument spans the whole top

A first search for slice 106 left the pipeline's answer time free and found the counterexample that the
control now shows. The real node holds its fields until the answer, so only the mutant depends on that time,
and the proof models the pipeline's answer with the urgent grant of a waiting CONFIG.

Resets
------

The same runs carry the reset checks of *Design review*, section Reset cases: the ports quiet from the first
edge of each reset, a ring word dropped in the first ring cycle after ``ring_rst_n`` rises, and a ring word in
the first ring cycle after ``core_rst_n`` rises. They passed at both levels, and none of the survivors above
is killed by them.

Figures
-------

``signoff run signoff/rsch_top.toml --only bench,coverage,mutants --out build/h2_top`` and the same for
``rsch_slice.toml`` with ``--out build/h2_slice``:

::

   rsch_top    PASS  bench      17 of 17 items passed, 140 s
               PASS  coverage   lines 99.694 % (651 of 653), branches 99.062 % (317 of 320), 184 s
               PASS  mutants    all 96.667 % (29 of 30), control 90 % (18 of 20), 555 s
   rsch_slice  PASS  bench      17 of 17 items passed, 151 s
               PASS  coverage   lines 99.441 % (356 of 358), branches 98.958 % (190 of 192), 175 s
               PASS  mutants    all 93.333 % (28 of 30), control 80 % (16 of 20), 362 s

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - After
   * - rsch_top
     - mutants, all (bar 26)
     - 27 of 30
     - 29 of 30
   * - rsch_top
     - mutants, control (bar 14)
     - 18 of 20
     - 18 of 20
   * - rsch_slice
     - mutants, all
     - 28 of 30
     - 28 of 30
   * - rsch_slice
     - mutants, control
     - 16 of 20
     - 16 of 20
   * - both
     - RTL simulation of the 13 runs
     - 5.7 s
     - 6.1 s
   * - both
     - simulated time of ``out_of_order``, ``core_reset``, ``ring_reset``
     - 11, 8, 8 us
     - 15, 10, 9 us

The sign-off command does not read these proofs, so they do not change its figures. The coverage figures did
not change either, because the three branches are still reached by no run. The wall times are from a machine
shared with place-and-route runs.

Commands
--------

::

   signoff run signoff/rsch_top.toml --only bench,coverage,mutants --out build/h2_top
   signoff run signoff/rsch_slice.toml --only bench,coverage,mutants --out build/h2_slice
   make -j4 formal                 # every proof, about 25 min on this machine (about an hour with one job)
   make formal-node_write_flag     # one of them

Not done
--------

- Slice 100 and the underflow branch rest on an argument over the whole top that no tool has checked.
- Top 110 stays a survivor, with a reason but without a test.
- The proof for slice 106 holds the ring clock at exactly four core cycles a period. It says nothing of a
  ring clock drifting against the core clock, beyond the margin that three core cycles leave in a ring cycle.
- The proofs for top 104 and slice 5 cover the table module alone. Slice 5 also rests on three rules of the
  pipeline that were read from its RTL and not proved: no table read while it initializes, a write only in the
  second cycle of the operation that read the row, and a read-only operation that hands back the row it read.
