RS decoder
----------

``rs_decoder`` forms bytes from the SOVA's bits, stores the whole block in RSBUF, and decodes each codeword with erasures taken from the bit reliabilities. It has three parts behind one RSBUF:

- ``rs_input`` assembles bytes, writes them into RSBUF and accumulates the syndromes and the erasure list of the codeword being received.
- ``rs_engine`` takes a received codeword, solves the key equation, runs the Chien search and Forney's formula, and writes the corrections back into RSBUF.
- ``rs_output`` reads the message bytes of a decoded codeword, descrambles them and offers them with the status word.

``rs_input`` and ``rs_engine`` overlap, so codeword 1 is received while codeword 0 is decoded. ``rs_engine`` handles one codeword at a time. A codeword that is complete while the engine is busy waits in the syndrome registers, which is safe because no byte follows it in the pass.

Bytes and erasures
~~~~~~~~~~~~~~~~~~

After ``start`` the first 8 x (length0 + length1) bits are taken, most significant bit first into bytes, and later bits of the pass are ignored. A byte's reliability is the least of its eight bit reliabilities. The byte is weak when its reliability is below ``config_threshold``, so a threshold of 0 gives no weak bytes.

A codeword with at most 2t - 1 weak bytes is decoded with those bytes as erasures. A codeword with 2t or more weak bytes is decoded for errors only and reports the fallback flag. The number of erasures used is called rho below (0 in fallback), so rho never exceeds 2t - 1 and at least one check byte is always left.

With rho erasures and e errors in the other bytes a codeword is corrected when 2e + rho <= 2t. With rho = 2t - 1 a single error outside the erasures is always detected, and the codeword fails rather than decoding to wrong bytes. A codeword in fallback is corrected when at most t of its bytes are wrong, weak or not. Beyond these bounds a codeword can fail or, with bounded-distance decoding, be miscorrected.

We take errors-only decoding for exactly 2t weak bytes because, in a model study (run record 12), it corrected at least as many codewords as the alternative of erasing the 2t - 1 weakest over the channel cases and the workload with both codes, and more in a draw of single codewords unless nearly all weak bytes were wrong. Erasing the 2t - 1 weakest keeps one check byte too, but it can correct no further error, and at the reset threshold every weak byte has the same reliability, so the byte left out is arbitrary. Release 1.0 erased all 2t weak bytes, which left no check byte, so that one further error in a strong byte was miscorrected under a good status word.

The rule has two costs, both seen in the study. A codeword whose 2t weak bytes hold more than t errors now fails, even when they all lie in the check bytes and the message is right. A codeword that fails gives the re-estimator no points, so a neighbouring codeword that release 1.0 corrected in a later pass with estimates from a miscorrected one can now fail too.

Release 1.0 erased up to 2t weak bytes. Release 1.1 brought the rule in as an ECO on the release 1.0 layout, and from release 1.2 it is part of the RTL and model under rtl/ and model/.

RSBUF layout
~~~~~~~~~~~~

Byte b of the block (codeword 0 first, then codeword 1) is held in word b / 2, in bits 15:0 for even b and 31:16 for odd b. Each half word is laid out as follows.

======= =========== =====================================================
Bits    Field       Meaning
======= =========== =====================================================
7:0     data        received byte, corrected in place when it decodes
9:8     reliability least bit reliability of the byte
10      erased      reliability below the threshold
11      corrected   set when a correction changed the byte
15:12   reserved    0
======= =========== =====================================================

The re-estimator reads bits 7:0 of each half through port 1. Byte writes from the input use port 0 with a two-lane mask. A correction reads the word on port 1 and rewrites its own half on port 0.

Syndromes and key equation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The syndromes are S_j = r(alpha^j) for j = 1 to 2t, accumulated by Horner's rule as bytes arrive (S_j = S_j alpha^j + r_i). The position of byte i of an n-byte codeword is X = alpha^(n-1-i). The input stores alpha^-i for each of the first 16 weak bytes, and the engine forms X = alpha^(n-1) alpha^-i, with alpha^(n-1) found by eight square-and-multiply steps.

When every syndrome is zero the codeword decodes at once with nothing corrected. Otherwise the engine runs the steps below, all in registers of 17 coefficients for both codes.

1. Erasure locator Gamma(x) = product of (1 + X x) over the rho erasures.
2. Inversionless Berlekamp-Massey with erasures, from Lambda = B = Gamma, L = rho, gamma = 1, for r = rho + 1 to 2t. The discrepancy is Delta = sum of Lambda_j S_(r-j), with S_m = 0 for m < 1. Then Lambda becomes gamma Lambda + Delta x B. When Delta is not 0 and 2L <= r - 1 + rho, B takes the old Lambda, L becomes r - L + rho and gamma becomes Delta. Otherwise B becomes x B.
3. Evaluator Omega_i = sum of Lambda_j S_(i+1-j) for i = 0 to 2t - 1.
4. Chien search over the codeword's own positions, from the last byte to the first. Position i is a root when Lambda(X^-1) = 0.
5. Forney's formula for each root, e = X^-1 Omega(X^-1) / Lambda_odd(X^-1), where Lambda_odd is the sum of the odd terms. The inverse is computed as a^254, so a zero denominator gives e = 0.

Lambda and Omega are scaled by the same constant, which cancels in e. The codeword decodes when the number of roots equals L and 2L - rho <= 2t. It then has every root with a nonzero e corrected, and the corrected count is the number of such bytes, at most t + rho / 2 (15 with t = 8 and 7 with t = 4). A codeword that fails keeps its received bytes in RSBUF and reports a count of 0.

Engine schedule
~~~~~~~~~~~~~~~

