SOVA decoder
------------

``sova_decoder`` decodes the inner code of one pass with a soft-output Viterbi algorithm. Sixteen add-compare-select (ACS) units update 16 of the 64 states a cycle, so a trellis step takes four cycles. Every cycle writes 16 decisions and 16 quantized metric differences into SURV, DIFF0 and DIFF1, which hold the 128 newest steps. A traceback unit reads them back through port 1, finds the maximum-likelihood (ML) path and gives each decoded bit a 2-bit reliability from the competitor paths along it. The bits leave in step order.

The submodules are ``sova_acs_array`` (LLR input, path metrics), ``sova_acs_unit``, ``sova_memory_writer``, ``sova_best_state``, ``sova_traceback`` and ``sova_output_buffer``. The three ``memory_256x32`` instances stand in ``sova_decoder``.

Path metrics
~~~~~~~~~~~~

Path metrics are 12 bits wide and wrap modulo 4096. A pass starts with state 0 at 0 and every other state at -768 (3328). Metrics are maximized and compared by the sign of their 12-bit modulo difference.

We chose -768 because it exceeds the largest metric gain over six steps (6 x 124), so every path that leaves a state other than 0 loses once the trellis has filled. With it the spread between metrics is at most 1,388 (768 + 5 x 124, before the trellis has filled) and the spread of two candidates at most 1,512, inside the 2,048 that a 12-bit modulo compare resolves. The model asserts the 1,388 bound on every step.

For butterfly j (old states 2j and 2j + 1, new states j and j + 32), let (a, b) be the coded bits of the branch from 2j with input 0, ``a = j[4]^j[3]^j[2]`` and ``b = j[3]^j[2]^j[0]``, and B = (a ? -llr0 : llr0) + (b ? -llr1 : llr1). Both generators tap the input and the oldest bit, so the other three branches carry -B or B:

==================== ======================== ========================
New state            candidate from 2j        candidate from 2j + 1
==================== ======================== ========================
j (input 0)          PM[2j] + B               PM[2j+1] - B
j + 32 (input 1)     PM[2j] - B               PM[2j+1] + B
==================== ======================== ========================

The difference is delta = candidate(2j+1) - candidate(2j), modulo 4096 and read as signed. The decision is 1 when delta > 0, so a tie goes to 2j. The new metric is the winning candidate. The stored difference is ``q = min(3, |delta| >> config_diff_shift)``, with ``|delta|`` taken as the 12-bit value of delta or -delta.

ACS schedule
~~~~~~~~~~~~

Cycle c (0 to 3) of a step takes butterflies 8c to 8c + 7. Unit i (0 to 7) writes new state 8c + i and unit i + 8 writes state 32 + 8c + i, both from old states 16c + 2i and 16c + 2i + 1.

A butterfly writes states that later cycles of the same step still read (cycle 0 writes states 32 to 39, which cycle 2 reads). We therefore keep the old metrics in a 64-entry queue that shifts by 16 every cycle, so the units always read its first 16 entries, and the new metrics of cycles 0 to 2 go to three staging banks of 16. On cycle 3 the whole queue loads the new metrics in state order. The ACS inputs thus come straight from registers with no select, and the loop is one adder, one modulo compare and a 2:1 select. We did not synthesize the alternative with two metric banks that swap by step. It needs 1,536 metric registers against 1,344 here, and an 8:1 select in front of every ACS input.

The branch values for the next cycle (B and -B for each of the eight butterflies) are loaded one cycle ahead, so no arithmetic on LLRs lies in the loop.

LLR input
~~~~~~~~~

``llr_ready`` is a register. One LLR pair is held while the previous step runs, and a step starts as soon as the ACS is free and a pair is held. With ``llr_valid`` always high, pairs are taken every four cycles after the second. After N pairs ``llr_ready`` stays low until the next ``start``. A gap in ``llr_valid`` only delays the steps behind it.

Memory words
~~~~~~~~~~~~

