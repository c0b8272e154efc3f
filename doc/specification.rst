Specification
=============

iliamna-fec is the receive decoder of a narrowband powerline modem. It decodes one interleaver block at a time: the samples of a block are written into one bank of the frame store while the other bank is decoded. Each block gets up to three passes. A pass equalizes and demaps every coded bit, decodes the convolutional code with a soft-output Viterbi decoder (SOVA), and corrects each Reed-Solomon codeword with erasures taken from the soft output. Between passes the corrected block is re-encoded, re-interleaved and remapped, and these known carriers give new channel and noise estimates for the next pass. Bytes leave descrambled, each codeword followed by a status word.

The ports, word layouts, registers and reset behaviour are in the interface note. This document covers the code, the units and their contracts, the memories, the floorplan and the budgets.

.. contents::
   :local:

The code
--------

The transmitter that this block undoes is the legacy narrowband OFDM PLC profile's. The concatenation of an outer Reed-Solomon code with an inner convolutional code, and the removal of the transmitter's randomizing sequence after decoding, follow the scheme described in "A bit about space communications standards", section "Sync and Encoding Level". The profile fixes the parameters below.

Scrambler
~~~~~~~~~

The message bytes of a block are scrambled as one stream, codeword 0 first, each byte most significant bit first. The scrambler is the 7-bit LFSR x^7 + x^4 + 1, loaded with the header's seed at the start of the block. For each bit the sequence bit is ``s = r[6] ^ r[3]``, the register shifts to ``{r[5:0], s}``, and the data bit is XORed with ``s``. Descrambling is the same operation.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

GF(2^8) is built on p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), with alpha = 0x02. The generator of a code with 2t parity bytes is g(x) = (x - alpha^1)(x - alpha^2)...(x - alpha^2t). A codeword of n bytes holds k = n - 2t message bytes followed by 2t parity bytes. Byte 0 is sent first and is the coefficient of x^(n-1). Shortened codewords (n < 255) are the full code with leading zero bytes removed.

Convolutional code
~~~~~~~~~~~~~~~~~~

The inner code has rate 1/2 and constraint length 7, generators 171 and 133 (octal). The encoder state is the last six input bits, s = (u[t-1], ..., u[t-6]) with u[t-1] as bit 5. With the input u[t], the register is ``{u[t], s}`` (7 bits) and the coded bits are ``c0 = parity(reg & 7'o171)`` and ``c1 = parity(reg & 7'o133)``. The next state is ``{u[t], s[5:1]}``. The block's info bits are the codewords' bytes after RS encoding, codeword 0 first, each byte most significant bit first, followed by six zero tail bits and then zero bits up to the block's step count N. The encoder starts in state 0, so it also ends in state 0.

A block of C carriers, S symbols and m bits per carrier has C x S x m coded bit positions and N = floor(C x S x m / 2) trellis steps. Step j gives coded bits 2j (c0) and 2j + 1 (c1). A position left over when C x S x m is odd carries a 0 and is not read.

Interleaver
~~~~~~~~~~~

The interleaver spreads coded bits over carriers and OFDM symbols by row and column circular shifts. The array has C rows (carriers) and W = S x m columns. Column w holds bit b = w mod m of the point on symbol w / m. Coded bit k is written in column order, at row r = k mod C and column q = k / C, and moves to

- column q' = (q + 3r) mod W, then
- row r' = (r + 5q') mod C.

Coded bit k is thus bit b = q' mod m of the sample of carrier r' on symbol t = q' / m. The inverse, from (r', t, b), is q' = t m + b, r = (r' - 5q') mod C, q = (q' - 3r) mod W, k = qC + r. Both steps are permutations for any C and W.

Mapping
~~~~~~~

Points are labelled by their bits (b0, b1, b2), b0 taken from the lowest column of the point. The demapper gives each bit a metric that is positive when the bit is more likely 0.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Points
     - Metrics of y = (y_re, y_im)
   * - BPSK
     - 0 deg for 0, 180 deg for 1
     - m0 = y_re
   * - QPSK
     - b0 = 1 if Re < 0, b1 = 1 if Im < 0
     - m0 = y_re, m1 = y_im
   * - 8PSK
     - (2n+1) x 22.5 deg for n = 0 to 7, labelled 001, 000, 100, 101, 111, 110, 010, 011
     - m0 = y_re, m1 = y_im, m2 = abs(y_im) - abs(y_re)

The 8PSK labels are Gray: b0 = 1 for Re < 0, b1 = 1 for Im < 0, b2 = 1 for abs(Re) > abs(Im). These metrics are the max-log LLRs up to a per-bit scale, which the LLR scale absorbs.

Units
-----

================ ============== ============================== =====================================
Unit             Module         Memories                       Rate
================ ============== ============================== =====================================
frame store      frame_store    FS0 to FS3, 512x32             one sample a cycle in
equalizer        equalizer      EQ, 256x32                     two LLRs per trellis step
SOVA             sova_decoder   SURV, DIFF0, DIFF1, 256x32     one trellis step per 4 cycles
RS decoder       rs_decoder     RSBUF, 256x32                  one byte per 32 cycles in, one a cycle out, less a cycle for each correction read that meets the output
re-estimator     reestimator    borrows all of the above       two carrier-symbols a cycle
register ring    register_ring  none                           20 MHz serial
================ ============== ============================== =====================================

``block_control`` in the top sequences blocks and passes. Kit cells stand behind wrappers, one file each for each kit, under rtl/sky130/ and rtl/ihp/: ``memory_512x32``, ``memory_256x32``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``. Nothing else differs between the kits.

Memory wrappers
~~~~~~~~~~~~~~~

Both wrappers have the same ports. Port 0 reads or writes, port 1 reads.

================ ==== =================================================
Port             Dir  Function
================ ==== =================================================
clk              in   core clock; each port's clock is gated with its select
rst_n            in   core logic reset
scan_en          in   from release 2.1: holds both ports deselected and their gates closed
p0_enable        in   port 0 access this cycle
p0_write         in   port 0 access is a write
p0_mask          in   byte write enables, 4 bits
p0_address       in   word address (9 or 8 bits)
p0_wdata         in   write data, 32 bits
p0_rdata         out  read data of port 0, from the capture register
p1_enable        in   port 1 read this cycle
p1_address       in   word address
p1_rdata         out  read data of port 1, from the capture register
================ ==== =================================================

Every request input must come straight from a register. A read requested in cycle n is sampled by the macro at the end of cycle n, its data appears after the falling edge of cycle n + 1 and is loaded into the wrapper's capture register at the end of cycle n + 1. The data is therefore usable from cycle n + 2, and holds until the next read of that port completes. Read data arrives half a period before the capture edge on sky130, so the capture register is the only load of the macro's output and nothing is computed on read data before it. The wrapper asserts that port 0 never writes the address that port 1 reads in the same cycle. From release 2.1 the selects pass one gate of the test hold (section "SRAM test hold") between their register and the macro, and the assertion counts held selects.

Block parameters
~~~~~~~~~~~~~~~~

``block_control`` holds the descriptor of the block under decode and drives these registered signals to every unit for the whole block:

==================== ======= ================================================
Signal               Width   Meaning
==================== ======= ================================================
block_modulation     2       m, bits per carrier (1, 2, 3)
block_carriers       7       C
block_symbols        12      S
block_columns        13      W = S x m
block_steps          12      N
block_rs_code        1       0 t = 8, 1 t = 4
block_length0        8       bytes of codeword 0
block_length1        8       bytes of codeword 1, 0 for none
block_seed           7       scrambler seed
block_bank           1       frame store bank under decode
block_set            1       estimate set of the block under decode
block_pass           2       current pass, 1 to 3
block_last_pass      1       this pass is the block's last
block_number         4       block number modulo 16
config_threshold     2       erasure threshold (copied from CONTROL)
config_diff_shift    3       difference shift
==================== ======= ================================================

Each unit has a ``start`` pulse and a ``done`` pulse towards ``block_control``.

