Release 2.3
===========

Release 2.3 is the release for the chip. It is release 2.1's layout, whose placement, clock tree and timing are release 2.0's, with 1,008 spare cells in its base layers and two metal-only changes on them: the SRAM test hold of release 2.1, and the register ring mend of release 2.2, made here with 51 spares on the SRAM test hold's routed database (specification, "Register ring mend"). The base is signed off by signoff/iliamna_fec_90.toml and signoff/iliamna_fec.toml, the SRAM test hold's ECO by signoff/iliamna_fec_90_eco.toml and signoff/iliamna_fec_eco.toml, and the ring mend on it, which is the layout for the chip, by signoff/iliamna_fec_90_ring.toml and signoff/iliamna_fec_ring.toml. The change, its trials and the release run are in run record 26.

The release run is a fresh clone of commit 5eb3c71 with an empty build folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run record 26). Its build equals the working build of run record 26 byte for byte, and its base and SRAM test hold layouts equal release 2.1's. It gave SIGNOFF PASS for all six configurations, record 16 of 16 in each: iliamna_fec_90 (30 checks, +0.814 ns, +0.133 ns, 93.854 mW), iliamna_fec_90_eco (31, frozen 9 of 9, 217 nets rerouted, +0.813 ns, 93.866 mW), iliamna_fec_90_ring (31, frozen 9 of 9, 137 nets rerouted, +0.813 ns, +0.133 ns, 93.878 mW), iliamna_fec (30, +2.203 ns, 87.493 mW), iliamna_fec_eco (31, +2.202 ns, 87.503 mW) and iliamna_fec_ring (31, +2.202 ns, +0.133 ns, 87.514 mW). The IHP runs ended PARTIAL as their pending row expects (51,281 cells), and ``make ihp-timing`` gave +0.978 ns. Their design, bench and early runs took the SRAM test hold's copy, whose ring is release 2.1's; on the copy with both patches, the netlist's sources, they gave the same results from a clean clone of commit 88d7f75 (run record 27). ``make signoff`` then stopped at the first item of ``make checks``, the spare inventory check, because the committed doc/spare_inventory.rst was still release 2.2's at 5eb3c71; the clone took commit b479cbc, which regenerates it and changes documents only, and ``make checks``, ``make handoff`` (PASS at both grades) and ``make eco-checks`` passed.

Releases 1.0, 1.1, 1.2, 1.3, 2.0, 2.1 and 2.2 are rebuilt from commits 23b3065, 1ca063d, 316b11f, 437e1e0, 126b95a, 583b775 and f02a862 (their release records).

Layouts
-------

============================================ ================================================================
File                                         SHA-256
============================================ ================================================================
base synthesized netlist                     83db4078ddb2c014173aaaa292a08f07303a7703678e6dbed9d722d7707b5f77
base DEF (build/eco/eco.def)                 79c6282660846fa33b74fb1a80e751240f4c1b0c23d8581bca6c3d0cf39b1e1c
base GDS (build/eco/eco.gds)                 3a0c6bdbf74c2fc827d2b185763674ccee94511afadea85664e560f9cee44ac0
SRAM test hold synthesized netlist           8497096c1ba75613673d502bbb3cd5630a04819abfbf4d2b16e0559dd98385cc
SRAM test hold DEF (build/hold_eco/...)      428eb89efbcb6c3f4ea6cca32aea3dd1bc640bd380006952b27cb084a27a6973
SRAM test hold GDS (build/hold_eco/...)      2d29b939cd651928c12f0c23043222ae9f11f66092d27b95e4964a9753a42bf4
ring mend synthesized netlist                c3bdbd7874540240b6895bdf0fce5ba9da40ee8de3e6c7077662dd5b56b71f56
ring mend DEF (build/ring_eco/layout/...)    197df86386ba280af83c8ecb121a5d8b3911825a8a5f4d9929c562b40586fa17
ring mend GDS (build/ring_eco/layout/...)    36e13c16ed02f68ec6f1294c7459869a1f5a5f1e73c5f5501c9b399aa0ad0268
IHP netlist                                  36119d47b77e8a5eb9cee5ebb60d675131695cbb11a5d5f2c89147fc3ea3d94d
============================================ ================================================================

The SRAM test hold's layout (build/hold_eco/layout/eco.def and eco.gds) is the start database of the ring mend and of any later metal-only change: its cells, fill and placement stay, and a change may alter mcon, met1 to met4 and their vias, with li1 only by the enclosures of new vias on cell pins.

Hand-off views
--------------

``make handoff`` writes the views of the layout for the chip and checks them against the layout and each grade's sign-off run of it (PASS at both grades in the release run). The checksums are those of the release run's build/handoff/SHA256SUMS::

  36e13c16ed02f68ec6f1294c7459869a1f5a5f1e73c5f5501c9b399aa0ad0268  iliamna_fec.gds
  ca0de404fd08057313de8bea661d2b98ad283b620c799e625721707ed279d3a3  iliamna_fec.lef
  03ccd6d5f035e650e58b9ed3e1828c96614da6a0c88b8321bc44e1747e6cb8df  iliamna_fec.v
  df2bcab006fca08b4f58aa3b4543df4282363bbe71581a266def8529fe109e2e  iliamna_fec.pg.v
  9641639b0be32fc2641b9918e7aab23123fc09163bf179b7ddd0d6e13836c58e  iliamna_fec.func.sdc
  03e384428773731bba2f2d26fb3b17c53834025787867d8963019e69e3555775  iliamna_fec.shift.sdc
  0227e89bea5b853f6f847ee2da98c09733cfdf8be274c2d6232a8aebb69ef2a1  iliamna_fec.capture.sdc
  fbffade89193e6c76d8ba86130af3e6e4336d8fa005de6817c2d9f83454178d1  iliamna_fec_90.func.sdc
  e29e2ca7158a4495044ab91e8a635a7afa56225666cc0537591cc892e8d28a25  iliamna_fec_90.shift.sdc
  b703617d4cc4bfc511e5ab87e57955a64916d213ba04ee1d5b093322b4bf6c08  iliamna_fec_90.capture.sdc
  6fdadc7f7a39fc918d8efc036229f21a32369ae62a603091b882ce57d4e95a6b  iliamna_fec.ss_100C_1v60.spef
  864a70f804d85084abee53db45d8f68132d1d1963556bcbfd7bed352a074e288  iliamna_fec.ff_n40C_1v95.spef
  931a9d4e67edf1c1d19322ac1d4d52b35a5faa9aa9b1ae34dd3672f694ba2bf2  iliamna_fec.ss_100C_1v60.lib
  d1c0a4db04d0451249cba04c20890faeda1b7045a22ed22128649f002f31cdbc  iliamna_fec.ff_n40C_1v95.lib
  36119d47b77e8a5eb9cee5ebb60d675131695cbb11a5d5f2c89147fc3ea3d94d  ihp/iliamna_fec.v