Step t uses words 2 (t mod 128) and 2 (t mod 128) + 1 of each memory. For state s = 32u + 16w + 8h + k (u, w, h in 0 and 1, k in 0 to 7):

====== ====================== ===================================== ========================
Memory Word                   Bits                                  Written
====== ====================== ===================================== ========================
SURV   2 (t mod 128) + w      bit 16h + 8u + k, decision            cycle 2w + 1, whole word
DIFF0  2 (t mod 128) + w      bits 16h + 2k + 1 to 16h + 2k, q      cycle 2w + h, half h
       (states with u = 0)
DIFF1  same, states u = 1     same                                  same
====== ====================== ===================================== ========================

The decisions of an even cycle wait one cycle, so SURV takes a whole word in the odd cycles. DIFF0 and DIFF1 write one half a cycle with mask 0011 or 1100, and the data is repeated in both halves. A write request leaves its register two cycles after the ACS cycle that made it.

Traceback and reliability
~~~~~~~~~~~~~~~~~~~~~~~~~

The traceback works in segments of D = 32 decoded steps with T = 32 traceback steps and U = 16 competitor steps. Segment m decodes steps 32m to 32m + 31 and starts when step t0 = 32m + 79 has its metrics.

1. The best state at t0 is found by a pairwise tree over states 0 to 63, a modulo compare at each node, ties to the left (lower) state. The tree takes three cycles.
2. Traceback: from s = best state, for k = t0 down to t0 - 31, s = {s[4:0], d_k(s)}, where d_k(s) is the SURV decision of state s at step k. One SURV word is read per step.
3. Sweep: for j = t0 - 32 down to 32m, with s the ML state at step j, both SURV words and both DIFF words of all three memories are read, and
   - the ML bit is s[5], and its reliability is the least difference of the 16 competitors whose state has bit 5 different from s[5], or 3 if none;
   - for j at most 32m + 31 the bit and its reliability go to the output buffer;
   - every competitor moves to {c[4:0], d_j(c)}, the oldest is dropped, and a new one starts at {s[4:0], not d_j(s)} with the difference q_j(s);
   - s moves to {s[4:0], d_j(s)}.

All 16 competitor differences are set to 3 when a sweep starts. A competitor started at step k agrees with the ML path on bits k - 1 to k - 5, so only its last 11 steps can lower a reliability.

Each segment reads SURV 32 + 2 x 48 = 128 times, one read a cycle, so the traceback keeps pace with the ACS at four cycles a step. The word that step k needs is bit 4 of its state. That bit is bit 1 of the traceback state three steps later, so the address of every read comes from a register although read data takes two cycles. The first four reads take it from the best state.

Segment schedule
~~~~~~~~~~~~~~~~

Take cycle 0 as the cycle in which the ACS runs cycle 3 of step t0 with LLRs at full rate. Read slot r of the segment (0 to 127) is requested in cycle 6 + r, and its data is used in cycle 8 + r, from the capture register of the wrapper.

============ ========================================================================
Cycle        Action
============ ========================================================================
0            ACS cycle 3 of step t0, metrics of step t0 load at the end
1 to 3       best state tree, stages 1 to 3
2            last SURV and DIFF write requests of step t0
5            first read address loaded
6 to 37      slots 0 to 31, SURV word s_k[4] of step k = t0 - r
38 to 133    slots 32 + 2i + w, word w of SURV, DIFF0 and DIFF1 for step t0 - 32 - i, i = 0 to 47
135          last bit of the segment written into the output buffer
137          first ``bit_valid`` of the segment, then one bit a cycle for 32 cycles
============ ========================================================================

Meanwhile the ACS writes steps t0 + 1 to t0 + 33. The newest read (slot 0) finds step t0 written four cycles earlier. The oldest read (slot 127, step t0 - 79 word 1, cycle 133) lies 224 words behind the write of that cycle (step t0 + 33), so reads span at most 112 of the 128 steps and never meet a write address. The next segment's first request falls on cycle 134, right behind slot 127. Slower LLRs only stretch the write side, which makes the margin larger.

