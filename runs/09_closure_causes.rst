Run 09: the flow's extraction and the demodulator inputs
========================================================

Run 07 left two things unexplained. The flow's own reports and the hand-off views read the slow corner about 0.28 ns worse than sign-off on the same layout, and the demodulator inputs had the smallest port margin although the block keeps 7.5 ns of the period for them. This record gives the cause of each, the fix, and the figures that moved. Unless a line says otherwise, "run 07 layout" is the routed database of commit d1ccad4 and "new layout" is the one of commit a186756, which run 10 signs off.

Extraction
----------

We timed the run 07 layout in one session per variant, with the slow Liberty, the functional constraints and a single SPEF, and changed one thing at a time.

=========================================================  ===========  =====================
Parasitics                                                 Timer        Worst setup, ns
=========================================================  ===========  =====================
sign-off's SPEF (calibre max rules, kit's via resistances)  OpenROAD     +0.094
the same rules extracted again, with the via resistances    OpenROAD     +0.094
the same rules, cut resistance zero                         OpenROAD     +0.103
the flow platform's ``rcx_patterns.rules``                  OpenROAD     +0.300
the hand-off SPEF (layout tool, calibre max rules)          OpenROAD     -0.184
sign-off's SPEF                                             layout tool  +0.093
the hand-off SPEF                                           layout tool  -0.185
=========================================================  ===========  =====================

The rules file, the SDC (flow or functional constraints) and the corner set-up (one corner or two with ``read_spef -corner``) each moved the worst path by at most 9 ps. The timers agree to 1 ps on the same SPEF. What differs is the extractor: the layout tool's own extraction reads 810.8 pF of wire capacitance at ss_100C_1v60 where sign-off's reads 769.8 pF from the same calibre rules (+5.3%), and 7,421 against 7,744 kohm of resistance, because the platform's technology LEF gives the cuts none. The flow's final report used the platform's pattern rules, which read 0.2 ns better than sign-off, so before the ECO it showed -0.020 ns, and the ECO's report used placement estimates (+0.240 ns).

Every routed layout is now extracted by ``flow/extract.tcl``: from the DEF, with the kit's calibre rules for the corner and the cut resistances of the kit's technology LEF (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm). On the run 07 layout it reproduces sign-off's SPEF exactly, net for net, at both corners. The electrical ECO, the new closure report (``build/eco/closure.rpt``, functional constraints at both corners), the clock report and the hand-off SPEF all read it. On the new layout the closure report gives +0.863 ns where sign-off gives +0.897 ns; the closure session loads both corners and the run-time SRAM views.

Demodulator inputs
------------------

At sign-off of run 07 ``sample_valid`` had +0.295 ns into the sample queue's ready register, through 16 stages (the input buffer included) and 1.4 mm of wire. The path ran ``transfer`` into the next carrier and symbol counts and then through the comparators of the next position, so the comparators stood behind the pin. The sample writer now makes that count check for each outcome from its registers alone, and the word at the pin only selects one. The change is proven equal to the previous module, and the cycle behaviour at the ports is unchanged (workload latency 40,901 cycles in both runs).

Worst setup slack from each west input at ss_100C_1v60, with sign-off's parasitics. Stages count every cell output from the pin to the first register, and distance is the largest Manhattan distance from the pin to one of those registers.

========================  =========  =======================  ==========================  =======================
Inputs                    Registers  Run 07 layout            New layout                  Worst endpoint, new
========================  =========  =======================  ==========================  =======================
``sample_valid``          69         +0.295 ns, 16 stages     +1.732 ns, 17 stages         sample queue data
``sample_data[23:16]``    40         +0.896 ns, 16 stages     +1.970 ns, 14 stages         ``close_mismatch``
``sample_data[15:0]``     1 each     +4.783 ns, 4 stages      +3.577 ns, 4 stages          sample queue data
``descriptor_valid``      140        +0.677 ns, 13 stages     +1.815 ns, 13 stages         descriptor queue ready
``descriptor_data[31:30]`` 140       +0.895 ns, 14 stages     +1.694 ns, 11 stages         sample queue ready
``descriptor_data[29:0]`` 2 to 4     +2.934 ns, 6 stages      +2.937 ns, 7 stages          descriptor queue data
========================  =========  =======================  ==========================  =======================

The first registers still stand up to 1.6 mm (run 07: 1.4 mm) east of the pins, towards the frame store's write ports and the equalizer, and the worst input now uses 5.8 ns of the 7.5 ns. We tried placing the 208 first registers in a region at the west end of the centre band, beside their pins. It brought them within 0.65 mm, but raised the worst input slack only to +1.555 ns (``descriptor_data[31]`` into the descriptor index) and +1.992 ns (``sample_valid``), because logic depth and the inputs' hold buffers remain, and the worst internal path fell to +0.206 ns through placement changes elsewhere. The region was not adopted.

Other small margins
-------------------

- ``u_block_control.block_carriers[3]`` into the re-estimator's walk (run 07: +0.094 ns). The path runs through the walk's modular adders, whose limit is the cell count, a sum of block registers. It has +1.30 ns on the new layout. The block registers change only when a block starts, but the path is timed in one cycle like every other.
- The ACS recursion (``u_acs_array.queue`` to ``stage_a``, design review R7; run 07: +0.265 ns) has +1.38 ns on the new layout.

Both are the same RTL as in run 07. Their margins moved with the clock tree: the new layout's insertion delay at the slow corner is 4.22 ns against 5.20 ns, and the 5% derates act on that delay at both ends of every path.

Figures that moved
------------------

The figures recorded from run 07 moved beyond the record check, so we took them again (``signoff run --only ... --record``) before run 10, on the layout that run 10 rebuilt byte for byte. Ahead of the ECO, the only change is the sample writer's netlist (49,876 against 49,867 cells). Placement and the clock tree come out different from it. The ECO found no slew to mend on sign-off's extraction, where on the flow's extraction it had upsized one driver.

=====================  ===========  ==========  =================================================================
Figure                 Run 07       New layout  Cause
=====================  ===========  ==========  =================================================================
setup slack            +0.094 ns    +0.897 ns   shorter clock tree (insertion 5.20 to 4.22 ns), new placement
hold slack             +0.079 ns    +0.089 ns
cell area              595,054 um2  608,806     repair: logic +10,127 um2, slew buffers +3,002, clock buffers +1,679
wire length            3.956 m      4.018 m     new placement
power                  122.9 mW     125.5 mW    the added buffers
=====================  ===========  ==========  =================================================================

Rebuilds
--------

A fresh clone of commit d1ccad4, built from an empty folder at 8 threads, gave the synthesized netlist and the routed DEF of run 07 byte for byte (DEF SHA256 cc63d262...). Its GDS differed only in the dates of the library and structure records, so the GDS is now written without them, and the GDS digest of a rebuild is now comparable as well.

Not done here
-------------

- The reset X check on the routed netlist (``make xcheck-routed``) was first run on the run 07 layout, where it passed. Run 10 runs it on the new layout.
- The first registers after the west pins were not moved. The region experiment is not in the repository.