Unit contracts
~~~~~~~~~~~~~~

Equalizer to SOVA: ``llr_valid``, ``llr_ready``, ``llr0[5:0]``, ``llr1[5:0]``. One transfer per trellis step, in step order, N transfers per pass. llr0 belongs to coded bit 2j and llr1 to coded bit 2j + 1 of step j. An LLR is two's complement in -31 to 31, positive for a likely 0.

SOVA to RS decoder: ``bit_valid``, ``bit_value``, ``bit_reliability[1:0]``. Every info bit of the pass in step order, one per cycle at most, with no back-pressure. The SOVA outputs N bits; the RS decoder takes the first 8 x (length0 + length1) and ignores the rest. Reliability 3 is the most reliable.

RS decoder to output stage: ``out_valid``, ``out_ready``, ``out_data[7:0]``, ``out_last``, then ``status_valid``, ``status_ready``, ``status_word[15:0]`` for that codeword. The output stage in the top adds the status words of dropped blocks and of a core reset.

The frame store, equalizer, SOVA and RS decoder each give the re-estimator access to their memories between passes, selected by ``estimate_select`` from ``block_control``. The muxes stand in the owning unit, next to the memory.

Pass sequence
~~~~~~~~~~~~~

1. The frame store closes a good block's run and ``block_control`` loads its descriptor, once the previous block has ended.
2. A pass starts the equalizer, the SOVA and the RS decoder together. The equalizer walks the coded bits in code order, the SOVA decodes N steps and the RS decoder takes each codeword's bytes, corrects them in RSBUF, and outputs codewords by the output order rule.
3. The pass ends when the SOVA is done, every codeword has been corrected or has failed, and the output of this pass has been taken.
4. If the block has not ended, the re-estimator runs: it re-encodes the block from RSBUF into SURV, DIFF0 and DIFF1, walks the frame store carrier by carrier and writes new estimates for the block's set into EQ. Then the next pass starts.
5. When the block ends, its bank is freed and the next block's last sample can be accepted.

Unit sections
-------------

.. include:: spec/frame_store.rst
.. include:: spec/equalizer.rst
.. include:: spec/sova.rst
.. include:: spec/rs_decoder.rst
.. include:: spec/reestimator.rst
.. include:: spec/register_ring.rst
.. include:: spec/block_control.rst

Memories
--------

================ ================================= ================================== ================================== ==================================
Instance         sky130 macro                      IHP macro                          Port 0                             Port 1
================ ================================= ================================== ================================== ==================================
FS0 to FS3       sky130_sram_2kbyte_1rw1r_32x512_8 RM_IHPSG13_2P_512x32_c2_bm_bist    writer; estimator reads            equalizer reads; estimator reads
EQ               sky130_sram_1kbyte_1rw1r_32x256_8 RM_IHPSG13_2P_256x32_c2_bm_bist    descriptor and estimator writes    equalizer reads
SURV, DIFF0/1    sky130_sram_1kbyte_1rw1r_32x256_8 RM_IHPSG13_2P_256x32_c2_bm_bist    ACS writes; coded bits, estimator  traceback reads; estimator reads
RSBUF            sky130_sram_1kbyte_1rw1r_32x256_8 RM_IHPSG13_2P_256x32_c2_bm_bist    byte writes, corrections           correction, output, re-encoding
================ ================================= ================================== ================================== ==================================

Bank 0 is FS0 and FS1, bank 1 is FS2 and FS3, 1,024 words each. A word holds two carrier-symbols: sample address a = carrier x S + symbol is word a / 2 of the bank, bits 15:0 for even a and 31:16 for odd a, each half {q, i}. EQ holds estimate set 0 at words 0 to 71 and set 1 at words 128 to 199, word carrier of the set.

The SRAM Liberty of sky130 is typical only, so every timing figure on an SRAM pin is an estimate under a 10% derate.

Clocks, resets and modes
------------------------

``clk`` runs every unit but the register ring. ``ring_clk`` runs the ring's shift register, its registers and counters, and is asynchronous to ``clk``. Each reset passes through a three-flop reset synchronizer in its own domain, on assertion as well as on release: the second flop resets the port registers synchronously and the third resets the logic behind them asynchronously, one edge later. The configuration and status crossings are described in the interface note. Every signal that crosses enters its domain through a two-flop synchronizer, or is held data qualified by one.

The re-estimator has one ``clock_gate`` (sky130_fd_sc_hd__sdlclkp) for its idle state, with ``scan_en`` as its test enable. The gate is open while CONTROL.gate_enable is 0, and otherwise while ``estimate_select`` is high. Up to release 1.3 the equalizer, the SOVA and the RS decoder had such a gate too, open from ``pass_start`` to their ``done`` pulse, the RS decoder's also while the SOVA was busy. From release 2.0 they run on the free clock, because the register gates behind them already close almost every bank they drove and each unit gate added a level to the tree (design review G13, section "Speed grade").

Like the other CONTROL fields, gate_enable is copied only while no block decodes. The equalizer, the SOVA and the RS decoder keep two clock inputs, ``clk`` for their memory wrappers and ``gated_clk`` for their other registers, and from release 2.0 the top drives both from ``clk``, so that the units and their unit benches keep their interfaces. From release 1.2 each SRAM port's clock is gated by its own select inside the wrapper, and register banks get gates of their own at synthesis (section "Power"). Release 1.1's sign-off power run showed the SRAMs' Liberty charging every clock edge while the ports were idle in 65% of the cycles, which is why the rule that SRAM clock pins are never gated was dropped. Every register behind a unit gate resets asynchronously from ``logic_rst_n``, so a closed gate never holds off its reset. Port registers that reset synchronously from ``port_rst_n`` may stand behind a register gate, whose enable then includes the reset. EQ's port 0 request registers also stay on ``clk``, because descriptor and re-estimator writes arrive while the equalizer is idle. The frame store has no gate, because it takes samples and descriptors whenever they are offered.

======= ============================== ================== ========== =====================
Mode    Case analysis                  clk                ring_clk   crossing, reset bound
======= ============================== ================== ========== =====================
func    scan_en = 0, test_mode = 0     11.111 or 12.5 ns  50 ns      one core period
shift   scan_en = 1, test_mode = 1     40 ns              40 ns      one core period
capture scan_en = 0, test_mode = 1     40 ns              40 ns      one core period
======= ============================== ================== ========== =====================

The core period is 11.111 ns in the 90 MHz grade and 12.5 ns in the 80 MHz grade (section "Speed grade"). The test clocks stay at 40 ns in both. The crossing bounds run from the launching register's clock pin to the synchronizer's first flop, and the reset bounds from the reset pin, through the synchronizer or, in test mode, the bypass, to every clear.

Both test modes put every port under a 10 ns budget. Capture runs at the shift clock, so every clock gate follows its functional enable from the scanned state and each reset pin reaches the clears of its domain through the bypass.

Scan is full: every flop becomes a scan flop after the floorplan. Eight chains are stitched by placement. Chains 0 to 6 hold ``clk`` flops and chain 7 holds the ring domain, so no chain crosses clocks, and no chain ends on the first stage of a synchronizer. In test mode each reset synchronizer is bypassed by its reset pin.

Latency budget
--------------

The bound is 45,000 cycles from a block's last sample to its last byte, for a full 8PSK block of 2,048 carrier-symbols (3,072 trellis steps) over three passes, with the MAC always ready and the descriptor delivered before the last sample. A BPSK block needs about 20,000 cycles and a QPSK block about 32,000, so the full 8PSK block binds.

================================================================ ========
Item                                                             Cycles
================================================================ ========
three pass bodies, 3,072 steps at 4 cycles                       36,864
SOVA flush of the final window, three times at 300               900
RS decoding of the last codeword, three times at 600             1,800
re-encoding and estimation walk with pipeline, twice at 1,400    2,800
output of the last codeword                                      255
margin                                                           2,381
================================================================ ========

