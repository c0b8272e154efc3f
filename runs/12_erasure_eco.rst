Run 12: the release 1.1 erasure rule as an ECO on the released layout
======================================================================

Release 1.0 decodes a codeword with at most 2t weak bytes with all of them as erasures. With exactly 2t no check byte is left, so one further error in a strong byte decodes to wrong bytes under a good status word. Release 1.1 uses at most 2t - 1 erasures. This record covers the choice of the rule, its tests, and the ECO that puts it on the released layout, up to the first whole sign-off run of the ECO on the working build of commit 9e54c78.

Choice of the rule
------------------

Two rules keep a check byte: E decodes a codeword with 2t or more weak bytes for errors only with the fallback flag, and W erases the 2t - 1 weakest of exactly 2t weak bytes (the most reliable one left out, the last one on a tie). ``make erasure-study`` (eco/erasure_study.py) runs the release 1.0 model with each rule swapped in over every transmitted block of the channel cases and the workload, with each case's own CONTROL and with the threshold at 2 and at 3, once with the block's own code and once with the other code on the same channel draws (39 blocks with t = 8, 40 with t = 4). It took 89 s on 6 processes. Outcome of every codeword after all its passes, corrected / failed / miscorrected:

==================== =============== =============== ===============
Code, threshold      1.0             E               W
==================== =============== =============== ===============
t = 8, own           50 / 7 / 0      50 / 7 / 0      50 / 7 / 0
t = 8, 2             50 / 7 / 0      50 / 7 / 0      50 / 7 / 0
t = 8, 3             50 / 7 / 0      50 / 7 / 0      50 / 7 / 0
t = 4, own           40 / 15 / 3     41 / 15 / 2     38 / 18 / 2
t = 4, 2             40 / 10 / 8     39 / 16 / 3     39 / 16 / 3
t = 4, 3             39 / 14 / 5     39 / 15 / 4     39 / 15 / 4
==================== =============== =============== ===============

No t = 8 codeword had exactly 16 weak bytes, so the rules tie there. With t = 4, 7 codewords had exactly 8 weak bytes in pass 1 (counted once for each threshold setting). The release 1.0 rule miscorrected 6 of them, among them qpsk block 2's codeword 0 at threshold 1 with 3 wrong strong bytes, where E corrected 2 and failed 5 and W failed all 7. W also failed qpsk block 1's codeword 0 (8 weak bytes, 2 wrong, none strong), which E and release 1.0 correct. The workload ran 12 passes under every rule, since FIXED_PASSES is set.

Because the channel cases hold few such codewords, the study also decodes 1,000 codewords a row with exactly 2t weak bytes, each wrong with probability p, and 0 to 2 further errors in strong bytes, at threshold 3. Of the two candidates, E corrected more at p = 0.2 and 0.5 and whenever a strong byte was wrong, and W more only at p = 0.8 with no strong error. The release 1.0 rule corrected every word without a strong error and miscorrected every word with one. Over all 9,000 words a code E miscorrected 0 (t = 8) and 34 (t = 4), W 16 and 13, and the release 1.0 rule every word with a strong error (6,000). We took E. The rule, its guarantee and its costs are written in the specification's RS decoder section ("Bytes and erasures").

The rule and the ECO plan were then reviewed by a reviewer who had no part in them. The findings E1 to E9 and their tests are in doc/design_review.rst.

Tests
-----

The model's rule changed in one line, with four new model tests (``make erasure-model-test``: 25 passed). The patched generator writes two new cases: erasure_limit (threshold 3, twelve BPSK blocks of one 127-byte codeword, six per code) and erasure_off (threshold 0, one block per code). The testbench's twelfth run, ``+test=erasures``, runs both. On the patched RTL all twelve runs passed (16.4 s of RTL simulation). On the release 1.0 RTL only ``erasures`` failed, with wrong bytes under a status word whose failed flag is clear::

    BENCH FAIL at 90831000 ps: block tag 1 byte 100 is 0x63, expected 0x03
    BENCH FAIL at 90981000 ps: block tag 1 status word 0x0282, expected 0x0332
    BENCH FAIL at 267881000 ps: block tag 4 status word 0x0e42, expected 0x0f42
    BENCH FAIL at 444869000 ps: block tag 7 byte 100 is 0xcf, expected 0x6f
    BENCH FAIL at 445119000 ps: block tag 7 status word 0x1a42, expected 0x1b22
    BENCH FAIL at 621406000 ps: block tag 10 status word 0x2622, expected 0x2722

Blocks 1 and 7 are the t = 8 and t = 4 blocks with 2t weak check bytes and a jammed byte 100: release 1.0 erases all 2t and leaves byte 100 wrong under status 0x0282 and 0x1a42 (corrected 8 and 8, failed flag 0), and release 1.1 corrects them with the fallback flag.

