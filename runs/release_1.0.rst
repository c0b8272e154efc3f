Release 1.0
===========

Release 1.0 is the commit tagged ``v1.0``. Its flow inputs (RTL, constraints, flow and tool scripts, Makefile, sign-off configuration and recorded figures) are those of commit 4c6b243; the commits after it change only the README, doc/ and runs/. Run 11 built 4c6b243 from a fresh clone with an empty build folder and gave SIGNOFF PASS for ``iliamna_fec``, with and without the release bars (run record 11).

Hand-off views
--------------

``make handoff`` on the build of run 11 wrote the views below, and their check passed. The checksums are those of build/handoff/SHA256SUMS::

    6065e6e314a1869b00bcf06a829a21885990a439505cc8fb4495faf02984bef9  iliamna_fec.gds
    21dbca3f5323ca7b1ff341b5baec869a11f6ae75a37412da72897109b8e1faf9  iliamna_fec.lef
    359a4efde9a7b9d3a63242711ac4f82ea4dbc652c896f7f91c132822d221fd31  iliamna_fec.v
    1428feb0f1d4c747dce2d574b38d0391b563d21bd4b3bf896e9f1333c4a10a08  iliamna_fec.pg.v
    beb29e4588fce2b438460daa378672c61c9c7d66b0023603bc755829e4108e62  iliamna_fec.func.sdc
    00f673c4ab795e0ac46d3e4e6687597446df944aaa927fb951ef786d592441d8  iliamna_fec.shift.sdc
    1cd7b3d120e580617cd283b711f4e9ab85f2a09043b7bc35a93191dc35e1c832  iliamna_fec.ss_100C_1v60.spef
    faf1a835170ea78c532de5a2f941c01c2263d0c160db767772bda7c965d4a6ba  iliamna_fec.ff_n40C_1v95.spef
    fdc3d5e516d8d6a36c73baf7540884b32d74b6ab38c2d16fbae6a5ccb7965d4e  iliamna_fec.ss_100C_1v60.lib
    6f61237c4498282877625619aa319e4cc82a653bb568009463dd71f695bfcb14  iliamna_fec.ff_n40C_1v95.lib
    343cb974d46b88703e256198104aa8072f3d2d1528d8f63d95408392f2a33b26  ihp/iliamna_fec.v

The GDS is written without record dates, so a rebuild of the release at 8 threads gives the same digest. The views and their use are described in the integration notes.

Open at release
---------------

- The IHP reference is synthesized only. Its gate-level run on a routed netlist stands in signoff/pending, and its timing is static timing on an estimate placement with ideal clocks (+0.709 ns after repair), with hold into its SRAMs unrepaired there.
- The SRAM views are typical only, so SRAM timing, power and IR drop are estimates.
- A codeword with exactly 2t weak bytes can be miscorrected without a failed flag.
- RTL assertions can fire from a random start before reset acts.
- The block carries no metal fill, and the kit's density deck checks no minimum density.
- The hand-off views were not used in a top-level design, and some input pins present up to 0.14 pF.
- Clock skew on ``clk`` is 0.82 ns at the slow corner, from the equalizer's gated branch.