``sova_decoder`` asserts on every SURV and DIFF read that the word was written in this pass in an earlier cycle and lies less than 256 words behind the newest word written or being written. The unit testbench forces one stale read to show that the assertion fires.

End of pass
~~~~~~~~~~~

The code ends in state 0, so once step N - 1 has its metrics the steps not yet decoded (F to N - 1) are swept from state 0 at step N - 1, with no traceback, two reads a step. The flush waits for a segment that is still reading, and its first read request comes no earlier than cycle 3, counted as above from the ACS cycle that completes step N - 1. Its bits go to the output buffer and leave in step order after the last one.

For N of at least 80, F is 32 x (floor((N - 80) / 32) + 1) and the flush covers 48 to 79 steps. A block shorter than 80 steps runs no segment and the flush covers all of it. N may be 1 to 3,072. The unit testbench runs 1, 2, 8, 50, 78, 79, 80, 111, 112, 143, 1,000, 1,001 and 3,072 steps.

The output buffer holds a bit and its reliability for each step modulo 128. Bits waiting for output never span more than 112 steps, and an assertion checks that no entry is written before its previous step has left. The output sends one bit a cycle whenever the next step is decoded. ``done`` is high for one cycle, the cycle after the last ``bit_valid``. After ``done`` the SOVA makes no memory request until the next ``start``.

In the unit testbench run the flush ends at most 288 cycles after the last LLR transfer (N = 80 and N = 112, where the last segment starts on step N - 1), and a 3,072-step pass takes 12,555 cycles from ``start`` to ``done``.

Re-estimator access
~~~~~~~~~~~~~~~~~~~

While ``estimate_select`` is high, the request inputs of all three wrappers come from the ``estimate_surv_*``, ``estimate_diff0_*`` and ``estimate_diff1_*`` inputs, and read data returns on the ``*_rdata`` outputs two cycles after the request. The select is a 2:1 mux in front of each wrapper, so ``estimate_select`` and every ``estimate_*`` request input must come straight from a register. ``estimate_select`` must only change while the SOVA is idle (before ``start`` or after ``done``).

Ports
~~~~~

=========================== ==== ===== ==================================================
Port                        Dir  Width Function
=========================== ==== ===== ==================================================
clk                         in   1     free core clock, for SURV, DIFF0 and DIFF1 only
gated_clk                   in   1     the unit's gated clock, for every other register
rst_n                       in   1     core logic reset
start                       in   1     pulse, starts a pass and resets the metrics
done                        out  1     pulse, the pass's last bit has been output
block_steps                 in   12    N, trellis steps of the pass, 1 to 3,072
config_diff_shift           in   3     right shift of the metric differences
llr_valid                   in   1     LLR pair offered
llr_ready                   out  1     LLR pair taken at this edge, from a register
llr0, llr1                  in   6     LLRs of coded bits 2j and 2j + 1, -31 to 31
bit_valid                   out  1     decoded bit this cycle
bit_value                   out  1     decoded info bit
bit_reliability             out  2     0 to 3, 3 the most reliable
estimate_select             in   1     memories taken by the re-estimator
estimate_<mem>_p0_enable    in   1     <mem> is surv, diff0 or diff1
estimate_<mem>_p0_write     in   1
estimate_<mem>_p0_mask      in   4
estimate_<mem>_p0_address   in   8
estimate_<mem>_p0_wdata     in   32
estimate_<mem>_p1_enable    in   1
estimate_<mem>_p1_address   in   8
<mem>_p0_rdata              out  32    port 0 capture register
<mem>_p1_rdata              out  32    port 1 capture register
=========================== ==== ===== ==================================================

The parameter ``ACS_UNITS`` must be 16, and an assertion in ``sova_acs_array`` checks it.
