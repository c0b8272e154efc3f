Release 2.1
===========

Release 2.1 is the release for the chip. It is release 2.0's layout with 1,008 spare cells in 56 clusters placed into its base layers after routing, and one fix made on them as a metal-only ECO: while ``scan_en`` is 1 every SRAM port is held deselected and its clock gate closed, so the SRAM contents are kept over scan shift (design review G12, the shift half). Both layouts are signed off at both grades: the base by signoff/iliamna_fec_90.toml and signoff/iliamna_fec.toml, the ECO, which is the layout for the chip, by signoff/iliamna_fec_90_eco.toml and signoff/iliamna_fec_eco.toml. The plan is in the specification's section "Spare cells and metal-only changes", its review in doc/design_review.rst (U1 to U18), the trials in run record 21, the base in run record 22, the ECO in run record 23 and the clean-checkout sign-off in run record 24.

The release run is a fresh clone of commit 583b775 with an empty build folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run record 24). Its build equals the working build of run records 22 and 23 byte for byte. The base and the ECO at 90 MHz gave SIGNOFF PASS (30 and 31 checks, record 16 of 16 each); the runs at 80 MHz, the IHP runs, the checks and the hand-off were still running when this version of the record was written.

Releases 1.0, 1.1, 1.2, 1.3 and 2.0 are rebuilt from commits 23b3065, 1ca063d, 316b11f, 437e1e0 and 126b95a (their release records).

Layouts
-------

========================================= ================================================================
File                                      SHA-256
========================================= ================================================================
base GDS (build/eco/eco.gds)              3a0c6bdbf74c2fc827d2b185763674ccee94511afadea85664e560f9cee44ac0
base DEF (build/eco/eco.def)              79c6282660846fa33b74fb1a80e751240f4c1b0c23d8581bca6c3d0cf39b1e1c
ECO GDS (build/hold_eco/layout/eco.gds)   2d29b939cd651928c12f0c23043222ae9f11f66092d27b95e4964a9753a42bf4
ECO DEF (build/hold_eco/layout/eco.def)   428eb89efbcb6c3f4ea6cca32aea3dd1bc640bd380006952b27cb084a27a6973
========================================= ================================================================

The base is the start database of the ECO and of any later metal-only change: its cells, fill and placement stay, and a change may alter mcon, met1 to met4 and their vias, with li1 only by the enclosures of new vias on cell pins.

Hand-off views
--------------

``make handoff`` writes the views of the ECO layout. Their checksums are added here from the release run's build/handoff/SHA256SUMS when it has written them.

What changed for integration
----------------------------

- SRAM contents are kept over shift when test mode is left in the stated order (interface note, "Test modes"): both resets low while ``scan_en`` is 1, ``scan_en`` low, three edges of each clock, ``test_mode`` low, three more ``clk`` edges, then release. ``scan_en`` and ``test_mode`` change only with the clocks stopped low. The macros are not clocked in shift.
- Capture still writes: patterns treat SRAM contents as unknown after any capture.
- A spare inventory of 1,008 cells in 56 clusters, with their places in the integration notes.
- The abstract, pins, pin buffers, outline, supplies and constraints are release 2.0's; the GDS, netlists, SPEF and timing views are new. Power rises by 0.02 mW at either grade.

Open at release
---------------

- The control mutants of the patched RTL: 18 of 20 caught against release 2.0's 19 of 20, because the patch moved the draw onto the lost reset of ``u_block_control.pass_start``, which the locked testbench cannot reach; the block_control unit bench catches it.
- The capture half of G12, and the untimed paths from scan_en to the 36 holds (mode changes with the clocks stopped; no timing simulation of them was run).
- Four of the ECO's holds join scan_en nets 263 to 519 um away, beyond the plan's 300 um reach. No trial ECO with release 1.1's change or with a spare flop was made.
- As in release 2.0: the clock tree's insertion and skew targets (pending), idle power of the ungated flops, typical-only SRAM views, bounded-distance miscorrection, the IHP reference synthesized only with its SRAM hold unrepaired, assertions from a random start, no metal fill, views untried at a top, the scan pin nets.