The engine uses a bank of 17 GF(2^8) multipliers, one per coefficient, for the erasure locator, the discrepancy, both update products and the evaluator. The Chien search scales the registers by constants, and the Forney values come from a four-stage pipeline with its own five multipliers. The syndromes pass through a 17-entry window, so that coefficient j of the bank always meets S_(r-j).

============== ================== ========================================
Step           Cycles             Work
============== ================== ========================================
take           1                  copy syndromes and erasure list
power          8                  alpha^(n-1)
erasures       rho + 1            Gamma, window filled to S_(rho+1)
key equation   3 (2t - rho)       discrepancy, Delta x B, update
evaluator      2t + 1             Omega from the top coefficient down
Chien, Forney  n + 5              one position a cycle, pipeline drain
decision       1
correction     5 per byte         read, wait for data, write
result         2
============== ================== ========================================

For RS(255,239) with n = 255 the sum is 378 + rho / 2 cycles from the take to the result when every correctable byte is wrong, so at most 385 (rho = 14 with 15 corrections). A correction write waits one cycle more for each input byte write that meets it. Counted from the last input bit there are three more cycles for the byte, the write and the hand-over. With a short codeword 1 behind a full codeword 0, codeword 1 also waits for codeword 0's engine work. The output of the last codeword follows, at one byte a cycle when the output is ready.

RSBUF ports
~~~~~~~~~~~

Both ports are driven from request registers in ``rs_decoder``. On port 0 the input's byte writes go first because the input has no back-pressure, and a correction write waits. On port 1 the correction reads go first and the output loses a cycle for each. While ``estimate_select`` is high, port 1 takes the re-estimator's request registers through a 2:1 mux, and the decoder makes no request.

A port 0 write never meets a port 1 read of the same word. Codeword 0's last message byte and codeword 1's first byte are at least 2t + 1 bytes apart, so output reads and the other codeword's writes use different words. The one word that holds bytes of both codewords is written by the input eight cycles after codeword 0 ends, long before codeword 0's corrections.

Output
~~~~~~

``rs_output`` reads one byte a cycle while its six-entry queue has room for the bytes in flight, descrambles each byte as it arrives and offers the head of the queue on ``out_valid``, ``out_data`` and ``out_last``. The status word is offered once the last byte is taken, and the next codeword is not started before the status word is taken.

The descrambler register is loaded with ``block_seed`` at ``block_start`` and advances eight steps for every byte output. It is never reloaded within a block, so it is positioned for codeword 1 even when codeword 0 went out in an earlier pass.

Passes and kept codewords
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder keeps, for each codeword, whether it has decoded in this block, its corrected count and its fallback flag. ``block_start`` clears this state and ``start`` begins a pass. In a pass:

- the bytes of a kept codeword are counted but neither written nor decoded,
- every other codeword is decoded, and becomes kept when it decodes,
- the next codeword in order is output when it is kept, or when ``block_last_pass`` is set and it failed in this pass.

The status word carries kind 0, ``block_number``, final for the last codeword of the block, the fallback flag of the codeword's last decode, its corrected count (0 when failed), ``block_pass`` and the failed flag.

``pass_done`` is a one-cycle pulse once every codeword of the pass is kept or has failed, and no codeword is being output or can be output in this pass. ``block_complete`` is set when the status word of the block's last codeword is taken and cleared by ``block_start``. ``codeword_failed[k]`` is set while codeword k exists and has not decoded in this block.

Ports
~~~~~

=============================== ==== ===== ================================================
Port                            Dir  Width Function
=============================== ==== ===== ================================================
clk                             in   1     free core clock, for RSBUF only
gated_clk                       in   1     the unit's gated clock, for every other register
rst_n                           in   1     core logic reset
start                           in   1     pass start pulse
block_start                     in   1     block start pulse, with start of pass 1
block_rs_code                   in   1     0 t = 8, 1 t = 4
block_length0, block_length1    in   8     codeword lengths
block_seed                      in   7     scrambler seed
block_pass                      in   2     pass number for the status word
block_last_pass                 in   1     failed codewords are output in this pass
block_number                    in   4     block number for the status word
config_threshold                in   2     erasure threshold
bit_valid                       in   1     SOVA bit this cycle
bit_value                       in   1     decoded bit
bit_reliability                 in   2     bit reliability, 3 most reliable
out_valid                       out  1     message byte offered
out_ready                       in   1     message byte taken at this edge
out_data                        out  8     descrambled message byte
out_last                        out  1     last byte of the codeword
status_valid                    out  1     status word offered
status_ready                    in   1     status word taken at this edge
status_word                     out  16    status word of the codeword
pass_done                       out  1     pulse at the end of the pass
block_complete                  out  1     every codeword of the block is output
codeword_failed                 out  2     codeword not decoded so far in this block
estimate_select                 in   1     port 1 of RSBUF to the re-estimator
estimate_rsbuf_p1_enable        in   1     re-estimator read request
estimate_rsbuf_p1_address       in   8     re-estimator word address
rsbuf_p1_rdata                  out  32    RSBUF port 1 read data
=============================== ==== ===== ================================================

Unit testbench
~~~~~~~~~~~~~~

``python3 tests/unit/rs/run.py`` writes the vectors from the model (``model/rs.py``) into build/unit_rs/, builds the testbench in the simulator and checks every byte, status word, pass-end flag and the RSBUF contents after each pass. ``--corrupt`` flips one expected status bit to show that the testbench fails. From release 1.1 on it also checks the engine time of each decode, from the take to the result less the cycles that a correction write waits for an input write, against the schedule's worst case for n = 255 (385 cycles with t = 8 and 329 with t = 4), and fails when a decode takes longer or no decode reaches it.
