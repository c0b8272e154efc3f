Re-estimator
------------

The re-estimator runs between passes on memories that it borrows from the other units. It re-encodes the corrected block from RSBUF into SURV, DIFF0 and DIFF1, walks the decode bank of the frame store carrier by carrier, and writes a new estimate word into the block's estimate set in EQ for every carrier that still has a usable point. ``block_control`` starts it with ``start`` and holds ``estimate_select`` until ``done``.

Every request leaves an output register of the unit, so the owners' muxes see registers only. Read data comes back two cycles after a request leaves the unit. The unit never writes a memory that it reads in the same phase, so its two ports never meet on one address.

Schedule
~~~~~~~~

A run has three overlapping parts:

- Re-encoding writes one coded word a cycle, words 0 to floor(N / 16), with a latency of a few cycles.
- The walk computes its interleaver constants in about 100 cycles while re-encoding runs, and starts when both are done. A carrier takes a slot of max(ceil(S / 2), 14) cycles, with one pair of samples in each of its first ceil(S / 2) cycles.
- The solver takes a carrier's sums 7 cycles after its last pair and issues the estimate word 23 cycles later. It accepts one carrier every 14 cycles, which sets the minimum slot, and it asserts that no carrier arrives earlier.

The first request leaves the unit three cycles after ``start``. ``done`` is a one-cycle pulse two cycles after the last EQ write has left the unit. The unit testbench (seed 1, run described below) measured these totals from ``start`` to ``done``:

=========================== ======
Block                       Cycles
=========================== ======
8PSK, 72 carriers x 28      1,237
QPSK, 72 carriers x 28      1,174
BPSK, 72 carriers x 28      1,139
8PSK, 1 carrier x 2,048     1,256
8PSK, 2 carriers x 1,024    1,256
8PSK, 3 carriers x 682      1,254
8PSK, 72 carriers x 1       1,126
=========================== ======

Re-encoding
~~~~~~~~~~~

Word w of RSBUF is read through port 1 and gives bytes 2w (bits 7:0) and 2w + 1 (bits 23:16). Bytes at or past length0 + length1 are coded as 0, and words past the block are not read. The encoder of the convolutional code starts in state 0 and codes 16 steps a cycle, each byte most significant bit first. Coded bit k goes to bit k mod 32 of word k / 32. The last word written is the one that holds position 2N, so the spare position of an odd cell count reads 0. Each word is written into SURV, DIFF0 and DIFF1 alike through port 0 with mask 4'hF.

Walk
~~~~

In cycle i of carrier r the walk reads the samples of symbols t = 2i and 2i + 1, the second only while t + 1 < S. Sample a = r S + t is read through FS port 0 and sample a + 1 through FS port 1, each from word a / 2, half a mod 2.

