Run 23: the SRAM test hold as a metal-only ECO
==============================================

The ECO of release 2.1 (specification, "SRAM test hold") was made on the base of run record 22 by ``make hold-gds THREADS=8`` on the working build, with ``flow/spare_eco.tcl`` as of commit 9dd0724 (the final script of run record 21). The patched copy (eco/rtl.patch, eco/tests.patch) was synthesized with the base's script and settings: 46,012 cells against the base's 46,105, the same 8,982 registers. The ECO was signed off on the working build by ``signoff run signoff/iliamna_fec_90_eco.toml --record`` (the whole run: SIGNOFF PASS, 30 checks) and by ``signoff run signoff/iliamna_fec_eco.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained,frozen,goals`` (10 checks passed). The clean-checkout release run of both layouts at both grades is run record 24.

Change
------

In front of each of the 18 SRAM ports the ECO wired two spares of the port's cluster: an or2_2 of the old csb net and a scan_en net into the macro's csb pin, and a nor2_2 of the same two nets into the port gate's enable. The 36 new nets (``eco_*_select`` and ``eco_*_select_n``) are 2.9 to 82.5 um long. The ECO destroyed the wires of 107 nets: the 36 new ones, the 18 old csb nets and 18 old gate enable nets, the 17 scan_en nets that took the new loads and the 18 tie nets that gave up inputs. Sign-off counts 217 rerouted nets, because the router also moved neighbouring wires. The wiring changed on met1 (+588 um), met2 (-61 um), met3 (+781 um) and met4 (+650 um), with 279 more vias. No cell was added, moved, resized or removed, and the fill is the base's.

The frozen tables of both ECO configurations were set before the ECO layout was judged (commit 5330353; the frozen layers were corrected in 32ca77b, run record 21):

================== =========== =========== ===================
Item or figure     90 MHz      80 MHz      Bound
================== =========== =========== ===================
ports              0 changes   0 changes   kept
pins, pin order    0 changes   0 changes   kept
outline            0 changes   0 changes   kept
placement          0 changes   0 changes   kept
base_layers        0 changes   0 changes   kept
clock_tree         0 changes   0 changes   kept
layers via4, met5  0 changes   0 changes   kept
cells_added        0           0           at most 0
cells_removed      0           0           at most 0
cells_moved        0           0           at most 0
cells_resized      0           0           at most 0
nets_rerouted      217         217         at most 250
================== =========== =========== ===================

Equivalence against the patched synthesized netlist passed with 9,000 of 9,000 register next states, 8,982 clocks and resets, 30 outputs and 521 macro inputs proved, and the RTL comparison against the patched RTL passed (8,523 of 9,157 next states proved, the rest on 64 random runs of 20,000 cycles with no difference). Both hold ``scan_en`` at 0, so they show that the functional mode is unchanged and nothing more.

Test-mode bench
---------------

``make sram-hold`` and ``make sram-hold-fails`` (tests/testmode/sram_hold_tb.sv, seed 1) load every word of the nine SRAMs, shift ten lengths of the longest chain (12,600 shifts) of random data with no capture edge, leave test mode and compare. Words changed, port clocks in shift (port 0 / port 1):

======== ======================= ======================= =======================
SRAM     base, stated order      ECO, stated order       ECO, resets held high
======== ======================= ======================= =======================
EQ       256 of 256, 6764 / 3533 0, 0 / 0                4, 0 / 0
FS0      509 of 512, 6503 / 4891 0, 0 / 0                0, 0 / 0
FS1      509 of 512, 6577 / 4888 0, 0 / 0                0, 0 / 0
FS2      508 of 512, 6672 / 4996 0, 0 / 0                1, 0 / 0
FS3      507 of 512, 6620 / 5016 0, 0 / 0                1, 0 / 0
RSBUF    256 of 256              0, 0 / 0                2, 0 / 0
SURV     256 of 256              0, 0 / 0                104, 0 / 0
DIFF0    256 of 256              0, 0 / 0                104, 0 / 0
DIFF1    256 of 256              0, 0 / 0                103, 0 / 0
verdict  FAIL                    PASS                    FAIL
======== ======================= ======================= =======================

