Integration notes
=================

Rectorite-SCH is the ordered event scheduler of the DPU, one instance per chip. It is a hard block of
280.96 x 156.07 um (1.80:1) in ASAP7, built from four placements of the slice ``rsch_slice`` and the top
``rsch_top``, with 18 memories and the thermal group's sensor inside its outline. It holds about 108,000
standard cells so far, before the top's clock tree. The ports and registers are specified in
*Rectorite-SCH interface*, and the design and its budgets in *Rectorite-SCH specification*.

Hand-off views
--------------

The Makefile builds these views from the routed databases of both levels. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - the assembled top with the four slices and the two flow-table banks. The sensor is an empty black box, and
       its layout comes from the thermal group.
     -
   * - LEF
     - the top's abstract: outline, signal pins, supply pins on M9, obstructions on M1 to M9
     -
   * - Liberty
     - timing model of ``rsch_top``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode ``func``
   * - Netlist
     - Verilog of ``rsch_top`` and ``rsch_slice`` as routed
     -
   * - SPEF
     - extracted parasitics of the top, and of the slice for each of its four instances
     - SS and FF
   * - SDC
     - the block's constraints with the port budgets
     - ``func`` and ``shift``
   * - Sensor views
     - ``views/tv_sensor.lef``, ``views/tv_sensor_ss.lib``, ``tv_sensor_tt.lib`` and ``tv_sensor_ff.lib``,
       ``views/tv_sensor.cdl`` (LVS) and ``views/tv_sensor.sv`` (behavioural model), written by us from the
       thermal group's figures
     - SS, TT and FF with the same figures
   * - Reports
     - the slice's port budgets and the flat timing reports across both levels with extracted parasitics
     - SS and FF, both modes

The Liberty is written one corner per session, from an SDC without a driving cell on the inputs, because a
driving cell there would be counted into every arc. The memories' timing rests on the platform's abstract
models, which have a typical view only, so the block's timing views are estimates in that respect. They carry
10% derate on the memory arcs.

Placement in the chip
---------------------

The block is placed in R0. The pins are grouped by edge:

- West edge: the event and completion links, at the mouth of the west channel, on M2, M4 and M6.
- East edge: the dispatch and release links, at the mouth of the east channel, on M2, M4 and M6.
- North edge: the ring, ``ring_clk`` and ``ring_rst_n``, over the spine.
- South edge: ``core_clk``, ``core_rst_n`` and the test ports, over the spine.

The packet input and the far side of the completion network sit to the west of the block, and the consumers of
dispatches and releases to the east. Their wires must fit the delays outside the block given in
*Rectorite-SCH interface*, section Ports (560 ps for events, 680 ps for completions and dispatches, 500 ps for
releases, 2.0 ns for the ring).

The block uses M1 to M7 for signals and M8 and M9 for power over its whole outline, so no chip wiring may cross
it. The sensor inside needs its separate rail bumps above it (see Power).

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - What the chip provides
   * - ``core_clk``
     - 800 MHz in function mode, the 100 MHz scan clock in shift mode
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``core_clk``, the 100 MHz scan clock in shift mode
   * - ``core_rst_n``
     - active low, asserted asynchronously, held for at least four ``core_clk`` cycles with the clock running.
       It also resets the cores' side of the completion and dispatch links. ``evt_ready`` and ``rel_valid``
       fall with it, through an AND with the block's reset synchronizer, so chip timing sees a path from
       ``core_rst_n`` to both. The block is ready for traffic within 300 ``core_clk`` cycles after it rises.
   * - ``ring_rst_n``
     - active low, asserted asynchronously, held for at least four ``ring_clk`` cycles with the clock running
   * - ``test_mode``, ``scan_en``
     - low in function mode, high in shift mode, settled before the test starts
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, 3, 7, 11 and 15 on ``ring_clk`` and the rest on ``core_clk``

A reset port that is low from power-up, with no falling edge, resets the logic at the first clock edges. The
chip may therefore hold both resets low from power-up, as long as the clocks run for the four cycles above
before each reset rises.

