Release 2.1
===========

Release 2.1 is the release for the chip. It is release 2.0's layout with 1,008 spare cells in 56 clusters placed into its base layers after routing, and one fix made on them as a metal-only ECO: while ``scan_en`` is 1 every SRAM port is held deselected and its clock gate closed, so the SRAM contents are kept over scan shift (design review G12, the shift half). Both layouts are signed off at both grades: the base by signoff/iliamna_fec_90.toml and signoff/iliamna_fec.toml, the ECO, which is the layout for the chip, by signoff/iliamna_fec_90_eco.toml and signoff/iliamna_fec_eco.toml. The plan is in the specification's section "Spare cells and metal-only changes", its review in doc/design_review.rst (U1 to U18), the trials in run record 21, the base in run record 22, the ECO in run record 23 and the clean-checkout sign-off in run record 24.

The release run is a fresh clone of commit 583b775 with an empty build folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run record 24). Its build equals the working build of run records 22 and 23 byte for byte. It gave SIGNOFF PASS for all four configurations, record 16 of 16 in each: iliamna_fec_90 (30 checks, +0.814 ns, +0.133 ns, 93.904 mW), iliamna_fec_90_eco (31 checks, frozen 9 of 9, +0.813 ns, +0.133 ns, 93.915 mW), iliamna_fec (30 checks, +2.203 ns, 87.532 mW) and iliamna_fec_eco (31 checks, frozen 9 of 9, +2.202 ns, 87.542 mW). The IHP runs, ``make ihp-timing``, ``make checks``, ``make handoff`` and ``make hold-checks`` (the test-mode bench passing on the ECO and failing on the base and with ``rst_n`` high) passed, and ``make signoff`` exited 0.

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

``make handoff`` writes the views of the ECO layout and checks them against the layout and each grade's ECO sign-off run (PASS at both grades in the release run). The checksums are those of the release run's build/handoff/SHA256SUMS::

  2d29b939cd651928c12f0c23043222ae9f11f66092d27b95e4964a9753a42bf4  iliamna_fec.gds
  ca0de404fd08057313de8bea661d2b98ad283b620c799e625721707ed279d3a3  iliamna_fec.lef
  1695c382b112d4d24054ddc5aab215ecbd3998e9840128c984f529b04514ba0f  iliamna_fec.v
  34473559fd0afaa58fc587ee95da05cb809d048e4f19a98ce7bd8be7feee2faa  iliamna_fec.pg.v
  4b6a3dd0c4d4929400e5026d4fa59694a3801b37fa9f92dfab1e7b06acfbdfb6  iliamna_fec.func.sdc
  0f3b51e48913ea37b52d343f090bbf2f0975455d65a8a3754da8235f1d53b571  iliamna_fec.shift.sdc
  3913c26d10d21d1b7ec4c0d954f2a08306fe06791f0fc4619d6c168cf3d902b2  iliamna_fec.capture.sdc
  911f8cd9609f45f3c6be3c0620ea8121093e9810059c62420b9bf16ae1abbdb6  iliamna_fec_90.func.sdc
  0ec8daabaa697aa3c1f2da6e909d47901cbd461d8c8bf607275b293cebd518f8  iliamna_fec_90.shift.sdc
  e1e50462a532f011920e6d960ee1ee63137c7543cdb106f71cbb96410814a668  iliamna_fec_90.capture.sdc
  49dca074afc25173d427572bedcadfff2da6d215fc173f966be261879776999a  iliamna_fec.ss_100C_1v60.spef
  c28982812116b66b000baeff33650211e5d31bace5afb6bac003670b8b282468  iliamna_fec.ff_n40C_1v95.spef
  c5cfc9acdc921bb91d7744cf2cc5f796b2f5572c5cee7a43d98abe896c4ced77  iliamna_fec.ss_100C_1v60.lib
  dd734a93bff4d4409ce7b4723c611addbad1e2e86374c35930b6bbac8954f900  iliamna_fec.ff_n40C_1v95.lib
  d1ffd25b2d1621eeb615d3fdb7df2352aaf52b32e626e8561cf20f311d1b434c  ihp/iliamna_fec.v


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
