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
Run                              Verdict      Figures                                                        Time
================================ ============ ============================================================== ======================
base, 90 MHz                     SIGNOFF PASS setup +0.814 ns, hold +0.133 ns, 93.904 mW; record 16 of 16     30 checks, DRC at 1,724 s
ECO, 90 MHz                      SIGNOFF PASS setup +0.813 ns, hold +0.133 ns, 93.915 mW; frozen 9 of 9;      31 checks
                                              record 16 of 16
================================ ============ ============================================================== ======================

The runs at 80 MHz, the IHP runs, the checks and the hand-off were still running when this version of the record was written.