The unit benches measured a SOVA flush of at most 288 cycles and a re-estimation of 1,237 cycles for 72 x 28 8PSK. The workload run of the testbench measures the whole bound.

Floorplan
---------

The die is a 3:2 rectangle sized for 45% utilization of the core less the keep-out. Macros take most of it, so the floorplan follows the data flow between them.

- Two macro rows, each inset from its die edge by a logic band, with a centre band between them. The north row is FS2, FS3, DIFF0 and SURV, flipped (MX). The south row is FS0, FS1, DIFF1 and RSBUF, unrotated (R0).
- Read ports (port 1) face the centre band, where the equalizer, traceback and RS decoder capture them. Port 0 faces the outer bands. Its paths have the full period and reach the centre through the side channels.
- DIFF0 and DIFF1 stand one above the other with the ACS array between them, so the difference writes of every cycle run the same distance. SURV is beside DIFF0.
- EQ is an island in the centre band. It keeps a 150 um channel to the DIFF column on its east side, where the equalizer, the ACS array and the traceback cross, and 66 to 72 um channels towards FS1 and FS3.
- The SOVA sits away from the fuse-bank corner. RSBUF sits above the keep-out, with the output stage on the east edge above it.
- Macros are never rotated, so their met4 pins stay on horizontal edges. Channels are at least 60 um wide, with soft placement blockages in channels under 100 um.
- The keep-out is a placement and routing blockage on every layer, 300 x 300 um at the south-east corner of the die, for the AFE trim fuse bank.
- Pins: ``sample_*`` and ``descriptor_*`` on the west edge, ``byte_*`` and ``status_*`` on the east edge, the ring, clocks, resets and scan pins on the north edge, each pin at the place that the pin map below gives it.

Outline
~~~~~~~

The outline was fixed at RTL freeze from the synthesized area of commit bc2ea29: 49,867 standard cells of 491,719 um2 and nine macros of 2,091,717 um2. Utilization counts cells, taps and macros over the core less the keep-out. Taps stand one in each 28 um of a row, a share s = 0.46 / 28 = 1.64% of the row area that macros do not cover.

- The core less the keep-out must be (491,719 + 2,091,717 x (1 - s)) / (0.45 - s) = 5,879,243 um2.
- The keep-out takes 289.88 x 289.12 um = 83,810 um2 of the core, so the core needs 5,963,053 um2.
- Core margins are 10.12 um (22 sites) and 10.88 um (4 rows). With a 3:2 die, the height is 2 x 10.88 + 732 rows of 2.72 um = 2,012.8 um, and the width 1.5 times that, 3,019.2 um.

============================== =========================
Figure                         Value
============================== =========================
die                            3,019.2 x 2,012.8 um, 6,077,046 um2
core                           (10.12, 10.88) to (3,008.86, 2,001.92) um, 2,998.74 x 1,991.04 um
keep-out                       (2,719.2, 0) to (3,019.2, 300) um
core less keep-out             5,886,801 um2
planned utilization            44.94%
============================== =========================

Rows are whole, so the planned utilization lands just under 45%. The floorplan script keeps these 732 rows from now on and reports the utilization that later netlists give.

Pin map
~~~~~~~

From release 1.3 the pin map is part of the interface, and later releases keep it. flow/pins.toml holds it as groups, and the floorplan places every pin from it with ``place_pin``. Each interface is one contiguous group on its edge. Within a group the valid and ready pins come first and the bus follows in bit order from bit 0 (the byte group has ``byte_last`` between them), and the scan group lists ``scan_in`` then ``scan_out``.

Every pin centre lies on a routing track of its layer, and every edge of its shape on the 5 nm grid, so the router sees no pin off its grid:

- West and east pins are on met3, whose horizontal tracks lie at 0.34 + 0.68 k um. A pin is 0.30 um wide (the layer's minimum) and 0.80 um deep, which gives met3's minimum area of 0.24 um2.
- North pins are on met2, whose vertical tracks lie at 0.23 + 0.46 k um. A pin is 0.14 um wide and 0.49 um deep (0.0686 um2 against a minimum of 0.0676 um2). An odd depth such as 0.485 um puts one edge half a grid step off, which the router reported as 54 off-grid violations in a trial of release 1.2.

The pitch is 8 met3 tracks (5.44 um) on the west and east edges and 12 met2 tracks (5.52 um) on the north edge. A pin then has two cell rows (or 12 sites) to itself, so its buffer and its port register can stand in their own row beside it, and the top has at least 7 free tracks between neighbouring pins to bring its wires and vias in. The groups sit beside the logic that they feed or leave:

- West. The only stretch of the west edge with logic beside it is the centre band between FS0 (top edge at y = 780.5 um) and FS2 (bottom edge at 1,316.2 um), where the input skid buffers, the sample writer and the descriptor parser lie. The two groups, with four pitches between them, are centred on the band's midline at 1,048.3 um. The descriptor parser and block control lie on the band's south side, so the descriptors come first.
- East. The output stage stands at the east edge above RSBUF (top edge at 759.8 um), fed by the RS decoder's output. The byte group starts 40 um above RSBUF and the status group follows.
- North. ``clk`` stays at x = 1,468.55 um, where releases 1.0 to 1.2 had it, so that the top's clock root does not move. Run record 16 gives the trees of two other places. The scan, test and ring groups lie east of it, over the column between FS3 and DIFF0 (x = 1,436 to 1,989 um), which has no macro between the north edge and EQ.

============ ===== ===== ============= ============ ======= =====
Group        Edge  Layer First centre  Last centre  Pitch   Pins
============ ===== ===== ============= ============ ======= =====
descriptor   west  met3  y = 879.58    y = 1,059.10 5.44    34
sample       west  met3  y = 1,080.86  y = 1,216.86 5.44    26
byte         east  met3  y = 800.02    y = 854.42   5.44    11
status       east  met3  y = 876.18    y = 968.66   5.44    18
clock        north met2  x = 1,468.55  x = 1,474.07 5.52    2
scan         north met2  x = 1,580.33  x = 1,663.13 5.52    16
test         north met2  x = 1,685.21  x = 1,690.73 5.52    2
ring         north met2  x = 1,740.41  x = 1,756.97 5.52    4
============ ===== ===== ============= ============ ======= =====

Centres are in um from the die's lower left corner. West pins have x = 0.4, east pins x = 3,018.8 and north pins y = 2,012.555. The integration notes list every pin's centre, written from the plan by flow/pins.py. The floorplan check holds every pin to the plan, in CI on the placed layout and in ``make checks`` on the routed one.

Pin buffers
~~~~~~~~~~~

Every input pin, clocks, resets and scan included, drives exactly one cell, a buffer, and every output pin is driven by one. The floorplan places each buffer on the free site nearest its pin, in the rows beside it and within 20 um of it (from the pin's centre to the cell's centre, along x and y), fixes it before global placement and holds it with the pin's net, so no repair, clock tree step or ECO resizes, moves or bypasses it. An input pin may present 10 fF to the chip, and up to 20 um of met2 or met3 with its vias adds 2 to 3 fF, so the buffer's input may take about 7 fF. The size follows from the load:

================================================ ========================== ===========
Pin                                              Buffer                     Input (ss)
================================================ ========================== ===========
``clk``, ``ring_clk``                            clkbuf_8, the tree's root  3.9 fF
input with one or two loads                      buf_2                      1.7 fF
input with more loads, and the scan inputs       buf_4                      2.4 fF
output                                           buf_4                      2.4 fF
================================================ ========================== ===========

A buf_2 drives the port register and skid buffer beside the pin. The ready inputs, the resets, ``scan_en``, ``test_mode`` and the scan inputs, whose chains are stitched after placement, reach further, and the repair buffers their runs beyond the buf_4 as before. An output's buf_4 drives the specification's 10 fF load and over a millimetre of the top's wire within its 0.35 pF limit, in about 0.15 ns at ss. A clkbuf_16 at the clock pins would leave under 1 fF for the wire.

Power
-----

Release 1.1 drew 124.9 mW in the sign-off power run of its layout (run 13, typical corner, the workload at 80 MHz):

============== ======== ===================================================================
Group          mW       Content
============== ======== ===================================================================
macro          69.3     33.3 from the SRAM Liberty, which charges every clk0 and clk1 edge
                        whether the port is selected or not, and 36.0 at 4 mW each
sequential     28.5     8,986 flops, 3.2 uW each on average
clock          15.7     the tree of ``clk`` (672 buffers), its four unit gates and ``ring_clk``
combinational  11.4
leakage        0.1
============== ======== ===================================================================

Most of this goes on clock edges that change nothing. We measured the gateable part on the testbench's workload run with ``make activity``, which counts, at every edge of ``clk``, whether each clock gate's enable and each SRAM port's select is low (``tools/activity.sh``, ``scripts/activity.py``; figures from the first gated synthesis of release 1.2, whose RTL equals release 1.1's apart from the port gates). Of the 8,986 register bits, 8,489 stand behind a gate, and their clock edges are closed in 69.6% of the cycles, 65.7% over all bits. These fractions include the closures of the four unit gates that release 1.1 already had:

