Run 11: release sign-off from a clean checkout, commit 4c6b243
==============================================================

Run 10 signed off commit a186756, but the hand-off view check failed there on ``scan_in[5]``. Commit 802a4c3 gives each scan input a buffer at its pin, and commit 4c6b243 holds the figures of that layout, taken with ``--record`` before this run. Run 11 took 4c6b243 from a fresh clone with an empty build folder through ``make signoff THREADS=8``, and a whole run with the release bars ran beside it on the same build. Both ended::

    SIGNOFF PASS iliamna_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The outline goal of the locked limits was in, and the record check passed against runs/signoff.csv. ``make signoff`` took 63 min 40 s of wall time with the release run beside it (53 min 34 s), and the largest process of each peaked at 11.7 GB.

The clean build equalled the working build of commit 802a4c3 byte for byte: synthesized netlist (SHA256 68461f16...), routed DEF (c7d4f813...) and GDS (6065e6e3...). The netlist is the one of run 10, since only detailed placement changed.

======================================================  ===================  ===================
Figure                                                  Run 10               Run 11
======================================================  ===================  ===================
setup slack, func, ss_100C_1v60                         +0.897 ns            +0.423 ns
hold slack, ff_n40C_1v95                                +0.089 ns            +0.079 ns
setup slack, shift, ss_100C_1v60                        +4.001 ns            +4.168 ns
clock latency / skew, slow corner (sign-off)            4.223 / 0.240 ns     4.896 / 0.823 ns
port register skew                                      0.123 ns             0.117 ns
clock pin slew at typical                               121 ps               137 ps
placed cells, utilization                               57,392, 46.3%        56,307, 46.2%
wire length                                             4.018 m              4.030 m
router violations / DRC markers                         0 / 0                0 / 0
density, least clear area (met1)                        78.4%                78.4%
power in the workload                                   125.5 mW             124.9 mW
static IR drop                                          0.039% (0.70 mV)     0.039% (0.70 mV)
workload latency                                        40,901 cycles        40,901 cycles
coverage, lines / branches                              99.6% / 99.1%        99.6% / 99.1%
mutants caught, all / control                           86.7% / 95.0%        86.7% / 95.0%
======================================================  ===================  ===================

The worst setup path now runs inside the equalizer's demapper (``i_re_high`` to ``sum_re``, 15 levels). The equalizer's gated clock branch lands up to 0.65 ns after the registers' mean, which sets the clock skew. The tree builder balances gated against free branches only coarsely, and the skew is inside every limit; the port registers stay within 0.117 ns of the mean. Five of the eight scan input buffers were replaced by the timing repair with its own buffers further inside, and the other three stand at their pins.

The project's checks passed on the routed layout: the scan shift through all eight chains (2,536 shifts), the reset X check on the RTL, the synthesized netlist and the routed netlist, and the clock report (0.865 ns of skew at the slow corner and 0.321 ns at the fast, SRAM clock pins -0.117 to +0.156 ns from the registers' mean at the slow corner). The IHP reference's bench and gate-level runs passed, its gate-level run on a routed netlist stayed on the pending list, and its timing run gave +0.709 ns with placement-estimated wires after repair (run record 08).

``make handoff`` on this build wrote the views of release 1.0, and their check passed: the abstract, the netlist and both SPEF files equal the layout and sign-off's, and the timing views read outputs within 12 ps of flat timing at both corners, with no input more than 50 ps above its flat bound. ``make handoff-check-damaged`` failed the check as required, naming ``ring_in`` and the missing arc of ``byte_valid``. The checksums are in the release record.

Not run here
------------

- The hand-off views were not used in a top-level design.
- The SRAMs stayed black boxes to DRC and LVS, and their timing rests on typical views under a 10% derate.
