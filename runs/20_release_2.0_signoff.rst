Run 20: release 2.0 sign-off at 90 and 80 MHz
=============================================

Release 2.0 is the flow and RTL of commit 8fb5df2, the release layout of run record 19. This record covers the whole sign-off runs of both grades that recorded the figures, the clean-checkout ``make signoff`` with the release bars, and the project's checks and hand-off on the release layout.

The runs
--------

The whole sign-off runs with ``--record`` ran side by side on the working build of commit a1cad55, whose flow inputs are those of 8fb5df2: ``signoff/iliamna_fec_90.toml`` with 7 cores, and four minutes later ``signoff/iliamna_fec.toml`` with 7 cores. Both gave SIGNOFF PASS, 29 checks each, in 62 and 61 min, and wrote 14 figures each to runs/signoff.csv (commit 126b95a)::

    PASS  slack        66 of 66 items passed, 820 s
    PASS  drc          3 of 3 items passed, 3547 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_latency_cycles=40901 synth_cells=46105 ... power_mw=93.898 period_ns=11.111 setup_slack_ns=0.81318 hold_slack_ns=0.13327 ...
    SIGNOFF PASS iliamna_fec_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        66 of 66 items passed, 992 s
    PASS  drc          3 of 3 items passed, 3648 s
    figures: bench_latency_cycles=40901 synth_cells=46105 ... power_mw=87.527 period_ns=12.5 setup_slack_ns=2.2022 hold_slack_ns=0.13327 ...
    SIGNOFF PASS iliamna_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make ihp-synth ihp-timing`` and ``make checks`` followed on the same build and passed: the bench at 11.111 ns (12 of 12), the port trace against release 1.3 (12 of 12 equal), the scan shift through all eight chains (2,536 shifts), the reset X check on the RTL, the synthesized netlist and the routed netlist, the clock report with its verdict (three missed targets, each with its pending row), the pictures, the pin check, the activity check, the model's tests and the RS unit bench.

A fresh clone of commit b13de7d (flow inputs of 8fb5df2) with an empty build folder built to GDS with ``make gds THREADS=8`` beside the end of the recording runs, in 9 min. Its DEF, GDS and synthesized netlist equal the working build's byte for byte (DEF 3036d690aa404e63..., GDS 4c11190ecb3bea43...). The clone then took commit 126b95a, which adds only the recorded figures, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: make rebuilt nothing but the IHP netlist, and the whole runs with the release bars gave SIGNOFF PASS for ``iliamna_fec_90`` and then for ``iliamna_fec``, 30 checks each, the record check included (16 of 16 items within 2% of runs/signoff.csv at each grade), in 57 and 56 min. The IHP runs, ``make ihp-timing`` and the project's checks followed and passed::

    PASS  drc          3 of 3 items passed, 3384 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS iliamna_fec_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3368 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS iliamna_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. image:: ../doc/layout.png
   :width: 600
   :alt: the routed release 2.0 layout

.. image:: ../doc/clock_tree.png
   :width: 600
   :alt: the clk tree of the release 2.0 layout

The pictures are drawn from the working build's DEF, which the clean checkout rebuilt (flow/picture.tcl at 4 um a pixel, and ``make clock-picture``).

Results
-------

Figures from the recorded runs and from ``make checks`` and ``make handoff`` on their build, with release 1.3's (run 17, at 12.5 ns) and release 1.3 at 11.111 ns (run 18) beside them:

========================================  ====================  ====================  ====================  ====================
Figure                                    1.3 at 80 MHz         1.3 at 90 MHz         2.0 at 80 MHz         2.0 at 90 MHz
========================================  ====================  ====================  ====================  ====================
setup at ss, func (ns)                    +0.771                -0.618                +2.202                +0.813
setup at ss, shift and capture (ns)       +4.294                +2.905                +4.531                +3.142
hold at ff, every mode (ns)               +0.139                +0.139                +0.133                +0.133
endpoints under +0.20 ns at ss            not counted           630                   0                     0
power (mW)                                89.18, goal 90        95.8 by the relation  87.53, goal 92.9      93.90, goal 100
  macro / sequential / clock / logic      46.6 / 15.8 / 17.9    n/a                   46.6 / 15.9 / 16.0    47.9 / 17.9 / 18.0
                                          / 8.8                                       / 9.0                 / 10.1
static IR drop                            0.033%                not run               0.033% (0.59 mV)      0.034% (0.61 mV)
clock insertion at ss (clock report)      5.47 ns               the same layout       4.34 ns               the same layout
clock skew at ss / ff                     1.16 / 0.37 ns        the same layout       0.41 / 0.16 ns        the same layout
SRAM clock pins from the mean             0.20 ns               the same layout       0.14 ns               the same layout
clock slew at typical, port skew          107 ps, 0.155 ns      not run               110 ps, 0.185 ns      110 ps, 0.185 ns
global route overflow (tracks)            6,159                 the same layout       5,501                 the same layout
DRC, LVS                                  0, clean              not run               0, clean              0, clean
cells synthesized / placed                42,488 / 49,350       the same layout       46,105 / 52,019       the same layout
utilization                               46.5%                 the same layout       46.5%                 the same layout
register clock pins behind a gate         96.3%                 the same layout       88.1%                 the same layout
register clock edges closed (workload)    65.7%                 the same layout       65.0%                 the same layout
coverage, mutants                         99.6 / 99.1%, 26/30,  not run               99.6 / 99.1%, 26/30,  the same
                                          19/20                                       19/20
latency (cycles)                          40,901                not run               40,901                40,901 (make bench-90)
========================================  ====================  ====================  ====================  ====================

Coverage is 99.610% of lines and 99.067% of branches, against 99.613% and 99.077% in release 1.3: the removed unit gate logic took covered lines with it, and the same lines and branches remain uncovered. The five surviving mutants are release 1.3's (tb/README.rst).

The path classes of run record 18 on this layout are in run record 19: every class lies above +0.81 ns at 90 MHz, and the worst path runs inside the RS engine. The two powers agree with the relation P80 = 36.1 + (P90 - 36.1) x 8/9, which gives 87.47 mW from 93.90 mW, within 0.06 mW of the 80 MHz run.

The IHP reference of the release RTL has 51,214 cells with 1,261 sg13g2_slgcp_1 gates; its bench, synthesized-netlist and early runs pass, and ``make ihp-timing`` gives +0.962 ns at 115 MHz with placement-estimated wires after repair and sizing (+0.851 ns in release 1.3).

``make handoff`` wrote the views of both grades and its check passed for each grade against its own sign-off run (doc/integration.rst, "Results"), with 36 input figures not decided at each. ``make handoff-check-damaged`` failed the check as required, naming ``ring_in`` and the missing arc of ``byte_valid``. The clean checkout wrote the same views, with the same checksums (runs/release_2.0.rst), and its checks passed and failed in the same way.

Not run: a top-level design with the views, capture patterns, an idle power run, a sign-off run of the second placement, and dynamic power or IR drop.
