Runs
====

One row per run that reached a stage worth recording. Slack is in ns at the slow corner (setup) and the fast corner (hold), from the flow's own reports unless the row names sign-off. Overflow is global-route edges over the tracks actually free. DRC is the router's violation count. Area is the die in mm2. Records of the runs that decided something are beside this table, and the release records are ``release_1.0.rst``, ``release_1.1.rst``, ``release_1.2.rst``, ``release_1.3.rst``, ``release_2.0.rst``, ``release_2.1.rst``, ``release_2.2.rst`` and ``release_2.3.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - stand-in top with the real ports and the nine memories
     - detailed placement
     - -0.441
     - -15.4
     - 0.064
     - not routed
     - not routed
     - 5.67
     - `01_flow_bring_up.rst`
   * - 02
     - first full RTL, 49,443 cells
     - detailed placement
     - 0.148
     - 0
     - 0.066
     - not routed
     - not routed
     - 6.08
     - `02_first_synthesis.rst`
   * - 03
     - full RTL, EQ 34.5 um from the DIFF column
     - global route
     - n/a
     - n/a
     - n/a
     - 208% peak at the EQ/DIFF0 corner
     - not routed
     - 6.08
     - `03_routing_congestion.rst`
   * - 04
     - full RTL, EQ channel 150 um
     - GDS; sign-off slack, clocks, electrical, antenna, routing
     - 0.483 (sign-off)
     - 0
     - 0.111 (sign-off)
     - 0
     - 0
     - 6.08
     - `03_routing_congestion.rst`
   * - 05
     - full RTL with unit clock gates (commit 1c9818e)
     - whole sign-off run
     - 0.513 (sign-off)
     - 0
     - 0.109 (sign-off)
     - 0
     - 0 router; 4 kit-deck markers in the keep-out
     - 6.08
     - `05_first_signoff.rst`
   * - 06
     - commit bc2ea29
     - whole sign-off run, 28 checks passing
     - 0.231 (sign-off)
     - 0
     - 0.094 (sign-off)
     - 0
     - 0
     - 6.08
     - `06_second_signoff.rst`
   * - 06a
     - flow of commit d1ccad4 with the electrical ECO
     - sign-off electrical, slack, routing, antenna, placement
     - 0.094 (sign-off)
     - 0
     - 0.079 (sign-off)
     - 0
     - 0
     - 6.08
     - `06_second_signoff.rst`
   * - 07
     - commit d1ccad4, RTL freeze
     - whole sign-off run: SIGNOFF PASS
     - 0.094 (sign-off)
     - 0
     - 0.079 (sign-off)
     - 0
     - 0
     - 6.08
     - `07_freeze_signoff.rst`
   * - 08
     - IHP reference netlist, 61,204 cells
     - static timing, ideal and placement-estimated wires
     - 0.601 (placed, after repair)
     - 0
     - not repaired
     - not routed
     - not routed
     - 4.66 (estimate floorplan)
     - `08_ihp_reference_timing.rst`
   * - 09
     - commit a186756 (sample writer, sign-off's extraction)
     - GDS; sign-off slack, electrical, clocks and recorded figures
     - 0.897 (sign-off)
     - 0
     - 0.089 (sign-off)
     - 0
     - 0
     - 6.08
     - `09_closure_causes.rst`
   * - 10
     - commit a186756, clean checkout
     - make signoff: SIGNOFF PASS, and with --release; 74 min, 11.7 GB peak
     - 0.897 (sign-off)
     - 0
     - 0.089 (sign-off)
     - 0
     - 0
     - 6.08
     - `10_clean_checkout_signoff.rst`
   * - 11
     - commit 4c6b243 (scan input buffers), clean checkout, release 1.0
     - make signoff: SIGNOFF PASS, and with --release; 64 min, 11.7 GB peak; hand-off views checked
     - 0.423 (sign-off)
     - 0
     - 0.079 (sign-off)
     - 0
     - 0
     - 6.08
     - `11_release_signoff.rst`
   * - 12
     - release 1.1 ECO on the release 1.0 layout (erasure rule), working build of commit 9e54c78
     - erasure study; cone copy (26 cells added, 10 swept); SIGNOFF PASS for iliamna_fec_eco, recorded
     - 0.423 (sign-off)
     - 0
     - 0.079 (sign-off)
     - 0
     - 0
     - 6.08
     - `12_erasure_eco.rst`
   * - 13
     - commit 1ebdc3a, clean checkout, release 1.1 (ECO) and release 1.0 rebuilt
     - make signoff --release: SIGNOFF PASS for iliamna_fec and iliamna_fec_eco; 90 min, 12.1 GB peak; release 1.0 GDS digest repeated; hand-off views checked
     - 0.423 (sign-off)
     - 0
     - 0.079 (sign-off)
     - 0
     - 0
     - 6.08
     - `13_release_1.1_signoff.rst`
   * - 14
     - release 1.2 clock network: gated synthesis (511 register gates, SRAM port gates) and tree trials, working builds of commits 6971706 to ab96346
     - trials to routing; sign-off --only on two layouts (the first failed clocks on slew, the second passed)
     - 0.854
     - 0
     - 0.122
     - 0
     - 0
     - 6.08
     - `14_clock_network.rst`
   * - 15
     - release 1.2: whole run with --record on the working build of ab96346, then clean checkout of the release commit
     - SIGNOFF PASS, 29 checks, recorded (61 min, 11.3 GB); make signoff --release on the clean checkout
     - 0.855 (sign-off)
     - 0
     - 0.122 (sign-off)
     - 0
     - 0
     - 6.08
     - `15_release_1.2_signoff.rst`
   * - 16
     - release 1.3 boundary: pin map and pin buffers, clock pin places, trunk rules, hold and flop edits in the ECO round, second placement
     - routed and extracted, closure reports; sign-off's power check on three layouts; one whole run (SIGNOFF FAIL on the power goal, 90.10 mW)
     - 0.770
     - 0
     - 0.139
     - 0
     - 0
     - 6.08
     - `16_boundary.rst`
   * - 17
     - release 1.3: whole run with --record on the working build of 9161a42, then clean checkout of the release commit
     - SIGNOFF PASS, 29 checks, recorded (54 min); make signoff --release on the clean checkout
     - 0.771 (sign-off)
     - 0
     - 0.139 (sign-off)
     - 0
     - 0
     - 6.08
     - `17_release_1.3_signoff.rst`
   * - 18
     - release 1.3's layout timed at 90 MHz by sign-off's timing checks, the starting point of release 2.0
     - sign-off timing alone (SIGNOFF FAIL on setup in func at ss)
     - -0.618 (sign-off)
     - -59.9
     - 0.139 (sign-off)
     - 0
     - 0
     - 6.08
     - `18_speed_grade_start.rst`
   * - 19
     - release 2.0 trials: synthesis at 11.111 ns with and without margin, the clock tree trials, three unit gates removed, second placement
     - routed and extracted, closure reports; sign-off timing and power on two layouts
     - 0.813 (sign-off)
     - 0
     - 0.133 (sign-off)
     - 0
     - 0
     - 6.08
     - `19_speed_grade_trials.rst`
   * - 20
     - release 2.0: whole runs of both grades with --record on the working build, then clean checkout of the release commit
     - SIGNOFF PASS at 90 and 80 MHz, 29 checks each, recorded; make signoff --release on the clean checkout, 30 checks each
     - 0.813 at 90 MHz, 2.202 at 80 MHz (sign-off)
     - 0
     - 0.133 (sign-off)
     - 0
     - 0
     - 6.08
     - `20_release_2.0_signoff.rst`
   * - 21
     - release 2.1 trials: the spare stage on release 2.0's routed layout, the ECO script's bring-up, a first ECO whose scan_en net broke the transition limit
     - spares placed and routed; ECO routed; sign-off frozen and electrical checks
     - 0.813 (closure)
     - 0
     - 0.133 (closure)
     - 0
     - 0
     - 6.08
     - `21_spare_cells.rst`
   * - 22
     - release 2.1 base: release 2.0's layout with 1,008 spare cells, whole run at 90 MHz and figure run at 80 MHz with --record
     - SIGNOFF PASS at 90 MHz, 29 checks; figures recorded at 80 MHz
     - 0.814 at 90 MHz, 2.203 at 80 MHz (sign-off)
     - 0
     - 0.133 (sign-off)
     - 0
     - 0
     - 6.08
     - `22_base_signoff.rst`
   * - 23
     - release 2.1 ECO: the SRAM test hold on 36 spares, whole run at 90 MHz and figure run at 80 MHz with --record
     - SIGNOFF PASS at 90 MHz, 30 checks with frozen; figures recorded at 80 MHz
     - 0.813 at 90 MHz, 2.202 at 80 MHz (sign-off)
     - 0
     - 0.133 (sign-off)
     - 0
     - 0
     - 6.08
     - `23_metal_only_eco.rst`
   * - 24
     - release 2.1 from a clean checkout of 583b775: base and ECO at both grades with --release, the IHP runs, the checks and the hand-off
     - SIGNOFF PASS for all four configurations (30, 31, 30 and 31 checks, record 16 of 16 each)
     - 0.814 and 0.813 at 90 MHz, 2.203 and 2.202 at 80 MHz (sign-off)
     - 0
     - 0.133 (sign-off)
     - 0
     - 0
     - 6.08
     - `24_release_2.1_signoff.rst`
   * - 25
     - release 2.2 layout of the mended ring RTL (5ee8aaf) with the SRAM pin rule (ef6b12f): base and ECO at both grades with --record, and the clock tree trials
     - sign-off checks of the recorded figures (9 or 10 each), frozen 9 of 9 on the ECO
     - 0.254 and 0.255 at 90 MHz, 1.643 and 1.644 at 80 MHz (sign-off)
     - 0
     - 0.108 (sign-off)
     - 0
     - 0
     - 6.08
     - `25_release_2.2_layout.rst`
   * - 26
     - release 2.2 from a clean checkout of f02a862: base and ECO at both grades with --release, the IHP runs, the checks and the hand-off; make hold-checks at cdb88f5
     - SIGNOFF PASS for all four configurations (30, 31, 30 and 31 checks, record 16 of 16 each)
     - 0.254 and 0.255 at 90 MHz, 1.643 and 1.644 at 80 MHz (sign-off)
     - 0
     - 0.108 (sign-off)
     - 0
     - 0
     - 6.08
     - `25_release_2.2_layout.rst`
   * - 27
     - release 2.3: release 2.1 rebuilt, the register ring mend as a metal-only ECO on its ECO layout (51 spares), the ECO script trials; whole run at 90 MHz and figure run at 80 MHz with --record
     - SIGNOFF PASS at 90 MHz, 30 checks with frozen (137 nets rerouted); figures recorded at 80 MHz
     - 0.813 at 90 MHz, 2.202 at 80 MHz (sign-off)
     - 0
     - 0.133 (sign-off)
     - 0
     - 0
     - 6.08
     - `26_release_2.3_ring_eco.rst`
   * - 28
     - release 2.3 from a clean checkout of 5eb3c71: the three layouts at both grades with --release, the IHP runs; make checks, make handoff and make eco-checks at b479cbc
     - SIGNOFF PASS for all six configurations (30, 31, 31, 30, 31 and 31 checks, record 16 of 16 each)
     - 0.814, 0.813 and 0.813 at 90 MHz, 2.203, 2.202 and 2.202 at 80 MHz (sign-off)
     - 0
     - 0.133 (sign-off)
     - 0
     - 0
     - 6.08
     - `26_release_2.3_ring_eco.rst`
   * - 29
     - IHP reference from the copy with both patches, clean checkout of 88d7f75: make ihp-synth and the IHP runs of make signoff
     - sign-off design, bench, size and synthesized-netlist runs pass, early run passes; SIGNOFF PARTIAL as the pending row expects
     - 0.978 (placed, after sizing)
     - 0
     - -0.767 (placed, not repaired)
     - not routed
     - not routed
     - 4.53 (estimate floorplan)
     - `27_ihp_reference_sources.rst`
