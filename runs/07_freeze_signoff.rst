Run 07: whole sign-off run at RTL freeze
========================================

The third whole run of the sign-off command, on commit d1ccad4 (RTL freeze) with the electrical ECO's layout, ended::

    SIGNOFF PASS iliamna_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 48 min 59 s of wall time, and its largest process peaked at 11.8 GB. It was run with ``--record`` and wrote runs/signoff.csv, which later runs are held to.

============================================ ================================
Figure                                       Run 07
============================================ ================================
setup slack, func, ss_100C_1v60              +0.094 ns
hold slack, ff_n40C_1v95                     +0.079 ns
setup slack, shift, ss_100C_1v60             +3.872 ns
clock latency / skew, slow corner            5.196 ns / 0.228 ns
port register skew                           0.102 ns
clock pin slew at typical                    127 ps
placed cells (fill, decap and taps aside)    56,101
utilization                                  46.1%
router violations / DRC markers              0 / 0
power in the workload                        122.9 mW
static IR drop                               0.039% (0.70 mV) on each rail
workload latency                             40,901 cycles
coverage, lines / branches                   99.6% / 99.1%
mutants caught, all / control                86.7% / 95.0%
============================================ ================================

The worst setup path runs from ``u_block_control.block_carriers[3]`` into the re-estimator's walk registers (``u_reestimator.u_walk.track_place[4][9]``). The ACS recursion (``u_sova_decoder.u_acs_array.queue`` to ``stage_a`` and back, design review R7) has +0.265 ns at the slow corner, and the difference and survivor writes into DIFF0, DIFF1 and SURV (R12) have at least +2.48 ns, on the paths through the re-estimator's select.

The project's own checks ran on the same layout (``make checks``): the scan shift passed on all eight chains (6 x 1,260, 1,258 and 168 flops, 2,536 shifts), the reset X check passed on the RTL and on the synthesized netlist, and the clock report, with the kit's extraction rules, gave 0.269 ns of skew and SRAM clock pins within -0.127 to +0.094 ns of the registers' mean at the slow corner, and 0.100 ns of skew at the fast corner.

The IHP reference ran ``--only design,bench,gatesim,size``: the bench at 115 MHz and the synthesized netlist from three random starts and all ones passed, and its gate-level run on a routed netlist, which the reference does not have, stands in signoff/pending. Its early sign-off on the synthesized netlist gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing (CI run of commit 86bfec1).

Not run or not judged here: density rules, the inside of the kit's SRAMs (black boxes in DRC and LVS), any top-level use of the hand-off views.