==================== ====== ====== ===================
Unit                 Bits   Gated  Closed (gated bits)
==================== ====== ====== ===================
u_sova_decoder       3,184  3,178  35.3%
u_reestimator        1,992  1,992  96.7%
u_rs_decoder         1,918  1,917  90.0%
u_frame_store        702    507    89.6%
u_equalizer          696    649    66.6%
u_register_ring      165    0      no gate: ``ring_clk``
u_output_stage       122    102    99.9%
u_block_control      117    95     99.9%
u_ring_core_bridge   80     48     100.0%
top and resets       10     1      98.1%
all                  8,986  8,489  69.6%
==================== ====== ====== ===================

The four unit gates are closed in 11.7% (equalizer), 9.6% (SOVA), 7.4% (RS decoder) and 94.4% (re-estimator) of the workload's cycles, as in release 1.1. A port gate is closed exactly when its port is not selected, and the SRAM ports are not selected in the following share of the cycles:

========= ====== ======
Macro     Port 0 Port 1
========= ====== ======
EQ        99.7%  56.0%
FS0, FS1  95.6%  70.6%
FS2, FS3  97.1%  80.9%
RSBUF     98.1%  98.0%
DIFF0/1   6.5%   29.9%
SURV      50.6%  8.2%
========= ====== ======

Three measures take these edges away:

- Register banks. Synthesis turns the load enable of a bank of at least four bits into a clock gate (sky130_fd_sc_hd__sdlclkp_4, sg13g2_slgcp_1 on IHP) and drops the bank's enable multiplexers. The smallest bank is four bits because a gate's own clock pin and latch cost about as much as two flops' clock pins, so four bits pay even when the enable is low in only half the cycles, and the removed multiplexers pay for the gate's area from two bits on. The first synthesis gave 511 gates for 6,939 bits; 516 bits in smaller sets and 11 with a late enable keep their multiplexers, and the cells fell from 50,069 to 42,497. Synthesis ties the gates' test enable low, and the layout connects it to ``scan_en``, so shift clocks every flop. Some gates stand in front of port registers that reset synchronously from the port reset, which synthesis folds into the gate's enable. The ring domain has no gate.
- SRAM ports. Each memory wrapper gates each port's clock with that port's select, through ``clock_gate``. The select of a cycle is the same signal that the macro samples at the edge, and it must reach the gate's latch before that edge, so its path is timed as a clock gating check. The test enable of these gates is tied low. In shift a port is then clocked exactly when its scrambled select is high, which is what an ungated port did, so the SRAM contents are not kept over shift in either case. In capture a scanned select and write can write the SRAM at the capture edge, as before.
- Unit gates. The four idle gates of the equalizer, the SOVA, the RS decoder and the re-estimator stayed in releases 1.2 and 1.3, with the register gates of these units behind them. From release 2.0 only the re-estimator's remains (section "Speed grade").

The SRAM saving rests on the typical-only SRAM views, which charge one energy per clock edge in every state of the select. Release 1.2's power ceiling is 100 mW, 20% under release 1.1. Before the first layout was judged, we estimated release 1.2 by group from release 1.1's instance powers and the fractions above. The SRAM Liberty part falls to 10.5 mW with each port's share scaled by its open fraction. We let the flops keep their data power and lose their clock-pin power in the closed cycles, which we took as 85% of a flop's power, and booked about 600 gates at 1.8 mW with them. The clock tree has more buffers behind the gates but fewer edges on them. The combinational logic loses the enable multiplexers. The review of this plan found that the sequential line counts the closures of the unit gates that release 1.1 already had, and that sign-off books the gates under clock (findings G1 and G2 in the design review), so the estimate's lines are rough although its total proved close:

============== ======== ========== ===========
Group          1.1 mW   estimate   1.2 (run 15)
============== ======== ========== ===========
macro          69.3     46.5       46.6
sequential     28.5     14.4       15.8
clock          15.7     15.0       17.9
combinational  11.4     9.5        9.3
leakage        0.1      0.1        0.1
all            124.9    85.5       89.7
============== ======== ========== ===========

The power goal in the sign-off configuration is 90 mW, the estimate with 5% kept for the clock tree, which was not built when the goal was set. The release layout draws 89.65 mW, 0.35 mW under it. Its clock group is 3.7 mW above the first gated layout's (14.2 mW), because the release tree copies widely spread register gates (276 copies) and has 1,507 buffers against 1,171, each of them in front of the gates and so on every edge.

Power grid
----------

Signals route on met1 to met4. The grid is met1 rails, met4 vertical straps and met5 horizontal straps, with met5 straps crossing every macro to join its met4 supply pins. The grid stops at the keep-out, with a strap along each of its two inner edges. Supplies enter at the block's met5 pins. The static drop limit is 3% on each rail, with 4 mW for each SRAM.

Clock tree
----------

The ``clk`` pin is on the north edge near the middle of the die, and drives only its pin buffer, a clkbuf_8 fixed beside it, which is the root of the tree. Its network has three kinds of gates, all sky130_fd_sc_hd__sdlclkp_4 as synthesized:

============== ===== ================================================ ===============
Gate           Count Drives                                           Test enable
============== ===== ================================================ ===============
unit           1     the registers and register gates of the          ``scan_en``
                     re-estimator (4 up to release 1.3)
register bank  511   4 to 16 flops of one bank                        ``scan_en``
SRAM port      18    one macro clock pin                              low
============== ===== ================================================ ===============

The tree is built in the clock tree stage, after detailed placement, in this order:

1. Every register and SRAM port gate moves to the centroid of the clock pins it drives, clear of the macros. A register gate whose flops lie more than 150 um apart, often on two sides of a macro, is copied once for each compact group of them, with the same enable and test enable, and each copy goes to its group's centroid.
2. The re-estimator's unit gate drives up to 900 loads spread over the unit, so it is copied once for every cluster of about 30 of its loads, each copy at its cluster's centroid. Up to release 1.3 the equalizer's, the SOVA's and the RS decoder's gates were copied the same way.
3. The tree builder builds the whole network from the pin buffer's output in one run, with clkbuf_4, clkbuf_8 and clkbuf_16 and a clkbuf_16 as its first buffer, and a skew bound of 100 ps. It takes the delay behind each gate into account, so branches behind gates and free branches are balanced against each other.
4. Every buffer and gate of the tree, found from the pin, is held against the timing repairs that follow, so the tree keeps the sizes it was balanced with.
5. Every clock net above the leaf level gets a non-default rule of double width and spacing on met3 and met4. Limiting the rule to the top six levels was tried for release 1.3 (run record 16): it lowered the routed skew but raised the power by 0.9 mW, over the goal.

The equivalence checks prove gates and their copies as enables. The clock cells are clkbuf_4, clkbuf_8, clkbuf_16 and sdlclkp_4 (the timing repairs may size the gates of other nets). The transition limit at a clock sink is sign-off's 150 ps at the typical corner, and the tree aims at 0.25 ns at ss. ``ring_clk`` has its own small tree, and ``scan_en`` a buffer tree.

