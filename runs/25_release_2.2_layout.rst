Run 25: release 2.2, the register ring mend on a new layout
===========================================================

Release 2.2 mends the register ring's frame tracking across a ring reset (commit 5ee8aaf). The mend changes the ring's body count, so the layout was built again from synthesis with the flow of release 2.1, spare stage and SRAM test hold ECO included, and the whole block signed off again at both grades. This record covers the mend's tests, the layout runs, the clock tree trials and the sign-off.

The mend
--------

A frame of another node that crossed the rise of ``ring_rst_n`` lost its skip, because ``frame_start`` needed the settle count and the open port and the 39-bit body count loaded only on ``frame_start`` and was cleared by the logic reset. A 1 further inside that frame was then taken for a start bit. The body count now loads on every start bit at the last stage, has no reset, and clears whenever stages 39 to 1 all hold 0, which also settles it during the power-up reset of 40 ``ring_clk`` edges. Acting on a frame still needs the settle count and the open port.

============================================================ ==================== ====================
Run                                                          RTL before 5ee8aaf   RTL of 5ee8aaf
============================================================ ==================== ====================
locked testbench (signoff run --only lock,design,bench)      16 of 16 bench items 16 of 16 bench items
ring unit bench, two runs (python3 tests/unit/ring/run.py)   254 errors           2,500 checks, 0 errors
  node-4 read behind a frame from edge -9                    fails                passes
  ID read behind a frame from 1 to 16 edges before the rise  16 of 16 fail        passes
  CONTROL write pattern in a frame from 1 to 16 edges before 8 of 16 fail         passes
  ring reset of 1 to 4 edges at 80 places in a node-9 frame  86 of 320 fail       passes
reset X check on the RTL, ring reset of 40 edges             not run              passes
reset X check on the RTL, ring reset of 39 edges             not run              fails (ring_out X)
============================================================ ==================== ====================

Each of the two runs of the unit bench on the old RTL counts 127 errors; the CONTROL pattern cases also trip the bench's core copy monitor (CONTROL read 0x0000). A copy of the old RTL with only the start bit's skip mended, and the reset still clearing the count, fails 16 of the 320 short-reset placements (resets falling 34 to 40 edges after the node-9 start bit), so that case guards against a partial mend. The reset X check passes on the synthesized and routed netlists of the release layout.

Two checks
----------

- The floorplan check's chain-end rule matched only instance names ending in ``u_stage1``, which no instance has since the synchronizer wrappers became plain flops named ``stage1`` to ``stage3``. It now matches the scan stitch's pattern (a last name component ``stage1``, with an optional suffix after a dollar sign). On the placed DEF it passes on the stitch's chains, and on a chain file with ``u_ring_reset.stage1`` moved to the end of chain 7 it fails with that one finding (``FAIL chain 7 ends on the synchronizer stage u_ring_reset.stage1$_DFF_P_``); the old rule passed that file. The ci target runs both.
- The reset X check held ``ring_rst_n`` low for 48 edges. It now holds it for the documented 40, and ``make xcheck-short-ring`` requires it to fail at 39: ``ring_out`` is unknown in 1 of 100 sampled ring cycles, the pass-through register's last power-up bit.

First layout
------------

``make gds hold-gds ihp-synth THREADS=8`` on the RTL of 5ee8aaf, with release 2.1's flow, rebuilt every stage. The closure report gave +0.252 ns setup at ss and +0.110 ns hold at ff at 90 MHz, against +0.813 and +0.133 ns on release 2.1. The worst paths run from ``u_block_control.block_carriers`` into the re-estimator's walk (31 to 33 levels), with the RS engine's evaluator close behind: the same classes as before on a new placement. The spare stage placed 57 clusters (39 grid clusters, one more than on release 2.1). The clock report failed on a target without a pending row::

    clock target slow clk insertion 4.913 ns (at most 3.500) FAIL
    clock target slow clk skew 1.002 ns (at most 0.200) FAIL
    clock target slow clk sram offset 0.235 ns (at most 0.200) FAIL
    clock target fast clk skew 0.359 ns (at most 0.100) FAIL
    clock verdict: slow sram_offset 0.235 ns over 0.200 ns: FAIL, not in the pending list

Two causes, read from the per-sink arrivals at ss:

