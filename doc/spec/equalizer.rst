Equalizer
---------

The equalizer walks the coded bits of a pass in code order, k = 0 to 2N - 1. For each bit it finds the point's carrier, symbol and bit by the interleaver, reads the sample from the decode bank (FS port 1) and the carrier's estimate word from EQ (port 1), equalizes the sample and turns the one metric that the bit needs into a 6-bit LLR. Bits 2j and 2j + 1 leave together as one transfer. The unit can issue one coded bit a cycle, twice the SOVA's rate, so after the pipeline has filled the SOVA never waits for a pair.

Arithmetic
~~~~~~~~~~

The sample is (i, q), 8 bits each, and the estimate word gives c_re and c_im (12 bits, 256 = 1.0) and the unsigned llr_scale (7 bits, 64 = 1.0). Every shift is arithmetic, so it rounds toward minus infinity.

- y_re = sat((i c_re - q c_im) >>> 8) and y_im = sat((i c_im + q c_re) >>> 8), where sat limits to -2047 to 2047 (12 bits).
- The metric of bit b is y_re for b = 0, y_im for b = 1 and abs(y_im) - abs(y_re) for b = 2, as in the mapping table.
- llr = sat31((metric x llr_scale) >>> 6), limited to -31 to 31.

BPSK uses only b = 0 and QPSK only b = 0 and 1. ``model/equalizer.py`` holds the same arithmetic and is bit-exact with the RTL at the LLR port.

Interleaver walk
~~~~~~~~~~~~~~~~

``interleaver_walk`` produces the position of bit k, then of bit k + 1, with no divider. It keeps r = k mod C, the column q = k / C and the shifted column q' = (q + 3r) mod W. Both columns are held as a symbol and a bit (q' = t m + b), so the symbol and bit of a point never need a division by m. Next to each column it keeps five times that column modulo C.

- Inside a row, r grows by 1, and q' grows by s = 3 mod W, held as a symbol step and a bit step. The bit part carries into the symbol part at m, and the symbol part wraps at S, which is the same as q' wrapping at W. The running 5q' mod C grows by 5s mod C, or by (5s - 5W) mod C when q' wrapped.
- At the end of a row, r returns to 0, q grows by 1 (again as symbol and bit), 5q mod C grows by 5 mod C, and q' and 5q' mod C restart from q and 5q mod C.
- The carrier is r' = (r + 5q') mod C, one addition and one conditional subtraction of C.

Every addition is of two values below C (or below S in the symbol part), so a single conditional subtraction finishes it. The constants 5 mod C, 5s mod C and 5W mod C come from three serial remainder registers that take one dividend bit a cycle over 15 cycles after ``start``, and (5s - 5W) mod C takes one cycle more. ``model/equalizer.py`` runs the same counters and its self test compares them with the interleaver formulas for 166 geometries.

Schedule
~~~~~~~~

``start`` is taken in cycle 0. The walk constants are ready in cycle 17, and the first bit is issued then. A bit issued in cycle n goes through these registers:

============= ==========================================================
Cycle         Step
============= ==========================================================
n             walk registers give carrier, symbol and bit
n + 1         sample address a = carrier x S + symbol
n + 2         FS word a / 2 and EQ word {block_set, carrier} requested
n + 4         read data usable, half a mod 2 chosen, point registers loaded
n + 5         eight partial products, 8 bits by 7 bits
n + 6         the partial products summed into i c_re - q c_im and i c_im + q c_re
n + 7         y_re and y_im shifted and limited
n + 8         metric chosen
n + 9         metric times llr_scale
n + 10        LLR limited
============= ==========================================================

Each coefficient is split into a signed upper and an unsigned lower 6 bits, so the complex multiplication takes two stages of small multipliers and adders. The second bit of a pair completes the pair one cycle after its LLR, and the pair can be taken the cycle after that, so the first pair is offered in cycle 30. The output FIFO holds 8 pairs. A pair is reserved in the FIFO when its first bit is issued, so the pipeline never delivers into a full FIFO and a stalled SOVA stops the walk without losing a bit. ``done`` is a one-cycle pulse in the cycle after the N-th pair was taken. A pass with N = 0 gives ``done`` in cycle 1. ``start`` while a pass runs is not allowed, and an assertion checks it.

