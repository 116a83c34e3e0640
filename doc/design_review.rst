Design review
=============

Before design work began, the plan was reviewed against the requirements alone, by working concrete cases
through it by hand: ordinary operation, limits, errors and resets, and the budgets of area, pins, timing, clocks
and power. Only faults that could be shown with a failing case were reported. Rows R1 to R10 come from that
review. A second round of cases, read from the plan in the same way, gave rows S1 to S3, where parked events
restart and where a core reset meets the cores.

Before the slice RTL was written, the ordering and handshake rules were checked with the two Murphi models of
``make model``. They found six faults in the rules as first written. Rows M1 to M6 give the failing case of
each, with the block initialized and idle and ``rel_ready`` high unless stated.

Row B1 was found after the RTL was written, by a testbench probe of ring requests sent closer together than the
host's rule allows.

Each fix is now part of *Rectorite-SCH specification* or *Rectorite-SCH interface*. The last column names the
testbench run (``+test=NAME``) or other run that covers the row. For rows M1 to M6 it names the model that
found the case and the run that replays it, or the closest run where none does yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - R1
     - Two ADMITs on queue 5 (next 4, outstanding 4) in consecutive cycles. With one bypass entry for the whole
       operation the second reads stale rows and takes sequence 4 again or writes outstanding 5 instead of 6. Two
       COMPLETEs (sequence 0, then 2, with bit 1 set) lose the head update or write bit 1 back. The same happens
       for queues 4 and 5, which share a row.
     - serious
     - One bypass entry for each memory, holding the full row, keyed by bank and row.
     - ``same_queue``, ``make model`` (pipeline model)
   * - R2
     - Queue 7 at limit 4 among events spread at one a cycle. Its fifth ADMIT waits at the head of slice 0's
       class, slice 0 and R0 fill, and ``evt_ready`` falls. The block admits about 0.13 events a cycle.
     - serious
     - A parking buffer of 8 in each slice. The ADMIT class stalls only when it is full.
     - ``hot_queue``, ``credit_limit``
   * - R3
     - Queue 5 with head = next = 12 gets a completion for sequence 12. It releases an event never admitted, and
       the CREDIT drives outstanding below zero. A repeated completion for sequence 11 after its release sets the
       bit for sequence 75, which is released early.
     - serious
     - 16-bit head and next. A completion outside [head, next) or on a bit already set is dropped and counted.
       Outstanding stops at zero and an underflow is counted.
     - ``stray_completion``
   * - R4
     - A core reset while the cores hold 10 of 16 dispatch entries. The counter restarts at 16 and 10 old credit
       pulses return, so 26 dispatches can go into 16 entries. Completion credits are returned twice over in the
       same way.
     - serious
     - ``core_rst_n`` also resets the link partners' credit state. Transfers in flight are discarded, and a
       leftover completion is dropped by the R3 check.
     - ``core_reset``
   * - R5
     - After power-up or a core reset the flow table holds random data. Flow 0x009 goes to a random queue without
       a miss, and unknown values reach control outputs in a four-state simulation.
     - serious
     - Both banks are written to zero after ``core_rst_n`` (256 cycles), with ``evt_ready`` low and ring errors
       meanwhile.
     - ``core_reset`` (event for an unwritten flow), four-state simulation
   * - R6
     - A ring write of limit 0 never admits and wedges the queue's slice. Limit 100 lets a 65th event alias in
       the window, and two dispatches carry one queue and sequence.
     - serious
     - A limit outside 1 to 64 is answered with error 2 and not written.
     - ``config`` (writes 0, 65 and 127, reads back)
   * - R7
     - A write performed at core cycle 21, then a core reset at cycle 22 for 2 cycles. The held request looks like a
       new edge, the write is performed again after initialization while the ring was told it failed, and the late
       acknowledge is taken for the next access.
     - serious
     - The core side's edge detector resets to "seen". The ring side waits for the acknowledge to fall after an
       error, and "core ready" stays low through initialization.
     - ``ring_core_reset``, ``ring_reset``, ``make model`` (message model)
   * - R8
     - The 4,096 flow entries at two a word fill all 2,048 addresses of the top node, leaving none for the
       default queue and the counters.
     - minor
     - The flow table gets its own node code (1). Slices are told apart by a tied ``slice_id`` input.
     - ``config`` (flow 4,095, default queue, each slice node)
   * - R9
     - The platform Liberty of ``fakeregfile_128x64`` at 800 MHz gives about 4.4 mW against the stated 1.5 mW.
     - minor
     - Run-time Liberty copies without internal power or leakage, read by the flow and by sign-off. The stated
       figures enter the power analysis separately.
     - sign-off power of release 1.0's layouts on those copies, each register file at 1.500 to 1.504 mW and each
       bank at 3.000 to 3.011 mW (``runs/2026-12-23-power-basis.rst``)
   * - R10
     - The platform's register-file model is single-ported against its LEF, and both memory models OR the write
       data, so a cleared window bit stays set.
     - minor
     - Our own behavioural models behind the wrappers, with the LEF pin names and old data on a read during a
       write.
     - all runs on RTL and on the netlists
   * - S1
     - Queue 7 at limit 2 with two events outstanding and events 3 and 4 parked. A CREDIT of count 1 reissues
       event 3 as an ADMIT, which finds queue 7 parked and parks event 3 again behind event 4. The order breaks,
       and with the parking buffer full the reissue cannot start at all.
     - serious
     - REISSUE is its own operation. It skips the parked test, needs no free parking entry and removes the event
       only when it is sequenced.
     - ``hot_queue``, ``credit_limit``, ``make model`` (pipeline model)
   * - S2
     - Queue 7 at limit 8 with 8 outstanding and 8 parked. One release of count 8 returns 8 credits in one CREDIT,
       which reissues one event. The queue then runs with one event in flight instead of eight while events stay
       parked, and a limit raised over the ring wakes nothing.
     - serious
     - After a CREDIT, a limit write or a REISSUE, the oldest parked event is woken while parked events remain and
       outstanding is below the limit, one event of a queue at a time.
     - ``hot_queue``, ``config`` (raised limit)
   * - S3
     - Event A of queue 5 is dispatched with sequence 0, then a core reset. Queue 5 restarts at 0 and event B gets
       sequence 0. A's completion, sent after the reset, is taken for B, which is released before the cores have
       finished it. The block cannot tell the two apart, because a dispatch has no spare bits.
     - serious
     - An interface rule. A core reset requires the cores to discard all dispatched events and pending
       completions before new dispatches. The testbench models compliant cores.
     - ``core_reset`` (compliant cores, and a directed case that breaks the rule and shows the early release),
       ``make model`` (message model)
   * - M1
     - Queue 5 of slice 0 at limit 2. Events A, B and C enter back to back, A and B are dispatched and C parks.
       The release of A and B returns a CREDIT of 2, which wakes C. In the cycle after C's REISSUE is chosen, C
       is in cycle 2 and its woken mark is still set, so the arbiter chooses C again, and the second REISSUE
       dispatches C a second time with sequence 3.
     - serious
     - The REISSUE arbiter and the parking lookups skip the entry whose REISSUE is in cycle 2.
     - ``make model`` (pipeline model), ``hot_queue`` (every REISSUE of the run, and the bursts of four to a
       queue at limit 2 follow this case)
   * - M2
     - ``core_rst_n`` falls at ring cycle r0. In cycle r0 + 1 a write of a slice limit reaches the slice node,
       whose ring side still sees "core ready" high and the acknowledge low, and raises the request. The core
       reset ends while the synchronized request is high, so the edge detector, which leaves reset as "seen",
       starts no access. The node never answers and the ring stops.
     - serious
     - While the request is high and the synchronized acknowledge is low, a low "core ready" ends the request
       and the node answers error 1.
     - ``make model`` (message model), ``ring_core_reset`` (short core resets swept across a ring write to
       nodes 0, 1 and 4, each access answered once)
   * - M3
     - A slice performs a ring read of queue 3's limit (value 5) and raises the acknowledge. ``core_rst_n`` falls
       before the ring side samples the synchronized acknowledge, and the reset clears the result register. The
       ring side still sees the acknowledge high and answers kind 2 with data 0, which is not a legal limit.
     - serious
     - The core side's result register has no reset and is written only when an access completes.
     - ``make model`` (message model), ``ring_core_reset`` comes closest (a write's answer would carry the same
       reset value). The read and the sweep of the reset from 0 to 12 cycles after the access are not replayed
       in the bench yet.
   * - M4
     - The slice performs write A (queue 3's limit to 7) and raises the acknowledge. ``ring_rst_n`` falls for
       one ring cycle before the ring side reports A. In the first ring cycle after the ring reset, read B of
       queue 4's limit (value 2) arrives, the ring side raises its request, takes the stale acknowledge and
       answers B with 7. B is then performed and nobody takes its acknowledge.
     - serious
     - The ring side raises its request only while the synchronized acknowledge is low, also right after a ring
       reset.
     - ``make model`` (message model). ``ring_reset`` comes closest, but its access after the reset reads the
       register of the cut write, so a stale answer carries an accepted value and only the misplaced answer
       that follows can fail the run. Not replayed in the bench yet.
   * - M5
     - Write A of queue 3's limit gives ``access_valid`` while CREDIT and COMPLETE traffic at full rate keeps the
       CONFIG waiting for its 16 cycles. A ring reset in the next ring cycle clears the ring node's request
       fields, and the CONFIG then writes from the cleared fields.
     - serious
     - The core side registers the access fields when the access starts, and CONFIG uses that copy.
     - ``make model`` (message model). ``ring_reset`` comes closest (ring resets cut writes during traffic and
       the registers are read back), but it does not hold CONFIG off for 16 cycles. Not replayed in the bench
       yet.
   * - M6
     - As in M5, write A waits for its CONFIG slot when a ring reset drops the request. In the first ring cycle
       after the reset, read B of queue 4's limit (value 2) arrives and the request rises again. The CONFIG then
       performs A and raises the acknowledge, which the ring side takes as B's. B is answered with 7 and never
       performed.
     - serious
     - If the synchronized request falls during an access, the access completes without an acknowledge and the
       edge detector is armed again, so the next request starts its own access.
     - ``make model`` (message model). ``ring_reset`` comes closest, but it uses a ring reset of 9 cycles and
       does not hold CONFIG off for 16 cycles. Not replayed in the bench yet.
   * - B1
     - The host reads queue 60's limit at node 2 and sends a write of the same limit a few ring cycles later,
       before the read's answer is back. The bridge gives done when the acknowledge arrives, the node answers
       the read and drops its request, and the bridge waits in its drain state for the synchronized acknowledge
       to fall and for the node's request to be low. The write reaches the node in that time and is absorbed,
       so the drain state never ends and the node answers nothing more. A write that arrives while the node
       still holds the read passes on and comes back unanswered.
     - serious
     - The bridge gives done only when it leaves its drain state, and ignores the request while done is high.
       The node holds its request until done, so its answer leaves with the bridge idle. A request for a node
       that holds one is answered in place with kind 3 and error 4 (busy) and not carried out.
     - ``ring_gap`` (a read and then a write at each node, 1 to latency + 6 ring cycles apart), ``make model``
       (message model, with one request out of turn)

The first round also checked these points and found them sound: one class on each directional mesh link and
routes of at most two hops, freedom from deadlock among the three classes, dispatch and release with either east
port held, the window and the 7-bit counts at 64 outstanding, the release latency of 11 planned cycles, the
completion credit loop against 8 entries, the top and slice outlines with the sensor and flow-table placement and
the pin counts of channels and slice edges, the port budgets, the window update after a registered read at SS,
ring and sensor timing at 200 MHz and the split of IR drop between the levels.

Narrowed link buffers (release 1.1)
-----------------------------------

The change that sizes each mesh link buffer from its link's class (commit 6ffa9e9) and the 1.8:1 outline were
reviewed in the same way, against the requirements, the specification and the change, by working each router's
inputs and outputs, every legal class and destination, the bit positions that the ingress, egress and slice use,
and the outline's derivation. Rows L1 to L6 are the faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - L1
     - The top's sign-off configuration still listed, as registers that synthesis removed, class bits of router
       1, 2 and 3's injection buffers that are no longer stored. Sign-off's ``rtl`` check stopped on entries that
       match no register, so the top could not sign off.
     - serious
     - The three entries removed (commit e93f72f)
     - ``signoff run --only rtl`` on the new netlist, 6 of 6; release 1.1's sign-off
   * - L2
     - The interface gave bits [77:76] of ``mesh_data`` as the destination slice, which the router now drives to
       zero. A slice-boundary check written from the interface would fail on an ADMIT for queue 0x300.
     - minor
     - The interface states that the bits are zero on the slice link and unread
     - *Rectorite-SCH interface*, Flit table
   * - L3
     - The specification's sizes still described 80-bit buffers and 33,337 cells.
     - minor
     - Tables restated at release 1.0 and now
     - ``runs/2026-12-23-top-area.rst``
   * - L4
     - The specification's floorplan table, bank, sensor and channel figures were those of an older outline.
     - minor
     - Restated from the script's output for 291.6 x 162.0 um
     - ``flow/floorplan.py``, ``make check-targets``
   * - L5
     - The global route that the outline rests on had no row in the run table.
     - minor
     - Row top-grt-12 added
     - ``runs/runs.rst``
   * - L6
     - ``make router-class-bad`` showed only the injection-class assertion firing, so an edit that emptied any
       of the other four would pass.
     - minor
     - The damaged case drives all five, and the target requires each to fire
     - ``make router-class-bad``

The review also found sound: the class of each of the twelve router inputs, that no legal flit needs a turn that
was removed, that no payload bit which the slice or the egress reads is dropped, the dispatch link's restored
queue bits, resets and credits, scan, and the outline's growth and fill. The old and new RTL gave identical traces
at every top port and on every mesh and slice link in every bench run, ring_gap included, and a bounded comparison of each
router, old against new, found no difference to depth 12 or more.

Spare cells (release 1.2)
-------------------------

The plan to add spare cells at both levels was read against the flow's scripts before it was built, by
following each step that places, repairs, swaps or deletes cells after the point where the spares go in. Rows
S1 to S5 are the cases found then. S6 and S7 were found while the change was built, and S8 and S9 by its
first release run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - S1
     - The scan reorder after the tree deleted every unloaded ``BUF*`` or ``HB*`` cell, so it would delete a
       spare buffer, or stop with ODB-0362 on its ``dont_touch``, at the tree stage of both levels, past the
       point that CI reaches
     - serious
     - The reorder deletes only the buffers that it passed on the chains and left without loads
     - The tree stages of both levels in the release run, and the spare check on the final layouts
   * - S2
     - A spare flop off the chains fails CI's full-scan check and the scan shift simulation, and one on the
       chains with every pin tied fails the tie-off check
     - serious
     - Spare flops are scan flops created before the stitch step, with only the data input tied
     - CI's floorplan check (every scan flop on a chain, spare flops on the chains) and scan shift at both
       levels
   * - S3
     - ``dont_touch`` holds no place (the legalizer and the tree's placement move such cells) and
       ``global_connect`` skips ``dont_touch`` cells, so a spare moves or keeps its supplies open
     - serious
     - Spares and tie cells are placed on free sites, connected, fixed, and only then marked ``dont_touch``
     - The comparison of each spare's cell, place and orientation in the final layout with the inserting
       stage's, CI's supply check, LVS at both levels
   * - S4
     - Every stage after the spares sees a new placement, chain order and tree, so placed cells rise by more
       than the spares
     - moderate
     - Placed cells are given by kind against release 1.1
     - The table by kind in the release 1.2 record
   * - S5
     - A better bench test for mutant top 109 would break the locked bench
     - moderate
     - A proof in ``formal/``, or three attempts listed
     - ``make formal``; the survivors' record
   * - S6
     - The same deletion in S1 also removed the tree builder's dummy loads (``clkload*``), whose outputs are
       open by design, so the tree that was balanced was not the tree that was built (147 cells in the slice
       and 71 at the top in release 1.1)
     - moderate
     - Fixed with S1; the slice's tree keeps its 158 dummy buffers
     - The tree stage's log (``scan: 0 buffers without loads removed``) and the timing of the release run
   * - S7
     - The threshold swap's hold rounds turn low-threshold cells on short paths to regular threshold, and the
       spare flops are low-threshold cells on the chains' shift paths without ``dont_touch``, so a spare flop
       could change cell after the inserting stage
     - minor
     - The swap steps pass over every ``spare_*`` instance
     - The spare check's comparison with the inserting stage
   * - S8
     - The top's final port register step moves a gated clock branch to regular threshold when one register is
       more than 50 ps before the mean, without looking at the branch's hold; in the first release run it put
       ``u_slice3``'s dispatch outputs 5.1 ps over their hold budget at SS
     - serious
     - The step keeps a branch whose registers it would leave under 0 ps of hold and worse than before
     - The slice budget check in the release run, and the step's log line for each branch
   * - S9
     - Flat timing counts the input delays from the mean over every register of the block, which the slices'
       registers pull about 21 ps earlier than the top's own mean at SS, so the west inputs that pass the top's
       sign-off missed flat hold by up to 3.1 ps
     - serious
     - The flow asks 30 ps of extra hold at the west inputs (20 ps before), and 20 ps at the east inputs, whose
       paths set the top's setup
     - Flat timing in both modes at both corners in the release run

Metal-only drop_miss (release 1.3)
----------------------------------

The plan for ``drop_miss`` as a metal-only change of release 1.2's routed top was read against the sign-off's
notes on ECOs, frozen layouts and equivalence, and against the flow's scripts, before it was built. Rows E1 to E5
are the cases found then. E6 and E7 were found while the change was built.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - E1
     - The top's design file already has twelve runs, the most that the bench check takes, and an extra bench is
       neither run on the netlists nor counted at a release, so the new logic would go untested at gate level
     - serious
     - The patched bench is the ECO's main bench, with the new checks folded into the existing runs and every
       check of the locked bench kept
     - ``rsch_top_eco1`` bench, gate-level simulation, coverage and mutants; ``make eco-mutants-bad``
   * - E2
     - A full reroute moves neighbours and clock trunks where hold and port skew have a few ps and no buffer may
       be added
     - serious
     - Only the ECO's nets are routed, every other net held as special wiring; a goal on ``nets_rerouted``
     - ``frozen`` and ``goals`` of ``rsch_top_eco1``; hold, port skew, flat timing and budgets against release
       1.2 in the release record
   * - E3
     - ``dont_touch`` on spares, tie cells and tie nets refuses the rewiring
     - moderate
     - The ECO step clears it on the spares it uses and on their tie nets, and marks the tie nets again
     - The ECO stage of the release run; ``make eco-check-targets`` (unused spares still tied and marked)
   * - E4
     - The hand-off would pair the ECO's GDS with release 1.2's LEF and Liberty
     - moderate
     - Every top view of release 1.3, and the flat timing and budget reports, come from the ECO's database
     - ``make handoff`` (MANIFEST)
   * - E5
     - A mutant of the new logic would pass CI
     - moderate
     - CI runs coverage and mutants of the ECO's configuration, and the hand mutants of the new logic
     - ``make ci``
   * - E6
     - An inverter after the lookup's miss OR2 left the admit buffer's entry clock gates 29 ps of setup at SS,
       under the 62.5 ps asked of a new path
     - serious
     - The hit is a NOR2 of the OR2's two inputs, and the push's OA21 stands beside it and drives the wire
     - ``make eco-paths`` at both corners in both modes
   * - E7
     - The router keeps no corner or end-of-line spacing against special wiring, so routes that it finds clean
       break those rules next to held nets once spliced (17 markers)
     - serious
     - The held nets' wiring becomes obstructions in the scratch layout, against which the router keeps every
       rule; keep-outs at the markers and neighbours kept as regular nets had failed
     - ``routing`` of ``rsch_top_eco1``; ``eco1_check.tcl`` lists any marker

Reset cases
-----------

The requirements ask for each reset alone, each in mid-traffic, and an access in the first cycle after each
reset ends. The table gives the testbench run that covers each case. The scoreboard also checks the ports in
every run. From the first core edge of a core reset ``evt_ready`` and ``rel_valid`` are low, and from the second
edge ``dsp_valid`` and ``cmp_credit`` are low as well. From the second ring edge of a ring reset
``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Case
     - Run
     - What it checks
   * - ``core_rst_n`` alone
     - ``core_reset``
     - ``ring_rst_n`` stays high. In an 80-cycle core reset a ``status`` read is refused with error 1, and a
       sensor read sent during the reset is answered as usual. Afterwards ``default_queue``, the flow table
       and the counters read zero, and the dispatch credit count is back at 16.
   * - ``core_rst_n`` in mid-traffic
     - ``core_reset``
     - The reset falls with the cores holding dispatch entries, completions in flight and events waiting at the
       port. The ports go quiet as above, leftover completions are dropped and counted, and new traffic drains
       with every check afterwards.
   * - First access after ``core_rst_n``
     - ``core_reset``
     - An event offered through the reset is taken at the first edge of ``evt_ready`` and goes to queue 0 as a
       flow miss. A completion queued in the first cycle goes out one cycle after the first credit. A ring word
       sampled at the first ring edge after the port rises is refused with error 1 by nodes 0, 1 and 3, and the
       refused limit write leaves the limit at 64, while the sensor node answers as usual.
   * - ``ring_rst_n`` alone
     - ``ring_reset``
     - Core traffic runs on through 22 ring resets and drains with every check. Limits, flow table entries and
       ``default_queue`` keep their values.
   * - ``ring_rst_n`` in mid-traffic
     - ``ring_reset``
     - Resets of nine ring cycles fall 1, 3, 5 and 8 ring cycles into a write to nodes 0, 1, 2 (two registers)
       and 6, with traffic on slice 0 holding its CONFIG operations back. The cut write has taken effect once or
       not at all, as the read-back shows.
   * - First access after ``ring_rst_n``
     - ``ring_reset``
     - A write sampled at the first ring edge after the port rises is dropped, with no answer and no effect
       (nodes 0 and 2). A read sampled at the fourth edge, the first after the ring logic leaves reset, is
       answered with the value of its own register and never with the acknowledge of the cut write.

The quiet ports from the first edge, the word dropped in the first ring cycle and the ring word in the first
ring cycle after a core reset were added to the bench with this table. ``ring_core_reset`` adds core resets
during ring accesses: a 10-cycle reset swept across accesses to nodes 0, 1 and 4, writes swept over the end of
slice 0's initialization, and 4-cycle resets.
