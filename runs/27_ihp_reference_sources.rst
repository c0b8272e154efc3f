Run 27: the IHP reference judged on the sources of its netlist
==============================================================

From release 2.3 the checkout's rtl/ holds release 2.1's register ring, and the ring mend is eco/ring.patch, which ``make ring-source`` applies after eco/rtl.patch to a copy of the sources. The IHP reference netlist is synthesized from that copy (``IHP_DESIGN`` in the Makefile is the copy's ``iliamna_fec_ihp.json``). The IHP sign-off configuration still named ``build/hold_eco/iliamna_fec_ihp.json``, the SRAM test hold's copy, whose rtl/register_ring.sv is release 2.1's. The design check, the testbench on RTL and the early run of ``make signoff`` and of CI therefore judged other sources than the netlist's. The report of the release run of commit 5eb3c71 (run record 26) lists them among its inputs:

.. code-block:: text

   build/hold_eco/iliamna_fec_ihp.json: cf39dbeddaef6701...
   build/hold_eco/source/rtl/register_ring.sv: fcdb801e50cb2ff7...

The second digest is that of the checkout's rtl/register_ring.sv. The locked testbench sends no frame across a ring reset, so it passes on either ring, and the IHP runs of that release run could not show the difference.

Fix
---

Commit 88d7f75 points ``signoff/iliamna_fec_ihp.toml`` at ``build/ring_eco/iliamna_fec_ihp.json``, the copy with both patches. We looked for the same cause in every configuration, make target and document that stands for the delivered design. The sign-off configurations of the layout for the chip (``iliamna_fec_90_ring.toml``, ``iliamna_fec_ring.toml``) already name the copy with both patches, with the SRAM test hold's layout as their frozen start, which is the database that the mend starts from. The hand-off takes the IHP netlist of ``make ihp-synth`` and the ring mend's layout, and ``make eco-checks`` runs on that copy and layout. The SRAM test hold's configurations name its own copy because they judge its layout. ``make checks``, ``make bench-90`` and ``make activity`` name the checkout's sources, and are the base layout's checks. ``make ring-unit`` and ``make port-trace`` name the checkout's ring on purpose, as the side that must fail and as the side compared against. No other case was found. The specification's section "Register ring mend" and the port note now state that the IHP netlist and its sign-off configuration take the copy with both patches.

Run
---

A fresh clone of commit 88d7f75 with an empty build folder ran ``make ihp-synth THREADS=8`` and then the IHP commands of ``make signoff`` as the Makefile writes them:

.. code-block:: sh

   signoff run signoff/iliamna_fec_ihp.toml --only design,bench,gatesim,size --out build/signoff/iliamna_fec_ihp
   signoff run signoff/iliamna_fec_ihp.toml --early build/ihp/synth/synth.v --out build/signoff/iliamna_fec_ihp.early
   make ihp-timing THREADS=8

The netlist came out byte for byte as release 2.3's (36119d47), so the hand-off's IHP netlist and its checksum do not change. The runs' inputs now name the copy with both patches, with the mended ring:

.. code-block:: text

   build/ring_eco/iliamna_fec_ihp.json: f8f42ab708780400...
   build/ring_eco/source/rtl/register_ring.sv: 05d26ef17939345e...

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        15 of 15 items passed, 18 s
   OPEN  gatesim      11 of 12 items passed, 127 s
           error final/build: the configuration has no files.odb (the routed database; files.def serves too) [open: the IHP reference is synthesized only, ...]
   figures: bench_latency_cycles=40901 synth_cells=51281
   SIGNOFF PARTIAL iliamna_fec_ihp (not signed off): 3 passed; open: gatesim; ...

=========================================== ================================ ================================
Item                                        Release run of 5eb3c71 (run 26)  Clean clone of 88d7f75
=========================================== ================================ ================================
design file                                 SRAM test hold's copy            copy with both patches
register_ring.sv                            release 2.1's (fcdb801e)         mended (05d26ef1)
design, size, bench                         PASS, PASS, PASS (11 runs)       PASS, PASS, PASS (11 runs)
gate-level runs of the synthesized netlist  11 of 11, four starts each       11 of 11, four starts each
gate-level run of a routed netlist          open, pending row                open, pending row
early run (lock, constrained, exceptions,   PASS, 18,508 timed endpoints     PASS, 18,508 timed endpoints
sdc)
cells                                       51,281                           51,281
timing, ideal wires after sizing            +1.230 ns                        +1.230 ns
timing, placed wires after sizing           +0.978 ns                        +0.978 ns
hold, placed wires (not repaired)           -0.767 ns                        -0.767 ns
=========================================== ================================ ================================

Every figure is the same, since the netlist is the same and the bench cannot tell the two rings apart. In the same clone ``make ring-unit`` passed 2,500 checks on the copy's ring and failed on the checkout's, as in CI. That bench builds the sky130 synchronizer wrappers, whose files are the same as the IHP ones.

Not run
-------

- The sky130 layouts and their sign-off, whose sources and configurations did not change.
- A simulation of the IHP design with frames across a ring reset: the locked testbench has none, and the ring unit bench runs the ring with the sky130 wrapper files only.
- ``make checks``, ``make handoff`` and ``make eco-checks``, whose inputs did not change.
