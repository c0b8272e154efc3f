Run 08: timing of the IHP reference netlist
===========================================

The IHP SG13G2 reference is synthesized only. Its synthesis report gave a worst slack of -1.362 ns on the re-estimator's deinterleave walk (``u_reestimator.u_walk.job[2]`` to ``dividend[13]``, 26 logic levels), while the synthesis estimate of the layout met the 8.695 ns clock with 0.27 ns to spare. The synthesis report times the netlist with ideal clocks and with wire loads taken from fanout, before any buffering or sizing.

We timed the same netlist with ``make ihp-timing`` (``flow/ihp_timing.tcl``), using the slow 1.08 V, 125 C Liberty of the cells and of both SRAMs and ``constraints/ihp.sdc``. The script times three states of the netlist twice: once with ideal wires, where nothing is placed and each net carries its pin capacitance alone, and once with wires estimated on a global placement. The states are the netlist as synthesized, after ``repair_design`` (fanout 8, the Liberty's slew and capacitance limits) and after ``repair_timing -setup``. Clocks are ideal in every state.

The netlist has 61,204 cells and 8,974 registers (synth.v with sha256 70e54fc2). It was synthesized from an RTL state that differs from commit 78c3862 in nine RTL files and in the IHP design list, so these figures belong to that netlist. The target reads whatever netlist ``make ihp-synth`` last wrote and never starts a synthesis itself.

Ideal wires
-----------

With ideal wires the clock group meets by 0.968 ns before any repair. Its worst path is a frame store SRAM read (``A_DOUT[28]`` to ``p0_rdata[28]``, 3 levels), in which the macro's clock-to-output takes 6.888 ns of the period. The synthesis report's worst path reads +2.443 ns in a ``report_checks`` on the same state, and no endpoint of ``u_reestimator.u_walk`` is below +2.155 ns. Its stages there carry at most 0.024 pF, where the synthesis report put up to 0.056 pF on a stage. A side run with the Liberty's own wire-load tables, not part of the target, put the same path at -0.125 ns under the 2k table and at -2.171 ns under the 5k table, so its figure follows the wire estimate.

The only setup miss with ideal wires is the reset recovery in the asynchronous group. The core reset leaves ``u_core_reset`` through the test-mode bypass, one ``sg13g2_mux2_1`` that drives 7,468 reset pins:

.. code-block:: text

     1    0.003    0.038    0.252    0.252 ^ u_core_reset.stage3$_DFF_P_/Q (sg13g2_dfrbpq_1)
  7468   39.677  246.022  180.603  180.855 ^ _073676_/X (sg13g2_mux2_1)
                                  -216.167   slack (VIOLATED)

``repair_design`` buffers this net and 17 others (1,122 buffers), which clears every slew, capacitance and fanout limit and leaves the asynchronous group at +6.778 ns.

Placement-estimated wires
-------------------------

No IHP floorplan exists, so the script makes one for the estimate: a 3:2 outline at 45% utilization including the macros (2,634 by 1,769 um), the nine macros placed by the macro placer with 40 um halos, a global placement that is not timing driven, the ports on the sky130 block's edges, and wire RC from the IHP platform's layer values. Before repair the clock group misses by 2.500 ns on an input path whose first gate, an ``sg13g2_nand2_1``, drives 0.271 pF with a 2.664 ns slew:

.. code-block:: text

     1    0.090    0.161    0.100    3.578 ^ descriptor_valid (in)
     6    0.271    2.664    1.898    5.476 v _058769_/Y (sg13g2_nand2_1)
     8    0.067    1.345    2.194    7.670 ^ _069391_/Y (sg13g2_nor2_1)
                                    -2.500   slack (VIOLATED)

``repair_design`` inserts 3,591 buffers in 1,957 nets, resizes 832 cells and splits the tie cells (2,209 more). After it 17 endpoints still miss, by up to 0.774 ns. All but one are in the RS decoder's key-equation step in ``rs_engine``. The ``phase`` register selects the operands (``bank_a``, ``bank_b``) of the 17 GF(2^8) multipliers, whose products are summed into ``dot``, which loads ``delta`` in the DELTA phase and ``evaluator[0]`` in the OMEGA phase. The path has 22 levels. Its slow stages are gates on long placed wires: near the start, where ``phase`` fans out, an ``sg13g2_and2_2`` drives 0.110 pF and an ``sg13g2_a21oi_1`` drives 0.074 pF with a 0.963 ns slew, and in the XOR network towards ``dot`` single-strength XOR and XNOR gates drive 0.033 to 0.050 pF with slews of 0.45 to 0.67 ns. The other endpoint is the sample writer's ``u_queue.in_ready`` from ``sample_valid`` at -0.440 ns.

``repair_timing -setup`` closes all of them. The clock group then meets by 0.601 ns, bounded again by a frame store SRAM read (``B_DOUT[0]`` to ``p1_rdata[0]``), and ``u_rs_decoder.u_engine`` is at +0.802 ns.

Slacks below are in ns. The reports of each state are in ``build/ihp/timing`` (``.rpt`` for the summary and the 40 worst paths, ``.paths`` for the worst paths stage by stage, ``.limits`` and ``.units`` for the limits broken and the worst slack of each unit).

============================ ================= ========= ============ ========= =================== =========
State                        Wires             Setup clk Setup, worst Hold      Over slew, cap,     Instances
                                                         group                  fanout limits
============================ ================= ========= ============ ========= =================== =========
synthesis report             fanout estimate   -1.362    -1.362       not given not given           61,204
as synthesized               ideal             +0.968    -216.167     -0.793    7,747 / 2 / 18      61,204
after ``repair_design``      ideal             +0.968    +0.968       -0.793    0 / 0 / 0           62,326
after ``repair_timing``      ideal             +0.968    +0.968       -0.793    0 / 0 / 0           62,326
as synthesized               global placement  -2.500    -335.718     -0.555    8,171 / 136 / 18    61,204
after ``repair_design``      global placement  -0.774    -0.774       -0.699    0 / 0 / 0           67,004
after ``repair_timing``      global placement  +0.601    +0.601       -0.699    0 / 0 / 0           66,036
============================ ================= ========= ============ ========= =================== =========

Diagnosis
---------

The -1.362 ns path is not a logic miss. It comes from the synthesis report's fanout wire loads on unsized single-strength cells, and it meets by 2.4 ns with ideal wires. With ideal wires the netlist's only real fault is the unbuffered core reset, which electrical repair removes. With placement-estimated wires, electrical repair alone leaves the RS key-equation step 0.774 ns short, and gate sizing closes it. No RTL change follows from this run.

Release netlist
---------------

The tables above belong to the netlist of the freeze RTL. The same target ran in runs 10 and 11 on the netlist of the current RTL (sample writer change, synth.v with sha256 343cb974), which sign-off counts at 61,553 cells. The synthesis estimate gives +0.22 ns.

============================ ================= ========= =========
State                        Wires             Setup clk Hold
============================ ================= ========= =========
as synthesized               ideal             +0.968    -0.793
after ``repair_design``      ideal             +0.968    -0.793
as synthesized               global placement  -1.522    -0.672
after ``repair_design``      global placement  -0.141    -0.691
after ``repair_timing``      global placement  +0.709    -0.691
============================ ================= ========= =========

After electrical repair the ACS recursion (``u_acs_array.queue`` to ``stage_a``, 34 levels) and the RS key-equation step miss by up to 0.141 ns on placed wires, and gate sizing closes both. The worst path is then a frame store SRAM read, as before. This is the figure that the README gives for the reference: +0.709 ns, static timing with wires estimated on a global placement and ideal clocks.

Not run or not met
------------------

- Hold misses in every state, by up to 0.793 ns, at the SRAM data and mask inputs, whose slow-corner hold time is 0.92 to 0.98 ns against an ideal clock. Hold repair is not part of this run. The setup repair added 20 hold buffers of its own accord, and the SRAM inputs still miss after it.
- No clock tree, legalized or detailed placement, routing or extraction was run. The placed figures are estimates from the platform's wire RC on a floorplan made for this run, and the ideal clocks leave out skew.
- Only the slow corner was timed, as the reference's constraints give. The fast corner was not timed.
- ``repair_timing`` also resized cells and rebuilt some logic cones, so its netlist is not the synthesized one. Equivalence of the repaired netlists was not checked, and they are not kept.
