Integration notes
=================

Rectorite-SCH is the ordered event scheduler of the DPU, one instance per chip. It is a hard block of
291.600 x 162.000 um (1.80:1) in ASAP7, built from the top ``rsch_top`` and four placements of the hardened slice
``rsch_slice`` (102.708 x 73.992 um). Its outline also holds the two flow-table banks, the slices' 16 register
files and the thermal group's sensor ``tv_sensor``. The ports and registers are specified in *Rectorite-SCH
interface*, and the design and its budgets in *Rectorite-SCH specification*.

Both levels are signed off in release 1.3: the slice, release 1.2's top built against the slice's views, and the
ECO of that top that release 1.3 ships each give SIGNOFF PASS (see Status).

Hand-off views
--------------

``make handoff`` brings both levels up to date, up to the routed GDS and the timing views, and copies the views
into ``build/handoff``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``build/handoff``
     - Content
   * - ``rsch_top/6_final.gds``
     - the assembled top, with the slices' layout merged in
   * - ``rsch_top/rsch_top.lef``
     - abstract: outline, signal pins, supply pins on M9, obstructions on M1 to M9 over the whole outline
   * - ``rsch_top/rsch_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF
   * - ``rsch_top/6_final.v``
     - routed netlist without physical-only cells, the slices as instances of ``rsch_slice``
   * - ``rsch_top/6_final.spef``
     - parasitics extracted by the flow
   * - ``rsch_top/6_final.sdc``
     - constraints as the flow wrote them at its last stage
   * - ``rsch_top/spares.csv``
     - the top's spare cells: instance, group, cell, place, orientation, status, each input with its tie cell and
       net, outputs, clock and scan pins
   * - ``rsch_slice/``
     - the same nine files for the slice, for timing and checks that descend into it
   * - ``tv_sensor/``
     - ``tv_sensor.lef``, ``tv_sensor_ss.lib``, ``tv_sensor_tt.lib``, ``tv_sensor_ff.lib``, ``tv_sensor.cdl`` (LVS)
       and ``tv_sensor.sv`` (behavioural model)
   * - ``reports/flat_timing/MODE-CORNER/``
     - flat timing across both levels: ``summary.txt``, ``setup.rpt``, ``hold.rpt``
   * - ``reports/budgets/MODE-CORNER/``
     - the slice's port budgets in all four placements: ``budgets.txt``
   * - ``reports/gds_cells.txt``
     - shapes of the slice's and the sensor's cells in the top's GDS
   * - ``MANIFEST``
     - the commit and the SHA-1 of every other file

The views are made as follows:

- The LEF and Liberty views of each level are written by ``flow/scripts/timing_view.tcl`` from the final database
  and its SPEF, one corner per session, because a second corner loaded beside the first takes over its clock arcs.
  The constraints are read at the function-mode clocks and without a driving cell on the inputs, since
  ``write_timing_model`` would count that cell into every arc. The clocks' source latency is set to zero, so each
  view carries its level's own tree insertion delay from the clock pin.
- The SPEF is the flow's extraction with the platform's rules. The kit has one set of RC rules, which serves the
  slow and the fast corner alike.
- The SDC gives each port budget against a reference register next to the mean arrival of its clock, as the flow
  resolved it, and sets no mode. The source constraints are ``flow/sdc/rsch_top.sdc`` and
  ``flow/sdc/rsch_slice.sdc``. They take the mode from ``SIGNOFF_MODE`` and set ``scan_en`` and ``test_mode`` by
  case analysis (0 in ``func``, 1 in ``shift``).
- The sensor's views are written by us from the thermal group's figures (specification, section Sensor). The
  Liberty gives the same figures at every corner, and the CDL is a black box with pins only. The sensor's layout
  comes from the thermal group and is not in our GDS.
- The reports are copied as ``make flat-timing`` and ``make check-budgets`` last left them in ``build/checks``.
  ``make handoff`` does not run them, while ``make signoff`` runs both before it. Flat timing reads both levels'
  final netlists with the parasitics that sign-off extracted for each instance, in ``func`` and ``shift`` at SS
  and FF.
- ``flow/check_gds_cells.py`` writes ``gds_cells.txt``. It counts the shapes of ``rsch_slice`` with every cell
  placed in it, and stops the hand-off when there are none, as in a top streamed out before the slice's layout
  was merged. It reports ``tv_sensor`` and every other cell without a shape but does not fail on them.
  ``make handoff-check-bad`` shows it refusing a small top whose slice cell is empty.