The targets are measured by ``make clock-report`` on sign-off's extraction, over every ``clk`` register clock pin and every SRAM clock pin, gated or not. We expected the insertion near 4 ns from the tree builder's own estimate, above the target, and the skew within the targets once the gated nets no longer reach around macros:

====================================================== =========== =========== =========== ===========
Figure                                                 Target      Release 1.1 Release 1.2 Release 1.3
====================================================== =========== =========== =========== ===========
insertion, latest arrival at ss                        3.5 ns      5.82 ns     4.72 ns     5.47 ns
skew, latest less earliest arrival, at ss              0.20 ns     0.87 ns     0.46 ns     1.16 ns
skew at ff                                             0.10 ns     0.32 ns     0.17 ns     0.37 ns
SRAM clock pin against the registers' mean arrival     0.2 ns      0.16 ns     0.18 ns     0.20 ns
largest clock transition at a sink, at ss              0.25 ns     0.24 ns     0.23 ns     0.22 ns
====================================================== =========== =========== =========== ===========

Releases 1.2 and 1.3 are measured on their release layouts (runs 15 and 17). Release 1.3 must also give a tree no worse than release 1.2's, and misses that too: 13 of its registers stand behind one clock net that the router leads 1.6 mm round EQ, and the others arrive within 0.28 ns of each other at ss (run record 16).

The plan's first form had a trunk of planned buffers: a clkbuf_16 at the pin, then a hub and four to eight taps at the centroids of the pin's loads, placed clear of the macros, with the tree builder working below the taps. The tree builder balances only within the nets it is given, so branches below different taps and behind gates were not balanced against each other (1.9 to 4.9 ns of skew on placement estimates). A trunk of our own down to the gates, with delay cells in front of each leaf driver to balance it, reached 0.25 ns of skew on placement estimates but put the latest arrival near 5 ns, because every level of our clustering added a stage, and a clkbuf_16 stage takes 0.3 to 0.45 ns at ss with the wire it drives on a die of this size. The figures of every attempt are in run record 14, and the targets that the release misses are listed in signoff/pending and the README.

Speed grade
-----------

Release 2.0 adds a 90 MHz grade: ``clk`` at 11.111 ns at ss_100C_1v60 with 5% OCV, 375 ps of setup and 50 ps of hold uncertainty, hold also at ff. One layout serves both grades and is signed off twice, by ``signoff/iliamna_fec_90.toml`` and by ``signoff/iliamna_fec.toml`` (80 MHz). The constraints are written once: every mode reads the core period from ``CORE_PERIOD_NS``, which each configuration passes (12.5 ns by default), and the crossing and reset bounds are one core period. The port budgets stay in ns, because they are delays outside the block. Outline, pins, pin buffers, layers, scan and capture at 25 MHz and the latency bound do not change.

Starting point
~~~~~~~~~~~~~~

The release 1.3 layout, timed by sign-off at 11.111 ns (run record 18), misses setup at ss by 0.618 ns on 348 of 19,227 endpoints, and 630 endpoints lie under +0.20 ns. Hold (+0.139 ns at ff), shift, capture, the crossing and reset bounds and the port budgets pass. ``scripts/path_classes.py`` sorts the 630 paths by the units of their endpoint and startpoint. For the worst path of each class it gives the cells on the data path, the full adders among them, the largest fanout, the distance between the two registers, how much later the launch clock arrives than the capture clock with derates (skew), and the reconvergence credit that gives part of it back (CRPR):

================================== ================================== ==== ====== ======= ====== === ====== ======== ===== =====
Endpoint unit                      Startpoint unit                    Fail < 0.2  Worst   Levels FA  Fanout Distance Skew  CRPR
================================== ================================== ==== ====== ======= ====== === ====== ======== ===== =====
u_reestimator.u_estimator          u_reestimator.u_estimator          30   37     -0.618  21     6   25     753 um   0.395 0.113
u_reestimator.u_solver             u_reestimator.u_solver             49   71     -0.611  23     4   17     172 um   0.472 0.193
u_reestimator.u_walk               u_block_control                    24   53     -0.596  23     5   12     863 um   0.425 0.251
u_sova_decoder.u_acs_array         u_sova_decoder.u_acs_array         75   132    -0.389  29     2   23     110 um   0.420 0.114
u_reestimator.u_walk               u_reestimator.u_walk               72   111    -0.389  35     3   9      173 um   0.382 0.282
u_rs_decoder.u_engine              u_rs_decoder.u_engine              9    12     -0.384  23     0   17     150 um   0.443 0.190
u_frame_store.u_descriptor_parser  u_frame_store.u_descriptor_parser  4    4      -0.335  20     5   7      42 um    0.456 0.113
u_sova_decoder.u_best_state        u_sova_decoder.u_acs_array         51   102    -0.301  32     0   13     302 um   0.477 0.114
u_equalizer                        u_equalizer                        2    2      -0.300  14     7   5      535 um   0.320 0.196
u_equalizer.u_walk                 u_block_control                    5    11     -0.297  29     4   7      483 um   0.517 0.113
u_equalizer.u_demapper             u_equalizer                        7    17     -0.247  16     11  21     198 um   0.437 0.368
u_equalizer.u_demapper             u_equalizer.u_demapper             2    6      -0.237  17     11  9      77 um    0.427 0.360
================================== ================================== ==== ====== ======= ====== === ====== ======== ===== =====

Ten smaller classes lie between -0.195 and +0.188 ns, among them the clock gate enables behind ``descriptor_valid`` (-0.043 ns) and ``byte_ready`` (+0.141 ns), whose gates are clocked 1.1 ns before the mean register arrival.

Causes
~~~~~~

Reading the worst paths of each class gives four causes, which every class shares in different parts:

- Logic built for 12.5 ns. Synthesis reported 3.2 ns to spare at 12.5 ns for a build for speed and traded it for area, so sums and compares are ripple chains of fa_1 cells, about 1 ns each at ss: six in a row in the estimator's energy sums, eleven in the demapper's products, seven in the equalizer's address arithmetic. The ACS recursion and the RS engine have no adders on their worst paths but 23 to 29 levels of small gates behind fanouts of 17 to 23.
- Scan flops. Synthesis maps plain flops, and the flow swaps every flop for a scan flop after the floorplan. An sdfrtp_2 takes about 0.2 ns more from clock to output than the dfrtp_1 that synthesis timed, and 0.33 ns more setup, so every register-to-register path loses about 0.5 ns that synthesis never saw.
- Clock derates. The registers' clock arrives 4.0 to 4.5 ns after the edge at ss. With 5% late and early derates the launch of each worst path counts 0.32 to 0.52 ns later than its capture, and the reconvergence credit gives back only 0.11 to 0.37 ns of it, because the two registers share only the first 1.1 to 3.7 ns of the tree. The net cost is 0.07 to 0.40 ns a class (0.07 ns for the two demapper classes, 0.40 ns for the equalizer's walk from the block registers). Of the skew, 0.1 ns or less is real skew between the two registers.
- Distance. The block registers of ``u_block_control`` reach the re-estimator's walk 863 um away and the equalizer's walk 483 um away, and the estimator's worst path spans 753 um. These wires add 0.3 to 0.6 ns with their repair buffers. The other classes lie within 42 to 302 um.

The release 1.3 layout was also repaired for 12.5 ns only, so none of these paths had been upsized.

Fixes and budgets
~~~~~~~~~~~~~~~~~

Synthesis is given the time that the layout takes away. It builds for 11.111 ns with a setup uncertainty 2.0 ns larger than sign-off's (``constraints/synth.sdc``): about 0.5 ns for the scan flops, 0.5 ns for the clock derates and 1.0 ns for wires and repair buffers. The arithmetic is then built as carry networks where time is short, which also makes the ACS recursion faster within its cycle, still one trellis step every four cycles with 16 ACS units. Every layout stage repairs at 11.111 ns. We measured the synthesized netlists at ss and 11.111 ns with ideal clocks and no wires (``flow/synth_timing.tcl``), which shows the logic alone:

