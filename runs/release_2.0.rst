Release 2.0
===========

Release 2.0 is the release for the chip. It adds a 90 MHz speed grade, ``clk`` at 11.111 ns at ss_100C_1v60, on one layout that is signed off both at 90 MHz (signoff/iliamna_fec_90.toml) and at 80 MHz (signoff/iliamna_fec.toml). It keeps release 1.3's outline, pin map, pin buffers, pin edges, keep-out, layers, port budgets, test modes and latency. Synthesis builds for 11.111 ns with 2.0 ns of margin, and the equalizer, SOVA and RS decoder lose their unit clock gates for a shorter tree. The plan is in the specification's section "Speed grade", its reviews in doc/design_review.rst (S1 to S10, T1 to T6), the starting point in run record 18, the trials in run record 19 and the sign-off in run record 20.

Its flow inputs are those of commit 8fb5df2, and its recorded figures those of commit 126b95a. Run 20 cloned the repository afresh into an empty build folder at commit b13de7d, whose flow inputs are 8fb5df2's, and built it to GDS. It then took commit 126b95a, which adds only the recorded figures, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: SIGNOFF PASS for ``iliamna_fec_90`` and then for ``iliamna_fec``, 30 checks each, the record check included, and the IHP runs and the project's checks passed. The later commits change only the README, doc/, runs/, tools/README.rst and the wording of the pending rows. The release is signed off at commit 126b95a.

Releases 1.0, 1.1, 1.2 and 1.3 are rebuilt from commits 23b3065, 1ca063d, 316b11f and 437e1e0 (their release records).

Hand-off views
--------------

``make handoff`` on the build of run 20 wrote the views below, and its check passed for each grade. The checksums are those of build/handoff/SHA256SUMS::

    4c11190ecb3bea4317946cdd0c62a955504f4805c4bed93de35a00d357bb575c  iliamna_fec.gds
    ca0de404fd08057313de8bea661d2b98ad283b620c799e625721707ed279d3a3  iliamna_fec.lef
    93b1b2b14fbb8e55dc71270aabf70586a6d16de25a3dba3a3a79f0d962dfed59  iliamna_fec.v
    22dec0823447ad3334602caaab379bb68f88530282bc46b553f48bda56631a12  iliamna_fec.pg.v
    4b6a3dd0c4d4929400e5026d4fa59694a3801b37fa9f92dfab1e7b06acfbdfb6  iliamna_fec.func.sdc
    0f3b51e48913ea37b52d343f090bbf2f0975455d65a8a3754da8235f1d53b571  iliamna_fec.shift.sdc
    3913c26d10d21d1b7ec4c0d954f2a08306fe06791f0fc4619d6c168cf3d902b2  iliamna_fec.capture.sdc
    911f8cd9609f45f3c6be3c0620ea8121093e9810059c62420b9bf16ae1abbdb6  iliamna_fec_90.func.sdc
    0ec8daabaa697aa3c1f2da6e909d47901cbd461d8c8bf607275b293cebd518f8  iliamna_fec_90.shift.sdc
    e1e50462a532f011920e6d960ee1ee63137c7543cdb106f71cbb96410814a668  iliamna_fec_90.capture.sdc
    3ad3621058f46722018fba174be79bae130ecd92fb25f6fc0a852e6ecd9b8491  iliamna_fec.ss_100C_1v60.spef
    4135305ae120fe5b5b246cd13af8c8b30db89dadc746435db16fb7b2c58b49b7  iliamna_fec.ff_n40C_1v95.spef
    20dcb9d39060f8e99e62287858cdcecf3b24e5858fe13435df60e24ede6b5dcf  iliamna_fec.ss_100C_1v60.lib
    7cde38057513776127d519c0b3f7ea4ee54018f0b159697ecd668370f413acec  iliamna_fec.ff_n40C_1v95.lib
    5d898d1c125a00cc8e8c5dbed7488a69d16e7594ed8346db867181318a6389d4  ihp/iliamna_fec.v

The GDS carries no record dates and the SPEF files an empty date line, so a rebuild at 8 threads gives the same checksums: the clean checkout of run 20 and the working build that recorded the figures gave these same files. The check passed at each grade (``handoff check: PASS; 36 input figures not decided``), and ``make handoff-check-damaged`` failed it as required.

What changed for integration
----------------------------

- Two sets of constraints: ``iliamna_fec.*.sdc`` for the 80 MHz grade, with release 1.3's names, and ``iliamna_fec_90.*.sdc`` for the 90 MHz grade. The crossing and reset bounds are one core period; the port budgets and the test clocks are the same at both grades.
- The abstract keeps every pin of release 1.3 with the same layer and rectangle; only the antenna figures of four inputs change.
- Clock insertion at ss falls from 5.47 to 4.34 ns (with derates) and skew from 1.16 to 0.41 ns, inside the block; the Liberty views carry the new arrivals.
- CONTROL.gate_enable now closes only the re-estimator's clock gate, which no port shows.
- Power in sign-off's workload is 87.53 mW at 80 MHz (89.18 mW in release 1.3) and 93.90 mW at 90 MHz. Between blocks the equalizer, SOVA and RS decoder now clock 779 more flops, about 3.1 mW at 80 MHz.

Open at release
---------------

- The clock tree misses its insertion and skew targets (4.34 against 3.5 ns, 0.41 against 0.20 ns at ss, 0.16 against 0.10 ns at ff), listed in signoff/pending with their trials; it is no worse than release 1.2's.
- The second placement's tree has one leaf net with a 0.80 ns transition at ss.
- 88.1% of the register clock pins stand behind a gate (96.3% in release 1.3); no idle power run was made.
- The SRAM figures at both grades rest on typical-only views.
- A codeword with 2t or more weak bytes and more than t wrong bytes can still be miscorrected (bounded-distance decoding).
- The IHP reference is synthesized only, with its gate-level run on a routed netlist in signoff/pending, and its hold into its SRAMs unrepaired on the estimate placement.
- RTL assertions can fire from a random start before reset acts.
- The block carries no metal fill, and the kit's density deck checks no minimum density.
- The hand-off views were not used in a top-level design, and capture patterns were not tried (SRAM writes in capture, design review G12).