- ``MANIFEST`` begins with ``# commit`` and the output of ``git rev-parse HEAD``. If the working tree differed
  from that commit, the lines of ``git status --porcelain`` follow, each behind ``#``. Then comes one line for
  each file, its SHA-1 and its path in ``build/handoff``, sorted by path. A copy is checked in its folder with
  ``grep -v '^#' MANIFEST | sha1sum -c``.

Spare cells
-----------

Each level holds groups of spare cells for a change made in metal only (specification, section Spare cells):
20 groups in the slice, which every placement of it carries, and 26 in the top's spine. A group has two scan
flip-flops on ``core_clk`` (three with one on ``ring_clk`` near the ring logic), an inverter, a buffer, a NAND2,
a NOR2, an AO21, an OA21 and an XOR2, and every standard cell of the level lies within 25 um (x plus y) of each
gate of some group. ``spares.csv`` of each level lists them.

A change uses them as follows:

- Pick a group within reach of the logic to change, from the list's places. A slice change uses the slice's
  groups and applies to all four placements.
- Disconnect the gate's inputs from the group's tie net, wire them to the signals, and wire its output to its
  new loads. Unused inputs stay on the tie net.
- A spare flop's data input leaves the tie net for the new signal. Its clock, scan enable and scan connections
  stay as they are, so the chains keep their length and order. Its ``QN`` already drives the next flop's scan
  input and may drive new logic as well.
- The spares are fixed and ``dont_touch`` in the database (the flops are only fixed), so an ECO run leaves their
  places alone. The change is routed with the other wires held, re-extracted and signed off as an ECO with its
  own configuration.

Release 1.3: the spares used
----------------------------

Release 1.3 adds ``drop_miss`` (*Rectorite-SCH interface*, node 0, register 0x000) by a metal-only change of the
top. It uses nine spares of the top's groups 06, 08 and 11, and the hand-off's ``spares.csv`` of the top names each
in its column ``used by``:

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Spare
     - Cell
     - Role
     - Place (um)
   * - ``spare_06_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - lookup hit
     - 146.50, 31.45
   * - ``spare_06_oa21``
     - ``OA21x2_ASAP7_75t_R``
     - admit push
     - 146.53, 31.73
   * - ``spare_08_flop_0``
     - ``SDFHx1_ASAP7_75t_L``
     - ``drop_miss`` register
     - 145.34, 59.53
   * - ``spare_08_nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - ``drop_miss`` hold
     - 146.18, 59.53
   * - ``spare_08_oa21``
     - ``OA21x2_ASAP7_75t_R``
     - ``drop_miss`` write
     - 146.53, 59.80
   * - ``spare_11_oa21``
     - ``OA21x2_ASAP7_75t_R``
     - ``drop_miss`` reset
     - 146.53, 66.28
   * - ``spare_08_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - answer read
     - 146.50, 59.53
   * - ``spare_08_ao21``
     - ``AO21x1_ASAP7_75t_R``
     - answer source
     - 146.18, 59.80
   * - ``spare_11_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - answer select
     - 146.50, 66.02

The change reroutes 22 nets, the ones that it connects, on M1 to M6 and the vias V1 to V5. Every other net keeps its
wiring, so the masks of M7 to M9 and V6 to V8 and all base layers (cells, fill and wells) are those of release
1.2. The slice is not touched. The used group's other spares stay tied, open and ``dont_touch``. The reach of what
is left is reported, not held: 2,263 of the top's 26,251 cells no longer have a complete group within 25 um.
Release 1.3's top views (GDS, netlist, SPEF, SDC, LEF and Liberty) and the flat timing and budget reports come
from the ECO's database.

The picture below (``runs/rsch_top_eco1_nets.png``, written by ``make eco-picture`` from release-1.3-run-1's
database) shows where the new wiring runs: the 22 nets over the placement around groups 06, 08 and 11, with the
registers block's and the admit buffer's cells marked and the used spares ringed. Most of the wiring near groups
08 and 11 belongs to nets that the change taps and that were routed again whole: a branch of the core reset's
buffer tree and the register bridge's access nets (data bit 10, write and address bits 0 and 1). The two long wires
to the west on M5 and M6 carry the admit push and ``lookup_valid`` to the admit buffer's entry clock gates.