- SRAM pins. FS0's port 1 clock pin arrived 0.237 ns and FS2's port 0 pin 0.151 ns before the mean of the clk registers. The tree is balanced again on the global routes (0.167 ns there), and detailed routing moved these two pins.
- Skew. 49 registers of the re-estimator behind two of its gate's 31 copies (copies 13 and 17) arrive 0.48 to 0.73 ns after the mean, and the other 8,765 lie within 0.49 ns. The k-means clusters of the two copies straddle EQ's north-west corner. The leaf net ``clknet_leaf_1__000579__copy13`` joins a buffer above EQ's top edge to three leaf buffers west of EQ and one gate north-east of it, about 460 um apart, and the router takes it 2,030 um round EQ under the double-width trunk rule (857 um on met4, 1,052 um on met3), through the crowded channel between EQ and FS3. The global routes show the same skew (1.008 ns), so the detour is already in the guides.

Trials
------

Each trial was judged on the global routes (``make clock-report-groute``) and, where it got that far, on the routed layout.

======================================================== ============ ============ =========== ============== ==============
Trial                                                    Skew ss      Skew ff      Insertion   Setup / hold   Kept
======================================================== ============ ============ =========== ============== ==============
first layout                                             1.002        0.359        4.913       +0.252/+0.110  
the detoured net without the trunk rule (global routes)  1.012        0.540        4.996       not routed     no
SRAM pins more than 0.15 ns early get a clkbuf_2 (ECO)   1.019        0.358        4.945       +0.252/+0.108  yes
gate copy clusters split where they span a macro         0.410        0.188        4.473       +1.036/+0.138  no
  with the tree buffer of a late SRAM pin one size up    0.410        0.166        4.473       +1.036/+0.138  no
======================================================== ============ ============ =========== ============== ==============

Figures in ns from the clock report on sign-off's extraction, and setup at ss and hold at ff from the closure report at 90 MHz, unless the row names the global routes.

