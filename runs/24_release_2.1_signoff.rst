Run 24: release 2.1 sign-off from a clean checkout
==================================================

Each attempt below is a fresh clone with an empty build folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which builds the base and the ECO to GDS, synthesizes the IHP reference from the patched copy, runs the four whole sign-off runs, then the IHP runs and the project's checks, and writes and checks the hand-off views.

Every attempt's build repeated the working build of run records 22 and 23 byte for byte:

========================================= ==================
File                                      SHA-256 (first 16)
========================================= ==================
base synthesized netlist                  83db4078ddb2c014
base DEF (build/eco/eco.def)              79c6282660846fa3
base GDS (build/eco/eco.gds)              3a0c6bdbf74c2fc8
patched synthesized netlist               8497096c1ba75613
ECO DEF (build/hold_eco/layout/eco.def)   428eb89efbcb6c3f
ECO GDS (build/hold_eco/layout/eco.gds)   2d29b939cd651928
IHP netlist                               d1ffd25b2d1621ee
========================================= ==================

Attempts killed for memory
--------------------------

The Makefile of these attempts ran the two runs of a grade side by side.

- Commit 3f7abcc, on an earlier machine: the base at 90 MHz gave SIGNOFF PASS, 30 checks, the record check included. The ECO's run at 90 MHz was killed 35 minutes in by the kernel's out-of-memory killer (its sign-off process held 11 GB), with a CI run of another clone beside the two sign-off runs. The rest was started again in the same checkout with the pairs overridden (``SIGNOFF_90="signoff/iliamna_fec_90_eco.toml signoff/iliamna_fec.toml" SIGNOFF_80="signoff/iliamna_fec_eco.toml"``), which rebuilt nothing: the ECO at 90 MHz gave SIGNOFF PASS, 31 checks, and the base at 80 MHz SIGNOFF PASS, 30 checks. The machine was shut down during the ECO's run at 80 MHz, and the logs went with it.
- Commit 7d236be, on this machine (15 cores, 47 GB), with nothing else running: the base at 90 MHz gave SIGNOFF PASS, 30 checks (setup +0.814 ns, hold +0.133 ns, 93.904 mW, as run record 22). The ECO's run at 90 MHz was killed by the out-of-memory killer after its macros check (837 s, every check up to then passed): its sign-off process held 10.7 GB beside the two runs' timing processes of 8.2 and 8.6 GB, a DRC and an LVS run.

Two whole runs side by side do not fit in 47 GB at their peaks. From commit 583b775 ``make signoff`` runs the two runs of a grade side by side only when 64 GB are available, and one after the other otherwise.

Release attempt
---------------

A fresh clone of commit 583b775 on this machine, with nothing else running but one CI run of another clone (11 min 38 s, passed, beside the first sign-off run), ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with the pairs one after the other. Its build repeated the table above byte for byte.

================================ ============ ============================================================== ======================
Run                              Verdict      Figures                                                        Checks
================================ ============ ============================================================== ======================
base, 90 MHz                     SIGNOFF PASS setup +0.814 ns, hold +0.133 ns, 93.904 mW; record 16 of 16     30
ECO, 90 MHz                      SIGNOFF PASS setup +0.813 ns, hold +0.133 ns, 93.915 mW; frozen 9 of 9;      31
                                              record 16 of 16
base, 80 MHz                     SIGNOFF PASS setup +2.203 ns, hold +0.133 ns, 87.532 mW; record 16 of 16     30
ECO, 80 MHz                      SIGNOFF PASS setup +2.202 ns, hold +0.133 ns, 87.542 mW; frozen 9 of 9;      31
                                              record 16 of 16
================================ ============ ============================================================== ======================

DRC, the last check of each run to finish, ended 1,724 s, 1,504 s, 1,624 s and 1,668 s into the four runs. The IHP runs gave SIGNOFF PARTIAL, as their pending row expects: design, size and bench passed and gatesim passed 11 of 12 items, the routed netlist's run being open (the reference is synthesized only); the early run on the synthesized netlist passed its 4 checks. ``make ihp-timing`` gave +0.958 ns at the slow corner with placement-estimated wires after sizing (+1.230 ns ideal), worst hold -0.694 ns (the IHP hold into its SRAMs stays unrepaired, as listed). ``make checks`` (the bench at 11.111 ns, the spare inventory, scan shift, the reset X checks, the clock report, the pictures, the activity check, the model's tests, the RS unit bench and the block_control unit bench) and ``make handoff`` passed, the hand-off check passing at both grades against the ECO's runs. ``make hold-checks`` passed: the port trace, the fan-in check on the patched synthesized netlist and the ECO layout, the test-mode bench on the ECO (``sram hold: PASS``), its failures on the base and on the ECO left with ``rst_n`` high (``sram hold: FAIL`` in both, as required), the wrappers' unit bench and 46 of 46 mutants killed, scan shift through eight chains on the ECO, the reset X checks on the patched RTL and the ECO's synthesized and routed netlists, the clock report and the pin check. ``make signoff`` exited 0 after 2 h 3 min 31 s; its largest single process held 12.3 GB (``/usr/bin/time``).

The hand-off views' checksums (build/handoff/SHA256SUMS) begin with the same eight hex digits as those of the working build's views, which is as far as the working build's sums were noted::

  2d29b939cd651928c12f0c23043222ae9f11f66092d27b95e4964a9753a42bf4  iliamna_fec.gds
  ca0de404fd08057313de8bea661d2b98ad283b620c799e625721707ed279d3a3  iliamna_fec.lef
  1695c382b112d4d24054ddc5aab215ecbd3998e9840128c984f529b04514ba0f  iliamna_fec.v
  34473559fd0afaa58fc587ee95da05cb809d048e4f19a98ce7bd8be7feee2faa  iliamna_fec.pg.v
  4b6a3dd0c4d4929400e5026d4fa59694a3801b37fa9f92dfab1e7b06acfbdfb6  iliamna_fec.func.sdc
  0f3b51e48913ea37b52d343f090bbf2f0975455d65a8a3754da8235f1d53b571  iliamna_fec.shift.sdc
  3913c26d10d21d1b7ec4c0d954f2a08306fe06791f0fc4619d6c168cf3d902b2  iliamna_fec.capture.sdc
  911f8cd9609f45f3c6be3c0620ea8121093e9810059c62420b9bf16ae1abbdb6  iliamna_fec_90.func.sdc
  0ec8daabaa697aa3c1f2da6e909d47901cbd461d8c8bf607275b293cebd518f8  iliamna_fec_90.shift.sdc
  e1e50462a532f011920e6d960ee1ee63137c7543cdb106f71cbb96410814a668  iliamna_fec_90.capture.sdc
  49dca074afc25173d427572bedcadfff2da6d215fc173f966be261879776999a  iliamna_fec.ss_100C_1v60.spef
  c28982812116b66b000baeff33650211e5d31bace5afb6bac003670b8b282468  iliamna_fec.ff_n40C_1v95.spef
  c5cfc9acdc921bb91d7744cf2cc5f796b2f5572c5cee7a43d98abe896c4ced77  iliamna_fec.ss_100C_1v60.lib
  dd734a93bff4d4409ce7b4723c611addbad1e2e86374c35930b6bbac8954f900  iliamna_fec.ff_n40C_1v95.lib
  d1ffd25b2d1621eeb615d3fdb7df2352aaf52b32e626e8561cf20f311d1b434c  ihp/iliamna_fec.v
