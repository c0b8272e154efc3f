Run 21: spare cells and the first metal-only ECO, the trials of release 2.1
===========================================================================

Every run here starts from release 2.0's routed database (the working build of run 20, whose synthesis, placement, tree and routing the base keeps) on this machine with 4 or 8 threads. The plan is the specification's section "Spare cells and metal-only changes", committed before any layout of this release was judged (d103c4e).

Spare stage
-----------

The stage (``flow/spares.tcl``, commit bf10402) was run once on release 2.0's routed database before it joined the flow, to count what the plan's rules give. It ran in 9 s with 8 threads:

================================== ==========================================
Figure                             Stage report (``reach.rpt``, ``spares.rpt``)
================================== ==========================================
clusters                           56: 18 at the SRAM ports, 38 on the grid
cells                              1,008 (18 a cluster)
spare area                         7,707 um2, 1.64% of 469,157 um2
cells moved by the stage           0 (DEF of the routing stage against the stage's DEF)
farthest register from a cluster   272.4 um (a register of the estimator)
port cluster to its csb pin        2 to 22 um; FS0 and FS2 port 0 at 45 and 49 um
router violations, antenna         0, 0
setup, hold (flow estimate)        +0.676 ns, +0.148 ns (the routing stage's own)
================================== ==========================================

The FS0 and FS2 port 0 pins face the die's west edge, where no row lies beyond the macro, so their clusters stand below and above the macro. The same stage in the flow (``make gds``) gave the base: its closure report reads +0.813 ns setup at ss and +0.133 ns hold at ff, as release 2.0's.

ECO script
----------

``flow/spare_eco.tcl`` was brought up on the base's database in four steps, each run in 5 to 18 s:

- The first edit stopped with ODB-0370 at the first disconnect: the tree's clock gates, the pin buffers and the spares are held under dont_touch. The script now frees each held cell and net for its own edit and holds it again after.
- The scan_en network was searched through buffers only and found two nets: the pin buffer drives an inv_12, and the network below is built of inverter pairs. The search now follows inverters with the polarity of each net, and a new load joins a net of true polarity (379 of them).
- The first sign-off frozen check (``--only frozen,goals``) failed on li1 alone: 109 changes, all L1M1_PR vias that the router set on the spare pins, whose bottom enclosure lies on li1. The plan had held li1 as a base layer. It is now a layer that a metal-only change may touch by these enclosures alone, and the frozen table holds via4 and met5 (commit 32ca77b). The other items, base layers, placement, clock tree, pins, pin order, outline and ports, passed with 0 changes, and 199 nets were rerouted against the goal of 250.
- The first whole sign-off of the ECO at 90 MHz failed its electrical check: the FS0 port 0 holds had joined the nearest scan_en net, driven by a buf_1 380 um away, and its transition rose to 1.716 ns at ss (limit 1.5 ns) on the two spare inputs and the three scan flops of that net. That run was stopped; its routing check had also been ended by the machine running out of memory with three sign-off runs side by side. The script now joins only nets driven at strength 4 or more, and takes the or2 with the least wire to its csb pin and to such a net together. Sign-off's electrical check then passed (28 of 28, ``--only electrical`` on the new ECO).

With the final script the ECO uses 36 spares, all from the port clusters, and destroys the wires of 107 nets. At 14 ports the or2 lies 2 to 130 um (straight-line, x plus y) from the nearest pin of the scan_en net it joins. At four it lies farther, because no strong scan_en net stands near: FS0 and FS2 port 0 at 403 and 519 um (the die edge), RSBUF port 1 at 357 um and SURV port 1 at 263 um.

=========================================== =============== ==========================
ECO figure                                  first script    final script
=========================================== =============== ==========================
spares used                                 36              36
nets whose wires were destroyed             107             107
farthest scan_en net pin from its or2       380 um (buf_1)  519 um (strength 4 or more)
router violations, antenna violations       0, 0            0, 0
sign-off electrical at 90 MHz               failed (1.716)  passed
=========================================== =============== ==========================

The test-mode bench was brought up against a hand-edited copy of the released netlist before the ECO existed (or2_1 and nor2_1 stand-ins on the 36 pins, fed from the scan_en port), which passed in the stated order and failed with the resets high; that copy was not kept. Its runs on the real layouts are in run record 23.