The block builds its own clock trees. The chip delivers each clock to its pin with the insertion delay and skew
that its own tree budget allows. The block's registers see a mean ``core_clk`` insertion delay of 417 ps at SS and
252 ps at FF from its pin (top-cts-2, before detailed routing), and the slices are balanced to that mean.

Power
-----

- ``VDD`` and ``VSS``: the digital supply at 0.7 V, on the block's M8 and M9 mesh, fed from the chip's bump
  points over the whole outline.
- ``VDDA`` and ``VSSA``: the sensor's 0.7 V analog rail and its ground, on their own bump points on M8 and M9
  above the sensor, apart from the digital mesh. The chip must bring these two nets to those bumps from its
  analog supply and connect nothing else there. The sensor draws about 0.4 mW.

The block's static drop is held to 2% of each supply, 0.5% inside the slice and 1.5% at the top, measured from
its own bump points. The chip's own grid drop comes on top of that and must be budgeted by the chip. Macro power
is taken at 1.5 mW for each of the 16 register files, 3 mW for each of the two flow-table banks and 0.4 mW for
the sensor. The block's total power comes from the workload run's activity and has not been measured yet.

Link partners' obligations
--------------------------

- The cores, as partners on the completion and dispatch links, are reset by ``core_rst_n`` together with the
  block. After a core reset they discard all dispatched events and all pending completions before they accept
  new dispatches. Their completion credit count starts at zero and their dispatch buffer holds 16 free entries.
- The cores send one completion for each dispatched event, with the queue and sequence of its dispatch, and one
  ``dsp_credit`` pulse for each dispatch entry they free.
- The completion partner sends only with a credit.
- The event source and the release consumer follow the valid/ready rule and are not reset with the block.
  ``evt_ready`` and ``rel_valid`` fall as soon as ``core_rst_n`` falls, so nothing is transferred during a
  reset. Events already taken and releases not yet taken are lost.
- The ring host keeps one transaction outstanding, waits for its answer, repeats an access that got error 1 and
  reads back after a ring reset any register whose write was cut.

*Rectorite-SCH interface*, section Obligations of the link partners, shows what happens when the cores break
the first two rules. The block cannot detect it.

Status
------

The layout is not signed off yet. Both levels are routed, streamed out and through a full sign-off run. The slice
ends OPEN with its static drop as the one miss. The top ends OPEN too, with misses on hold at FF, on clock slew
at the router input buffers and on data slew at 19 pins, and its power and drop are not measured, since its
limits name the slice's register file as a macro of the top. The hand-off views of both levels are built by
``make handoff``. The run records in ``runs/`` give what was run and what failed, and ``signoff/pending`` lists
every miss.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Result
     - Run
   * - slice size
     - 18,977 cells routed, 102.33 x 73.75 um
     - slice-final-1
   * - slice timing, sign-off
     - setup +8.3 ps at SS, hold +1.8 ps at FF
     - slice-eco-2
   * - slice static drop
     - 0.68% on VDD, 0.71% on VSS, against its 0.5% share
     - slice-eco-2
   * - top outline
     - 302.56 x 161.46 um (1.87:1), die 48,852 um², core 47,854 um²
     - top-final-1
   * - top size
     - 41,081 cells routed with taps, 5,778 um² of cells
     - top-final-1
   * - top timing, sign-off
     - setup +11.9 ps at SS, hold -6.7 ps at FF (11 endpoints)
     - top-final-1
   * - flat timing across both levels
     - setup met; hold -6.7 ps at FF on the top's own paths, -1.7 ps at SS from a slice's dispatch link into the
       egress
     - top-final-1, slice-eco-2
   * - release latency
     - 11 cycles (limit 16)
     - sign-off bench
   * - admissions, completions, releases
     - 1,000 per 1,000 cycles each, home slice in turn
     - sign-off bench

With the home slice drawn at random for each event, the workload gave 975 to 983 per 1,000 cycles over three
seeds. Each event costs three operations at its home slice, and short bursts for one slice exceed its one
operation per cycle. Paths and power through the memories rest on their abstract models, so those figures are
estimates.
