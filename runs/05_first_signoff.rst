Run 05: first whole sign-off run
================================

The first whole run of the sign-off command on the routed layout of commit 1c9818e (flow from synthesis to GDS in 3 min 1 s, 8 threads) took 55 min 12 s of wall time. The largest single process peaked at 11.8 GB of resident memory, well inside the machine's 48 GB, so the plan's fallback of hardening the SOVA as a partition is not needed. DRC took 3,296 s of the run, LVS 2,060 s and the RTL comparison 1,654 s, partly side by side.

The verdict was SIGNOFF FAIL, with 22 checks passing. Setup slack was +0.513 ns at the slow corner and hold slack +0.109 ns at the fast corner, over 52,194 timed endpoints in both modes. Power from the workload was 122.98 mW. Slack, corners, clocks, sdc, constrained, exceptions, power, ir, routing, antenna, placement, grid, macros, parasitics, equiv, rtl, structure, size, lvs and goals passed.

The failures, and what followed:

- bench, coverage, mutants, gatesim: the testbench had renamed three runs while design.json still named the old ones ("unknown test modulation"). design.json now lists the eleven runs of the finished bench, and a separate ``--only bench,coverage,mutants`` run passes all three (coverage 99.6% of lines, 99.1% of branches; mutants 26 of 30 and 19 of 20).
- crossings: ``ring_rst_n to u_ring_reset.stage1: stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7]``. The scan stitch kept synchronizer first stages off chain ends by the instance name of the earlier kit-cell wrapper (``u_stage1``), which the plain-flop wrapper no longer has. The stitch now matches ``stage1``, and chain 7 ends on ``u_ring_reset.stage3``; ``--only crossings`` then passed 7 of 7.
- electrical: ``slew/func/ss_100C_1v60: 3 pins over; worst antbuf7651/A 1.597 ns (at most 1.5)``, behind a buffer that the router's antenna cure added after timing repair. Repair at global route now keeps a 20% margin on slew and capacitance.
- drc: ``ct.1_b: 4 of 'maximum length of mcon : 0.17um' at (2719.20, 150.00)``, with ct.4 and m1.4 at the keep-out's centre. The platform's layer map sends the mcon blockage to the mcon drawing layer, so the keep-out's routing blockage on every layer was streamed as a 300 um contact. The GDS stream now draws no blockages. The cells' and routing's own DRC was clean: the three rules were the only markers.
- record: runs/signoff.csv did not exist yet. The next whole run writes it with ``--record``.

After the three flow fixes the flow's own final report gives +0.235 ns setup and +0.105 ns hold (the flow's parasitics, not sign-off's).
