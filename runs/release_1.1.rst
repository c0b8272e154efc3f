Release 1.1
===========

Release 1.1 is the commit tagged ``v1.1`` and the release for the chip. It is release 1.0 with the RS decoder's erasure rule changed by a functional ECO on release 1.0's routed layout: a codeword with 2t or more weak bytes is decoded for errors only with the fallback flag, so at most 2t - 1 erasures are used and one further error beside 2t - 1 erasures is detected. The rule, its guarantee and what it still cannot do are in the specification's RS decoder section ("Bytes and erasures"), the model study and the tests in run record 12, and the review of the rule in doc/design_review.rst.

Its flow inputs (patches, ECO scripts, Makefile, constraints, sign-off configurations and recorded figures) are those of commit 1ebdc3a. Run 13 took that commit from a fresh clone with an empty build folder through ``make signoff`` with the release bars and gave SIGNOFF PASS for ``iliamna_fec_eco`` (release 1.1) and for ``iliamna_fec`` (release 1.0, rebuilt to the GDS digest of its release record). The later commits add the mutant target of the changed lines (``make erasure-mutants``, outside ``make signoff``) and change only the README, doc/ and runs/.

Release 1.0 stays at tag ``v1.0``. ``make gds`` at this release still builds it, and ``make handoff`` at tag ``v1.0`` writes its views.

Hand-off views
--------------

``make handoff`` on the build of run 13 wrote the views below, and their check passed. The checksums are those of build/handoff/SHA256SUMS::

    899d757828cf8368a2730d396cd3505330bb8ae82a855417641e342c974c7919  iliamna_fec.gds
    21dbca3f5323ca7b1ff341b5baec869a11f6ae75a37412da72897109b8e1faf9  iliamna_fec.lef
    a1c528f1068cef3c186cbdea652334715c7fcadb1dbf5a7f1a69faf5299705ae  iliamna_fec.v
    4eeca0882ba08a2401441fb6db925699c75d04bf0fe1a719f8434e2f4fa5434d  iliamna_fec.pg.v
    a5c6b22546392c6ab640c9b444c9c08b16912ed03615e085604ff44a9fb7aa3e  iliamna_fec.func.sdc
    65eac29cf8a8208ace1e8374bbde62fc0521c9e18d230088f1489cd7e906dab7  iliamna_fec.shift.sdc
    905e6d7a6c9541c8c38ae0d7e532576ace5b7724d95764c653fc8b21086add8d  iliamna_fec.ss_100C_1v60.spef
    54a3a288265b41e955427bcec68f15491a870b37bd335405517ca99b74e821eb  iliamna_fec.ff_n40C_1v95.spef
    4db8c1278c8529f61c2255582ef6758e560056653692b8ae3158004f23c66cc3  iliamna_fec.ss_100C_1v60.lib
    2283d3f51600ae4e0894dc22ce054550eb388a6bf92a445f82899cb0ba16c969  iliamna_fec.ff_n40C_1v95.lib
    630427179fd53f49224e6460069f9ac4f01361202e07d6f98d63bd9ef4ef6c79  ihp/iliamna_fec.v

The GDS carries no record dates and the SPEF files an empty date line, so a rebuild at 8 threads gives the same checksums: the working build of run 12 gave these same files. The abstract is release 1.0's, since pins, outline and obstructions did not change. Release 1.0's SPEF checksums in its record came from files with a date line, so a rebuild of ``v1.0`` does not repeat those two; it repeats every other view, and its SPEF files equal the record's net for net.

What changed for integration
----------------------------

- The status word's fallback flag is set for 2t or more weak bytes (release 1.0: more than 2t), and the corrected count is at most 15 with t = 8 and 7 with t = 4 (release 1.0: 16).
- The FAILED register can count codewords that release 1.0 counted as good, since those are now corrected or reported failed, or, beyond the guarantee, still miscorrected.
- The netlist holds 26 new cells and 10 fewer, all beside the RS engine. Outline, pins, supplies, clock trees, port timing and the abstract are unchanged.

Open at release
---------------

- A codeword with 2t or more weak bytes and more than t wrong bytes can still be miscorrected (bounded-distance decoding), and errors-only decoding fails a codeword whose 2t weak bytes hold more than t errors even when they are all check bytes.
- The IHP reference is synthesized only. Its gate-level run on a routed netlist stands in signoff/pending for each release, and its timing rests on an estimate placement with ideal clocks, with hold into its SRAMs unrepaired there.
- The SRAM views are typical only, so SRAM timing, power and IR drop are estimates.
- RTL assertions can fire from a random start before reset acts.
- The block carries no metal fill, and the kit's density deck checks no minimum density.
- The hand-off views were not used in a top-level design, and some input pins present up to 0.14 pF.
- Clock skew on ``clk`` is 0.82 ns at the slow corner, from the equalizer's gated branch.