.. image:: ../runs/rsch_top_eco1_nets.png
   :width: 60%

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rsch_top``
     - ``rsch_slice``
   * - Outline
     - 291.600 x 162.000 um (``DIE_AREA`` of ``build/rsch_top/floorplan.mk``)
     - 102.708 x 73.992 um (``SIZE`` of ``rsch_slice.lef``)
   * - Signal pins
     - 400 on all four edges, on M4 and M6 (west, east) and M5 and M7 (north, south)
     - 305 on M4, all on the east edge as drawn (R0)
   * - Supply pins
     - ``VDD`` and ``VSS`` on the M9 straps, ``VDDA`` and ``VSSA`` on the sensor rail's M9 straps
     - ``VDD`` and ``VSS`` on the M6 straps, each net every 5.4 um across the core
   * - Layers
     - signals on M1 to M7, M8 and M9 for power only, all nine obstructed over the whole outline
     - M1 to M6, all obstructed

The block is placed in R0. Its pins are grouped by edge:

- West: the event and completion links, in the mouth of the west channel between the north and south slices,
  near mid-height.
- East: the dispatch and release links, in the mouth of the east channel.
- North: the ring, ``ring_clk`` and ``ring_rst_n``, over the spine.
- South: ``core_clk``, ``core_rst_n`` and the test ports, over the spine.

The packet input and the far side of the completion network sit to the west of the block, and the consumers of
dispatches and releases to the east. No chip wiring may cross the block, because it uses every layer over its
whole outline.

The slices stand in the four corners with their pins facing the spine and their mesh pins nearest the channel:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Corner
     - Orientation
     - Queues
   * - ``u_slice0``
     - NW
     - R0
     - 0 to 255
   * - ``u_slice1``
     - NE
     - MY
     - 256 to 511
   * - ``u_slice2``
     - SW
     - MX
     - 512 to 767
   * - ``u_slice3``
     - SE
     - R180
     - 768 to 1023

Port budgets
------------

Top
~~~

A budget is the delay outside the block. It counts from the clock as it reaches the block's registers, at the
mean arrival of the built tree, and not from the clock pin. The Liberty views carry that insertion delay, so chip
timing with them sees the same budget. Minimum delays are zero. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs see 10 fF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 40

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - west
     - ``core_clk``
     - 560 ps
   * - ``cmp_valid``, ``cmp_data``, ``cmp_credit``
     - west
     - ``core_clk``
     - 680 ps
   * - ``dsp_valid``, ``dsp_data``, ``dsp_credit``
     - east
     - ``core_clk``
     - 680 ps
   * - ``rel_valid``, ``rel_data``, ``rel_ready``
     - east
     - ``core_clk``
     - 500 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - north
     - ``ring_clk``
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - south
     - the chain's
     - 40% of the chain's period: 500 ps or 2.0 ns in ``func``, 4.0 ns in ``shift`` (3.0 ns for ``scan_in``)
   * - ``scan_en``, ``test_mode``
     - south
     - ``core_clk``
     - 0 ps, settled before the test starts
   * - ``core_rst_n``, ``ring_rst_n``
     - south, north
     - its own
     - at most 1.25 ns to every register, no hold check

Every output comes straight from a flip-flop except ``evt_ready`` and ``rel_valid``, which pass through an AND
with the top's core reset synchronizer. Chip timing therefore sees a path from ``core_rst_n`` to both.

Slice
~~~~~

Each signal port of the slice goes straight into a flip-flop or comes straight from one, and each side of a path
across the boundary gets 40% of the period. Every output holds its value for 50 ps after the slice's mean clock
arrival, because the top's receiving registers may be clocked that much later than the slice's. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs see 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``mesh_valid``, ``mesh_data``, ``dsp_credit``, ``rel_credit``
     - ``core_clk``
     - 0.50 ns
     - 0
   * - ``mesh_credit``, ``dsp_valid``, ``dsp_data``, ``rel_valid``, ``rel_data``
     - ``core_clk``
     - 0.50 ns
     - -50 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 2.0 ns
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2.0 ns
     - -50 ps
   * - ``scan_in`` (chains 0 to 2 on ``core_clk``, chain 3 on ``ring_clk``)
     - the chain's
     - 0.50 ns or 2.0 ns, 4.0 ns in ``shift``
     - 0
   * - ``scan_out``
     - the chain's
     - as ``scan_in``
     - -50 ps
   * - ``slice_id``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0.25 ns, 4.0 ns in ``shift``
     - 0
   * - ``core_rst_n``, ``ring_rst_n``
     - its own
     - 1.25 ns to every register
     - no hold check