The RS unit bench was reworked for the rule (``make erasure-unit-rs``): 66 blocks and 27,201 checks pass at seed 1 (seeds 2 and 3 pass too), the worst engine time reaches the schedule's bound of 385 cycles with t = 8 and 329 with t = 4, ``--corrupt`` fails, and the bench fails on the release 1.0 RTL and model. Three mutants of the changed RTL lines (``>=`` back to ``>``, ``>=`` to ``==``, and only the fallback line back to ``>``) each failed the ``erasures`` run, and the unchanged copy passed it (``make erasure-mutants``, eco/mutants.py, 6 min). The first two stop on the engine's new assertion (finding E7) and the third on three status words (0x0232 for 0x0332 on block 1). Without the assertion the bench's own byte and status checks caught all three. The ``==`` mutant passed the first version of the case, which then got the blocks with 2t + 1 weak bytes. The sign-off command's own mutant draw on the patched RTL caught 26 of 30 and 19 of 20, as for release 1.0. None of its 50 mutants lies in the changed lines.

The ECO
-------

The copy (``make erasure-source``) synthesizes to 49,722 cells with the release 1.0 script (49,876 for release 1.0: the whole netlist is mapped afresh). Six registers change their next state: the RS engine's fallback flag and its five erasure total bits. eco/cones.py takes their fan-in cones from the new netlist, 26 cells reading 17 leaves (the Q pins of erasure_count, erasure_total, fallback, phase, codeword_full and block_rs_code), and writes them as edits for the release 1.0 ECO round (flow/eco.tcl), which holds every placed cell. The edits create the 26 cells at the mean place of the registers and leaves they read and feed, move the six D pins onto them, and sweep the 10 old cone cells that nothing else read. The released layout has no spare cells, so every new cell is a new cell on all layers, base layers included. Detailed placement moved the new cells by 10.5 um at most, and the router took the 43 nets on new and swept cells from 13 violations to 0 in three passes. The round took 25 s, with 0 antenna violations.

The goals of the frozen table were set before the layout was judged, from the cone: 26 cells added and no more removed than added (the old cone computes the same registers), no unchanged cell moved or resized since the round holds them, and at most 100 nets rerouted, for the cone's 43 nets, the old cone's and the router's moves of neighbouring wires.

============================================  ======================  ======================
Figure                                        Release 1.0 (run 11)    ECO, working build
============================================  ======================  ======================
setup slack, func, ss_100C_1v60               +0.423 ns               +0.423 ns
hold slack, ff_n40C_1v95                      +0.079 ns               +0.079 ns
setup slack, shift, ss_100C_1v60              +4.168 ns               +4.168 ns
clock latency / skew, slow corner             4.896 / 0.823 ns        4.896 / 0.823 ns
synthesized cells (sign-off count)            49,876                  49,713
placed cells, utilization                     56,307, 46.2%           56,323, 46.2%
cell area                                     601,438 um2             601,548 um2
wire length                                   4.030 m                 4.030 m
power in the workload                         124.9 mW                124.9 mW
workload latency                              40,901 cycles           40,901 cycles
cells added / removed (goal)                  -                       26 (26) / 10 (26)
cells moved / resized (goal)                  -                       0 (0) / 0 (0)
nets rerouted (goal)                          -                       83 (100)
============================================  ======================  ======================

The sign-off command counted 83 rerouted nets, against the 43 that the round destroyed, because the router also moves neighbouring wires. The closure report reads the same worst paths as release 1.0, and one new path among its first 40, from the engine's phase register to its delta register (+0.832 ns), since the copied cone adds loads to the phase bits. The copied cone keeps the drivers that synthesis sized for the released enable tree (a nand2_8, an inv_8 and a buf_16 that now drive one to six pins), as finding E8 notes.

The whole sign-off run of ``iliamna_fec_eco`` on this layout, with the design file of the copy before the model and testbench patches were added, ended::

    SIGNOFF PASS iliamna_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It took 56 min. Its figures went into runs/signoff.csv with ``--record``. The model and testbench patches change no RTL but the assertion of finding E7, which synthesis drops: the copy's netlist stayed byte for byte the same, so the layout was not rebuilt. The hand-off views of this layout passed their check against this run (outputs within 12 ps, 157 input figures not decided, as for release 1.0), and the abstract kept release 1.0's checksum.

The IHP reference of the copy synthesizes to 61,420 cells with +0.32 ns by the synthesis tool's estimate, against 61,562 and +0.22 ns for release 1.0 (both FLOW-040, the tool's own count).

Not run here
------------

- The frozen layout is judged by the sign-off command's frozen check only against the released DEF; the released GDS digest is checked by the clean-checkout run (record 13).
- The sign-off command's random mutant draw did not land in the changed lines; the three hand-made mutants stand in for that.
- A codeword with 2t or more weak bytes and more than t wrong bytes can still be miscorrected (bounded-distance decoding), as the RS unit bench's directed scenario records.
