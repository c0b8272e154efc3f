Run 14: the release 1.2 clock network, from synthesis to the tree
===================================================================

Release 1.2 gates the clock at the register banks and the SRAM ports and plans the clock tree. This record covers the gated synthesis, the power estimate, and the trials of the tree on the working build of commits 6971706 to ab96346, up to the layout that went into the release run (run 15). Figures on placement estimates come from the tree stage's own timing with both corners loaded (late arrivals at ss); routed figures come from ``make clock-report`` on sign-off's extraction.

Synthesis
---------

The first synthesis with gates on gated 147 bits in 11 gates. Synthesis keeps the load multiplexer of any register whose clear depends on an untimed input or one under a timing exception, and the test-mode reset bypass puts ``test_mode`` (held by case analysis) and ``rst_n`` (under a maximum delay) on every clear. A small block with the same reset structure gated nothing until both pins were timed as ordinary inputs. Synthesis now reads ``constraints/synth.sdc``, which times ``scan_en``, ``test_mode`` and both resets as inputs, and layout and sign-off keep the functional constraints:

=================================== ========== ==========
Figure                              1.1        1.2
=================================== ========== ==========
sky130 cells                        49,713     42,497
register bits behind a bank gate    0          6,939
register bank gates                 0          511
IHP cells                           61,411     51,094
IHP register bank gates             0          1,242
=================================== ========== ==========

516 bits in sets of fewer than four and 11 bits with a late or untimed enable keep their multiplexers. The IHP gate (sg13g2_slgcp_1) is weaker, so its banks are smaller.

Power estimate and goal
-----------------------

``make activity`` (25 s on the first netlist, 2.5 min on the full one) gave the closed fractions in the specification's power section. The estimate by group, 85.5 mW, and the goal of 90 mW were committed (b6a5e4b) before any 1.2 layout was judged. The first layout with its tree (g2 below) measured 85.72 mW in sign-off's power check (``build/signoff/g2-check``): macro 46.63, sequential 15.74, clock 14.17, combinational 9.18, leakage 0.12. The review found two errors in the estimate's lines that cancel in the total (design review G1, G2).

Tree trials
-----------

=========================================================== ======================== ===========================================
Trial                                                       Placement estimate       Routed and extracted (ss / ff)
=========================================================== ======================== ===========================================
stock tree from the pin, gates where the placer put them    4.29 to 4.47 ns          not routed
A trunk of planned buffers (root, hub, 4 quadrants, 8       3.28 to 8.20 ns          not routed
taps at the loads' centroids), tree builder below the taps
B as A with 4 taps, the trunk held, tree builder below      3.06 to 4.97 ns          not routed
C gates copied to drive their loads with no buffer          3.70 to 5.39 ns, slew    not routed
                                                            0.95 ns
D own trunk by clustering down to copied gates, delay       4.70 to 4.94 ns          not routed
cells in front of each leaf driver
E as D with each unit gate at the root of its own tree      8.06 to 11.2 ns          not routed
g2: gates at their sinks, unit gates copied per 30 loads,   3.78 to 4.06 ns          insertion 4.99, skew 0.83 / 0.34, SRAM
stock tree, non-default rule above the leaves                                        0.36, slew 0.86 ns; closure +0.048 / +0.008
g2 with delay cells in front of each leaf driver            4.15 to 4.51 ns          not routed
v1: g2 with register gates copied per 150 um group and the  3.94 to 4.27 ns          insertion 4.71, skew 0.50 / 0.17, SRAM
tree held against later repairs                                                      0.22, slew 0.21 ns; closure +0.898 / +0.099
release: v1 holding only the tree's cells, hold margin      3.94 to 4.27 ns          insertion 4.72, skew 0.46 / 0.17, SRAM
0.15 ns                                                                              0.18, slew 0.23 ns; closure +0.854 / +0.122
release flow, placement density 0.55                        not kept                 insertion 5.02, skew 0.67 / 0.26, SRAM
                                                                                     0.32, slew 0.22 ns
release flow with the unit gates not copied                 4.20 to 4.40 ns          insertion 4.96, skew 0.40 / 0.14, SRAM
                                                                                     0.19, slew 0.22 ns; closure +0.654 / +0.131
=========================================================== ======================== ===========================================

A and B show why a trunk of our own did not work with the tree builder below it: the builder balances only within the nets it is given, so branches below different taps, and branches behind gates against free ones, were not balanced. D balanced them itself, with delay cells chosen by each leaf driver's mean sink arrival, and reached 0.25 ns of spread on estimates, but every level of our clustering added a stage: a clkbuf_16 stage takes 0.3 to 0.45 ns at ss with the wire that it drives here, and the die needs six or seven of them to reach its corners. The stock tree builder reaches the loads in fewer stages and balances the branches behind gates itself, so the release uses it, with the gates moved and copied first. The same delay cells in front of its leaf drivers (row "g2 with delay cells") made it worse, because the smallest cell's step (0.11 ns) is coarser than what is left to balance.

g2 failed sign-off's clocks check: 586 ps of clock slew at typical on 30 equalizer pins, behind five gate nets that the router took about 2 mm around the EQ macro for spans near 0.3 mm. Copying every register gate whose flops lie more than 150 um apart (v1) removed these detours: 276 copies, sink slew 0.86 to 0.21 ns, skew 0.83 to 0.50 ns. The timing repairs after the tree had also resized most gates below sdlclkp_4 after the tree was balanced, so the tree's cells are now held. v1 held every clkbuf cell, data-path buffers included; the release holds only those found from the pin.

Leaving the unit gates uncopied gave 0.06 ns less skew at ss and 0.24 ns more insertion, with 300 fewer buffers, so neither form is better on every target, and the release keeps the copies, which the plan was reviewed with.

Sign-off on the release candidate (``build/signoff/v4-check``, --only, working build of ab96346) passed structure, equiv, antenna, electrical, slack (45 items), clocks (16) and power (4). The second placement (``PLACE_DENSITY=0.55``) shows how much of the skew comes from placement: 0.67 against 0.46 ns, with the SRAM pins up to 0.32 ns from the registers' mean.

Not met
-------

The insertion target (3.5 ns at ss) and the skew targets (0.20 ns at ss, 0.10 ns at ff) are missed by every trial, and the SRAM pin bound on the second placement. They are listed in signoff/pending with their best figures and causes. Timing with the tree on a placement other than the two above, and any trial on IHP, were not run.