The coded bit of bit b of a point is k = (q' C - r_0 (3C - 1)) mod CW, with q' = t m + b and r_0 = (r - 5q') mod C. This is the inverse interleaver of the specification rewritten so that it needs no division. Six tracks hold (r_0, k), one for each bit of the two samples, and move by modular additions of constants:

- each cycle a track moves two symbols: r_0 drops by delta mod C, and k grows by G0, or by G1 when r_0 wrapped;
- at the end of a carrier the carrier-start tracks move to the next carrier: r_0 grows by 1 mod C, and k grows by H0, or by H1 when r_0 wrapped to 0;
- the tracks of carrier 0 are built from q' = 0 upward in single steps of epsilon, F0 and F1.

========== ===================================
Constant   Value
========== ===================================
CW         2N + 1 when C and W are both odd, else 2N
epsilon    5 mod C
delta      10m mod C
F0         (C + epsilon (3C - 1)) mod CW
F1         (F0 - C (3C - 1)) mod CW
G0         (2mC + delta (3C - 1)) mod CW
G1         (G0 - C (3C - 1)) mod CW
H0         (-(3C - 1)) mod CW
H1         (H0 + C (3C - 1)) mod CW
========== ===================================

The six remainders are found by one restoring remainder unit in 15 cycles each, and the rest by modular additions. The bits are read from the six read ports, word k / 32, bit k mod 32:

===== ======== ==== ==========
Track Sample   Bit  Port
===== ======== ==== ==========
0     first    b0   SURV p0
1     first    b1   SURV p1
2     first    b2   DIFF0 p0
3     second   b0   DIFF0 p1
4     second   b1   DIFF1 p0
5     second   b2   DIFF1 p1
===== ======== ==== ==========

Bits at or above m are not read and count as 0.

Reference points and sums
~~~~~~~~~~~~~~~~~~~~~~~~~

The reference point p of a label is the point of the mapping at radius 64, rounded. The real part is negative for b0 = 1 and the imaginary part for b1 = 1.

========== ================================ ========
Modulation abs(Re p), abs(Im p)             abs(p)^2
========== ================================ ========
BPSK       64, 0                            4,096
QPSK       45, 45                           4,050
8PSK       59, 24 for b2 = 1, else 24, 59   4,057
========== ================================ ========

A point is skipped when any bit that it reads comes from a trellis step j = k / 2 with 0 <= j < 8 length0 + 6 while codeword 0 is failed, or with 8 length0 <= j < 8 (length0 + length1) + 6 while codeword 1 is failed. ``codeword_failed`` is sampled at ``start``, and its bit 1 is ignored when length1 is 0. Over the other points of a carrier the unit adds, in registers:

=========== ====== =============================================
Sum         Width  Contents
=========== ====== =============================================
n           12     points used
A_re, A_im  26     x conj(p), two's complement
E           27     i^2 + q^2, unsigned
=========== ====== =============================================

A carrier with n = 0 keeps its old estimate, and nothing is written for it.

Estimate arithmetic
~~~~~~~~~~~~~~~~~~~

With D = n abs(p)^2 the channel is h = A / D, so the correction is 256 D conj(A) / abs(A)^2, and the ratio of signal to noise energy is abs(A)^2 / (E D - abs(A)^2). The solver evaluates both on a shared scale:

1. Let L be the bit length of ((abs(A_re) | abs(A_im)) << 4) | D | E, and s = max(0, L - 17). Then u = abs(A_re) >> s, v = abs(A_im) >> s, d = D >> s and e = E >> s, so u and v are below 2^13 and d and e below 2^17.
2. Q = u^2 + v^2, N_re = d u, N_im = d v and W = e d - Q.
3. For N = N_re and N_im the coefficient magnitude is 0 for N = 0, 2047 for N >= 8Q, and otherwise min((t + 1) >> 1, 2047) with t = floor(512 N / Q). coef_re takes the sign of A_re and coef_im the opposite sign of A_im.
4. The LLR scale is 1 for Q = 0, 127 for W <= 0 or 6Q >= 256 W, and otherwise min(max((t + 1) >> 1, 1), 127) with t = floor(6Q / W).

The scale is therefore three times the measured Es/N0, which puts 64 at 13.3 dB. The channel model gives the descriptor's first estimates the same scale. Every division is a restoring division, one quotient bit a cycle, started on a remainder below the divisor. A channel below about 1/8 of nominal saturates its larger coefficient component, and the smaller one then keeps fewer significant bits. The estimate word is {1'b0, scale[6:0], coef_im[11:0], coef_re[11:0]}, written to EQ word {block_set, carrier}.

The solver prepares a carrier in 8 cycles. One 17 x 17 multiplier, split in two register stages, forms u^2, v^2, d u, d v and e d in turn. Three dividers then run 12, 12 and 8 steps in parallel, and the word leaves one cycle after the last step.

Ports
~~~~~

=================================== ====== ==================================================
Port                                Dir    Function
=================================== ====== ==================================================
``clk``, ``rst_n``                  in     clock and core reset
``start``                           in     one-cycle pulse, starts a run
``done``                            out    one-cycle pulse, run finished
``block_modulation`` and others     in     block parameters: modulation, carriers, symbols,
                                           columns, steps, length0, length1, set
``codeword_failed[1:0]``            in     codewords still failed, from the RS decoder
``estimate_<mem>_p0_enable``        out    port 0 request, for mem in fs, eq, surv, diff0,
                                           diff1, rsbuf
``estimate_<mem>_p0_write``         out    port 0 write (eq, surv, diff0, diff1)
``estimate_<mem>_p0_mask[3:0]``     out    4'hF on writes
``estimate_<mem>_p0_address``       out    word address, 10 bits for fs, 8 bits otherwise
``estimate_<mem>_p0_wdata[31:0]``   out    write data
``estimate_<mem>_p1_enable``        out    port 1 read request
``estimate_<mem>_p1_address``       out    port 1 word address
``fs_p0_rdata``, ``fs_p1_rdata``    in     samples
``surv_p0_rdata`` to                in     coded bits, p0 and p1 of surv, diff0, diff1
``diff1_p1_rdata``
``rsbuf_p1_rdata``                  in     corrected bytes
=================================== ====== ==================================================

Every output is a register or a constant. The unit never requests EQ port 1, RSBUF port 0 or a frame store write.

Verification
~~~~~~~~~~~~

``model/reestimator.py`` is bit-exact with the RTL at the unit's ports. Its self test checks that a clean channel gives the correction of the same sums within one unit and the channel's own correction within sample rounding, and that the LLR scale falls as the noise rises. ``python3 tests/unit/reestimator/run.py`` builds the unit testbench in Verilator with the memory wrappers and the SRAM models of the PDK. It checks every coded word written to SURV, DIFF0 and DIFF1, every EQ write in order, and the whole of EQ after each run, and reports the cycles of each case. The cases cover the blocks of the table above, both estimate sets, a failed codeword 0, a failed codeword 1, both failed, carriers that keep their estimate, gains from 0 to 3, and noise that saturates the scale at either end. ``--random N`` adds random geometries.