============================ ================== ================== ================== ==================
Worst slack, ns              1.3 netlist        11.111 ns, no      1.0 ns margin      2.0 ns margin
                             (12.5 ns)          margin
============================ ================== ================== ================== ==================
u_reestimator.u_estimator    -0.050             1.080              2.394              over 3
u_reestimator.u_solver       0.690              1.634              2.421              over 3
u_reestimator.u_walk         0.410              1.676              2.471              over 3
u_reestimator.u_reencoder    over 1             2.026              2.979              over 3
u_sova_decoder.u_acs_array   0.750              1.854              2.836              over 3
u_sova_decoder.u_best_state  over 1             2.315              over 3             over 3
u_rs_decoder.u_engine        over 1             1.668              2.069              2.610
u_frame_store                0.111              1.673              1.974              2.812
u_equalizer                  -0.164             1.235              2.100              2.904
cells                        42,497             43,032             44,416             46,011
cell area, um2               2,544,487          2,545,597          2,551,795          2,560,874
============================ ================== ================== ================== ==================

With 2.0 ns of margin every class keeps over 2.6 ns of logic slack, which leaves about 1 ns after the scan flops, the derates and the wires of the 1.3 layout. That is enough for every class without a register stage, so the data paths, the cycle behaviour at the ports and the latency (40,901 cycles in the workload run) stay as in release 1.3. The only RTL change of release 2.0 is in the clock tree (section "Clock tree" below), and ``make port-trace`` shows the outputs of every bench run equal to release 1.3's cycle by cycle. The cells rise by 8.3% and the standard-cell area by 3.6% (452,770 to 469,157 um2 of the 2,560,874 um2 with the macros).

Clock tree
~~~~~~~~~~

Every worst path of the starting point pays 0.07 to 0.40 ns for the clock net of the reconvergence credit: the 5% derates act on the 0.4 to 3.4 ns of tree that its two registers do not share. On the first 2.0 layout, with release 1.3's tree, the clock report gives 4.91 ns of insertion at ss and 0.48 / 0.20 ns of skew at ss / ff, and the tree has 16 levels. We read the tree level by level. The tree builder joins the 516 loads of the pin buffer in pairs through 201 leaf buffers, and the deepest branch lies under the unit gate copies, whose loads spread up to 958 um (the SOVA gate's third copy), 2.25 ns below the gate. The builder pads every other branch to that depth. The router's detours round EQ that set release 1.3's skew do not appear on the 2.0 global routes: no clock net carries more than 415 um over its length.

We tried these changes on the global routes of that layout, each against the same placement:

============================================================== ============= ============= ============= ==============
Change                                                         Insertion     Skew ss       Skew ff       Setup         
============================================================== ============= ============= ============= ==============
release 1.3's tree                                             4.883 ns      0.487 ns      0.282 ns      +0.407 ns
a root buffer for each region between the macros               6.201 ns      0.601 ns      0.398 ns      +0.254 ns
clock nets held near their span at global route                4.883 ns      0.487 ns      0.282 ns      +0.407 ns
unit gate copies of at most 16 loads within 150 um             5.262 ns      0.420 ns      0.266 ns      -0.073 ns
the same, and register gates split at 10 flops                 6.114 ns      0.505 ns      0.314 ns      +0.406 ns
larger sink clusters of the tree builder                       4.751 ns      0.503 ns      0.311 ns      +0.286 ns
trunk nets on met3 and met4, with or without the trunk rule    5.47-5.68 ns  0.47-0.84 ns  0.23-0.39 ns  +0.07-0.41 ns
============================================================== ============= ============= ============= ==============

A root inside each region adds the regions' own trees below the roots, and more gate copies deepen the top of the tree by more than they save below the gates. Holding each clock net near its span at global route changes nothing, because no clock net detours on this placement. Larger clusters save 359 buffers and 2.2 mW, but leave 288 ps of transition at the sinks, over the 0.25 ns aim. Trunk nets on the upper layers carry more capacitance than the buffers drive well.

The change that we kept removes a gate level. Design review G13 found that behind the register gates the unit gates of the equalizer, the SOVA and the RS decoder saved only the edges of the flops they drove directly, about 0.4 mW, and these gates are closed in only 7% to 12% of the workload's cycles. From release 2.0 those three units run on the free clock, and the re-estimator, whose gate is closed in 94% of the cycles, keeps its own. The tree then has 13 levels and 1,133 buffers instead of 16 and 1,365, with 4.34 ns of insertion and 0.41 / 0.16 ns of skew on the routed layout, and closure setup rises from +0.518 to +0.813 ns. Power at 80 MHz stays at 87.5 mW: the clock group falls by 1.4 mW and the sequential and combinational groups rise by 0.8 and 0.7 mW. The RTL change removes four registers (three busy flags and the top's copy of gate_enable) and three gates, and the ports' cycle behaviour is unchanged.

The two layouts differ in placement as well as in the tree, because the netlist changed, so not all of the 0.295 ns of setup comes from the tree: the derates on 0.57 ns less insertion give back under 0.06 ns, and the rest comes from where the new placement put the worst paths (run record 19 has both layouts' classes). The sink transition stays at 0.215 ns at ss and sign-off hold at +0.133 ns at ff.

The removal has a cost that the workload does not show. Of the three units' flops, 779 stand in banks too small for a register gate (384 of them are the SOVA output buffer's 3-bit entries) and were gated only by their unit gate. In the workload those gates were open 88% to 93% of the cycles, so the workload power hardly moves, but between blocks these flops now take every clock edge: 3.1 mW at 80 MHz by their instance powers in the workload, which is the most an idle block can add. Of the 8,814 register clock pins of ``clk``, 7,763 (88.1%) stand behind a gate, against 96.3% in release 1.3. The power goals are set on the sustained workload, and we took the tree over the idle saving.

On the release 2.0 layout the tree misses its own targets (3.5 ns, 0.20 ns and 0.10 ns) but is no worse than release 1.2's (4.72, 0.46 and 0.17 ns), and the SRAM pins lie within 0.14 ns of the registers' mean. The figures of every trial are in run record 19.

A later release's tree must be no worse than release 2.0's: 4.342 ns of insertion and 0.413 ns of skew at ss, and 0.164 ns of skew at ff, on the project's clock report, which fails on a tree past these figures unless signoff/pending lists the miss. Releases 2.1 and 2.3 keep release 2.0's tree, its cells and its clock wires, because both are metal-only changes on release 2.0's layout with the clock nets held. On the release 2.3 layout the register ring mend's wires run beside two trunk nets that pass over the ring's registers and add 1.2 and 1.1 fF to them, so the latest sink arrives 4.4 ps later (4.347 ns, skew 0.414 / 0.165 ns at ss / ff), which signoff/pending lists as a miss of the rule. The SRAM pins lie within 0.15 ns of the registers' mean at ss (section "Register ring mend", run record 26).

The layout figures of each class on the 2.0 layouts are in run record 19, with the clock trials.

Power at two grades
~~~~~~~~~~~~~~~~~~~

One layout has a power figure at each grade. The nine SRAMs at 4 mW each and the leakage, 36.1 mW together, do not scale with the clock, and the rest does, so P80 = 36.1 + (P90 - 36.1) x 8/9. We estimated the 2.0 layout by group from release 1.3's sign-off power run (run 17) before any 2.0 layout was judged:

- macro: the SRAM Liberty part (10.6 mW at 80 MHz) scales with the clock, and the workload is the same.
- sequential: the same 8,986 flops and clock gate enables. The repair at 11.111 ns upsizes a few flops, which we booked at 2%.
- clock: the tree keeps release 1.3's structure and sinks, so only the clock scales.
- combinational: 8.3% more cells from the synthesis margin and about 5% more switched capacitance from the repair at 11.111 ns, together 13.7%.

