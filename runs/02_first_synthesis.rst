Run 02: first synthesis of the full RTL
=======================================

The first synthesis of the complete RTL at 12.5 ns on the slow corner gave 49,443 cells, 8,898 of them registers, and 2,583,182 um2 including 2,091,717 um2 of macros. The synthesis estimate met the clock with about 0.1 ns to spare.

The plan expected about 37,000 instances. The count is 34% higher. The per-unit trial syntheses show where it goes:

======================== ======= =========
Unit                     Cells   Registers
======================== ======= =========
SOVA decoder             16,916  2,970
RS decoder               11,669  1,832
Re-estimator             11,426  1,898
Equalizer and ring       3,875   719
======================== ======= =========

The SOVA alone is about half of the plan's figure: 64 path metrics with a staging queue, 16 competitor pointers with a 64-way decision mux each, and a 128-bit output buffer. The re-estimator's inverse interleaver walk and its pipelined solver are the next largest. ``ACS_UNITS`` stays at 16, because the memories allow no other count. We take about 50,000 cells as the corrected planned size, and we neither padded nor cut the design to meet the old figure. The locked limit is 74,000.

After detailed placement the clock group had +0.148 ns, TNS 0 and hold +0.066 ns. The worst paths were the re-estimator's solver (``power`` to ``noise``, 34 levels), the ACS queue (31 levels) and the carrier count into the re-estimator's walk divider (19 levels). None needed an RTL change at this stage.

Later RTL changes moved the count to 49,876 cells and 8,986 registers (synthesis of commit af0ed40).
