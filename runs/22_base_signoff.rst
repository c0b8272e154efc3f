Run 22: sign-off of the release 2.1 base
========================================

The base is release 2.0's flow with the spare stage between detailed routing and fill (commit bf10402, ``make gds THREADS=8`` on the working build of run 20, which redid the spare stage and every stage after it). Nothing before the spare stage changed, so synthesis, placement, the tree and the routes of release 2.0 stay, and the closure report reads release 2.0's +0.813 ns setup at ss and +0.133 ns hold at ff. The base was signed off on the working build with ``signoff run signoff/iliamna_fec_90.toml --record`` (the whole run, SIGNOFF PASS, 29 checks, the record check not applicable under --record) and with ``signoff run signoff/iliamna_fec.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained,goals`` for the 80 MHz figures (9 checks passed; the other checks do not depend on the grade and ran at 90 MHz). ``make checks THREADS=4`` passed on the same build.

=============================== ======================= ======================= =======================
Figure                          release 2.0 (run 20)    2.1 base, 90 MHz        2.1 base, 80 MHz
=============================== ======================= ======================= =======================
setup, func, ss                 +0.813 / +2.202 ns      +0.814 ns               +2.203 ns
setup, shift and capture, ss    +3.142 / +4.531 ns      +3.142 ns               +4.531 ns
hold, every mode, ff            +0.133 ns               +0.133 ns               +0.133 ns
power (goal)                    93.898 / 87.527 mW      93.904 mW (100)         87.532 mW (92.9)
  macro, sequential             47.918, 17.858 mW       47.918, 17.859 mW       46.611, 15.896 mW
  clock, combinational          17.998, 10.125 mW       18.001, 10.126 mW       16.021, 9.004 mW
  leakage                       0.119 mW                0.119 mW                0.119 mW
static IR drop, VDD / VSS       0.033% / 0.034%         0.033% / 0.034%         not run at 80 MHz
placed cells                    52,019                  53,027 (1,008 spares)   the same
cell area, utilisation          584,855 um2, 45.90%     592,562 um2, 46.02%     the same
wire length, vias               3,746,829 um, 500,777   3,750,717 um, 503,521   the same
DRC, LVS                        0, clean                0 (236 rules and the    not run at 80 MHz
                                                        density deck), clean
coverage, lines / branches      99.61% / 99.07%         99.61% / 99.07%         not run at 80 MHz
mutants, all / control          26 of 30, 19 of 20      26 of 30, 19 of 20      not run at 80 MHz
=============================== ======================= ======================= =======================

The figures at 80 MHz before the slash in the first column are release 2.0's 90 MHz ones, after it its 80 MHz ones. Power rises by 6 uW, 3 uW of it in the clock group. The tie nets and the neighbouring wires that the router moved for them add 3,888 um of wire and 2,744 vias, and every net's capacitance enters the power run. The spares' own leakage does not show at the report's 1 uW resolution (the typical Liberty gives 3.4 nW).

The project's checks on the base (``make checks``):

- The bench at 11.111 ns passes its twelve runs (latency 40,901 cycles), scan shift passes through all eight chains (chain lengths 1,260 x 6, 1,254 and 168), and the reset X check passes on the RTL, the synthesized netlist and the routed netlist. The spare flops are held in reset, so they are known from the start.
- The clock report reads release 2.0's tree: 4.342 ns of insertion at ss, 0.413 ns of skew at ss and 0.164 ns at ff, the SRAM pins 0.140 ns from the mean and the largest sink transition 0.217 ns. The three missed targets stand in signoff/pending, as for release 2.0, and the tree is no worse than release 2.0's.
- The spare inventory of the integration notes equals the stage's.
- The activity check, the pictures, the model's tests and the RS unit bench pass.

The picture marks every spare cluster on the ECO layout, whose cells and places are the base's, red where the ECO of run record 23 uses spares (``make spare-picture``, flow/spare_picture.tcl):

.. image:: ../doc/spares.png
   :width: 700
   :alt: the layout with its 56 spare clusters: 18 at the SRAM ports' control pins and 38 grid clusters

The base's GDS checksum is in the release record (runs/release_2.1.rst).
