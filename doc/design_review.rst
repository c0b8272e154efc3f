Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Each worked concrete cases through it and reported only faults that they could show with a failing case. A second set of cases was raised later against the plan and the requirements. The plan and the specification were corrected for every finding. The last column names the test or run that covers each one. Test runs are those of the top-level testbench (``+test=NAME``) unless a unit bench is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - The interleaver permutes coded bits, not carrier-symbols, so the bits of one 8PSK point come from different rows and columns and often from different codewords. Per-point demapping in code order and per-codeword re-estimation cannot work.
     - The equalizer demaps per coded bit, with two frame store and two EQ reads per step. RSBUF holds the whole block. Between passes the block is re-encoded into SURV, DIFF0 and DIFF1 and the estimator walks the frame store carrier by carrier, gathering bits from six read ports.
     - Model cases for 8PSK 72 x 28 and QPSK (LLR order and decoded bytes); RTL against the model on both: ``+test=psk8``, ``+test=qpsk``; equalizer unit bench.
   * - R2
     - high
     - With 4-bit differences DIFF0 and DIFF1 hold 64 steps, and the traceback schedule reads differences that are already overwritten.
     - Differences are quantized to 2 bits on a programmable shift, giving a 128-step window. T = 32, U = 16, D = 32 fit the reads (128 of 128) and the window (112 of 128).
     - RTL assertion on every SURV and DIFF read against the window; soft output against the model on noisy blocks in the SOVA unit bench and in every top-level run.
   * - R3
     - high
     - Block B streams in while block A decodes, cannot start until A ends, and its last byte leaves about 82,700 cycles after its last sample.
     - The last sample of a block is accepted only when the decoder can start that block at once. EQ holds two estimate sets, so the next descriptor is never held back by the block in decode.
     - ``+test=workload``: four full 8PSK three-pass blocks back to back, worst latency printed as ``FIGURE latency_cycles``.
   * - R4
     - high
     - A core reset in the middle of a descriptor or a sample run, a missing last flag, or codeword lengths longer than the block misalign every later block or hang the RS decoder.
     - Header mark bit in every descriptor word, header before its samples, runs closed by the count or the last flag, mismatched blocks dropped with a status word, header checks that no value can stall a unit.
     - ``+test=framing`` and ``+test=core_reset``, each case followed by two good blocks that must decode exactly.
   * - R5
     - high
     - A core reset while a status word waits, or in the middle of a codeword, pairs later status words with the wrong codewords. An asynchronous reset changes ``byte_data`` between edges.
     - Port registers reset synchronously. The first output after a core reset is a status word of kind abort.
     - ``+test=core_reset`` with the MAC model checking every codeword's bytes against its status word.
   * - R6
     - high
     - After a reset of one side, the configuration toggle and its edge detector can disagree, so the core runs on defaults, copies defaults in mid-block, or double-counts a status word.
     - Each side loads its edge detector from its synchronizer output when its reset ends. The core asks for a fresh copy after its reset. The ring's reset reaches the core as a synchronized level, and the core keeps its copy and counts undelivered status words.
     - ``+test=ring_reset`` and ``+test=core_reset``: resets after one and after two CONTROL writes, ring held in reset across a block; register ring unit bench.
   * - R7
     - medium
     - Butterfly j reads old states 2j and 2j+1 and writes j and j + 32, so over four cycles a later group reads states already overwritten.
     - The first 48 new metrics of a step go to staging registers and all 64 load on the step's last cycle.
     - SOVA unit bench against the model's decisions and outputs; slow-corner timing of the ACS loop at synthesis (run records).
   * - R8
     - medium
     - Estimator sums kept in EQ overflow for few carriers, and a one-cycle read-modify-write on one carrier reads stale sums or collides on one address.
     - Sums are kept in registers during a carrier-major walk and written once per carrier. EQ holds only estimates. Every memory wrapper asserts that its ports never meet on one address in a cycle.
     - Re-estimator unit bench on 1 x 2,048, 2-carrier and 3-carrier 8PSK blocks; ``+test=estimator``; the wrapper assertion in every run.
   * - R9
     - medium
     - With 17 weak bytes on RS(255,239), erasing all 17 fails a codeword that errors-only decoding corrects. A failed codeword used as pilots biases the next estimates.
     - More weak bytes than 2t fall back to errors-only decoding. Points with any bit from a failed codeword, or from the six steps after it, are skipped by the estimator.
     - RS unit bench: 17 weak bytes with 3 errors on RS(255,239) and 9 weak bytes with 1 error on RS(255,247); re-estimator unit bench with a failed codeword; ``+test=failing``.
   * - R10
     - medium
     - With ``byte_ready`` registered at the pin, a rising ready transfers a byte that the output register still holds, so the MAC takes it twice.
     - Ready inputs drive the output registers' load enables directly. Inputs use a two-entry skid buffer so their ready outputs stay registered.
     - ``+test=backpressure``: ``byte_ready`` and ``status_ready`` random every cycle, every byte and status word checked once and in order.
   * - R11
     - low
     - The ring's data path stays in reset for two edges after ``ring_rst_n`` rises, so a frame starting on the first edge loses its first bits.
     - The pass-through shift register has no reset.
     - ``+test=ring_reset``: a frame sent on the first ``ring_clk`` edge after the reset; register ring unit bench.
   * - R12
     - low
     - The plan claimed short difference writes, but SURV, DIFF0 and DIFF1 are written through port 0 on their outer edges, about 1 mm from the ACS array.
     - The text was corrected; the ACS output registers drive the write buses with repeaters within the full period.
     - Placed slow-corner timing of the ACS-to-DIFF write paths (run records).

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - Codeword B decodes in pass 1 but waits for codeword A. Pass 2 writes new SOVA bytes over B, A decodes and B fails, so B leaves uncorrected or flagged although pass 1 had corrected it.
     - A decoded codeword keeps its flag and bytes for the rest of the block. Later passes write nothing into its RSBUF bytes, and output and re-encoding use the kept bytes.
     - RS unit bench (two passes with a kept codeword fed wrong bytes in pass 2); ``+test=psk8``.
   * - S2
     - high
     - A block longer than its header's count is closed by the count, and its remaining samples start a run that takes the next header, which then pairs every later block with the wrong descriptor.
     - A run closed by the count without the last flag discards samples through the next last flag before the next descriptor is used. A run that starts without a descriptor is accepted and discarded through its last flag.
     - ``+test=framing`` (long block and header-less run, each followed by two good blocks); frame store unit bench.
   * - S3
     - high
     - A core reset alone clears the core's request toggle while the ring's acknowledge stays, so the ring logs a status word that was never sent, or a short reset makes the toggle go 1-0-1 between two ring edges and the crossing hangs.
     - Each side sends its reset to the other as a level held until acknowledged. The receiver ignores toggles and reloads its edge detectors while it is asserted, and the sender makes no request until its release is acknowledged.
     - Register ring unit bench (two-cycle core reset with both toggles at 1); ``+test=core_reset`` with the counters compared with the codewords output.
   * - S4
     - high
     - The reset synchronizer's output falls with ``rst_n`` and clears the core at once, while ``sample_ready`` stays high until the edge, so the demodulator counts a transfer that is lost. A reset in the setup window can make the port outputs change on different edges.
     - The reset is synchronized on assertion too. The synchronized reset closes the port registers at one edge and resets the logic behind them one edge later, in both domains.
     - ``+test=core_reset``: reset while samples stream, after 1,000 samples, then a dropped run and two good blocks; the reset X check on RTL and netlists. A reset edge inside the setup window is not simulated (no timing in simulation).

