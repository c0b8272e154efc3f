Run 26: release 2.3, the register ring mend as a metal-only ECO
===============================================================

Release 2.2 mended the register ring on a new layout from synthesis (run record 25), and that layout's ``clk`` tree came out worse than release 2.0's and 2.1's: 4.947 ns of insertion and 1.022 / 0.358 ns of skew at ss / ff on the ECO layout, against 4.342 and 0.413 / 0.164 ns. Release 2.3 keeps the mend and goes back to release 2.1's layout, whose placement, tree and timing are release 2.0's: the mend is made there as a second metal-only change with the spare cells, on top of the SRAM test hold. This record covers the rebuild of release 2.1, the ECO script and its trials, the clock tree, and the sign-off of the new layout.

Release 2.1 rebuilt
-------------------

The checkout's RTL went back to release 2.1's ring (as at commit 583b775), and the mend became eco/ring.patch, applied after eco/rtl.patch. ``make gds hold-gds THREADS=8`` in an empty build folder took 5 min 51 s and gave release 2.1's layouts byte for byte (release record runs/release_2.1.rst): base DEF 79c62826, base GDS 3a0c6bdb, ECO DEF 428eb89e and ECO GDS 2d29b939. The copy with both patches synthesizes to the netlist of release 2.2's patched copy (c3bdbd78, 46,984 cells by the synthesis estimate), since its sources are the same.

The change
----------

The patched RTL differs from release 2.1's in the ring's body count alone: it loads on every start bit at the last stage with the count at 0, has no reset, and clears whenever stages 39 to 1 all hold 0. ``flow/ring_eco.tcl`` makes that on release 2.1's ECO database:

- The count's next-state cone (20 gates) has one input from the frame-start gate, the AND of the last stage, the settle flag and the open port; that input (``_064944_/A``) takes the gate's last-stage input instead.
- The six count registers keep their cells, and their reset pins move to the high output of the nearest cluster's tie cell.
- The OR of stages 39 to 1 and an AND in front of each count D pin are built from spares.
- The router holds the clock nets fixed, and the nets whose pins changed lose their wires and are routed again.

Stages 8 to 39 stand in a strip 55 um wide and 170 um tall, 56 um from one cluster (g6_3) and 264 to 410 um from the next four (g6_2, eq_p1, g6_4, g7_3), and stages 1 to 7 stand 500 to 800 um north of them, near g6_5. The six final ANDs take most of g6_3, so a 39-input OR cannot be built next to the stages; its wires must reach the clusters around them.

Trials
------

Each trial was an edit of flow/ring_eco.tcl, run by hand into a scratch folder on release 2.1's ECO database, followed by sign-off's extraction and the project's clock report; only the kept script is committed. Electrical limits were read with the extracted slow corner in a timing session of the project (``report_check_types -max_slew -max_capacitance``), and for the first and the last trial in sign-off's run at 90 MHz.

============================================================= ========= ======== ======== ========== ===============================
Trial                                                         Insertion Skew ss  Skew ff  SRAM pins  Slew and load
============================================================= ========= ======== ======== ========== ===============================
release 2.1's ECO layout                                      4.342     0.409    0.163    0.140      pass (release 2.1)
tree of nearest pairs, spare nearest to each pair             4.345     0.413    0.164    0.144      sign-off: 13 pins over slew,
                                                                                                     3 over load
the same with the clock nets fixed                            4.350     0.417    0.165    0.150      not read
the same on the grid clusters alone                           4.350     0.418    0.166    0.147      not read
least-wire tree, grid clusters                                4.347     0.414    0.165    0.145      over 40 pins over slew  
the same, rerouted nets on met1 and met2                      4.347     0.414    0.165    0.145      not read
least-wire tree, all clusters                                 4.347     0.415    0.165    0.145      not read
stages by cluster within reach, clock nets free               4.347     0.414    0.165    0.145      no pin over
the same, old wires kept on nets that only gain a load        4.347     0.415    0.165    0.144      not read
the same, clock nets fixed (kept)                             4.347     0.414    0.165    0.147      sign-off: pass
============================================================= ========= ======== ======== ========== ===============================

Figures in ns at ss (skew ff at ff), SRAM pins as the largest offset from the registers' mean at ss.

- The first script joined the two nearest stages of one polarity by the spare nearest to their midpoint. The clusters near the stages ran out after a few gates, so later gates stood 250 to 650 um away, and two spare outputs (``spare_g5_2_13_nor2_2``, ``spare_g5_4_10_nand2_2``) each drove about 650 um: 3.4 ns of slew against 1.5 ns and 0.20 pF against 0.09 and 0.18 pF. It also used the port cluster at EQ's port 1, beside the trunk buffer ``clkbuf_2_1_0_pin_clk_core``, and the router moved a few um of that trunk net's wire there.
- A least-wire join (each step takes the pair and spare with the least wire) shortens the leaves but leaves long joins between clusters at the end, and failed the slew limit on more pins.
- The kept script sends each stage to a cluster within 460 um, nearest first, up to one stage fewer than the cluster's free two-input gates, joins them there (NOR, OR, NAND, AND, and a mux2 for a pair of opposite polarity), and then joins the signals left by the spare with the least wire within 460 um, with a spare buffer where a pair has no gate in reach. It uses 51 spares from six clusters, and the spare buffer of the EQ port 1 cluster carries the north group's signal from g6_5 to g6_3.
- With the clock nets fixed the router leaves every clock wire as it was: the DEF's clock nets equal release 2.1's. Keeping the old wires of nets that only gain a load shows that the router extends an existing route to a new pin, but it changed no figure, so the script destroys every touched net's wires, as the ECO round of release 2.1 does.
- Two trials stopped in the script: the stages on the grid clusters alone with reach limits (stage 28 had no cluster within 460 um with a free gate), and the same with no gate kept back, where a buffer (``antload1``) and three fill cells (``FILLER_ANT_1`` to ``3``) appeared in the routing step, which the script's check of unchanged cells rejected.