This estimate was written for the plan's first form, with release 1.3's tree and its four unit gates; the removal of three of them came later, from the clock tree trials, and is measured below. Sign-off books the leakage (0.1 mW) inside the groups, so the groups add up to the total:

============== ============ ============ ============ ============
Group          1.3 at 80    1.3 at 90    2.0 at 90    2.0 at 80
               (run 17)     (relation)   estimate     (relation)
============== ============ ============ ============ ============
macro          46.6         48.0         48.0         46.6
sequential     15.8         17.7         18.1         16.1
clock          17.9         20.2         20.2         17.9
combinational  8.9          9.9          11.3         10.1
all            89.2         95.8         97.6         90.8
============== ============ ============ ============ ============

The 90 MHz goal is the estimate with 2.5% kept for the new placement and repair, which is the specification's ceiling of 100 mW, and the 80 MHz goal follows from it by the relation: 36.1 + 63.9 x 8/9 = 92.9 mW. Both stand in the sign-off configurations and are not raised once a 2.0 layout has been judged. Against release 1.3 the 80 MHz grade gives up 2.9 mW of goal and, by the estimate, 1.6 mW of power: the logic that is built for 90 MHz switches more capacitance at 80 MHz too.

Spare cells and metal-only changes
----------------------------------

From release 2.1 the base layers carry clusters of spare cells, so that a later fix can be made by changing metal and via masks alone. The spares are placed by ``flow/spares.tcl`` in free sites of the routed layout, before the fill, as fixed cells under dont_touch with every input tied. No other cell moves, so the placement, the clock tree and the timing of release 2.0 stay. Release 2.1 uses them for the SRAM test hold below (design review G12), as a metal-only ECO on the base, and release 2.3 for the register ring mend, as a second metal-only ECO on release 2.1's layout.

Expected changes
~~~~~~~~~~~~~~~~

We sized the spares from the changes that this block has needed or can be expected to need:

- A fix of next-state logic, as in release 1.1, where the erasure rule of the RS engine changed six registers and their fan-in cone took 26 cells, almost all of them two- and three-input gates within about 150 um.
- A fix at the SRAM ports, such as the test hold of this release: two gates for each port, in reach of its control pins.
- A fix that adds state, such as a sticky flag or a pipeline bit: one or two flops and a few gates.

Every cluster holds the same 18 cells. The gates follow the functions that the netlist itself uses most (6,900 two-input NANDs, 5,200 XOR and XNOR gates, 4,800 inverters, 4,400 AND-OR-invert and OR-AND-invert gates, 2,900 NORs and 2,300 AND-OR selects), weighted towards control logic, where fixes fall. Most of the XOR and XNOR gates sit in the arithmetic (the GF multipliers, the adders and the parity trees), where a fix would replace a unit rather than a gate, so the cluster has one XOR, and an XNOR is the XOR and an inverter of the same cluster. The ORs and the AND are there for forced selects and enables. The gates are of drive strength 2, so that a spare can drive across its reach, except the XOR. The flop is sdfrtp_1, which is 6,042 of the netlist's 8,982 scan flops:

============ ===== ===============================================================
Cell         Count Use
============ ===== ===============================================================
inv_2        2     inversion, or a buffer as a pair
nand2_2      2     the most common gate of the netlist
nor2_2       2     a hold or a clear on a select, as in the SRAM test hold
and2_2       1     an enable
or2_2        2     a forced select, as in the SRAM test hold
a21oi_2      1     AND-OR-invert
o21ai_2      1     OR-AND-invert
mux2_2       1     a select between two sources
xor2_1       1     a compare or a parity bit
buf_4        1     a repeater for an ECO net that must reach far
sdfrtp_1     1     a scan flop with asynchronous reset, the netlist's own flop
diode_2      2     antenna diodes for ECO nets
conb_1       1     the tie
============ ===== ===============================================================

A cluster has 14 gates, so a cone of release 1.1's size takes two clusters, and a port cluster holds twice the two gates that this release's fix needs at one port.

Places
~~~~~~

There are two kinds of cluster:

- Port clusters, one outside each SRAM port's control pins. Port 0 has csb, clk and web together on the left edge of the macro, port 1 has csb and clk near the top right corner (near the bottom right in the mirrored macros). The cluster is anchored 8 um beyond the macro edge at the csb pin, and its cells take the free sites nearest the anchor. That is 18 clusters for the nine macros.
- Grid clusters, one for each 300 um bin of the core that holds at least 20 registers, anchored at the centroid of its registers. The clusters thus follow the data flow: they stand where the registers are, and the macros, the channels and the empty corners get none.

Every cell takes its free site by the placer with the rest of the layout locked, and conb_1 keeps one free site on each side (rule npc.2). The stage writes the inventory (``spares.tsv``) and the reach (``reach.rpt``). Every register must lie within 300 um, one bin pitch, of a cluster centre, and every port cluster must have a cell within 50 um of its csb pin.

Tie-off
~~~~~~~

Each cluster's conb_1 drives every input of the cluster from its low output: the gates' inputs, the diodes, and the flop's clock, data, scan data, scan enable and reset. No input floats, every gate output is constant, and the flop is held in reset with Q at 0, so it never switches and the reset X check sees a known value. The high output is left free for an ECO that needs a 1.

The mix has one scan flop a cluster, because scan is full and any flop that an ECO adds must join a chain. The spare flop stands outside the chains and has no clock. An ECO that uses one connects its clock pin to the nearest leaf net of the tree that the new register's function needs: the free ``clk`` tree, or the leaf of the register gate whose enable the new register shares, and a ``ring_clk`` leaf only for a register of the ring domain, which then joins chain 7. Its reset pin goes to the asynchronous reset net of its neighbours (``logic_rst_n``), and a register with a synchronous reset takes it through a spare gate in front of D. It is stitched in by moving one link of the nearest chain of its clock: the previous flop's Q to its SCD, its Q to the next flop's SCD and its SCE to the scan_en net. All of this is metal. The chains are stitched by placement, so a chain link lies within the cluster's reach, and the chain file of the scan check must then name the flop. The mix has no delay cell, so a hold repair of such an ECO uses a buffer or an inverter pair.

How an ECO reaches them
~~~~~~~~~~~~~~~~~~~~~~~

An ECO script picks, by query, the nearest unused spare of the master it needs to the pins it serves, takes the spare's inputs off the tie net, and connects them and its output to the nets of the change. Unused inputs stay tied. The nets whose pins changed lose their wires and are routed again, the fill stays in place, and no cell is added, moved, resized or removed.

The kit's layer map draws, from the bottom, the wells, diffusion and taps, poly, the implants, licon1, li1, mcon, met1, via, met2, via2, met3, via3, met4, via4 and met5. The standard cells are drawn up to li1 and have their pins there, the router uses met1 to met4, and via4 and met5 carry only the power grid. A metal-only change may alter mcon, met1, via, met2, via2, met3, via3 and met4, the layers on which the router works, and li1 only by the bottom enclosures of new mcon vias on cell pins, so at most nine masks are made again. The base is every cell as placed, with its own layers (standard cells, taps, fill and the SRAM macros, whose bodies reach met4), and via4 and met5 stay as well. Each ECO's sign-off configuration holds this in its [frozen] table: base_layers, placement and the clock tree's cells, and the layers via4 and met5. The block has no metal fill, so none has to be redrawn after a change.

The antenna rule is met without new diodes. The reach keeps ECO wires short, the router cures a violation with metal bridges (a jump to a higher layer next to the gate, which is not available for a wire already on met4), and where that is not enough a spare diode of the nearest cluster is wired to the input below the layer that breaks the ratio, which is a metal change. The reach is measured in straight lines and does not count a detour round a macro.

Cost
~~~~

