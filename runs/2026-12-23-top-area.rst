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

Why the top has 2.6 other cells a flip-flop
-------------------------------------------

Release 1.0's top holds 8,497 flip-flops and 24,840 other cells, 2.92 a flip-flop, or 2.63 without its 2,519
buffers, which is the figure in the specification. The narrower buffers above leave it at 2.59 (24,059 cells,
6,072 flip-flops, 2,258 buffers), because the cells a stored bit did not change. Two effects make up most of the
distance from the plan's 1.4. The figures below are from release 1.0's netlist unless a row names release 1.1.

The sixteen 80-bit buffers of four entries (twelve router inputs and the egress's four dispatch links) take 15,712
cells, 47% of the top. Each has 327 flip-flops (320 data bits and 7 pointer and count bits), 4 clock gates and 651
other cells. Their read is a four-way multiplexer on the two-bit ``read_pointer``, and it takes seven cells for
each of the 80 bits. Bit 5 of router 0's injection buffer, after the select buffers:

::

   g_entry[0].value[5]  QN -> INVx1   --+
   g_entry[2].value[5]  QN -> NOR2x1  --+-> AO21x1  --+
   g_entry[3].value[5]  QN -> INVx1   --+             +-> AO21x1 -> head_data[5]
   g_entry[1].value[5]  QN -> NAND2x1 --+-> OA211x2 --+

The flow's flip-flops have only a QN output. ``dfflibmap`` runs before ``abc`` in the ORFS synthesis script and
maps every flop to ``DFFHQNx1`` with an inverter behind QN. ``DFFHQx4``, the one flop with a Q output, is on our
dont-use list because it has no scan twin, and the ``SDFH`` flops of the scan step are QN only as well. ABC then
builds the multiplexer from inverted data and a binary select, and the flow's cell list has no multiplexer cell.
Two of the four data inputs of every bit get an inverter of their own, and the select decode is spread over NOR2,
NAND2, AO21 and OA211 cells.

The same polarity puts an inverter behind nearly every register that drives a module output, because the kept
hierarchy stops ABC from folding it into the logic of the next module. Of the top's 8,497 flip-flops, 5,197 drive
an inverter and 4,579 drive nothing else, and the top holds 6,020 inverters. Outside their arbiters the four
routers have 1,044 flip-flops, and 1,025 of them drive an inverter, most of them the 240 bits of each router's X,
Y and slice output registers. A router without its input buffers comes to 1,730 to 1,809 cells for 271
flip-flops. Lines from the release build's ``synth_stat.txt``:

::

        8491 2.48E+03   DFFHQNx1_ASAP7_75t_L
        5847  255.748   INVx1_ASAP7_75t_R
         978  150.655   rsch_fifo$rsch_top.g_router[1].u_router.g_input[0].u_buffer

Measured alternatives
---------------------

We synthesized ``rsch_fifo`` alone with the top's ORFS settings (slang, the SS Liberty of LVT and RVT, the flow's
dont-use list, hierarchical synthesis, the ABC speed script at 1,250 ps) in a scratch folder outside the
repository. The current RTL gives 982 cells alone, as in the top. Each alternative was compared with the current
RTL in a Yosys miter by a bounded proof from reset at 2, 3, 4 and 8 entries, 30 to 44 cycles deep, with unwritten
entries left unknown. The recommended change was also proved at one entry. The shift register was not compared,
since its ``head_data`` differs while the buffer is empty.

.. list-table:: ``rsch_fifo``, 80 bits by 4 entries
   :header-rows: 1

   * - Variant
     - Flip-flops
     - Cells
     - Cells a stored bit
     - Area (um²)
     - Area a stored bit (um²)
   * - current RTL, binary pointers
     - 327
     - 982
     - 3.07
     - 150.48
     - 0.470
   * - one-hot read select
     - 329
     - 657
     - 2.05
     - 138.06
     - 0.431
   * - one-hot read and write selects
     - 331
     - 663
     - 2.07
     - 136.89
     - 0.428
   * - one-hot selects, entries stored inverted
     - 331
     - 661
     - 2.07
     - 130.61
     - 0.408
   * - binary pointers, entries stored inverted
     - 327
     - 1,063
     - 3.32
     - 154.31
     - 0.482
   * - shift register with the head in entry 0
     - 323
     - 1,274
     - 3.98
     - 185.47
     - 0.580

The one-hot read select makes the read one AND-OR term per entry, and ABC maps each bit to two ``OA22x2`` and a
``NAND2x1`` taken straight from QN. In the top, the buffers' flip-flops that drive an inverter fall from 3,175 to
180. A one-hot write select as well adds two flip-flops and saves nothing. Entries stored inverted make QN the true
value, so the read becomes ``AO22x1`` and ``AO221x1``, but 80 inverters move in front of D, because ``push_data``
comes straight from a port. That gives the least area at four entries, but more cells, and it adds inverters to the
two-entry event buffer for no gain. With binary pointers it is worse than the current RTL. The shift register needs
a select in front of every entry and loses on every count.

The slice's dispatch buffer uses the same module with 24 entries:

.. list-table:: ``rsch_fifo``, 80 bits by 24 entries
   :header-rows: 1

   * - Variant
     - Flip-flops
     - Cells
     - Cells a stored bit
     - Area (um²)
     - Area a stored bit (um²)
   * - current RTL
     - 1,935
     - 5,552
     - 2.89
     - 895.36
     - 0.466
   * - one-hot read select
     - 1,954
     - 3,648
     - 1.90
     - 789.30
     - 0.411
   * - one-hot read and write selects
     - 1,973
     - 3,693
     - 1.92
     - 791.78
     - 0.412
   * - one-hot selects, entries stored inverted
     - 1,973
     - 3,772
     - 1.96
     - 779.56
     - 0.406