The slice meets its outputs' hold budget with 9.6 ps to spare at FF (release 1.1). ``make check-budgets``
holds every pin of the four placements to these budgets in the flat design. In release 1.1 every group fits in
both modes at SS and FF; the hold side keeps at least 30.7 ps at FF and 22.9 ps at SS. The top's flow repairs its
hold against copies of the slice's views that ask these budgets (see the specification, Slice port budgets).

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Net
     - Voltage
     - Use
   * - ``VDD``, ``VSS``
     - 0.7 V
     - digital supply of both levels, the banks and the register files
   * - ``VDDA``, ``VSSA``
     - 0.7 V
     - the sensor's analog rail and its ground, connected to nothing else in the block

The grids are built as follows:

- Slice: M1 and M2 rails, M5 straps of each net every 2.7 um and M6 straps every 5.4 um. The M6 straps are the
  slice's supply pins.
- Top: rails and M5 and M6 straps in the spine and channels, M7 straps of each net every 2.7 um, which also land
  on the slices' M6 pins, and an M8 and M9 mesh of 2 um straps every 6 um. The M9 straps are the block's supply
  pins.
- Sensor rail: its own M9, M8 and M7 straps over the sensor, down to the sensor's M6 bars. The digital straps
  keep 6 um away from the sensor on every layer, and no signal runs below M6 over it.

We feed the mesh from bumps on a 40 um grid centred on the outline, seven columns by four rows, at
x = 25.8 + 40i um and y = 21.0 + 40j um (i from 0 to 6, j from 0 to 3). A site carries ``VDD`` where i + j is
even and ``VSS`` where it is odd, and each 16 um bump feeds the M9 straps of its own net under it. The site over
the sensor (145.8, 101.0) carries the sensor rail instead, as two 10 um bumps on the rail's own M9 straps,
``VDDA`` 8 um to the west and ``VSSA`` 8 um to the east. That gives 14 ``VDD``, 13 ``VSS``, one ``VDDA`` and one
``VSSA`` bump. ``flow/scripts/top_bumps.tcl`` writes the points, and the top's sign-off configuration
(``signoff/rsch_top.toml``, table ``[power]``) takes them as the sources of its drop analysis. The chip's bump
map must match these sites, or the drop must be analysed again with the chip's own. The chip brings ``VDDA`` and
``VSSA`` from its analog supply to their two bumps and connects nothing else there.

The specification allows 2% static drop on each rail. Because the drops of the two levels add, we share it out
as 0.5% inside the slice and 1.5% at the top. The sensor rail exists only at the top and is held to 1.5%. The
chip's own grid drop comes on top of these and must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Rail
     - Limit
     - Measured
     - Run
   * - slice ``VDD``, ``VSS``
     - 0.5%
     - 0.231%, 0.233%
     - release-1.1, slice
   * - top ``VDD``, ``VSS``
     - 1.5%
     - 0.654%, 0.603%
     - release-1.1, top
   * - sensor ``VDDA``, ``VSSA``
     - 1.5%
     - 0.050%, 0.046%
     - release-1.1, top

Macro power is taken as the specification states it: 1.5 mW for each register file, 3 mW for each flow-table bank
and 0.4 mW for the sensor. Logic power comes from the workload run's activity over its traffic window (2,483.281
to 4,983.281 ns), where the block sustains one event a cycle. Sign-off gives 9.90 mW for one slice and 54.13 mW
for the block (release 1.1). Release 1.0's figures of 26.7 and 124.1 mW also counted the memories' clock pin
energy from the platform's Liberty and averaged over the ring configuration; on the present basis they are 9.90
and 55.45 mW.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``core_clk``
     - 800 MHz
     - 100 MHz
     - all data paths, memories and the flow table, the core side of each ring bridge
   * - ``ring_clk``
     - 200 MHz
     - 100 MHz
     - ring nodes, the ring side of each bridge, the sensor node and the sensor