On the base every word changed during shift already. On the ECO no port was clocked or selected in shift, and with the resets held high the scanned state wrote the SRAMs at the first functional edges after the exit (no word had changed at the end of shift). In the stated order the four ready and valid outputs were 0 at all eight exit edges, and the ring read back ID 0x1FEC, CONTROL 0x0049 and every counter 0. The bench also failed, as it must, on a copy of the ECO netlist with one csb hold tied off (6,503 edges with FS0's port 0 selected in shift, contents unchanged).

``make hold-fanin`` found scan_en among the fan-in start points of all 36 pins in the patched netlist and in the ECO layout, and of none of them in the base's netlist. ``make hold-unit`` passed on all four wrappers, and ``make hold-mutants`` caught 46 of 46 mutant runs with the unchanged copy passing (199 s). ``make port-trace`` found the outputs of all twelve bench runs on the patched RTL equal to release 2.0's, cycle by cycle.

Timing, power and clock
-----------------------

Sign-off figures; the shift and capture rows give both modes, which read the same setup.

================================ ============= ============= ============= ============= ============= =============
Figure                           2.0, 90 MHz   base, 90      ECO, 90       2.0, 80 MHz   base, 80      ECO, 80
================================ ============= ============= ============= ============= ============= =============
setup, func, ss (ns)             +0.813        +0.814        +0.813        +2.202        +2.203        +2.202
setup, shift and capture, ss     +3.142        +3.142        +3.142        +4.531        +4.531        +4.531
hold, func, ff                   +0.133        +0.133        +0.133        +0.133        +0.133        +0.133
hold, shift, ss                  +0.430        +0.427        +0.534        +0.430        +0.427        +0.534
power (mW)                       93.898        93.904        93.915        87.527        87.532        87.542
timed endpoints                  80,473        80,473        79,447        80,473        80,473        79,447
================================ ============= ============= ============= ============= ============= =============

The ECO's 11 uW over the base (90 MHz) are the 36 gates and their nets, which switch with the selects; the combinational group rose from 10.126 to 10.134 mW and the clock group from 18.001 to 18.004 mW. The ECO times 1,026 fewer endpoints, because in shift the macros are no longer clocked, so their input checks fall away there, and the worst hold in shift is no longer on an SRAM pin. At the 36 pins the ECO layout keeps at least 3.50 ns of setup (RSBUF's csb1, 4.31 ns before) and 0.31 ns of hold at 90 MHz. Static IR drop stays at 0.033% and 0.034%, and DRC and LVS are clean.

The clock report on the ECO layout gives 4.342 ns of insertion at ss, 0.409 ns of skew at ss and 0.163 ns at ff, the SRAM pins 0.140 ns from the mean and the largest sink transition 0.217 ns (base 4.342, 0.413, 0.164, 0.140 and 0.217), so the tree is no worse than release 2.0's. Scan shift passes through all eight chains on the ECO netlist, and the reset X check passes on the patched RTL, the patched synthesized netlist and the ECO's routed netlist.

Coverage and mutants
--------------------

Coverage on the patched RTL is 99.61% of lines and 99.07% of branches, as for the base. The mutant draw on the patched RTL catches 26 of 30, as for the base, but 18 of 20 control mutants against the base's 19 of 20. The patch moved the control draw: among its 20 is now the lost reset of ``u_block_control.pass_start``, which the base's draw does not hold. That register is cleared every cycle and set for one cycle at each pass start, so its lost reset shows only when a reset arrives in the very cycle of a pass start, and the locked testbench never does that. The control figure of the ECO is therefore below release 2.0's. A unit bench of block_control that asserts reset in that cycle is the better test (make unit-block-control); it does not count in sign-off's draw, which runs the design's own bench.

IHP
---

The IHP reference synthesized from the patched copy has 51,191 cells (51,214 in release 2.0), 8,982 of them registers, and times at +0.958 ns at 115 MHz with placement-estimated wires after sizing (+0.962 ns). Its bench and synthesized-netlist runs pass; its routed gate-level row stays pending.