On release 2.0's layout, the base of releases 2.1 and 2.3, the stage places 56 clusters (18 port and 38 grid clusters) of 1,008 cells and 7,707 um2, which is 1.64% of the 469,157 um2 of standard cells in release 2.0. The farthest register lies 272 um from a cluster centre, and every port cluster has a cell within 49 um of its csb pin (the port 0 pins of FS0 and FS2 face the die edge, so their clusters stand below the macro, 45 and 49 um away; the others lie within 22 um). No cell moves, so the tree and the placement stay, and only the tie nets are routed; wires of neighbouring nets may be moved to make room for them. The spares do not switch. Their leakage is 60 pW a cluster by the typical Liberty, 3.4 nW in all, and the tie nets add no load to any switching net. The base is signed off under both grades' configurations against every release 2.0 target.

SRAM test hold
~~~~~~~~~~~~~~

Up to release 2.0 each SRAM port is clocked in shift whenever its scanned select is high, because the port gates' test enable is tied low, so the scrambled selects and write enables write all nine SRAMs at random and nine macros switch through shift. From release 2.1 each memory wrapper of both kits has a ``scan_en`` input, and while it is 1 both ports are deselected and their clock gates are held closed:

================ ===================================== =====================================
Pin              Up to release 2.0                     Release 2.1
================ ===================================== =====================================
csb0, csb1       ~p0_enable, ~p1_enable                ~(p0_enable & ~scan_en), likewise p1
gate enables     p0_enable, p1_enable                  p0_enable & ~scan_en, likewise p1
IHP MEN/WEN/REN  from p0_enable, p1_enable             from the held selects
================ ===================================== =====================================

The hold keys on ``scan_en``, not on ``test_mode``. The locked testbench's ``registers`` run decodes a whole block with ``test_mode`` at 1 and ``scan_en`` at 0 (the reset bypass under test), and nothing at the pins tells that run from capture, so a hold on ``test_mode`` would break it. In the functional mode and in that run nothing changes.

We decided the port 1 hold and the gate hold from the release 2.0 reports. Port 0 writes, so its deselect is the fix. Port 1 only reads, and a read leaves the contents as they are, but the SRAM Liberty charges every clock edge alike, selected or not (9.59 pJ an edge for the 256-word macro and 13.81 pJ for the 512-word one), and a deselect alone does not stop the clock, because the port gate follows the select. With half of the scrambled selects high, the nine macros' 18 ports draw about 5.2 mW through shift at 25 MHz by this Liberty, which has only a typical corner, so the figure is an estimate. The gate hold saves it. On timing, the release 2.0 layout has at least 4.31 ns of setup slack at every csb pin and 3.74 ns at every port gate enable at ss and 90 MHz, and at least 0.20 ns of hold slack at ff (also from the typical SRAM view), against one gate and a short wire at csb, and at the gate enable the csb driver, one gate and a wire, all of which only add delay. Both ports therefore get both holds. The deselect is the fix, and it holds from the moment scan_en rises. The gate hold only takes effect at the next low phase of the clock, since the gate's latch is open then, and saves the shift power. On the ECO layout the 36 pins keep at least 3.50 ns of setup and 0.31 ns of hold slack (run record 23). On the layout the ECO puts two spares in front of each port: an or2 of the old csb net and scan_en for csb, and a nor2 of the same two for the gate enable, which equals the held select because the old csb is the inverted select. That is 36 spare gates from the 18 port clusters, and about 108 nets whose pins change: per port the old and new csb and gate enable nets, the scan_en nets that take the new loads and the tie nets that give up inputs.

Capture stays as it was. At a capture edge a scanned select can still write its SRAM, so patterns must treat SRAM contents as unknown after any capture. Scanning the select registers low protects the contents for a single capture pulse only, since a second pulse takes the selects from the functional next state.

The scan_en paths to the 36 pins are timed in no mode, because every mode holds scan_en by case analysis. ``scan_en`` and ``test_mode`` must therefore change only while ``clk`` and ``ring_clk`` are stopped low, for at least 10 ns before the next rising edge, which covers the clock tree's insertion at ss (4.35 ns). Entering test mode, ``test_mode`` rises and then ``scan_en``, both with the clocks stopped.

Leaving test mode needs an order, which the interface note gives in its section "Test modes". With ``test_mode`` at 1 the reset pins reach the clears directly, and the reset synchronizers' flops are in the chains and take their reset pin as data only while ``scan_en`` is 0. If ``scan_en`` and ``test_mode`` fall while ``rst_n`` is high, the scanned state runs and can write the SRAMs at the first functional edge. Both resets therefore fall while ``scan_en`` is still 1, which clears the block through the bypass. The edges that follow with ``scan_en`` at 0 and ``test_mode`` at 1 clear the reset synchronizers, and the 40 ``ring_clk`` edges among them, with ``ring_in`` at 0, also empty the ring's pass-through register, which has no reset and holds scan data after shift.

From the first edge after ``scan_en`` falls, the port registers are in reset, so ``sample_ready``, ``descriptor_ready``, ``byte_valid`` and ``status_valid`` are 0 until the release, and the ring comes out with CONTROL at its reset value and every counter at 0.

Register ring mend
~~~~~~~~~~~~~~~~~~

Release 2.3 mends the register ring's frame tracking across a ring reset (section "Register ring" of the unit specification, and the interface note's section "Register ring"). The 39-bit body count that skips a frame's body after its start bit now loads on every start bit at the last stage, whether the node is in reset or not, has no reset, and clears whenever stages 39 to 1 all hold 0, which settles it during the power-up reset. Release 2.1's count loaded only on a frame that the node could take and was cleared by the logic reset, so a frame that crossed the rise of ``ring_rst_n`` lost its skip.

The change is carried as a patch, eco/ring.patch, on the checkout's RTL, whose ring is release 2.1's, the RTL of the layout that the change starts from. ``make ring-source`` applies it after the SRAM test hold's patch to a copy of the sources, which is synthesized with the base's settings as the reference of the equivalence checks, and ``flow/ring_eco.tcl`` makes the change on release 2.1's ECO database with spare cells alone:

1. In the count's next-state cone, the one input that took the frame start, the AND of the last stage, the settle flag and the open port, takes the last stage alone, which leaves the count loading on a start bit at the last stage with the count at 0.
2. The reset pins of the six count registers move from the logic reset to the high output of a cluster's tie cell.
3. The OR of stages 39 to 1 is built from spares. Each stage goes to a cluster within 460 um, nearest first, and a cluster takes one stage fewer than it has free two-input gates; its gates join them, and the signals left are joined by the spare with the least wire to each pair, with a spare buffer where a pair has no gate in reach. Each stage's Q drives its next stage with a 1x flop, and a spare's output drives one input, so the reach keeps both within their slew and load limits.
4. Each count register's D pin takes the AND of its old next state and that OR, from spares next to the count.

Stages 8 to 39 of the ring stand in a strip 55 um wide and 170 um tall, 56 um from one cluster and 264 to 410 um from the next four, and stages 1 to 7 lie 500 to 800 um north of them, so the change takes 51 spares from six clusters (13, 10, 10, 8, 7 and 3 of them): 10 NORs, 9 ORs, 6 NANDs, 6 mux2, 5 ANDs, 4 AND-OR-inverts and 4 OR-AND-inverts used as NANDs or NORs, 4 XORs and 2 inverters used as inverters, and a buffer. The script changes the pins of 110 nets, adds, moves, resizes and removes no cell, and leaves the fill in place. The router holds the clock nets fixed, so the tree keeps release 2.1's wires; the new wires beside two of its trunk nets still put the latest sink 4.4 ps later (section "Clock tree"). The frozen check holds the change to release 2.1's ECO layout, whose cells, placement, clock tree, pins, outline, via4 and met5 stay, and each grade's sign-off configuration of the ECO (``signoff/iliamna_fec_90_ring.toml``, ``signoff/iliamna_fec_ring.toml``) proves it equivalent to the patched copy.

The copy with both patches, with the IHP wrappers, is also the source of the IHP reference netlist, and the IHP sign-off configuration (``signoff/iliamna_fec_ihp.toml``) runs the testbench on it and on that netlist.
