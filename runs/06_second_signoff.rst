Run 06: second whole sign-off run, and the electrical ECO
=========================================================

The second whole run (commit bc2ea29, with ``--record``) took 44 min 5 s of wall time and peaked at 11.8 GB in its largest process. It gave SIGNOFF FAIL with 28 checks passing and one failing: electrical. Every fix of run 05 held. DRC passed with no marker after the GDS stream stopped drawing blockages, crossings passed 7 of 7 with chain 7 ending on ``u_ring_reset.stage3``, and the bench, gate-level simulation (22 of 22), coverage and mutants passed with the eleven runs of the finished testbench.

The one failure::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf7606/A 1.767 ns (at most 1.5), load_slew7696/A 1.671 ns (at most 1.5)

The 20% margin of run 05 was not enough. Both pins sit behind repeaters: one that the antenna repair after detailed routing adds after the last slew repair, and one whose long net the flow's estimate reads faster than the kit's extraction rules do. We made three changes, all in the flow:

- Repair at global route keeps a 40% margin on slew and capacitance.
- Detailed routing repairs slew once more after its antenna repair, before the second route.
- A scripted ECO round runs on the final database. It extracts the routed layout with the kit's slow-corner calibre rules in a session of its own, since extraction drops the router's patches, and upsizes the driver of every net whose load is still over its limit. The round then legalizes the resized cells alone and reroutes their nets. On this layout it found one pin, ``u_equalizer.u_eq_memory.p1_rdata[3]`` on its scan input (1.567 ns), and upsized ``load_slew8077`` from buf_12 to buf_16. A second extraction of the ECO's result found no pin over its limit.

==================================== ========== ==========================
Figure                               Run 06     After the changes
==================================== ========== ==========================
slew pins over 1.5 ns                2          0
setup slack, slow corner (ns)        +0.231     +0.094
hold slack, fast corner (ns)         +0.094     +0.079
router violations                    0          0
==================================== ========== ==========================

The right column is ``signoff run --only electrical,slack,routing,antenna,placement`` on the ECO's layout (built in a separate build folder from commit d1ccad4's flow), all five passing. The larger margins cost 0.14 ns of setup slack, because repair buffers lengthen some paths. Other figures of run 06: power 122.8 mW in the workload (69.3 mW of it the nine SRAMs at the specification's 4 mW each plus their Liberty), static IR drop 0.039% on each rail, clock latency 5.19 ns and skew 0.271 ns at the slow corner, wire length 3.92 m, utilization 46.0%.