Clock tree
----------

The tree's cells and wires are release 2.1's, but its latest sink, ``u_sova_decoder.u_acs_array.queue[14][1]`` behind clock gate ``clockgate$_29``, arrives 4.4 ps later (4.3465 against 4.3421 ns at ss). Its path runs through the trunk nets ``clknet_2_1_0_pin_clk_core`` and ``clknet_3_2_0_pin_clk_core``, which pass over the ring's registers; the mend's new wires run beside them and add 1.2 and 1.1 fF (0.8% and 0.6%), mostly as coupling to the stage net ``u_register_ring.shift[32]`` and the EQ port 1 cluster's nets. The slower edge at ``clkbuf_3_2_0`` then adds 3.6 ps behind it. In every trial the new wires added load to these nets and moved the latest sink by 3 to 8 ps.

The project's clock report, with the verdict against release 2.0's figures:

=============================== =================== =================== ===================
Figure                          release 2.1 ECO     release 2.2 ECO     release 2.3
=============================== =================== =================== ===================
insertion at ss                 4.342 ns            4.947 ns            4.347 ns
skew at ss / ff                 0.409 / 0.163 ns    1.022 / 0.358 ns    0.414 / 0.165 ns
SRAM pins from the mean, ss/ff  0.140 / 0.065 ns    0.156 / 0.061 ns    0.147 / 0.068 ns
largest sink transition, ss     0.217 ns            0.223 ns            0.217 ns
verdict, own rows pending only  pass                fail (3 figures)    fail (3 figures)
=============================== =================== =================== ===================

