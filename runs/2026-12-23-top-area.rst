The top's cells by unit and kind (release 1.0 and release 1.1)
==============================================================

``flow/area_table.py`` counts the top's standard cells in the hierarchical netlist after synthesis
(``1_2_yosys.v``), walking the hierarchy from ``rsch_top`` so that each instance counts once. Macros (the
slices, the flow-table banks and the sensor) are left out. The kinds are flip-flops, clock gates, inverters and
buffers, AND-OR cells (``AO*``, ``OA*``, ``AOI*``, ``OAI*``, which carry the read and select multiplexers,
since the flow's cell list has no multiplexer) and other logic. ``make area-table`` writes the full table, one
row for each buffer, to ``build/rsch_top/area_table.rst``.

Release 1.0
-----------

The netlist of release 1.0 (commit b447097, 33,337 cells), grouped:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Unit
     - Flip-flops
     - Clock gates
     - Inverters and buffers
     - AND-OR
     - Other logic
     - Cells
   * - routers R0 to R3 without their input buffers
     - 1,084
     - 12
     - 2,067
     - 2,204
     - 1,784
     - 7,151
   * - router input buffers, 12 of 4 x 80 bits
     - 3,924
     - 48
     - 2,664
     - 2,952
     - 2,196
     - 11,784
   * - egress dispatch buffers, 4 of 4 x 80 bits
     - 1,308
     - 16
     - 888
     - 984
     - 732
     - 3,928
   * - egress without its dispatch buffers
     - 822
     - 31
     - 931
     - 916
     - 720
     - 3,420
   * - ingress
     - 771
     - 15
     - 1,039
     - 931
     - 984
     - 3,740
   * - top registers with their ring node and bridge
     - 400
     - 0
     - 584
     - 505
     - 563
     - 2,052
   * - sensor node, reset synchronizers, top-level glue
     - 188
     - 0
     - 366
     - 324
     - 384
     - 1,262
   * - total
     - 8,497
     - 122
     - 8,539
     - 8,816
     - 7,363
     - 33,337

The twelve router input buffers and the four dispatch buffers hold 5,232 of the 8,497 flip-flops and 15,712 of
the cells. Each router buffer kept all 80 flit bits in each of its four entries, although every link between
routers carries one class, and a COMPLETE flit uses 19 payload bits and a CREDIT flit 15. The routers' X and Y
output registers kept 80 bits for the same reason. Synthesis runs with ``SYNTH_HIERARCHICAL = 1``, so the
constant class bits and zero payload bits that the ingress and egress drive do not cross into the routers'
modules, and nothing there was removed. Within a module, by contrast, synthesis does remove such registers (the
ingress's COMPLETE flit register has 21 flip-flops of 80).

Change
------

Each router input buffer and each X and Y output register now keeps only the destination and the payload bits
of the class that its link carries (74, 21 or 17 bits), and the slice output register the class and the 72
payload bits that the slice reads. A Y output with one possible source takes it without a select. The dispatch
link buffers keep 78 bits, since the top two queue bits name the home slice. The buffer depths are unchanged.

Release 1.1
-----------

The working tree's netlist (24,059 cells, the same synthesis settings):

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Unit
     - Flip-flops
     - Clock gates
     - Inverters and buffers
     - AND-OR
     - Other logic
     - Cells
   * - routers R0 to R3 without their input buffers
     - 739
     - 12
     - 1,332
     - 838
     - 1,002
     - 3,923
   * - router input buffers, 12 of 4 x 17 to 74 bits
     - 1,876
     - 48
     - 1,300
     - 1,416
     - 1,172
     - 5,812
   * - egress dispatch buffers, 4 of 4 x 78 bits
     - 1,276
     - 16
     - 868
     - 960
     - 716
     - 3,836
   * - egress without its dispatch buffers
     - 822
     - 31
     - 947
     - 920
     - 714
     - 3,434
   * - ingress
     - 771
     - 15
     - 1,039
     - 931
     - 984
     - 3,740
   * - top registers with their ring node and bridge
     - 400
     - 0
     - 584
     - 505
     - 563
     - 2,052
   * - sensor node, reset synchronizers, top-level glue
     - 188
     - 0
     - 365
     - 323
     - 386
     - 1,262
   * - total
     - 6,072
     - 122
     - 6,435
     - 5,893
     - 5,537
     - 24,059

The top comes to 24,059 cells after synthesis, against the target of at most 28,000 and 33,337 at release 1.0.
The flip-flops fall by 2,425, close to the plan's count of about 2,300 payload bits.
