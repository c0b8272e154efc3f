Run 13: release 1.1 sign-off from a clean checkout, commit 1ebdc3a
==================================================================

Run 13 took commit 1ebdc3a from a fresh clone with an empty build folder through ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. That builds release 1.0 to GDS, builds the patched copy of release 1.1 and its cone copy on release 1.0's database, runs the two whole sign-off runs side by side with the release bars, then the IHP runs of both releases and the project's checks on both layouts. Both runs ended::

    SIGNOFF PASS iliamna_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iliamna_fec_eco: 31 passed; not applicable: rebuilt, levels, faults

The outline and latency goals were in for both, the ECO's frozen figures were within their goals, and the record check passed for both against runs/signoff.csv. ``make signoff`` took 1 h 29 min 45 s of wall time, and its largest process peaked at 12.1 GB. The two sign-off runs took 66 and 67 min side by side, against 56 min for the ECO's run alone in run 12.

Release 1.0 rebuilt from the clean checkout to the digests of its release record: synthesized netlist 68461f16..., routed DEF c7d4f813... and GDS 6065e6e3..., and the IHP netlist 343cb974.... The ECO's netlist (9f4f1a80...), DEF (b6949bd4...) and GDS (899d7578...) equal those of the working build of run 12.

======================================================  ===================  ===================
Figure                                                  Release 1.0          Release 1.1 (ECO)
======================================================  ===================  ===================
setup slack, func, ss_100C_1v60                         +0.423 ns            +0.423 ns
hold slack, ff_n40C_1v95                                +0.079 ns            +0.079 ns
setup slack, shift, ss_100C_1v60                        +4.168 ns            +4.168 ns
clock latency / skew, slow corner (sign-off)            4.896 / 0.823 ns     4.896 / 0.823 ns
port register skew                                      0.117 ns             0.117 ns
synthesized cells                                       49,876               49,713
placed cells, utilization                               56,307, 46.2%        56,323, 46.2%
cell area                                               601,438 um2          601,548 um2
wire length                                             4.030 m              4.030 m
router violations / DRC markers                         0 / 0                0 / 0
power in the workload                                   124.9 mW             124.9 mW
static IR drop                                          0.039% (0.70 mV)     0.039% (0.70 mV)
workload latency                                        40,901 cycles        40,901 cycles
bench runs                                              11                   12
coverage, lines / branches                              99.6% / 99.1%        99.6% / 99.1%
mutants caught, all / control                           86.7% / 95.0%        86.7% / 95.0%
RTL comparison points on random runs                    543 of 27,820        491 of 27,820
cells added / removed / moved / resized                 -                    26 / 10 / 0 / 0
nets rerouted                                           -                    83
IHP reference cells (sign-off count)                    61,553               61,411
IHP slack, placement-estimated wires, after repair      +0.709 ns            +0.706 ns
======================================================  ===================  ===================

The project's checks passed on both layouts: the scan shift through all eight chains (2,536 shifts), the reset X check on the RTL, the synthesized netlist and the routed netlist, and the clock report (0.865 ns of skew at the slow corner and 0.321 ns at the fast, as in run 11). On the copy, the patched model's 25 tests passed, and the RS unit bench passed with 66 blocks and 27,201 checks, its worst engine times at the schedule's bounds (385 and 329 cycles). The IHP reference of release 1.1 passed its twelve bench runs and its synthesized-netlist runs, and its routed-netlist run stays on the pending list as release 1.0's does. Its timing with placement-estimated wires (+0.706 ns after repair, hold into the SRAMs -0.702 ns unrepaired, ideal clocks) was run after ``make signoff`` on the same build with ``make ihp-timing IHP_SYNTH_NETLIST=build/erasure_eco/ihp/synth/synth.v IHP_TIMING=build/erasure_eco/ihp/timing``, since ``make signoff`` times only release 1.0's netlist.

``make handoff`` on this build wrote the views of release 1.1, and their check passed against the ECO's sign-off run: the abstract, the netlist and both SPEF files equal the layout and sign-off's, the outputs of the timing views lie within 12 ps of flat timing, and 157 input figures stay not decided, as for release 1.0. ``make handoff-check-damaged`` failed the check as required. The abstract has release 1.0's checksum, and the SPEF files, now written with an empty date, equal those of the working build. The checksums are in the release record.

Not run here
------------

- The three mutants of the changed lines (``make erasure-mutants``, commit e495a3a) were run on the working build, whose patched copy equals this one, and not in this run.
- The hand-off views were not used in a top-level design.
- The SRAMs stayed black boxes to DRC and LVS, and their timing rests on typical views under a 10% derate.