The two clocks are asynchronous to each other. The block builds its own trees, and the chip delivers each clock
to its pin with the insertion delay and skew that its own tree budget allows. The top's registers see a mean
``core_clk`` insertion delay of 396 ps at SS and 241 ps at FF from the pin (sign-off's port skew check,
release 1.1).

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously. Each level releases each reset
through its own three-stage synchronizer in the reset's domain, and the logic behind it resets synchronously.
The clock must therefore run during reset, and a reset must stay low for at least four cycles of its clock. A
reset that is low from power-up, with no falling edge, resets the logic at the first clock edges.

The resets need no order between them, and each one alone leaves the other domain running. We bring the block up
in this order:

#. Start both clocks with both resets low, and keep them low for at least four cycles of each clock. The cores,
   as partners on the completion and dispatch links, are held in reset with ``core_rst_n``.
#. Release both resets, in either order. The ring logic leaves reset at the third ``ring_clk`` rising edge after
   ``ring_rst_n`` rises, and words that reach ``ring_in`` before then are dropped.
#. After ``core_rst_n`` rises, each slice clears its memories (128 cycles) and the ingress clears the flow table
   (256 cycles). Within 300 ``core_clk`` cycles ``evt_ready`` rises, the eight completion credits follow and the
   ``status`` register reads 1. Until then ring accesses to nodes 0 to 5 are answered with error 1. The sensor
   node (6) answers as soon as the ring is out of reset.

After initialization every flow-table entry is not valid, so events go to ``default_queue`` (0) until the host
has written the table.

A later ``core_rst_n`` alone clears all queues and the flow table and runs the same initialization, while the ring
keeps running. A later ``ring_rst_n`` alone loses the words on the ring, and a pending access gets no answer.

Configuration ring host
-----------------------

The ring enters and leaves on the north edge. A word is 48 bits {kind 2, node 3, address 11, data 32}, sent with
its valid high for one ``ring_clk`` cycle, at most one a cycle and with no back-pressure. Node 0 holds the top's
registers, node 1 the flow table, nodes 2 to 5 the slices and node 6 the sensor. The node that owns a request
answers it in its place, with kind 2 and the data, or kind 3 and an error code.

The host must keep these rules:

- It keeps one request outstanding and waits for its answer on ``ring_out`` before it sends the next. It must not
  rely on a fixed latency. An access to nodes 0 to 5 is answered within 20 ``ring_clk`` cycles of its word at
  ``ring_in``, and one to node 6 within 9, plus one cycle for each passing word that the answer meets. Only an
  access that meets a reset, or the next one to a node at which a reset cut one, can take longer.
- It repeats an access that got error 1 (not ready), which comes while the core side is in reset or initializing.
- After a ring reset it assumes that a cut access may have been carried out once, and reads back any register
  whose write was cut.

A host that breaks the first rule still gets an answer to every request, and the ring keeps working. A second
request that reaches its node while the node still holds one comes back as kind 3 with error 4 (busy), carrying
the request's node and address, and is not carried out. The host may send it again once the first answer is back.
A second request that reaches its node after the node has answered is carried out as usual. Nodes 0 and 1 share
one ring node, so a request for either is refused while it holds one for the other. Errors 2 (value out of range)
and 3 (no such register) are given in *Rectorite-SCH interface*, section Registers.

Link partners' obligations
--------------------------

- The cores are reset by ``core_rst_n`` together with the block. After a core reset they discard all dispatched
  events and all pending completions before they accept new dispatches. Their completion credit count starts at
  zero and their dispatch buffer holds 16 free entries.
- The cores send one completion for each dispatched event, with the queue and sequence of its dispatch, and one
  ``dsp_credit`` pulse for each dispatch entry they free. To receive one dispatch per cycle they return each pulse
  within 13 cycles of the dispatch (the block samples it at most 13 ``core_clk`` edges after the edge at which
  the cores sampled ``dsp_valid`` high). The block's own registers take the other 3 cycles of the 16-entry loop,
  and a slower return only lowers the dispatch rate.
- The completion partner sends only with a credit.
- The event source and the release consumer follow the valid/ready rule and are not reset with the block.
  ``evt_ready`` and ``rel_valid`` fall as soon as ``core_rst_n`` falls, so nothing is transferred during a reset.
  Events already taken and releases not yet taken are lost.
- While the event source and the release consumer keep running, ``core_rst_n`` must be asserted in step with
  ``core_clk``, so that the fall of ``evt_ready`` and ``rel_valid`` reaches them on a path timed within one
  ``core_clk`` cycle (1.25 ns). Otherwise both partners must be reset with the block at a core reset, or
  synchronize these two signals.