Release 2.2's figures are from its ECO layout rebuilt from commit f02a862 on this machine (ECO DEF ad2226ab, as its release record gives). With only the three own-target rows pending, the verdict fails on both release 2.2 and release 2.3; signoff/pending lists release 2.3's miss as ``clock_report_release_2_0``, with which the verdict passes. That row excuses any figure of the comparison, so only the verdict test (``make clock-verdict-test``, release 2.2's figures with the own rows pending) shows that the comparison fails.

Sign-off of the working build
-----------------------------

On the working build of commit 43be570, ``signoff run signoff/iliamna_fec_90_ring.toml --record`` ran every check: SIGNOFF PASS with 30 checks (record not applicable, since it wrote the figures), in 26 min 33 s. ``signoff run signoff/iliamna_fec_ring.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained,goals,frozen`` passed its 10 checks. Both wrote their rows to runs/signoff.csv (commit 5eb3c71); the rows of the base and of the SRAM test hold's ECO are release 2.1's, whose layouts are rebuilt byte for byte. The release run below gave the same figures. Against the SRAM test hold's layout, release 2.1's ECO, in the same release run and so under the same locked testbench and workload:

======================================== ==================== ==================== ==================== ====================
Figure                                   2.1 ECO, 90 MHz      2.3, 90 MHz          2.1 ECO, 80 MHz      2.3, 80 MHz
======================================== ==================== ==================== ==================== ====================
setup at ss, func (ns)                   +0.813               +0.813               +2.202               +2.202
setup at ss, shift and capture (ns)      +3.142               +3.142               +4.531               +4.531
hold at ff, every mode (ns)              +0.133               +0.133               +0.133               +0.133
power (mW)                               93.866               93.878               87.503               87.514
  macro, sequential                      47.903, 17.844       47.903, 17.844       46.599, 15.884       46.599, 15.884
  clock, combinational                   17.997, 10.122       18.007, 10.124       16.018, 9.002        16.027, 9.003
frozen                                   9 of 9, 217 nets     9 of 9, 137 nets     9 of 9, 217 nets     9 of 9, 137 nets
cells synthesized, patched               46,012               46,975               the same             the same
timed endpoints                          79,447               79,429               the same             the same
wire length (um)                         3,752,674            3,764,901            the same             the same
latency (cycles)                         40,901               40,901               40,901               40,901
======================================== ==================== ==================== ==================== ====================

Release 2.1's own release run (run record 24) read 93.915 and 87.542 mW for the same layout under the testbench of that time, whose first ring reset was shorter.

The frozen check counts 137 nets rerouted against the release 2.1 ECO layout: the 110 whose pins changed and 27 neighbours. The electrical check passes 28 of 28 items, the drop is 0.034% (0.612 mV) on VSS and 0.033% on VDD, DRC ran 236 rules and the density deck with no marker, LVS compared 512,920 instances, 54,307 nets and 115 ports, coverage is 99.61% of lines and 99.067% of branches, and the mutant draws caught 26 of 30 and 18 of 20 control mutants, the counts of release 2.2's patched copy. The equivalence check proved the layout against the synthesized copy with scan_en at 0, with 104 of 27,826 compare points resting on 20,000 random cycles, as for release 2.2's copy.

``make eco-checks`` on the same build passed every item up to the pin check, which stopped because the IHP netlist of the hand-off was not yet built; ``make pin-check`` passed once it was (113 pin buffers, the farthest 13.15 um from its pin, largest input pin 0.0056 pF at ss). The port trace was equal in all 12 runs, the hold fan-in check passed on the copy's netlist and the layout and failed on the base's with 36 of 36 pins, the test-mode bench kept every word of the nine SRAMs over 12,600 shifts and read CONTROL 0x0049 after the exit, and failed on the base and with ``rst_n`` high, the wrappers' 46 mutant runs were all killed, the ring unit bench passed 2,500 checks on the copy and counted 254 errors on the checkout's ring, the reset X check with a 39-edge ring reset showed ``ring_out`` unknown, scan shift passed on all eight chains, and the reset X checks passed on the copy's RTL, its netlist and the routed netlist.

Release run
-----------

A fresh clone of commit 5eb3c71 on this machine (15 cores, 47 GB) with an empty build folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built the three layouts in 15 min; its synthesized netlists, DEF and GDS files and the IHP netlist equal the working build's byte for byte, and the base and the SRAM test hold's layouts equal release 2.1's (release record runs/release_2.3.rst). The six sign-off runs went one after the other, 20 to 27 min each:

================================ ============ ============================================================== ======================
Run                              Verdict      Figures                                                        Checks
================================ ============ ============================================================== ======================
base, 90 MHz                     SIGNOFF PASS setup +0.814 ns, hold +0.133 ns, 93.854 mW; record 16 of 16     30
SRAM test hold, 90 MHz           SIGNOFF PASS setup +0.813 ns, hold +0.133 ns, 93.866 mW; frozen 9 of 9;      31
                                              217 nets rerouted; record 16 of 16
ring mend, 90 MHz                SIGNOFF PASS setup +0.813 ns, hold +0.133 ns, 93.878 mW; frozen 9 of 9;      31
                                              137 nets rerouted; record 16 of 16
base, 80 MHz                     SIGNOFF PASS setup +2.203 ns, hold +0.133 ns, 87.493 mW; record 16 of 16     30
SRAM test hold, 80 MHz           SIGNOFF PASS setup +2.202 ns, hold +0.133 ns, 87.503 mW; frozen 9 of 9;      31
                                              217 nets rerouted; record 16 of 16
ring mend, 80 MHz                SIGNOFF PASS setup +2.202 ns, hold +0.133 ns, 87.514 mW; frozen 9 of 9;      31
                                              137 nets rerouted; record 16 of 16
================================ ============ ============================================================== ======================

The IHP runs ended PARTIAL as their pending row expects (51,281 cells), and ``make ihp-timing`` gave +0.978 ns with placed wires after sizing. Those IHP runs took the SRAM test hold's copy, whose ring is release 2.1's, as the IHP configuration's design file, while the netlist came from the copy with both patches; run record 27 runs them again on that copy, with the same results. ``make signoff`` then exited 2 after 2 h 57 min, at the first item of ``make checks``: the spare inventory check compares doc/spare_inventory.rst with the spare stage's inventory, and at 5eb3c71 the committed file was still release 2.2's (57 clusters), since it was regenerated only in commit b479cbc. The clone took b479cbc, which changes documents and pictures only, and ran ``make checks``, ``make handoff`` and ``make eco-checks`` in 6 min 49 s: all passed. The bench at 11.111 ns passed all 12 runs, the hand-off check passed at both grades, the port trace was equal in all 12 runs, the test-mode bench passed on the ring layout and failed on the base and with ``rst_n`` high, the ring unit bench passed on the copy and failed on the checkout's ring, the 39-edge ring reset left ``ring_out`` unknown, and the clock report passed with six missed targets, each with its pending row.

The hand-off views' checksums are in the release record.

Unchecked and open
------------------

- The tree misses release 2.0's figures by 4.4 ps of insertion and 1 ps of skew at each corner (signoff/pending, ``clock_report_release_2_0``). The pending row excuses any figure of that comparison, so a worse tree would pass the clock report as long as the row stands; only the verdict test holds release 2.2's figures to failing.
- The ring mend's electrical figures were read by the project's own session only for the trials; sign-off's electrical check ran on the first script (failed) and on the kept one (passed).
- The ring unit bench remains the only test of frames across a ring reset: the locked testbench sends none across one, and the port traces with and without the mend are equal.
- The ring mend's patched copy keeps the mutant counts of release 2.2's copy (18 of 20 control mutants), with the same cause as before: the lost reset of ``u_block_control.pass_start``.
