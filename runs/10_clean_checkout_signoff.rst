Run 10: sign-off from a clean checkout, commit a186756
======================================================

This run took commit a186756 (the sample writer change and sign-off's extraction, run record 09) from a fresh clone with an empty build folder through ``make signoff THREADS=8``: synthesis to GDS, the electrical ECO, the whole sign-off run of the block, the IHP reference's runs and the project's own checks. A second whole run with the release bars (``signoff run signoff/iliamna_fec.toml --release``) ran beside it on the same build. The outline goal of the locked limits (die area 6,076,000 to 6,078,100 um2) was in both. ::

    SIGNOFF PASS iliamna_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs ended so, and the release run's record check passed against the figures taken in run 09. ``make signoff`` took 74 min 1 s of wall time with the release run beside it, and its largest process peaked at 11.7 GB.

The clean build equalled the working build of the same commit byte for byte: synthesized netlist (SHA256 68461f16...), routed DEF (75a7816b...) and GDS (594129d0...).

=============================================  =====================
Figure                                         Run 10
=============================================  =====================
setup slack, func, ss_100C_1v60                +0.897 ns
hold slack, ff_n40C_1v95                       +0.089 ns
setup slack, shift, ss_100C_1v60               +4.001 ns
clock latency / skew, slow corner (sign-off)   4.223 ns / 0.240 ns
placed cells, utilization                      57,392, 46.3%
router violations / DRC markers                0 / 0
density (clear area, li1 and met1 to met5)     85.6, 78.4, 89.9, 92.1, 89.1, 88.6%
power in the workload                          125.5 mW
static IR drop                                 0.039% (0.70 mV)
workload latency                               40,901 cycles
coverage, lines / branches                     99.6% / 99.1%
mutants caught, all / control                  86.7% / 95.0%
=============================================  =====================

The project's checks passed on the routed layout: the scan shift through all eight chains (2,536 shifts), the reset X check on the RTL, the synthesized netlist and, for the first time, the routed netlist, and the clock report (0.277 ns of skew at the slow corner, 0.091 ns at the fast). The IHP reference's bench and gate-level runs passed, and its timing run reads as in run record 08.

Hand-off views
--------------

``make handoff`` on this layout wrote the views, and their check failed on one item out of 127 compared at ss_100C_1v60::

    FAIL liberty ss_100C_1v60 scan_in[5]: hold slack 1.104 ns from the view is above the flat bound 1.006 ns (+0.098)

The scan inputs join their chains after the port buffers are made, so they had no buffer at the pin. ``scan_in[5]`` drove 0.174 pF of wire to its first buffer, and the view lumps that wire into the pin's capacitance, which reads the hold of the only path from that pin 98 ps too well at the slow corner. Every other port, the abstract, the netlist and the parasitics passed. The next commit gives each scan input a buffer at its pin (run 11).

Not run here
------------

- The hand-off views were not used in a top-level design.
- The SRAMs stayed black boxes to DRC and LVS, and their timing rests on typical views under a 10% derate.