*Rectorite-SCH interface*, section Obligations of the link partners, shows what happens when the cores break the
first two rules. The block cannot detect it.

Test
----

The scan is full. In ``func`` both ``scan_en`` and ``test_mode`` are low. In ``shift`` both are high, both clock
ports carry the 100 MHz scan clock and ``test_mode`` hands each reset straight to its port. Every flip-flop is on a
chain except the first stage of each synchronizer and the three flops of each reset synchronizer, which keep
their asynchronous clear. Chains stay inside one clock domain and are balanced within it. Every stage of a chain
is an ``SDFH`` scan flop, whose output is inverted, so a chain inverts once per flop.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Chains
     - Lengths
   * - ``rsch_slice``
     - 4
     - chains 0 to 2 on ``core_clk`` with 1,317 flops each, chain 3 on ``ring_clk`` with 185
       (``make scan-shift-slice``, release 1.1)
   * - ``rsch_top``
     - 16
     - chain 4s + c carries chain c of slice s and a share of the top's flip-flops of the same domain, so chains 3,
       7, 11 and 15 are on ``ring_clk``. With the slices' chains, the 12 ``core_clk`` chains hold 1,782 or 1,783
       flops and the 4 ``ring_clk`` chains 289 (``make scan-shift-top``, release 1.1)

``make scan-shift-slice`` and ``make scan-shift-top`` shift two patterns through every chain of the final
netlists. No test patterns are part of the hand-off.

Estimates
---------

The memories are the platform's abstract models, ``fakeregfile_128x64`` (four in each slice) and
``fakeram_256x128`` (the two banks). Each has a LEF and a Liberty view at the typical corner only, and no layout,
so their cells in the GDS are empty and LVS takes them as their LEF pins. Timing at SS and FF uses the typical
view with 10% derate on their arcs. Every path through a memory, the Liberty views of both levels and the flat
timing are therefore estimates in that respect.

The flow and sign-off read the memories' Liberty without internal power or leakage, since the platform's register
file alone would imply about 4.4 mW at 800 MHz, and sign-off adds the figures that the specification states. The power and static
drop figures rest on those figures and are estimates. So is the sensor, whose views we wrote from its stated
figures.

Status
------

The design is signed off. Release 1.3 is commit 75005e0: one ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone rebuilt the slice and release 1.2's top, applied the ECO, gave SIGNOFF PASS at ``rsch_slice``, ``rsch_top``
and ``rsch_top_eco1`` and passed every check of ours, and ``signoff run --release`` passed at all three
(``runs/2026-12-24-release-1.3.rst``). The views in ``build/handoff`` that ``make handoff`` writes from that commit
are the release's views, and ``MANIFEST`` names the commit. Release 1.2 is commit 7467729
(``runs/2026-12-23-release-1.2.rst``), release 1.1 commit e93f72f and release 1.0 commit b447097.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Result
     - Run
   * - slice sign-off
     - SIGNOFF PASS, 28 checks
     - release-1.3-run-1
   * - slice outline, cells
     - 102.708 x 73.992 um, 19,860 placed cells, 59.8% utilization
     - release-1.3-run-1
   * - slice timing
     - setup +22.4 ps at SS, hold +5.5 ps at FF
     - release-1.3-run-1
   * - top sign-off (``rsch_top_eco1``)
     - SIGNOFF PASS, 30 checks (setup, hold, clocks, slew, drop, power, DRC, LVS, frozen, levels and goals among
       them)
     - release-1.3-run-1
   * - top outline, cells
     - 291.600 x 162.000 um, 26,251 placed cells, none added, removed, moved or resized by the ECO
     - release-1.3-run-1
   * - top timing
     - setup +123.2 ps at SS; hold +8.1 ps at FF, +14.8 ps at TT, +27.3 ps at SS; port skew 52.4 ps at SS
     - release-1.3-run-1
   * - flat timing across both levels
     - met at SS and FF in both modes; setup +32.2 ps at SS, hold +5.5 ps at FF
     - release-1.3-run-1
   * - slice budgets in four placements
     - met in both modes at SS and FF; hold side at least 33.2 ps at FF, 19.3 ps at SS
     - release-1.3-run-1
   * - release latency
     - 11 cycles (limit 16)
     - sign-off bench
   * - admissions, completions, releases
     - 1,000 per 1,000 cycles each, home slice in turn
     - sign-off bench

``signoff/pending`` is empty.