EQ memory
~~~~~~~~~

EQ is a ``memory_256x32`` inside the equalizer. Port 1 serves the walk's reads, or the re-estimator's ``estimate_eq_p1_*`` requests while ``estimate_select`` is high. This is a 2:1 mux between two register banks, selected by a register, so the re-estimator's port 1 data is usable two cycles after its request as usual.

Port 0 takes the descriptor parser's writes and the re-estimator's requests. A re-estimator request counts while ``estimate_select`` and ``estimate_eq_p0_enable`` are both high, and it wins. ``descriptor_eq_grant`` is high in a cycle in which ``descriptor_eq_write`` is high and no re-estimator request counts, and the parser must hold its write until it sees the grant. The chosen request is registered before the macro, because the choice depends on the re-estimator's enable. A port 0 request from either source therefore reaches the macro one cycle after it leaves its source, and port 0 read data is usable three cycles after the re-estimator's request.

Ports
~~~~~

======================== ==== ====== ===================================================
Port                     Dir  Width  Function
======================== ==== ====== ===================================================
clk                      in   1      free core clock, for EQ and its port 0 requests
gated_clk                in   1      the unit's gated clock, for every other register
rst_n                    in   1      core logic reset
start                    in   1      start of a pass
done                     out  1      the pass's last pair was taken
block_modulation         in   2      m
block_carriers           in   7      C
block_symbols            in   12     S
block_columns            in   13     W
block_steps              in   12     N
block_set                in   1      estimate set of the block
fs_read_enable           out  1      FS port 1 read, from a register
fs_read_address          out  10     word in the decode bank, from a register
fs_read_data             in   32     FS port 1 data, usable two cycles after the request
llr_valid                out  1      a pair is offered
llr_ready                in   1      the SOVA takes the pair
llr0, llr1               out  6      LLRs of coded bits 2j and 2j + 1
descriptor_eq_write      in   1      descriptor estimate word to write
descriptor_eq_address    in   8      its EQ word
descriptor_eq_data       in   32     the estimate word
descriptor_eq_grant      out  1      the write is taken at this edge
estimate_select          in   1      EQ requests come from the re-estimator
estimate_eq_p0_*         in          re-estimator's port 0 request (enable, write, mask, address, wdata)
estimate_eq_p1_enable    in   1      re-estimator's port 1 read
estimate_eq_p1_address   in   8      its address
eq_p0_rdata, eq_p1_rdata out  32     EQ read data from the capture registers
======================== ==== ====== ===================================================

Verification
~~~~~~~~~~~~

``python3 tests/unit/equalizer/run.py`` writes vectors from the model into build/unit_eq/equalizer, builds the unit testbench in Verilator with the SRAM models of the PDK, and compares every LLR pair of 15 blocks. The frame store stand-in is two ``memory_512x32`` filled through port 0. EQ is loaded through the descriptor port and the re-estimator's port 0 at once, so grants are refused, and a read-back through both EQ ports checks the exported data. The blocks cover BPSK, QPSK and 8PSK, among them 8PSK on 72 x 28, 1 x 2,048 and 71 x 17, BPSK on 1 x 16 and 5 x 1, an odd cell count, and the saturating ends of every field. ``llr_ready`` is always high, high one cycle in four, or random. With ready one cycle in four the bench fails a block on any cycle in which the SOVA finds no pair after the first one. That run (seed 1) measured these totals from ``start`` to ``done``:

========================= ======= =======
Block                     Steps   Cycles
========================= ======= =======
8PSK, 72 carriers x 28    3,024   12,124
QPSK, 72 carriers x 28    2,016   8,091
8PSK, 1 carrier x 2,048   3,072   12,317
BPSK, 1 carrier x 16      8       58
========================= ======= =======

``--corrupt`` changes one expected LLR, and the bench then fails that block.
