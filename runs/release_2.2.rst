Release 2.2
===========

Release 2.2 is the release for the chip. It mends the register ring's frame tracking across a ring reset, so that a frame whose start bit entered before ``ring_rst_n`` rose passes whole and unchanged (commit 5ee8aaf), and it is a new layout of that RTL by release 2.1's flow, with one ECO rule added that puts a clock buffer in front of an SRAM clock pin left early by detailed routing (commit ef6b12f). As in release 2.1 the base carries spare cells, and the SRAM test hold (design review G12, the shift half) is a metal-only ECO on them. The base is signed off by signoff/iliamna_fec_90.toml and signoff/iliamna_fec.toml, and the ECO, which is the layout for the chip, by signoff/iliamna_fec_90_eco.toml and signoff/iliamna_fec_eco.toml. The mend, the layout runs, the clock tree trials and the release run are in run record 25.

The release run is a fresh clone of commit f02a862 with an empty build folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run record 25). Its build equals the working build of run record 25 byte for byte. It gave SIGNOFF PASS for all four configurations, record 16 of 16 in each: iliamna_fec_90 (30 checks, +0.254 ns, +0.108 ns, 93.706 mW), iliamna_fec_90_eco (31 checks, frozen 9 of 9, +0.255 ns, +0.108 ns, 93.716 mW), iliamna_fec (30 checks, +1.643 ns, 87.362 mW) and iliamna_fec_eco (31 checks, frozen 9 of 9, +1.644 ns, 87.371 mW). The IHP runs, ``make ihp-timing``, ``make checks`` and ``make handoff`` passed. ``make hold-checks`` stopped at the port trace against release 2.0, which the changed locked testbench no longer allows; the clone then took commit cdb88f5, whose port trace compares the patched copy with the checkout's own sources, and ``make hold-checks`` passed (the test-mode bench passing on the ECO and failing on the base and with ``rst_n`` high).

Releases 1.0, 1.1, 1.2, 1.3, 2.0 and 2.1 are rebuilt from commits 23b3065, 1ca063d, 316b11f, 437e1e0, 126b95a and 583b775 (their release records).

Layouts
-------

========================================= ================================================================
File                                      SHA-256
========================================= ================================================================
base synthesized netlist                  719aacae8f76ce45b2a026ba3bf4abf009e1e7e12656cf47cb673b2646140d44
base DEF (build/eco/eco.def)              70ced277ba73b1bd710ea7d386a351a62d7c3df421f7f2dfe30ff13892fff003
base GDS (build/eco/eco.gds)              466947da844216991c10b83996600351dcf6c734ce167abc71234ca27c7369d7
patched synthesized netlist               c3bdbd7874540240b6895bdf0fce5ba9da40ee8de3e6c7077662dd5b56b71f56
ECO DEF (build/hold_eco/layout/eco.def)   ad2226abd35919441d1f78827ffeb752fc9a1c56358ae05f60f2e128afe5785f
ECO GDS (build/hold_eco/layout/eco.gds)   8909ee5ca0d71ba406ac3b9f79e0fe3a0ee1c4fe236b34182bc1b3c8eba8e685
IHP netlist                               36119d47b77e8a5eb9cee5ebb60d675131695cbb11a5d5f2c89147fc3ea3d94d
========================================= ================================================================

The base is the start database of the ECO and of any later metal-only change: its cells, fill and placement stay, and a change may alter mcon, met1 to met4 and their vias, with li1 only by the enclosures of new vias on cell pins.

Hand-off views
--------------

``make handoff`` writes the views of the ECO layout and checks them against the layout and each grade's ECO sign-off run (PASS at both grades in the release run). The checksums are those of the release run's build/handoff/SHA256SUMS::

  8909ee5ca0d71ba406ac3b9f79e0fe3a0ee1c4fe236b34182bc1b3c8eba8e685  iliamna_fec.gds
  414ca6a44aa492a524966f3abf9875fd036f20e8fb41c1342c6ffc1d06d0c143  iliamna_fec.lef
  c0be4d6e923edc5a9b9f401a7829c325f08caafc3b9ab1c4432e300b0db10803  iliamna_fec.v
  f448cd1b49dd014e5536b460e744a3ed3d50fa4fdbe9fb05913c18fa88f8e894  iliamna_fec.pg.v
  db6ee932541ecbb13ef04191d5795e909e3223eda92b8aa4778764cd39faef6e  iliamna_fec.func.sdc
  1ea02f15efb0e64c6770489ce92a45df0c1eef9db064d9815c09f9261f465585  iliamna_fec.shift.sdc
  f4eb818c9b7a18f846f7530aa29f94013f979e762b6957bb6cc00d6a6b69905c  iliamna_fec.capture.sdc
  a8c91e29d91ebf75676cf71456a4d7553e40901ee0cb59dc6994596b382d802a  iliamna_fec_90.func.sdc
  53d89e9ebe1552607a592408647898f149cb941d2385f7bdac863000f83faed2  iliamna_fec_90.shift.sdc
  055e4935b8bd94fee9b2adabb457fbb36899f9d9c79fe418331bb7e0a8ce336a  iliamna_fec_90.capture.sdc
  3e2656efc01d66fa3d3088f861082525fa48b50dfce28bd421c8142468be7ed7  iliamna_fec.ss_100C_1v60.spef
  9df15d80c02e60d12b838e763c1cf63622ba1c9482cb2a8c3e99c70b5f282a39  iliamna_fec.ff_n40C_1v95.spef
  9cacb2601219c77037b5a5dfaa60c8ed9f9c63bd1add7f664bbbcadb51261ec9  iliamna_fec.ss_100C_1v60.lib
  a5e1787d62ec618457b4be2f36bd07697222d6e86ba82d0c03ae4358545e99ce  iliamna_fec.ff_n40C_1v95.lib
  36119d47b77e8a5eb9cee5ebb60d675131695cbb11a5d5f2c89147fc3ea3d94d  ihp/iliamna_fec.v

