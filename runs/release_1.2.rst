Release 1.2
===========

Release 1.2 is the release for the chip. It is release 1.1's RTL with the clock network reworked on the same outline, pin edges and keep-out: every register bank with a load enable of four bits or more has a scan-enabled clock gate inferred at synthesis, each SRAM port's clock is gated by its select inside the memory wrapper, and the clock tree stage places the gates at their sinks, copies the unit gates and widely spread register gates, builds the tree and holds it. The plans, their targets and their review are in the specification's power and clock tree sections and in doc/design_review.rst (G1 to G17), the trials in run record 14 and the sign-off in run record 15.

Its flow inputs are those of commit ef32a47, and its recorded figures those of commit 316b11f. Run 15 cloned the repository afresh into an empty build folder at commit 7f07ee4 and built it to GDS and the IHP netlist. It then took commit 316b11f, which changes only the clock tree stage's code (the rebuilt DEF is the same file) and adds the recorded figures, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which rebuilt from the clock tree stage on and gave SIGNOFF PASS for ``iliamna_fec``. The later commits change only the README, doc/, runs/ and tools/README.rst. The release is signed off at commit 316b11f.

Releases 1.0 and 1.1 are rebuilt from commits 23b3065 and 1ca063d (their release records), which run 13 did to the digests of their records.

Hand-off views
--------------

``make handoff`` on the build of run 15 wrote the views below, and their check passed. The checksums are those of build/handoff/SHA256SUMS::

    7e9f9ce200f7178ae7844ff1dd4cfa937b40d9d6846aefcff17a67de43e5018b  iliamna_fec.gds
    e60434958dae61d4f53b9365b9857c895fff6cf4f1c9dd5a5855ff5281d5d162  iliamna_fec.lef
    761a39591d2ce3f4d0852fcb6826383772a5e39f061739b35207519d8c3143a9  iliamna_fec.v
    2c5341dc27a5944fbc89d9393fde61b43f7b526568ce2db02764bafa8cc2c503  iliamna_fec.pg.v
    27f679145e7026f95275197e6b1ed9c71f0a4f81688c2f60c68b819f82095f58  iliamna_fec.func.sdc
    3c3f8442fbf1886d425e7b0ef564fbfa59e1a779ed728ad6b5e0e8cb4f3d9927  iliamna_fec.shift.sdc
    b7cfd3ebe1640aca211f009e1d83d6ae07ddd57f51950d8da6bb7567160d2f31  iliamna_fec.ss_100C_1v60.spef
    06a157be5464eb2d73adc5c2970c5af87dc28509de1b944c8bf56b265729b484  iliamna_fec.ff_n40C_1v95.spef
    6032846d4136b208d06b222931352592b5b1e6c84aee010d1fa0d18c2b7c3219  iliamna_fec.ss_100C_1v60.lib
    1d8f2790dcb3d243828fcf8396ede46b572feb8a1dae9e037b29a242fad39491  iliamna_fec.ff_n40C_1v95.lib
    accd25d728b518f8c5edd5f69c4e706019fb2e59c901b33e9e5e19d59adadc35  ihp/iliamna_fec.v

The GDS carries no record dates and the SPEF files an empty date line, so a rebuild at 8 threads gives the same checksums: the working build that recorded the figures gave these same files. The check passed (``handoff check: PASS; 34 input figures not decided``), and ``make handoff-check-damaged`` failed it as required.

What changed for integration
----------------------------

- Clock insertion at ss fell from 5.82 to 4.72 ns (with derates) and skew from 0.87 to 0.46 ns; the Liberty views carry the new arrivals. The ``clk`` pin presents 0.033 pF at ss (0.010 pF in release 1.1), because the tree's root no longer stands at the pin.
- Several inputs reach clock gate enables now, so the demodulator's input setup slack is 1.174 ns (2.372 ns in release 1.1). Some input pins present up to 0.19 pF.
- Every unit and register clock gate is open in shift through ``scan_en``. An SRAM port is clocked in shift only when its scrambled select is high, as before, and in capture every gate follows its functional enable from the scanned state.
- The netlist holds 49,530 placed cells against 56,323, with 533 clock gates and 339 copies of them. Outline, supplies and the abstract's obstruction are unchanged. 105 of the 113 signal pins moved along their edges (doc/integration.rst, "Outline and pins"), so the abstract is new.
- Power in sign-off's workload is 89.65 mW against 124.9 mW.

Open at release
---------------

- The clock tree misses its insertion and skew targets (4.72 against 3.5 ns, 0.46 against 0.20 ns at ss, 0.17 against 0.10 ns at ff), listed in signoff/pending with their causes.
- Power stands 0.35 mW under its goal of 90 mW, and the SRAM saving rests on typical-only views.
- A codeword with 2t or more weak bytes and more than t wrong bytes can still be miscorrected (bounded-distance decoding).
- The IHP reference is synthesized only, with its gate-level run on a routed netlist in signoff/pending, and its hold into its SRAMs unrepaired on the estimate placement.
- RTL assertions can fire from a random start before reset acts.
- The block carries no metal fill, and the kit's density deck checks no minimum density.
- The hand-off views were not used in a top-level design, and no constraint file of the block times capture mode.