Review of the release 1.1 erasure rule
--------------------------------------

Before the release 1.1 patch was final, the erasure rule and its ECO plan went to a reviewer who had no part in them, with the specification, the RTL and the model, to hunt faults at the rule's boundaries. E1 to E9 are the faults found. The reviewer also worked these boundaries through and found that they hold: 2t - 1 erasures and one further error always fail (the last discrepancy is nonzero, so L = 2t), 2t, 2t + 1, 17 and 20 weak bytes with the saturating count, thresholds 0 and 3, codewords of 2t + 1 bytes, weak bytes all in the check bytes, two codewords back to back with the engine overlapping reception, the code being stable from the take to the result, kept codewords across passes, the FAILED and CODEWORDS registers, RSBUF's erased bit, and that the ECO changes the next state of exactly six registers and no pin of a kept cell but their D pins.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - The make rules named model and testbench patches that did not exist yet, so the copy held the new RTL with the old model, and make signoff could not reach the ECO.
     - The three patches are committed together, and the copy is rebuilt from a clean folder whenever a patch or a copied file changes.
     - ``make erasure-source`` in CI, then the ECO configuration's lock, design and bench checks on the copy.
   * - E2
     - medium
     - The interface note said that every codeword that release 1.0 miscorrected is now corrected or failed. With t = 4, 8 weak bytes all wrong and one strong error, 134 of 3,000 words still decode to wrong bytes under a good status (0x0F22 for one of them).
     - The notes state the bound: with 2t or more weak bytes a codeword is corrected when at most t bytes are wrong, and beyond that it fails or, rarely, is miscorrected.
     - RS unit bench, scenario for the bounded-distance limit (that word, expected miscorrected as the model gives it).
   * - E3
     - medium
     - With at most 2t - 1 erasures a codeword gets at most 15 corrections (t = 8) or 7 (t = 4), but the documents said 0 to 16. The RS unit bench stopped at its "sixteen corrected bytes" scenario, and two scenarios no longer tested what their names said.
     - The ranges are corrected in the interface note and the specification. The unit bench's scenarios were reworked for the rule, and it now checks the engine time against the schedule's worst case (385 cycles with t = 8, 329 with t = 4).
     - RS unit bench (``make erasure-unit-rs``), seeds 1 to 3.
   * - E4
     - medium
     - psk8_full block 1 sent with t = 4 at threshold 2: release 1.0 miscorrects codeword 0 (8 weak bytes) and keeps it, its points feed the re-estimator and codeword 1 is corrected in pass 2. With the new rule codeword 0 fails, so its points are skipped and codeword 1 fails too.
     - No design change, since skipping a failed codeword's points follows finding R9. The cost is stated in the specification and the interface note.
     - Erasure study, t = 4 at threshold 2 (corrected 40 with the release 1.0 rule, 39 with the new one).
   * - E5
     - medium
     - The specification described the new rule while rtl/ and model/ keep release 1.0, and the new cases existed only in the copy.
     - The specification says that release 1.1 applies the rule through the patches in eco/. The new cases are committed under tests/cases, and the patched model's tests hold them to their generator.
     - ``make erasure-model-test``; ``+test=erasures`` on the copy.
   * - E6
     - medium
     - No equivalence check named the ECO layout, and the flow's own equivalence recipe reads the release 1.0 RTL.
     - The ECO's sign-off configuration compares the final netlist with the patched synthesis (equiv) and with the patched RTL (rtl), register by register.
     - Sign-off of ``iliamna_fec_eco``, checks equiv and rtl.
   * - E7
     - low
     - The jump from ERASE straight to OMEGA, taken with 2t erasures, can no longer be reached, and neither a mutant nor coverage can reach it.
     - The branch stays, because removing it would change a seventh register's next state. An assertion in the engine fails if 2t or more erasures are ever taken.
     - Every bench run on the copy (the assertion is active in all of them).
   * - E8
     - low
     - The copied cone holds the drivers that synthesis sized for the released enable tree (nand2_8, inv_8, buf_16), which now drive one to six pins, and a path from the engine's phase register to its delta register came into the closure report at +0.832 ns.
     - None. The cone is copied as synthesized, so that it stays the patched netlist's, and timing is met.
     - ECO closure report and sign-off slack.
   * - E9
     - low
     - A stage's input stamp took its status from the last command of a pipe, so a missing input file went unnoticed.
     - The digests are written to a file first, and a missing input stops the stage.
     - Stamp of the ECO source with a patch removed, which stops with an error (tried once).