- Without the trunk rule the net still leaves the crowded channel, so the detour is one of congestion, not of the double width.
- The ECO rule (commit ef6b12f) puts a clkbuf_2 in front of each SRAM clock pin more than 0.15 ns early against the clk registers' mean on the extracted routes. On this layout it buffers FS0's port 1 and FS2's port 0 pins, and the SRAM offset falls to 0.140 ns at ss and 0.055 ns at ff. It is kept.
- Splitting every unit gate copy's cluster in two wherever its loads lie on two sides of a macro (four splits, 34 copies) removed the detour: the skew came back to release 2.0's, and setup rose to +1.036 ns. DIFF1's port 1 and RSBUF's port 0 clock pins then arrived 0.209 and 0.201 ns late; taking their common tree buffer one size up brought the offset to 0.147 ns, where a larger port gate instead made DIFF1's pin later (0.221 ns). This base was not kept, because the SRAM test hold's ECO failed on it. The or2 for each port, chosen for the least wire to the csb pin and to a scan_en net, came from grid clusters for FS0's, FS2's and FS3's port 0 and from DIFF0's port cluster for SURV's port 0, hundreds of um from the macros, and the router added 8 diodes and 4 load buffers on those select wires, which a metal-only change cannot take (``spare eco: 28 cells changed``). With the or2 taken from each port's own cluster no cell was added and no antenna fault was left, but the scan_en taps reached 991 um (FS0's port 0, where no scan_en net of true polarity runs nearer), and sign-off's frozen goals failed on 251 rerouted nets against the bound of 250 set before the release 2.1 ECO was judged. Mending that needs the ECO to tap scan_en through spare inverters or a repeater, a change to the reviewed ECO, which this release does not make.

The release keeps the first layout with the SRAM pin rule. Its tree misses the insertion and skew targets by more than releases 2.0 and 2.1 and is worse than release 1.2's, which signoff/pending now lists (clock_report_release_1_2) beside the three clock rows.

Release layout
--------------

The RTL of 5ee8aaf and the flow of ef6b12f. The spare stage placed 57 clusters (18 port and 39 grid clusters) of 1,026 cells and 7,845 um2, 1.33% of the 588,748 um2 of the other standard cells (fill, taps and decap aside). The farthest register lies 256.3 um from a cluster centre, and the FS0 and FS2 port 0 clusters stand 48 and 46 um from their csb pins, the others within 22 um. The electrical ECO upsized one buffer for slew, put 27 delay cells before hold endpoints under 0.13 ns, buffered the two SRAM clock pins and gave 55 flops the 1 size. The SRAM test hold ECO used 36 spares, an or2 and a nor2 from each port's own cluster, and destroyed the wires of 107 nets. It tapped scan_en 4.8 to 462.4 um from the or2, and three taps lie beyond the plan's 300 um reach (FS0's and FS2's port 0, 462.4 and 459.2 um, and SURV's port 1, 313.5 um). The router cured 10 antenna faults of its nets with 13 metal bridges.

Sign-off figures
----------------

The four configurations were run with ``--record`` on the working build of ef6b12f, one after the other, with the checks that give the recorded figures (``--only bench,size,placement,routing,power,slack,exceptions,constrained,goals``, and ``frozen`` for the ECO): 9 or 10 checks passed in each, and the figures went to runs/signoff.csv (commit f02a862). Release 2.1's figures (run record 24) stand beside them.

======================================== ==================== ==================== ==================== ====================
Figure                                   2.1, 90 MHz          2.2, 90 MHz          2.1, 80 MHz          2.2, 80 MHz
======================================== ==================== ==================== ==================== ====================
setup at ss, func, base / ECO (ns)       +0.814 / +0.813      +0.254 / +0.255      +2.203 / +2.202      +1.643 / +1.644
setup at ss, shift and capture, ECO      +3.142               +2.578               +4.531               +3.967
hold at ff, every mode, ECO (ns)         +0.133               +0.108               +0.133               +0.108
power, base / ECO (mW)                   93.904 / 93.915      93.706 / 93.716      87.532 / 87.542      87.362 / 87.371
  macro, sequential (ECO)                47.918, 17.859       47.926, 17.618       46.611, 15.896       46.619, 15.684
  clock, combinational (ECO)             18.001, 10.126       17.294, 10.877       16.021, 9.004        15.394, 9.674
frozen, ECO                              9 of 9, 217 nets     9 of 9, 198 nets     9 of 9, 217 nets     9 of 9, 198 nets
cells synthesized, base / patched        46,105 / 46,012      46,030 / 46,975      the same             the same
timed endpoints, ECO                     79,447               79,354               the same             the same
wire length, ECO (um)                    3,752,670            3,821,630            the same             the same
latency (cycles)                         40,901               40,901               40,901               40,901
======================================== ==================== ==================== ==================== ====================

The setup margin at 90 MHz falls by 0.56 ns on the new placement. The worst paths belong to two classes of the specification's section "Speed grade": the block registers of ``u_block_control`` into the re-estimator's walk, which lie far apart, and the RS engine's evaluator. Hold at ff is set by ``scan_in`` paths and the hold repair's margin. The patched copy synthesizes to 945 cells more than the base, against 93 fewer in release 2.1; it is the reference of the ECO's equivalence checks and the source of the IHP netlist, and the ECO layout keeps the base's cells.

The project's clock report on the release layouts (``make clock-report`` on the base, the clock report of ``make hold-checks`` on the ECO), with release 2.1's base figures:

=============================== ================== ================== ==================
Figure                          release 2.1 base   release 2.2 base   release 2.2 ECO
=============================== ================== ================== ==================
insertion at ss                 4.342 ns           4.945 ns           4.947 ns
skew at ss / ff                 0.413 / 0.164 ns   1.019 / 0.358 ns   1.022 / 0.358 ns
SRAM pins from the mean, ss/ff  0.140 / 0.07 ns    0.140 / 0.055 ns   0.156 / 0.061 ns
largest sink transition, ss     0.217 ns           0.223 ns           0.223 ns
=============================== ================== ================== ==================

Release run
-----------

A fresh clone of commit ef6b12f on this machine (15 cores, 47 GB) with an empty build folder built to GDS with ``make gds hold-gds ihp-synth THREADS=8``, beside the recording runs above. Its synthesized netlists, base and ECO DEF and GDS equal the working build's byte for byte (release record runs/release_2.2.rst). The clone then took commit f02a862, which adds only the recorded figures, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. make rebuilt nothing, and the pairs ran one after the other, with a CI run of another clone beside the first sign-off run.

================================ ============ ============================================================== ======================
Run                              Verdict      Figures                                                        Checks
================================ ============ ============================================================== ======================
base, 90 MHz                     SIGNOFF PASS setup +0.254 ns, hold +0.108 ns, 93.706 mW; record 16 of 16     30
ECO, 90 MHz                      SIGNOFF PASS setup +0.255 ns, hold +0.108 ns, 93.716 mW; frozen 9 of 9;      31
                                              198 nets rerouted; record 16 of 16
base, 80 MHz                     SIGNOFF PASS setup +1.643 ns, hold +0.108 ns, 87.362 mW; record 16 of 16     30
ECO, 80 MHz                      SIGNOFF PASS setup +1.644 ns, hold +0.108 ns, 87.371 mW; frozen 9 of 9;      31
                                              198 nets rerouted; record 16 of 16
================================ ============ ============================================================== ======================

Lines from the base's run at 90 MHz::

    PASS  ir           2 of 2 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 804 s
    PASS  lvs          11 of 11 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1798 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS iliamna_fec_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

The static drop is 0.033% on VDD and 0.034% (0.613 mV) on VSS, DRC ran 236 rules and the density deck with no marker, and LVS compared 514,226 instances, 55,859 nets and 115 ports. Coverage is 99.61% of lines and 99.067% of branches. The mutant draws caught 26 of 30 on both layouts' RTL, and 19 of 20 control mutants on the base's RTL and 18 of 20 on the patched copy, the same survivors as in release 2.1 (``u_reestimator.u_walk.pairs_last`` in both, and the lost reset of ``u_block_control.pass_start`` on the patched copy). The gate-level runs passed from three random starts and from all ones on the synthesized and routed netlists, so the ring's body count settles from any start. Port skew is 0.179 ns at ss, and the largest clock transition at typical 105 ps. The IHP runs gave SIGNOFF PARTIAL as their pending row expects (gatesim 11 of 12, the routed netlist's run open; 51,281 cells), the early run on the synthesized netlist passed its 4 checks, and ``make ihp-timing`` gave +0.978 ns with placed wires after sizing (+1.230 ns ideal), worst hold -0.767 ns. ``make checks`` passed (the bench at 11.111 ns, the spare inventory, scan shift, the reset X checks with the 39-edge run failing as required, the clock report with six missed targets, each with its pending row, the pictures, the activity check, the model's tests and the RS, block_control and ring unit benches), and ``make handoff`` passed at both grades.

``make hold-checks`` then stopped at its first item, the port trace against release 2.0's commit, which failed in all twelve runs from the first ring edge, at 306 ns: each side runs its own commit's bench, and the locked bench's first ring reset now lasts 40 edges. ``make signoff`` exited 2 after 1 h 52 min; its largest process held 12.1 GB. The port trace was changed to compare the patched copy with the checkout's own sources (commit cdb88f5, which changes only the Makefile's port trace base and documents), the clone took that commit, and ``make hold-checks THREADS=8`` rebuilt nothing and passed in 196 s: the port trace (twelve runs equal), the fan-in check on the patched netlist and the ECO layout (the base's netlist failing as required), the spare picture, the test-mode bench on the ECO (``sram hold: PASS``, no word of the nine SRAMs changed, no port clocked or selected in 12,600 shifts) and its failures on the base and with ``rst_n`` held high, the wrappers' unit bench and 46 of 46 mutants killed, scan shift through eight chains on the ECO, the reset X checks on the patched RTL and the ECO's netlists, the ECO's clock report (4.947 ns, 1.022 / 0.358 ns, SRAM pins 0.156 / 0.061 ns) and the pin check (113 pin buffers, the farthest 13.15 um from its pin, input pins at most 0.0056 pF).

The hand-off views' checksums are in the release record; the views written on the working build have the same checksums.

Unchecked and open
------------------

- The clock tree misses its targets and release 1.2's tree (signoff/pending), as above.
- The port trace no longer compares a release with the one before it, because each side runs its own bench. The one-off trace of release 2.1's RTL under this bench was run once, by hand, on the working build.
- The ring unit bench is the only test of frames across a ring reset. The locked testbench does not send frames across one, and the port traces are equal with and without the mend.
