Run 17: release 1.3 sign-off
============================

Release 1.3 is the boundary of run 16 on release 1.2's RTL. This record covers the whole sign-off run that recorded the figures, the clean-checkout ``make signoff`` with the release bars, and the project's checks and hand-off on the release layout.

The runs
--------

The whole sign-off run with ``--record`` ran on the working build of commit 9161a42, the flow of the release. It gave SIGNOFF PASS for ``iliamna_fec``, 29 checks, in 54 min, and wrote 14 figures to runs/signoff.csv (commit 437e1e0)::

    PASS  slack        66 of 66 items passed, 528 s
    PASS  clocks       24 of 24 items passed
    PASS  crossings    10 of 10 items passed, 262 s
    PASS  drc          3 of 3 items passed, 3109 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_latency_cycles=40901 synth_cells=42488 ... power_mw=89.182 period_ns=12.5 setup_slack_ns=0.77122 hold_slack_ns=0.13886 timed_endpoints=80579 exceptions=12 excepted_endpoints=31452
    SIGNOFF PASS iliamna_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The IHP runs, ``make ihp-timing`` and the project's checks followed on the same build and passed: the scan shift through all eight chains (2,536 shifts), the reset X check on the RTL, the synthesized netlist and the routed netlist, the clock report and picture, the pin pictures, the pin check, the activity check, the model's tests and the RS unit bench.

A fresh clone of commit 9161a42 with an empty build folder built to GDS and the IHP netlist with ``make gds ihp-synth THREADS=8`` beside the recording run. Its DEF equals the working build's (282623294e7b5b53...). The clone then took commit 437e1e0, which adds the recorded figures and the pending rows, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: make rebuilt nothing (the DEF, GDS, synthesized and IHP netlists equal the working build's byte for byte: DEF 282623294e7b5b53..., GDS a222fa167c82b2b8...), and the whole run with the release bars gave SIGNOFF PASS for ``iliamna_fec``, 30 checks, the record check included (16 of 16 items within 2% of runs/signoff.csv). The IHP runs, ``make ihp-timing`` and the project's checks followed and passed. The build took 13 min 24 s, the sign-off run 53 min, and ``make signoff`` with the IHP runs and checks 65 min::

    PASS  drc          3 of 3 items passed, 3185 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS iliamna_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Before the recording run, a whole run of the same flow with the trunk rule on the top six levels only (commit 72ff4fd, with the ECO's hold cells) gave SIGNOFF FAIL on the goals check alone, ``power_mw=90.1`` against the goal of 90 mW, with the other 28 checks passing (run record 16).

Results
-------

Figures from the recorded run and from ``make checks`` and ``make handoff`` on its build:

========================================  ===========================================
Figure                                    Release 1.3
========================================  ===========================================
setup at ss, func / shift / capture (ns)  +0.771 / +4.294 / +4.294
hold at ff, every mode (ns)               +0.139
power (mW)                                89.18, goal 90
static IR drop                            0.033% (0.59 mV) on each rail
clock slew at typical (ps)                107, port skew 0.155 ns at ss
crossings                                 243 in func, 7,717 from the reset pins in capture
coverage, mutants                         99.6% lines, 99.1% branches; 26 of 30, 19 of 20
latency (cycles)                          40,901
cells                                     42,488 synthesized, 49,350 placed, 46.5%
pin check                                 113 buffers, farthest 13.15 um; input pins at most 0.0056 pF
clock report                              insertion 5.47 ns, skew 1.16 / 0.37 ns, SRAM 0.20 ns
hand-off check                            PASS, 39 input figures not decided
========================================  ===========================================

The IHP reference is release 1.2's: the same RTL synthesizes to the same netlist, its bench and synthesized-netlist runs pass, its early run passes, and ``make ihp-timing`` gives the figures of release 1.2.

``make handoff`` wrote the views with the capture SDC and its check passed (doc/integration.rst, "Results"), on the working build and again on the clean checkout, with the same checksums (runs/release_1.3.rst). ``make handoff-check-damaged`` failed the check as required, naming ``ring_in`` and the missing arc of ``byte_valid``.

Not run: a top-level design with the views, capture patterns, a trial of the tree on IHP, and dynamic power or IR drop.
