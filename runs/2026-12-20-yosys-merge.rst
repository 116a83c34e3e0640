Flow-table write merge
======================

The first mutant run at the top stopped before drawing a mutant, because the bench failed with no mutant on
the RTL as Yosys reads it:

::

   run test=workload of rsch_tb does not pass on the RTL as Yosys reads it: ... dispatched to queue 0x000,
   expected queue 0x160

Ten of twelve runs failed the same way. A ring read of flows 4094 and 4095 after a write returned zero. We read
``rsch_ingress`` alone through the same Yosys script and simulated it in the RTL bench: the write merge,
``table_merged_row[32*table_word +: 32] = table_access_data`` in an ``always_comb``, came out as

::

   assign _009_ = _412_[$signed(_008_) +: 128];

a shift of the 32-bit word by a negative offset, which reads as zero, so every ring write cleared its row.
Verilator warned SELRANGE on that line. The merge is now one mux per 32-bit word (commit 6aee2d0); with it all
twelve runs pass on the Yosys reading, and the mutant check draws its mutants.