Both levels were then synthesized with only ``rsch_fifo.sv`` replaced, from release 1.0 and, for the top, from
commit 6ffa9e9 with the narrower buffers (release 1.1 below). The unchanged runs reproduced the release netlists
byte for byte and the 24,059 cells above. Area is that of the standard cells, without the macros.

.. list-table:: Both levels after synthesis
   :header-rows: 1

   * - Level and RTL
     - Flip-flops
     - Cells
     - Cells a flip-flop
     - Area (um²)
   * - top, release 1.0
     - 8,497
     - 33,337
     - 3.92
     - 4,607.0
   * - top, one-hot read select
     - 8,548
     - 27,246
     - 3.19
     - 4,289.8
   * - top, one-hot read and write selects
     - 8,599
     - 27,375
     - 3.18
     - 4,335.7
   * - top, one-hot selects, entries stored inverted
     - 8,599
     - 27,481
     - 3.20
     - 4,248.1
   * - top, release 1.0 with the router output registers stored inverted
     - 8,497
     - 32,500
     - 3.82
     - 4,579.2
   * - top, one-hot read select and router output registers stored inverted
     - 8,548
     - 26,409
     - 3.09
     - 4,262.0
   * - top, release 1.1
     - 6,072
     - 24,059
     - 3.96
     - 3,333.1
   * - top, release 1.1 with the one-hot read select
     - 6,123
     - 20,124
     - 3.29
     - 3,143.0
   * - slice, release 1.0
     - 4,148
     - 17,492
     - 4.22
     - 2,458.2
   * - slice, one-hot read select
     - 4,178
     - 15,039
     - 3.60
     - 2,323.6

With the one-hot read select, each 80-by-4 buffer in the top drops from 982 to 658 cells, and the top has 1.91
other cells a flip-flop without its buffers, down from 2.63. The router output registers stored inverted (tried
on a scratch copy of release 1.0's router) save about 209 cells a router but only 7 um² a router, since the cells
saved are inverters.

Recommended change
------------------

Keep the read pointer of ``rsch_fifo`` one-hot and read the head as an AND-OR of the entries. The write pointer and
the count stay as they are.

.. code-block:: diff

   --- a/rtl/common/rsch_fifo.sv
   +++ b/rtl/common/rsch_fifo.sv
   @@ -18,26 +18,35 @@
      localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

      logic [POINTER_WIDTH-1:0] write_pointer;
   -  logic [POINTER_WIDTH-1:0] read_pointer;
   +  logic [DEPTH-1:0] read_select;       // one-hot, bit i reads entry i
      logic [WIDTH-1:0] entry [DEPTH];
      logic [DEPTH-1:0] entry_clk;

      assign empty = count == '0;
      assign full = count == FULL_COUNT;
   -  assign head_data = entry[read_pointer];
   +
   +  // HEAD
   +  // The read pointer is kept one-hot, so that the read is one AND-OR term per entry. ASAP7's flops have only a QN
   +  // output, and a multiplexer on a binary pointer came out at seven cells a bit for four entries instead of three.
   +  always_comb begin
   +    head_data = '0;
   +    for (int i = 0; i < DEPTH; i++) begin
   +      head_data |= entry[i] & {WIDTH{read_select[i]}};
   +    end
   +  end

      // POINTERS
      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          write_pointer <= '0;
   -      read_pointer <= '0;
   +      read_select <= DEPTH'(1);
          count <= '0;
        end else begin
          if (push) begin
            write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
          end
          if (pop) begin
   -        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
   +        read_select <= DEPTH'({read_select, read_select[DEPTH-1]});
          end
          if (push && !pop) begin
            count <= count + 1'b1;

Per stored bit this saves 1.02 cells and 0.039 um² at four entries, and 0.99 cells and 0.055 um² at 24. The top
of release 1.1 loses 3,935 cells (16%) and 190 um² (5.7%), and keeps 1.93 other cells a flip-flop without its
buffers. At release 1.0 the top lost 6,091 cells (18%) and 317 um² (6.9%), and the slice, whose RTL release 1.1
leaves alone, loses 2,453 cells (14%) and 135 um² (5.5%). The change adds 51 flip-flops to the top and 30 to the
slice. The head arrives earlier, at SS without wires 187.2 ps after the clock instead of 218.0 ps at four entries,
and 266.8 ps instead of 308.2 ps at 24.

Disposition
-----------

The one-hot read select is not in release 1.1. ``rsch_fifo`` serves the slice as well, so the change would
rebuild and re-sign both levels. The slice's outline follows its cell area (``flow/floorplan.py``), and the top's
height and slice placements follow the slice's outline, so it would also reshape both floorplans that release 1.1
was built on. The top already meets its target of 28,000 cells with the narrower buffers alone. The change stays
open, with the figures above, for a job that rebuilds the slice.

Not checked
-----------

- Placement, timing with wires, scan chains and power with the change. Both levels must be rebuilt and signed off
  again, the slice included.
- The proofs are bounded. At 24 entries the bounded proof (52 cycles) did not finish in 15 minutes, so the
  recommended change was compared with the current RTL in a random Icarus run instead, 200,000 cycles with three
  resets and the buffer full in 112,551 of them, without a mismatch on any output.
- We ran ``make area-table`` only with the release 1.0 netlist named on the command line, since the build folder
  was being rebuilt. ``make area-table-bad`` rejects ``tests/cases/area_table_cut.v``, a netlist cut off inside a
  cell's connections, and writes no table:

  ::

     AREA TABLE FAIL: tests/cases/area_table_cut.v: the file ends inside the statement that begins at line 49
