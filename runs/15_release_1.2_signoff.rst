Run 15: release 1.2 sign-off
============================

Release 1.2 is the gated clock network of run 14 on the release 1.1 RTL, now folded into the main line. This record covers the whole sign-off run that recorded the figures, the clean-checkout ``make signoff`` with the release bars, and the figures against release 1.1.

The runs
--------

The whole sign-off run with ``--record`` ran on the working build of commit ab96346 (the flow of the release; later commits change the clock tree stage's code without changing its result, and records and documents). It gave SIGNOFF PASS for ``iliamna_fec``, 29 checks, in 61 min with 11.3 GB at most, and wrote 14 figures to runs/signoff.csv (commit 316b11f). A fresh clone of commit 7f07ee4 with an empty build folder then built to GDS and the IHP netlist with ``make gds ihp-synth THREADS=8`` in 14 min 15 s: its netlist, DEF, GDS and IHP netlist equal the working build's byte for byte (DEF d1512972e7e30fac..., GDS 7e9f9ce200f7178a...). That clone then took commit 316b11f, which changes the clock tree stage's code without changing its result and adds the recorded figures, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. Make rebuilt from the clock tree stage on (the DEF is again d1512972e7e30fac...), and the whole run with the release bars gave SIGNOFF PASS for ``iliamna_fec``, 30 checks, the record check included (16 of 16 items within 2% of runs/signoff.csv). The IHP runs, ``make ihp-timing`` and the project's checks followed and passed. That took 64 min with 11.3 GB at most, after the 14 min build.

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS iliamna_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_latency_cycles=40901 synth_cells=42488 die_area_um2=6.077e+06 ... power_mw=89.65 period_ns=12.5 setup_slack_ns=0.85508 hold_slack_ns=0.12219
    SIGNOFF PASS iliamna_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

Release 1.1 is run 13 (its whole run and the clock report on its layout). Release 1.2 is the recorded run and ``make clock-report`` on the same layout. Clock figures are late arrivals with the derates, on sign-off's extraction, over every ``clk`` register and SRAM clock pin.

======================================== ================ ================
Figure                                   1.1              1.2
======================================== ================ ================
power, all (mW)                          124.9            89.65
  macro                                  69.3             46.6
  sequential                             28.5             15.8
  clock                                  15.7             17.9
  combinational                          11.4             9.3
  leakage                                0.1              0.1
insertion at ss (ns)                     5.82             4.72
insertion at ff (ns)                     2.12             1.72
skew at ss (ns)                          0.87             0.46
skew at ff (ns)                          0.32             0.17
SRAM pins from registers' mean, ss (ns)  0.16             0.18
largest sink slew at ss (ns)             0.24             0.23
clock slew at typical, sign-off (ps)     137              107
tree levels                              16               14
tree buffers                             672              1,507
clock wire (um)                          157,049          205,499
clk pin load at ss (pF)                  0.010            0.033
setup slack at ss, sign-off (ns)         +0.423           +0.855
hold slack at ff, sign-off (ns)          +0.079           +0.122
synthesized cells                        49,713           42,488
placed cells                             56,323           49,530
clock gates                              4                4 unit (63 copies), 511 register (276 copies), 18 SRAM port
register clock pins behind a gate        7,483 (84.9%)    8,489 (96.3%)
hold buffers                             621              645
utilization                              46.2%            45.9%
IHP cells                                61,411           51,085
IHP setup, placed estimate (ns)          +0.706           +0.851
======================================== ================ ================

The tree is shallower and its skew halved, but the insertion and skew targets of the plan are missed (run record 14, signoff/pending). The second placement (density 0.55, run 14) gave 5.02 ns and 0.67 / 0.26 ns of skew with 15 levels and 1,595 buffers. Power fell by 35.2 mW: the SRAM ports lose 22.6 mW, the flops 12.7 mW and the combinational logic 2.1 mW, while the clock group rises by 2.2 mW, because the gates themselves (about 1.9 mW) and the larger tree in front of them count there.

The IHP reference was synthesized from the same RTL with the kit's scan-enabled gate (sg13g2_slgcp_1): 51,085 cells, 1,242 register gates. Its bench and synthesized-netlist runs pass (``signoff run signoff/iliamna_fec_ihp.toml --only design,bench,gatesim,size``: 3 passed, gatesim open only on its pending final-netlist row), its constraints pass the early run, and ``make ihp-timing`` gives +0.851 ns at the slow corner with placement-estimated wires after electrical repair and sizing, with ideal clocks (release 1.1: +0.706 ns). Its hold into the SRAMs with ideal clocks misses by 0.70 ns, as in release 1.1, and was not repaired.

The project's checks on the release layout (``make checks``): the scan shift passes through all eight chains (every register and unit gate open through ``scan_en``), the reset X check passes on the RTL, the synthesized netlist and the routed netlist, the clock report and picture are written, the activity check and the model's tests pass, and the RS unit bench passes with the gated memory wrapper (66 blocks). ``make handoff`` wrote the views and its check passed; ``make handoff-check-damaged`` failed the check as required.

The floorplan's pin placer orders the pins along each edge by the netlist, so the gated netlist moved 105 of the 113 signal pins along their edges against release 1.1. A floorplan that placed every pin where release 1.1's routed DEF has it was tried on the working build after the run: global routing was close to the release layout's (7,968 gcell edges over their cut capacity against 6,186, tightest at the EQ corner in both), but detailed routing ended with 54 violations, all at the north edge at y = 2,012.3 to 2,012.8 um beside the met2 pins, and one antenna violation, so it was not taken and the moves are listed in doc/integration.rst. All 54 are off-grid violations on the eight ``scan_in`` pins: their met2 shapes are 0.485 um high, so a centre placed from the DEF lies half a grid step off, and the pin's edges came out at y = 2,012.313 and 2,012.803 um. A pin list with a grid-aligned centre and height was not tried, nor a repair of the antenna violation.

Not run: a top-level design with the views, timing of capture mode, a trial of the tree on IHP, and dynamic power or IR drop.
