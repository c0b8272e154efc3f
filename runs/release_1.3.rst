Release 1.3
===========

Release 1.3 is the release for the chip. It is release 1.2's RTL and synthesized netlist with a designed boundary, on the same outline, pin edges and keep-out: every pin is placed from a planned pin map, which later releases keep, every pin has a buffer fixed beside it, and a capture mode is timed in sign-off. The plans are in the specification's floorplan section ("Pin map", "Pin buffers"), the trials in run record 16 and the sign-off in run record 17.

Its flow inputs are those of commit 9161a42, and its recorded figures those of commit 437e1e0. Run 17 cloned the repository afresh into an empty build folder at commit 9161a42 and built it to GDS and the IHP netlist. It then took commit 437e1e0, which adds only the recorded figures and the pending rows, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which gave SIGNOFF PASS for ``iliamna_fec`` (30 checks, the record check included). The later commits change only the README, doc/, runs/ and the wording of a pending row. The release is signed off at commit 437e1e0.

Releases 1.0, 1.1 and 1.2 are rebuilt from commits 23b3065, 1ca063d and 316b11f (their release records).

Hand-off views
--------------

``make handoff`` on the build of run 17 wrote the views below, and their check passed. The checksums are those of build/handoff/SHA256SUMS::

    a222fa167c82b2b80c129dcda91ecb02be84dfd205cb0efba05a17ef1b7cd650  iliamna_fec.gds
    202a40f75f577fb6b91c0cc89d62b8f5df37ac6d0312296496d3f1d8fd4bf9e3  iliamna_fec.lef
    df8837565bf198d82de8e0aca3ee3b7c7d4958a6223c037c2baa1c423453440f  iliamna_fec.v
    61b5ed11b2f69ea36786e9804b5debb8bcb181119adac9134e924bc2a16bce20  iliamna_fec.pg.v
    cf6c051956cc16d5db00cd1165f4c5e467f8dd5d3742cd5dde6bafac600c0526  iliamna_fec.func.sdc
    f102871ff30b24b86c5ba4f4a3f64879610b78a72ddee0b070f7e43f6084a585  iliamna_fec.shift.sdc
    08037e3f44b92b8563e17a940c52b65f12848d3b33be8e5dba1ae6db2769eed8  iliamna_fec.capture.sdc
    662de2f61a0e2b5a94f4140197880a9b64483759e1c04211cab6439de8da6e63  iliamna_fec.ss_100C_1v60.spef
    2471b3ee7b77df393eb1c3f3d401004f22df1bf235b6cec450c69c48c82e8217  iliamna_fec.ff_n40C_1v95.spef
    3445ec483e69dde8343216d6e012965821ecff7da0b582f7177b07830e4bc565  iliamna_fec.ss_100C_1v60.lib
    9dfe35368d76a6bacc48706bade2d1913fee3e1ea9d1816421b275276299a26c  iliamna_fec.ff_n40C_1v95.lib
    accd25d728b518f8c5edd5f69c4e706019fb2e59c901b33e9e5e19d59adadc35  ihp/iliamna_fec.v

The GDS carries no record dates and the SPEF files an empty date line, so a rebuild at 8 threads gives the same checksums: the clean checkout of run 17 and the working build that recorded the figures gave these same files. The check passed (``handoff check: PASS; 39 input figures not decided``), and ``make handoff-check-damaged`` failed it as required.

What changed for integration
----------------------------

- The abstract is new: every pin keeps its edge, layer and width and moves along its edge to the pin map's place, and the met2 pins are 0.49 um deep (0.485 um in release 1.2). doc/integration.rst lists every centre and the moves by group. From release 1.3 the pin map is part of the interface.
- Every input pin presents its buffer and at most 20 um of wire: at most 0.0056 pF (0.187 pF in release 1.2). The ``clk`` pin drives the tree's root buffer beside it (0.0056 pF, 0.033 pF in release 1.2).
- Clock insertion at ss rose from 4.72 to 5.47 ns (with derates) and skew from 0.46 to 1.16 ns, inside the block; the Liberty views carry the new arrivals, and the port registers stand within 0.16 ns of the mean.
- The outputs leave from buffers at the east edge, so the MAC's output setup slack is 2.275 ns (3.314 ns in release 1.2) and the demodulator's input slack 1.347 ns (1.174 ns).
- The hand-off has a third SDC, iliamna_fec.capture.sdc. In capture a scanned SRAM select can still write the SRAM, and the reset pins must be held steady around the capture edge.
- Power in sign-off's workload is 89.18 mW against 89.65 mW.

Open at release
---------------

- The clock tree misses its insertion and skew targets, and release 1.3's target of a tree no worse than release 1.2's (5.47 against 4.72 ns, 1.16 against 0.46 ns at ss, 0.37 against 0.17 ns at ff), listed in signoff/pending with their causes.
- Power stands 0.82 mW under its goal of 90 mW, and the SRAM saving rests on typical-only views.
- A codeword with 2t or more weak bytes and more than t wrong bytes can still be miscorrected (bounded-distance decoding).
- The IHP reference is synthesized only, with its gate-level run on a routed netlist in signoff/pending, and its hold into its SRAMs unrepaired on the estimate placement.
- RTL assertions can fire from a random start before reset acts.
- The block carries no metal fill, and the kit's density deck checks no minimum density.
- The hand-off views were not used in a top-level design, and capture patterns were not tried (SRAM writes in capture, design review G12).