Review of the release 1.2 power and clock plans
-----------------------------------------------

The power plan and the clock tree plan of release 1.2 (specification, sections "Power" and "Clock tree") went to a reviewer who had no part in them, with the RTL, the constraints, the layout scripts and the first gated layout (the layout of run 14's first trial, called g2 below). The reviewer hunted faults at mode changes, at reset with a gate closed, in the ring domain, in hold across gates at ff, in the setup of gate enables, in the SRAM model with its clock stopped, in the sign-off workload's count of gated clock nets, and in the estimate behind the power goal. G1 to G17 are the findings. Checked without a fault: an asynchronously reset flop behind a closed gate still resets, and an access sampled at the edge that asserts reset completes as with an ungated port; the ring domain has no gate, and its crossings pass; no SRAM select is stuck while its unit sleeps.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Finding
     - Fix or answer
     - Test or run
   * - G1
     - fault
     - The power estimate took the sequential group down by the full closed fraction of 65.7%, which counts the four unit gates that release 1.1 already had. Derived from release 1.1's own closures the flops come to about 16 mW, not 14.4.
     - The estimate stands in the specification as it was when the goal was set, with this correction beside it. The goal keeps its 90 mW.
     - Sign-off power of the release layout: sequential group measured (runs 14 and 15).
   * - G2
     - risk
     - Sign-off books the clock gates (1.93 mW on g2) in the clock group, not in sequential, so the estimate's agreement with the total (85.5 against 85.72 mW on g2) comes from errors that cancel.
     - The measured table gives each group as sign-off books it, and the headroom to the goal is stated from the measurement: the release layout draws 89.65 mW, 0.35 mW under the goal, with the clock group at 17.9 mW after the fix of G5 added gate copies and buffers.
     - Sign-off power by group, runs 14 and 15.
   * - G3
     - note
     - The SRAM saving rests on the typical-only SRAM Liberty, which charges one energy per clock edge in every state of the select. How much of it silicon would show is not known.
     - Stated in the specification's power section as a property of the views.
     - None possible with the kit's views.
   * - G4
     - note
     - The specification said every gated register resets asynchronously. Inferred gates also stand in front of port registers that reset synchronously from the port reset, whose reset is folded into the gate's enable.
     - The specification now says so. The folded reset is proved with the rest of the enable (sign-off equiv and rtl), and the reset X check covers the start.
     - Reset X check on the routed netlist (make checks); sign-off equiv and rtl.
   * - G5
     - fault
     - On g2 the tree missed every target, and sign-off's clocks check failed on a clock slew of 586 ps at typical on 30 equalizer pins: five gated clock nets with spans near 0.3 mm were routed about 2 mm around the EQ macro.
     - Register gates whose flops lie more than 150 um apart are copied once for each compact group, and the tree's cells are held against later resizing. The routed slew fell to 0.21 ns at ss and sign-off's clocks check passes; the targets that are still missed are listed in signoff/pending.
     - make clock-report and sign-off clocks on the release layout (run 15).
   * - G6
     - risk
     - The plan's slew target (0.25 ns at ss) is looser than sign-off's bar (150 ps at typical), so a layout could meet the one and fail the other.
     - Both are judged: sign-off's bar by the sign-off command, the plan's by the clock report.
     - Sign-off clocks; make clock-report.
   * - G7
     - risk
     - The layout's timing repairs resized most gates below sdlclkp_4 after the tree was balanced, and a first fix held every clkbuf cell, data-path buffers included.
     - The cells held are found by a walk from the clk pin through buffers and gates, so only the tree is held, and the tree keeps the sizes it was balanced with.
     - Count of held cells in the clock tree stage log; sign-off slack.
   * - G8
     - note
     - The longest gate enables are the block's inputs (descriptor_valid, sample_valid, status_ready), which now reach gate latches whose clock runs ahead of the mean arrival that the port budgets count from.
     - Met with 1.77 ns or more on g2. The hand-off timing views carry these as setup arcs of the inputs, and the view check compares them with flat timing.
     - make handoff on the release layout (view check).
   * - G9
     - risk
     - Hold at ff was 0.008 ns on g2, on paths between branches behind different gates and into RSBUF's mask pins.
     - The hold repair margin was raised from 0.10 to 0.15 ns in the tree and global route stages.
     - Sign-off hold at ff in both modes, run 15.
   * - G10
     - note
     - make equiv compares the placed netlist, before the gate copies exist, and every equivalence check holds scan_en at 0, so no proof covers the test enables of the 700 and more gates.
     - Sign-off's equiv and rtl checks compare the final netlist, copies included. The test enables are covered by the scan shift check, which shifts through all eight chains on the routed netlist.
     - Sign-off equiv and rtl; make scan-shift.
   * - G11
     - note
     - A copy step that leaves a cluster empty could leave a gate with no load.
     - Empty clusters get no copy, and the original always keeps the first non-empty one; sign-off's structure check fails on a cell output that drives nothing.
     - Sign-off structure.
   * - G12
     - note
     - In capture (scan_en 0, test_mode 1) every gate follows its functional enable from the scanned state, so a scanned SRAM select and write can write the SRAM at the capture edge, as in release 1.1.
     - Release 2.1 fixes the shift half: every SRAM port is held deselected, with its clock gate closed, while scan_en is 1, as a metal-only ECO on spare cells (specification, "SRAM test hold"; findings U1 to U18). The capture half stays: at a capture edge a scanned select can still write its SRAM, so patterns treat SRAM contents as unknown after any capture. From release 1.3 the capture mode is timed (constraints/capture.sdc).
     - Shift: the test-mode bench on the ECO netlist (make sram-hold), which fails on the base and on the ECO left with rst_n high (make sram-hold-fails), make hold-fanin and make hold-unit. Capture: no test covers the SRAM write.
   * - G13
     - note
     - Behind the register gates, the equalizer, SOVA and RS unit gates now save only the edges of the flops they drive directly, about 0.4 mW, against the cost of their copies.
     - The unit gates stayed in releases 1.2 and 1.3. Release 2.0 removes the equalizer's, the SOVA's and the RS decoder's for a shorter clock tree (specification, "Speed grade"; findings T1 to T6).
     - Activity check (make activity): every register gate behind a unit gate is closed whenever the unit gate is; make clock-report and sign-off power on the 2.0 layout.
   * - G14
     - note
     - The SRAM model holds its read data while its clock is stopped, and reads, writes and the wrapper's collision assertion behave. A bench that drives requests from a non-blocking assignment in an initial process after a clock edge sees the gated edge after the update in Verilator.
     - No bench of the repository drives requests that way (registers and always blocks only).
     - The testbench's twelve runs on the RTL (sign-off bench) and on the netlists (sign-off gatesim), run 15.
   * - G15
     - note
     - Confirmation: sign-off's power run annotates every pin from the final netlist's workload run, the gated clock nets included.
     - None needed.
     - Sign-off power (100% of pins annotated).
   * - G16
     - note
     - Smaller errors in the power section: the unit table left out the top's and the reset synchronizers' 10 bits, "every bank" overstated what synthesis gates (516 bits in small sets and 11 with a late enable keep their multiplexers), and the source of the 100 mW ceiling was not given.
     - Corrected in the specification.
     - None.
   * - G17
     - note
     - The rule that SRAM clock pins are never gated was dropped without an entry here, and the 200 ps bound it served was missed by 8 of 18 pins on g2.
     - This entry. The bound is a target of the clock report and is listed in signoff/pending where missed.
     - make clock-report.


Review of the release 2.0 speed grade plan
------------------------------------------

The speed grade plan (specification, section "Speed grade", with its starting point, causes, fixes, budgets and power estimate) went to a reviewer who had no part in it, with the requirements, the specification, the interface note and the 90 MHz limits alone. The reviewer recomputed the plan's budgets and figures and worked cases through the port budgets, the clock gates behind input ports, hold at ff with a faster netlist, the tree, the power estimate and the relation between the two grades, the period variable, the crossings and the SRAM reads. S1 to S10 are the findings. The figures of the 2.0 layouts come from run record 19: the first layout with the plan's fix and the release layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - The 90 MHz estimate of 97.9 mW leaves 2.1 mW under the 100 mW ceiling. The same method was 4.2 mW low for release 1.2, and its clock line 19% low, which would put release 2.0 at 101.8 to 102.7 mW.
     - The goals stay as set. Both 2.0 layouts draw 93.9 mW at 90 MHz and 87.5 mW at 80 MHz, 3.7 mW under the estimate; on the first, with release 1.3's tree, the clock group is 19.6 mW against 20.2 mW estimated.
     - Sign-off power at both grades on every 2.0 layout (run records 19 and 20).
   * - S2
     - medium
     - The 80 MHz goal rises from 90 to 92.9 mW, and both goals come from the ceiling rather than from the estimate.
     - The 90 MHz goal is the estimate with 2.5% kept, which reaches the ceiling, and the 80 MHz goal follows by the relation; the specification states what the 80 MHz grade gives up and why. The measured 87.5 mW at 80 MHz is also under release 1.3's goal of 90 mW.
     - Sign-off power, goals check, at both grades.
   * - S3
     - medium
     - The plan does not say which activity the 90 MHz power and drop runs use. Activity taken at 12.5 ns would understate 90 MHz power by 6.9 mW. The crossings and reset tests have only run at the 80 to 20 MHz ratio.
     - The 90 MHz configuration's power run simulates the workload at 11.111 ns (``power.workload``). ``make bench-90`` runs all twelve bench runs on the RTL with the core clock at 11.111 ns. The two measured powers agree with the relation within 0.05 mW (87.516 mW measured against 87.466 mW from 93.887 mW).
     - ``make bench-90`` (12 of 12 pass, latency 40,901 cycles); sign-off power and drop at both grades.
   * - S4
     - medium
     - The clock gate enables behind ``descriptor_valid`` (-0.043 ns) and ``byte_ready`` (+0.141 ns) start at held pin buffers and meet gates clocked 1.1 ns early, which synthesis with ideal clocks never sees.
     - The layout's repair at 11.111 ns upsizes their logic. On both 2.0 layouts no path from an input port to a gate enable lies under +1.0 ns (+1.147 ns at worst on the release layout, from ``sample_valid``).
     - Sign-off setup in func at ss; run record 19's path classes.
   * - S5
     - medium
     - The output budget leaves 4.936 ns after the edge, so a port register clocked late fails, and the synthesis margin does nothing for it.
     - None needed at 2.0's insertion. The output budgets keep +1.17 ns on the 1.3 layout at 11.111 ns, and +2.14 and +1.34 ns on the first and the release 2.0 layouts at ss.
     - Sign-off output setup in func at ss (run records 18 and 19).
   * - S6
     - medium
     - The plan keeps release 1.3's tree, with 1.16 ns of skew from a clock net routed round EQ; a late register of that net in the class with least slack would end at +0.18 ns. Hold keeps only 0.039 ns over its +0.10 ns target.
     - The tree was planned again from its levels (specification, "Speed grade"). On the first 2.0 placement no clock net carried more than 415 um over its span at global route, so the detour was gone, and of the trials only the removal of the equalizer, SOVA and RS unit gates helped (G13). The release layout's tree measures 4.34 ns of insertion and 0.41 / 0.16 ns of skew at ss / ff, within release 1.2's, and sign-off hold is +0.133 ns at ff. The tree's own targets stay missed and listed.
     - ``make clock-report``; sign-off hold at ff in every mode at both grades.
   * - S7
     - medium
     - Repair at 11.111 ns with no margin would leave the 282 endpoints between 0 and +0.20 ns short of the +0.20 ns target.
     - The tree stage repairs setup with a 0.05 ns margin and hold with 0.15 ns. Sign-off setup is +0.518 ns at ss on the first 2.0 layout and +0.813 ns on the release layout, with no endpoint under +0.20 ns, and hold +0.122 and +0.133 ns at ff.
     - Sign-off slack; run record 19's path classes under +1.0 ns.
   * - S8
     - medium
     - The period variable defaults to 12.5 ns, so any step that does not pass it times at 80 MHz, which is how release 1.3 came to be repaired for 12.5 ns only. The mode table still gave func at 12.5 ns.
     - The default stays, as the 80 MHz grade's constraints. The Makefile passes 11.111 ns to every flow stage, and the placed-layout check fails a flow that timed ``clk`` at any other period (seen to fail at 12.5 ns in CI). CI runs early sign-off with both configurations. The mode table gives both periods and where the crossing and reset bounds run.
     - CI: placed-layout check and its failing case; early sign-off at both grades.
   * - S9
     - low
     - SRAM reads get 0.694 ns less at 90 MHz, no fix acts on them, and the plan gave no figure.
     - Listed by port in run records 18 and 19, as estimates on the typical-only views: 3.19 ns or more on the 1.3 layout, 3.13 ns or more on the first 2.0 layout and 3.48 ns or more on the release layout.
     - Path classes' SRAM read report.
   * - S10
     - low
     - Arithmetic: the 1.3 at 90 MHz column added to 96.0, 1.083 x 1.05 is 13.7% and not 15%, and the 0.6% area rise included the macros (standard cells rise 3.6%).
     - Corrected in the specification before any 2.0 layout was judged (leakage lies inside the groups, estimate 97.6 mW). The goals did not change.
     - None.

Review of the release 2.0 unit gate removal
-------------------------------------------

The removal of the equalizer, SOVA and RS unit gates came from the clock tree trials, after the plan's review, and changes the clock architecture, so it went to another reviewer who had no part in it, with the requirements, the specification, the block control section, the interface note and the RTL change. The reviewer worked resets, the first edges of a pass, the estimate window, scan, the register field and the power figures through the change. T1 to T6 are the findings. Checked without a fault: the removal of exactly four registers and three gates, CONTROL's reset value, the re-estimator gate's enable and test enable, the resets of every unit register, shift, capture and the reset bypass, and the tree against release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T1
     - medium
     - G13's 0.4 mW holds only while blocks arrive back to back. Between blocks the removed gates were closed, and the flops that they alone gated now take every edge, several mW by the specification's averages; the share of register clock pins behind a gate falls.
     - Measured and stated in the specification ("Speed grade", "Clock tree"): 779 flops of the three units stand in banks too small for a register gate, 3.1 mW at 80 MHz by their workload instance powers, the most that idle adds; 88.1% of register clock pins behind a gate against 96.3%. The tree is kept, because the goals are set on the sustained workload. No RTL change was made to gate these flops.
     - Sign-off power at both grades (workload); make clock-report (pins behind a gate). No idle power run was made.
   * - T2
     - medium
     - The claim that the ports' cycle behaviour is unchanged had no covering run. In the first edges of a pass and in the estimate window the three units are now clocked where release 1.3 held them, so their state may differ.
     - A run now covers it: every output change of every bench run on release 1.3's RTL and on this one, compared cycle by cycle, is equal in all twelve runs. The check is seen to fail in nine runs on a version with one more settle cycle per pass.
     - ``make port-trace`` (in make checks).
   * - T3
     - low
     - The kept tree's figures were quoted on the routed layout while the trials ran on one placement's global routes; the setup gain (+0.295 ns) is more than the derates on 0.57 ns less insertion can give, and the kept tree's sink transition and hold were not given.
     - The release layout's global-route figures are a row of run record 19's trial table (4.307 ns, 0.351 / 0.250 ns). The specification says that the two layouts differ in placement too and that under 0.06 ns of the gain comes from the derates, and gives the sink transition (0.215 ns) and hold (+0.133 ns).
     - make clock-report-groute; make clock-report; sign-off timing (run record 20).
   * - T4
     - low
     - The path-class table's skew column is not after the reconvergence credit, as its text said, so the clock's net cost per class is 0.07 to 0.40 ns, not 0.3 to 0.5 ns.
     - The text now gives skew and credit apart and the net cost per class; the column is the derated launch less capture arrival, as the script computes it.
     - scripts/path_classes.py on run records 18 and 19.
   * - T5
     - low
     - Parts of the specification still described four unit gates: the gate table, step 2 of the tree, the power section, the estimate's premises, the RS gate's enable, and the kept ``gated_clk`` ports.
     - Corrected; the estimate is marked as written for the plan's first form, with the goals unchanged, and the ``gated_clk`` ports are kept so that the units and their unit benches keep their interfaces.
     - None.
   * - T6
     - low
     - The interface note did not record that CONTROL.gate_enable changed meaning, and gave ``clk`` as 80 MHz only. The field has no effect at a port, so mutants of the re-estimator gate's enable would survive the port-level bench.
     - Recorded in the interface note, and ``clk`` is given by grade. No assertion was added: the re-estimator gate's closed fraction is measured by make activity, which does not fail on a changed fraction, and the default mutant draw drew no mutant there.
     - make activity; the +test=registers readback.

Review of the release 2.1 spare plan and SRAM test hold
-------------------------------------------------------

The spare cell plan and the SRAM test hold (specification, sections "Spare cells and metal-only changes" and "SRAM test hold") went to a reviewer who had no part in them, with the requirements, the specification, the interface note and the patched memory wrappers of both kits alone. The reviewer simulated the patched 256x32 wrapper of each kit with stand-in models (no clock edge and no write over 200 shift cycles of random requests, one of each at a capture edge), checked the planned or2 and nor2 wiring against the RTL function with a SAT query, and modelled the reset synchronizer with its bypass from the specification's words. U1 to U18 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - U1
     - bug
     - The equivalence checks hold scan_en at 0, where the held select equals the old one, so an ECO that leaves the new gates' second input on the tie net, or on any net that is 0 in the functional mode, passes them.
     - Two checks that see scan_en. flow/hold_fanin.tcl requires scan_en among the fan-in start points of all 36 pins (18 SRAM selects, 18 port gate enables). The test-mode bench runs on the ECO netlist and fails on any changed SRAM word, any port clock edge and any select low in shift.
     - make hold-fanin (passes on the patched netlist and the ECO layout, fails on all 36 pins of the base netlist); make sram-hold and sram-hold-fails (run record 23).
   * - U2
     - bug
     - No bench of the RTL drives scan_en to 1, so deleting the hold in either kit's wrapper survives every run.
     - A unit bench of all four wrappers drives random requests with scan_en at 1 and checks the macro's select pins, the port clocks and the contents, and the functional path with scan_en at 0. Mutants of every changed wrapper line run on it.
     - make hold-unit; make hold-mutants (46 of 46 mutant runs caught, the unchanged copy passes).
   * - U3
     - risk
     - Every mode holds scan_en by case analysis, so the new paths from scan_en to the 36 pins are never timed, and a scan_en change soon after a clock edge can reach csb while an SRAM edge is open. No entry order was stated.
     - Tester rule in the specification, the interface note and the integration notes: scan_en and test_mode change only with the clocks stopped low for at least 10 ns before the next rising edge; test_mode rises before scan_en.
     - None. No timing simulation of the mode changes was run.
   * - U4
     - risk
     - The hold depends on scan_en reaching all nine wrappers through four units and the top; an open or tied port gives X or voids the hold. The rule that every request input comes straight from a register no longer holds for the selects.
     - The patch connects all nine; the wrapper section of the specification states the gate between register and macro.
     - make hold-fanin on the patched synthesized netlist (scan_en reaches all 36 pins).
   * - U5
     - risk
     - scan_en now has RTL loads: synthesis constraints, the crossing check and the IHP reference must take them.
     - constraints/synth.sdc already times scan_en as an input (from release 1.2); sign-off's modes hold it by case analysis; the IHP reference is synthesized from the patched copy.
     - Sign-off crossings of both ECO configurations; the IHP runs (run record 23).
   * - U6
     - note
     - With the gate held closed no edge reaches the macro, so the csb hold seems redundant and costs 18 spares and 18 nets.
     - Both kept: the deselect is the fix and acts as soon as scan_en rises, while the gate hold acts only from the next low clock phase and saves the shift power.
     - The test-mode bench checks both (selects high, no port clock).
   * - U7
     - note
     - The 5.2 mW of shift power and the pin slacks rest on the typical-only SRAM view, and one gate's delay undercounts the gate enable path, which now runs through the csb driver.
     - Marked as estimates in the specification; the slack at the 36 pins is measured on the ECO layout.
     - Run record 23: at least 3.50 ns of setup at ss (90 MHz) and 0.31 ns of hold at ff at the 36 pins.
   * - U8
     - bug
     - The exit order did not say that scan_en is 0 during the reset edges: an edge with scan_en at 1 loads chain data into a reset synchronizer, and with test_mode falling first the logic's reset can release before the synchronizers are cleared.
     - Order in the interface note ("Test modes"): both resets low with scan_en at 1, scan_en falls, clock edges with test_mode at 1 (40 of ring_clk with ring_in at 0), test_mode falls, three more clk edges, release.
     - The test-mode bench leaves test mode in this order (make sram-hold).
   * - U9
     - risk
     - With scan_en at 1 the scan mux bypasses the port registers' synchronous reset, so ready and valid outputs show scanned values during the exit.
     - Stated: from the first edge after scan_en falls they are 0 until the release.
     - The test-mode bench checks the four ready and valid outputs from the first edge with scan_en at 0 to the release.
   * - U10
     - bug
     - The exit order left out the ring domain, whose CONTROL register, counters and reset synchronizer are in chain 7, so the core could copy a scanned CONTROL.
     - ring_rst_n follows rst_n through the order, with 40 ring_clk edges while scan_en is 0.
     - The test-mode bench checks CONTROL at its reset value and the counters at 0 after the exit.
   * - U11
     - risk
     - The interface note gave scan_en only as the scan shift enable; the hold, the capture rule and the entry and exit orders are rules for integration and patterns.
     - The interface note has a test mode section.
     - None.
   * - U12
     - risk
     - Scanning the selects low protects the SRAMs for one capture pulse only; a second pulse takes them from the functional next state.
     - The rule is now that SRAM contents are unknown after any capture; scanning the selects low is stated as good for one pulse.
     - None. No capture pattern was run.
   * - U13
     - risk
     - Only the base was said to be signed off at both grades; the rerouted nets near the SRAM pins and the new loads on the scan_en nets could move timing and electrical figures.
     - Each grade has an ECO configuration with every mode and check of the base.
     - Sign-off of signoff/iliamna_fec_90_eco.toml and signoff/iliamna_fec_eco.toml (run records 23 and 24).
   * - U14
     - risk
     - It was unclear whether the frozen table lists the layers that may change or those that stay; the macros are drawn up to met4 and the grid uses met1 and met4, so "everything up to li1 is the base" was wrong.
     - The frozen table keeps base_layers (every cell with its own layers, macros included), placement and the clock tree, and the layers via4 and met5. The block has no metal fill. Sign-off's frozen check is the only layer comparison.
     - Sign-off frozen of both ECO configurations.
   * - U15
     - risk
     - The mix does not follow its own figures: XOR and XNOR are a fifth of the netlist's gates but one of 14 spares, the XOR is of strength 1, and no trial shows that release 1.1's cone fits in two clusters.
     - The specification gives the reasons (arithmetic holds most XORs; an XNOR is an XOR and an inverter) and the XOR's strength. The mix was kept.
     - None. No trial ECO of release 1.1's change on the base was run.
   * - U16
     - risk
     - The reach is a straight-line distance that ignores detours round the macros, and no wire delay budget is given; the port clusters were held only to any cell within 50 um.
     - The specification says what the reach does not count. The ECO reports the routed length of every new net.
     - Run record 23: the 36 new nets are 2.9 to 82.5 um long.
   * - U17
     - risk
     - "The nearest leaf net" may be behind an unrelated register gate or in the ring domain, and no rule chose the reset of a spare flop.
     - The specification names the leaf by the register's function and domain, the reset net, and a gate in front of D for a synchronous reset.
     - None. No trial ECO with a spare flop was run.
   * - U18
     - note
     - Port 1 of the 1rw1r macro has no web pin.
     - Corrected.
     - None.
