Integration notes
=================

iliamna-fec is delivered as a hard macro for sky130_fd_sc_hd. The release for the chip is 2.3: release 2.1's layout, which is release 2.0's placement, tree and timing with 1,008 spare cells in its base layers and the metal-only change on them that keeps the SRAM contents over scan shift, and a second metal-only change on spares that mends the register ring's frame tracking. Like releases 2.0 to 2.2 it has a 90 MHz speed grade on one layout that is signed off both at 90 MHz and at 80 MHz, and it keeps release 1.3's outline, pin map, pin buffers, pin edges and keep-out, so the abstract keeps every pin. Its routed netlist holds 53,027 placed standard cells (fill, decap and taps aside), 1,008 of them spares, and nine SRAM macros. It runs its core at 90 or 80 MHz by grade and its register ring at 20 MHz, and takes its supplies on met5. These notes give what chip integration needs to place, power, clock, time and test the block. The ports and their behaviour are in the interface note, and the internal organisation is in the specification.

Unless a figure names another source, it comes from release 2.3's layout for the chip, the ring mend on the SRAM test hold's ECO (run record 26). The hand-off SPEF is sign-off's extraction of the same layout (the kit's calibre rules, maximum at ss_100C_1v60 and minimum at ff_n40C_1v95, with the kit's via resistances), and the hand-off sessions time each corner with the block's own constraints. Their worst setup slack at ss_100C_1v60 agrees with sign-off's at both grades (+0.813 ns at 90 MHz, +2.202 ns at 80 MHz, on both). Every timing figure on an SRAM pin is an estimate, because the SRAM views are characterized at the typical corner only and carry a 10% derate.

Speed grades
------------

The two grades differ only in the core clock's period and in the bounds that follow it:

=======  ===========  ==========================================  ===============================
Grade    ``clk``      Crossing and reset bounds                   Constraints
=======  ===========  ==========================================  ===============================
90 MHz   11.111 ns    11.111 ns                                   ``iliamna_fec_90.*.sdc``
80 MHz   12.5 ns      12.5 ns                                     ``iliamna_fec.*.sdc``
=======  ===========  ==========================================  ===============================

The port budgets are the same in ns at both grades, because they are delays outside the block, and the test modes run at 40 ns in both. The layout, netlists, SPEF and timing views are one set for both grades. A top that runs the block at 80 MHz takes the 80 MHz SDC; the slack figures below give both.

Outline and pins
----------------

The macro is a 3,019.2 x 2,012.8 um rectangle with its origin at the lower left corner. It is meant to be placed unrotated (R0), so that the pin edges below match the chip's data flow. The core sits 10.12 um inside the west and east edges and 10.88 um inside the north and south edges.

======  =====  ====  ==============================  ===============================================
Edge    Layer  Pins  Span of pin centres             Ports
======  =====  ====  ==============================  ===============================================
west    met3   60    y = 879.58 to 1,216.86 um       ``descriptor_*``, ``sample_*``
east    met3   29    y = 800.02 to 968.66 um         ``byte_*``, ``status_*``
north   met2   24    x = 1,468.55 to 1,756.97 um     ``clk``, ``rst_n``, ``scan_*``, ``test_mode``, ``ring_*``
south   none   0
======  =====  ====  ==============================  ===============================================

From release 1.3 the pins follow a pin map, which is part of the interface: later releases keep it. Each interface is one contiguous group on its edge, with its valid and ready pins first and its bus in bit order, at a pitch of 5.44 um on the west and east edges and 5.52 um on the north edge. The specification's floorplan section derives the groups' places and the pitch. Every pin centre lies on a routing track of its layer, and every signal pin is a 0.8 x 0.3 um rectangle (met3) or a 0.14 x 0.49 um rectangle (met2) touching the outline, with every edge on the 5 nm grid. The GDS carries each pin shape on the pin datatype and again on the drawing datatype, so the top's wires join them in the deck. Every pin's centre is listed at the end of these notes.

Release 2.0's abstract keeps every pin of release 1.3, with the same layer and rectangle; only the antenna figures of four inputs (``sample_data[23]``, ``scan_en``, ``status_ready``, ``test_mode``) change, because their nets inside the block changed. Release 1.3's abstract replaced release 1.2's. Every pin keeps its edge, layer and width, the met2 pins are 5 nm deeper, and every pin moves along its edge. Pin centres by group, from the two releases' routed layouts:

==============  ===========================  ===========================
Group           Release 1.2 (um)             Release 1.3 (um)
==============  ===========================  ===========================
descriptor      y = 885.7 to 1,005.4         y = 879.6 to 1,059.1
sample          y = 997.2 to 1,114.2         y = 1,080.9 to 1,216.9
byte            y = 853.1 to 880.3           y = 800.0 to 854.4
status          y = 883.0 to 929.2           y = 876.2 to 968.7
clock           x = 1,389.4 to 1,468.6       x = 1,468.6 to 1,474.1
scan            x = 20.5 to 2,997.6          x = 1,580.3 to 1,663.1
test            x = 1,385.8 to 1,928.5       x = 1,685.2 to 1,690.7
ring            x = 1,943.3 to 1,998.5       x = 1,740.4 to 1,757.0
==============  ===========================  ===========================

In release 1.2 the west groups interleaved and the scan pins spread over the whole north edge. ``clk`` keeps its place.

Each input pin drives exactly one cell, a buffer fixed within 20 um of the pin, and each output pin is driven by one. The clock pins drive a clkbuf_8, data inputs with one or two loads a buf_2, other inputs a buf_4, and every output is driven by a buf_4 (specification, "Pin buffers"). Measured on the routed layout of release 2.3 (pin check), as on that of release 1.3, the farthest pin buffer stands 13.15 um from its pin, and the largest input pin capacitance in the timing views is 0.0056 pF at ss and 0.0055 pF at ff, on ``clk`` (release 1.2: 0.187 and 0.161 pF, ``sample_data[22]``, whose first buffer stood 1,045 um inside the edge).

Keep-out
--------

The south-east corner, from (2,719.2, 0) to (3,019.2, 300) um in block coordinates, is reserved for the AFE trim fuse bank. The block puts nothing there on any layer: no cell, tap, wire, strap or pin. Rows end at the keep-out's west edge, and the met5 straps below y = 300 um stop at x = 2,717.6 um. The east pins are held at least 100 um above the keep-out.

The abstract LEF closes every layer over the outline except this corner. Its obstruction is an L of two rectangles per layer, so the top can place the fuse bank in the corner and route to it from the south and east. A placer will still see the fuse bank inside the macro's bounding box, so the fuse bank must be placed by hand as a fixed instance.

Supplies
--------

The block has one supply pair, ``VDD`` (1.8 V) and ``VSS``. Both enter only through met5 pins. Inside, the grid is met1 rails under every row, met4 vertical straps (1.6 um wide, 27.14 um pitch) and met5 horizontal straps (1.6 um wide, 27.2 um pitch), with each SRAM's met4 supply rings joined from the met5 straps that cross it. The SRAMs' ``vccd1`` and ``vssd1`` are tied to ``VDD`` and ``VSS``.

==========  ======  ======  =====================================================================
Pin         Layer   Use     Shapes
==========  ======  ======  =====================================================================
``VDD``     met5    power   73 horizontal straps, 1.6 um high, from x = 10.12 to 3,008.86 um (2,717.6 um beside the keep-out)
``VSS``     met5    ground  73 horizontal straps, 1.6 um high, each beside a ``VDD`` strap
==========  ======  ======  =====================================================================

The top's grid must land on these straps on met5, either by straps of its own laid over the pin shapes or by a macro grid that connects to them. The static drop limit of 3% per rail is divided between the levels, because the top's drop adds to the block's.

Routing over the block
----------------------

The block routes its signals on met1 to met4 and its grid on met1, met4 and met5. The abstract LEF obstructs li1 and met1 to met5 over the whole outline less the keep-out, so the top routes nothing across the block and takes its nets around it. The keep-out corner is free on every layer.

Clocks
------

``clk`` and ``ring_clk`` each have their own tree, and they are asynchronous to each other. Each clock pin drives a clkbuf_8 beside it, the root of its tree. The tree of ``clk`` also reaches all 18 SRAM clock pins, each through its port's clock gate, and holds them within 0.14 ns of the registers' mean arrival at ss. The ``clk`` pin presents 0.0056 pF at ss (0.0042 pF of the buffer's pin and 0.0015 pF of wire). Insertion delays are late arrivals at the register clock pins, without the derates:

==========  =============  =========  ==================  =========  ====================
Clock       Corner         Registers  Insertion (ns)      Mean (ns)  SRAM pins from mean
==========  =============  =========  ==================  =========  ====================
clk         ss_100C_1v60   8,832      3.696 to 4.090      3.897      -0.140 to +0.119 ns
clk         ff_n40C_1v95   8,832      1.348 to 1.505      1.442      -0.064 to +0.037 ns
ring_clk    ss_100C_1v60   168        1.569 to 1.655      1.590
ring_clk    ff_n40C_1v95   168        0.584 to 0.614      0.593
==========  =============  =========  ==================  =========  ====================

Register skew is therefore 0.394 ns on ``clk`` and 0.086 ns on ``ring_clk`` at the slow corner, and 0.157 ns and 0.030 ns at the fast corner. With the derates, as the clock report and sign-off read them, the latest ``clk`` sink arrives at 4.347 ns at ss (4.342 ns in releases 2.0 and 2.1, 4.947 ns in release 2.2, 4.72 ns in release 1.2): the tree is release 2.1's, and the ring mend's wires beside two of its trunk nets add 4.4 ps. The spread is inside the block, and the port registers stand within 0.18 ns of the mean (sign-off's port skew). The Liberty views carry the same arrivals as their min and max clock tree paths, so the top can balance its own registers against them. From release 2.0 the equalizer, the SOVA and the RS decoder have no unit clock gate, which shortens the tree by three levels.

Port timing
-----------

Every port budget is counted from the block's mean register clock arrival, not from the clock port. The hand-off SDC fixes this by a reference pin on the register nearest the mean at both corners. A top that times the block against its own clock must therefore give the neighbouring registers about the block's insertion delay (3.90 ns slow, 1.44 ns fast), or the budgets below move by the difference.

=============  ================================  ======  =======  ====================  ====================  ==============
Interface      Ports                             Input   Output   Setup, ss, 90 MHz     Setup, ss, 80 MHz     Hold, ff
=============  ================================  ======  =======  ====================  ====================  ==============
demodulator    ``sample_*``, ``descriptor_*``    5.0     5.0      1.045 / 2.497         2.434 / 3.886         0.154 / 0.373
MAC            ``byte_*``, ``status_*``          5.6     5.6      1.225 / 1.193         2.614 / 2.582         0.350 / 0.453
register ring  ``ring_in``, ``ring_out``         20.0    20.0     28.181 / 27.438       28.181 / 27.438       0.203 / 0.420
scan           ``scan_in``, ``scan_out``         5.0     5.6      2.104 / 1.133         3.493 / 2.522         0.148 / 0.266
=============  ================================  ======  =======  ====================  ====================  ==============

Input and output budgets are the external delays in ns that the block allows, min delays are 0, and slack is given as input / output in functional mode. The register ring budget is on ``ring_clk`` (50 ns), and chain 7's scan ports are on ``ring_clk`` with 5.0 and 5.6 ns. Every ready and valid output leaves a register, and ``byte_ready`` and ``status_ready`` reach the load enables of the output registers directly, so the MAC's ready inputs are not registered inside the block. From release 1.2 several inputs (``descriptor_valid``, ``sample_valid``, ``status_ready`` among them) also reach the enables of register clock gates, whose clock runs ahead of the registers' mean, so the demodulator's input slack fell from 2.372 to 1.174 ns at 80 MHz in release 1.2 (1.347 ns in release 1.3, 2.447 ns in releases 2.0 and 2.1, 2.175 ns in release 2.2, 2.434 ns in release 2.3); the timing views carry these as setup arcs of the inputs. The outputs leave from buffers at the east edge. At 90 MHz every port keeps at least 1.04 ns of setup slack. Outputs are timed into 0.02 pF on the MAC side and 0.01 pF elsewhere, and inputs are driven by a sky130_fd_sc_hd__buf_4. Every input pin presents its buffer and at most 20 um of wire, 0.0056 pF or less; the timing views give each pin's capacitance.

The resets ``rst_n`` and ``ring_rst_n`` have no budget. They are bounded to one core period (11.111 or 12.5 ns) by a maximum delay and enter through reset synchronizers, so the top may drive them from any clock or none. The reset sequence, and what a reset of one domain alone does, are in the interface note (section "Resets"). Both clocks must run while their reset is asserted. After power-up, ``ring_rst_n`` stays low for at least 40 ``ring_clk`` edges with ``ring_in`` at 0, so that the pass-through register holds no power-up bits when the reset ends. Behind another node of this kind, count the edges from when that node's output is idle.

Scan
----

Every flop is a scan flop, stitched into eight chains by placement. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, so no chain crosses a clock. Chain lengths are those of the same build:

=======  ========  =========================
Chain    Clock     Flops
=======  ========  =========================
0 to 5   clk       1,260 each
6        clk       1,254
7        ring_clk  168
=======  ========  =========================

``scan_en`` selects shift, and ``test_mode`` bypasses both reset synchronizers with their reset pins, so the tester controls the resets directly. Besides the functional mode the block is timed in two test modes:

=======  ==============================  ==================  ==========  ====================================
Mode     Case analysis                   clk                 ring_clk    Port budgets
=======  ==============================  ==================  ==========  ====================================
func     scan_en = 0, test_mode = 0      11.111 or 12.5 ns   50 ns       as in the port table
shift    scan_en = 1, test_mode = 1      40 ns               40 ns       10 ns in and out on every port
capture  scan_en = 0, test_mode = 1      40 ns               40 ns       10 ns in and out on every port
=======  ==============================  ==================  ==========  ====================================

In shift the re-estimator's unit gate and every register clock gate take ``scan_en`` as their test enable and are open. From release 2.1 every SRAM port is held deselected while ``scan_en`` is 1, and its clock gate is held closed, so the SRAMs keep their contents over shift and the nine macros are not clocked (specification, "SRAM test hold"). Up to release 2.0 the scrambled selects wrote the SRAMs at random through shift.

In capture every gate follows its functional enable from the scanned state, so the tester's patterns must model the gates. The enables are timed as clock gating checks at the gates' latches, as in the functional mode. A scanned SRAM select and write can still write the SRAM at the capture edge (the capture half of design review G12), so patterns must treat SRAM contents as unknown after any capture. Scanning the select registers low protects the contents for one capture pulse only.

``scan_en`` and ``test_mode`` may change only while ``clk`` and ``ring_clk`` are stopped low, at least 10 ns before the next rising edge, because the paths from ``scan_en`` to the SRAM holds are timed in no mode. To enter test mode, ``test_mode`` rises and then ``scan_en``. To leave it, the order of the interface note's section "Test modes" must be kept, including its 40 ``ring_clk`` edges with ``ring_in`` at 0 before ``test_mode`` falls, which empty the ring's pass-through register of scanned bits. If ``scan_en`` and ``test_mode`` fall with ``rst_n`` high, the scanned state runs and can write the SRAMs at the first functional edges. The test-mode bench (run records 23, 25 and 26) shows both.

Both test modes hold ``test_mode`` at 1, so each reset pin reaches the clears of its domain through the bypass. The delay from the pin is bounded to one core period, but removal is not timed from it, so the tester must hold ``rst_n`` and ``ring_rst_n`` steady around every shift and capture edge. Sign-off's crossing search finds these paths in capture and takes them on their listed reason. The paths between ``clk`` and ``ring_clk`` are bounded to one core period with no hold check in every mode, so a capture that pulses both clocks must mask the first synchronizer stages and the registers that they qualify, or pulse one clock at a time. This follows from the constraints and was not tried with patterns.

We timed the three modes at every corner in the sign-off runs of the release 2.3 layout at both grades. Worst slack in ns:

=======  =====  ========  ========  ========  ========  ========  ========
Mode     Grade  Setup ss  Setup tt  Setup ff  Hold ss   Hold tt   Hold ff
=======  =====  ========  ========  ========  ========  ========  ========
func     90     0.813     3.050     3.779     0.429     0.210     0.133
shift    90     3.142     7.207     8.822     0.534     0.255     0.133
capture  90     3.142     7.207     8.822     0.429     0.210     0.133
func     80     2.202     4.439     5.013     0.429     0.210     0.133
shift    80     4.531     8.596     10.211    0.534     0.255     0.133
capture  80     4.531     8.596     10.211    0.429     0.210     0.133
=======  =====  ========  ========  ========  ========  ========  ========

Shift and capture differ between the grades only in the crossing bound between the two clocks, which is one core period.

Capture and shift give the same setup figures at every corner. The timer checks both the functional and the scan data pin of every scan flop whatever ``scan_en`` holds, and it times the gate enables in both modes, so the two modes time the same register paths. Their hold figures differ at ss and tt: capture's worst hold lies at an SRAM address pin (``u_rs_decoder.u_rsbuf``), and in shift the SRAM test hold keeps every port's clock gate closed, so the SRAM pins have no hold check there. Sign-off's crossing search takes capture's 7,707 paths from the reset pins through the bypass on their listed reason; shift is not searched, because it only shifts the chains.

Spare cells
-----------

From release 2.1 the block carries clusters of 18 spare cells, fixed in free sites of the routed layout with every input tied to the cluster's tie cell (specification, "Spare cells and metal-only changes"). Release 2.3 has release 2.1's 56: eighteen stand outside the SRAM ports' control pins and 38 at the register centroids of 300 um bins, so every register lies within 272 um of a cluster centre. A later fix can use them by changing mcon, met1 to met4 and their vias, with li1 changed only by the enclosures of new vias on cell pins. The base layers, via4 and met5 stay, and the abstract, the pins and the outline do not change. Two metal-only changes use 87 of them: the SRAM test hold an or2 and a nor2 from each SRAM port's own cluster, and the register ring mend 51 from five grid clusters and EQ's port 1 cluster round the ring's registers (specification, "Register ring mend"). The picture marks every cluster, red where a change uses spares:

.. image:: spares.png
   :width: 700
   :alt: the layout with the 56 spare clusters marked, red where an ECO uses spares (the 18 port clusters and five grid clusters), the other grid clusters in green

.. include:: spare_inventory.rst

Hand-off files
--------------

``make handoff`` writes the views below into ``build/handoff/``, with a SHA256SUMS file over them. The checksums of each release are in its release record (runs/). It reads the routed database of the layout for the chip (from release 2.3 ``build/ring_eco/layout/eco.odb`` and ``eco.gds``) and the IHP netlist of the same sources as they stand, never rebuilds them, and stops with a message when one is missing. ``make gds``, ``make hold-gds``, ``make ring-gds`` and ``make ihp-synth`` build those inputs, and ``BUILD=DIR`` points all of them at another build folder. The views of releases 1.0 and 1.1 are written by the same target at their commits (23b3065 and 1ca063d), those of release 2.0 at 126b95a, those of release 2.1 at 583b775 and those of release 2.2 at f02a862.

==========================================  ==================================================================
File                                        Contents
==========================================  ==================================================================
``iliamna_fec.gds``                         the block's GDS, a copy of the final one, SRAM layouts included
``iliamna_fec.lef``                         abstract: pins on their edges, met5 supply pins, obstructions less the keep-out
``iliamna_fec.v``                           routed netlist without supplies, fill and tap cells left out
``iliamna_fec.pg.v``                        routed netlist with ``VDD`` and ``VSS`` and every cell, for LVS
``iliamna_fec.ss_100C_1v60.lib``            timing view at the slow corner, functional mode
``iliamna_fec.ff_n40C_1v95.lib``            timing view at the fast corner, functional mode
``iliamna_fec.ss_100C_1v60.spef``           parasitics with the kit's maximum calibre rules, as sign-off extracts them
``iliamna_fec.ff_n40C_1v95.spef``           parasitics with the kit's minimum calibre rules, as sign-off extracts them
``iliamna_fec.func.sdc``                    functional mode constraints of the 80 MHz grade, self-contained
``iliamna_fec.shift.sdc``                   scan shift constraints of the 80 MHz grade, self-contained
``iliamna_fec.capture.sdc``                 scan capture constraints of the 80 MHz grade, self-contained
``iliamna_fec_90.func.sdc``                 functional mode constraints of the 90 MHz grade, self-contained
``iliamna_fec_90.shift.sdc``                scan shift constraints of the 90 MHz grade, self-contained
``iliamna_fec_90.capture.sdc``              scan capture constraints of the 90 MHz grade, self-contained
``ihp/iliamna_fec.v``                       IHP SG13G2 reference netlist (synthesis only, see the port note)
==========================================  ==================================================================

Each SDC is written from the project's constraints with the clock trees built and both corners loaded, so the port budgets stand as numbers against a reference pin and need none of the project's scripts. Each timing view is written in a session with only its own corner loaded, because with both loaded the fast view would take the slow clock-to-output and hide hold misses at the top. Each view is written from the functional SDC with its ``set_driving_cell`` lines removed, because a driver on the clock port would be counted into every arc. The views leave out the exceptions that end on a clock (the bounds between ``clk`` and ``ring_clk``, and their hold exceptions), so they are pessimistic on those crossings. The shift and capture modes have no view, and their timing must be taken from the netlist, the SPEF and their own SDC. The capture SDC differs from the shift SDC only in the case value of ``scan_en``.

The session logs in ``build/handoff/work/`` give each corner's slack and the clock and port figures above. The flow scripts are ``flow/handoff_layout.tcl``, ``flow/handoff_sdc.tcl`` and ``flow/handoff_liberty.tcl``. The SPEF files are copies of the closure report's extraction (``flow/extract.tcl``), which is sign-off's, with the date line left empty, so that, as for the GDS, a rebuild gives the same checksum.

Other checks
------------

- Neither the abstract nor the timing views were used in a top-level design, so their use at the top is untried.
- The static drop of a top-level grid feeding the met5 pins was not analysed. The block's own drop was analysed by sign-off only.

View checks
-----------

``make handoff`` ends by running ``scripts/check_handoff.py`` on the views that it wrote. The check holds the abstract and the netlist to the layout, and the timing views and the parasitics to a sign-off run of the same layout, under ``HANDOFF_SIGNOFF`` (default ``build/signoff``). It runs once for each grade: the 90 MHz functional SDC against the 90 MHz sign-off run of the ECO layout (``iliamna_fec_90_eco``) and the 80 MHz SDC against its 80 MHz run (``iliamna_fec_eco``). It fails, naming the item, on every mismatch and on any file, section or line that it cannot read. ``make handoff-check-damaged`` copies the views, moves ``ring_in`` 20 um along the north edge of the abstract and deletes the late clock-to-output arc of ``byte_valid`` from the slow view, and passes only when the check then fails with both items named.

The check compares the following:

- Abstract against the layout's DEF (``build/ring_eco/layout/eco.def``). Every signal pin must have the layer and rectangle of its DEF pin, and so the same edge. ``VDD`` and ``VSS`` must lie on met5 alone, with exactly the DEF's pin shapes. SIZE must equal the die. On every obstructed layer, and on every routing layer of the kit, the obstruction must cover the outline less the keep-out, with no rectangle in the keep-out.
- Timing views against flat timing. For every port with a budget in the functional hand-off SDC, at each corner, a slack is computed from the view's arcs under that SDC's period, uncertainty and port delays, and compared with the same port's slack in the sign-off run's timing reports (``timing/func/CORNER/sta.tsv``). The register outside the block is clocked at the flat arrival of the SDC's reference pin. Each input and the clock pin are driven by the kit's ``sky130_fd_sc_hd__buf_4`` of the same corner into the pin's capacitance, and only the load-dependent part of its delay counts, as in the flat run. The SDC's derates (0.95 and 1.05) are applied to the clock-to-output arcs, because the views carry those without derate, and not to the setup and hold arcs, which already include it. An output's load is its ``set_load`` plus the pin's own capacitance, because the view's load axis starts at that capacitance. The tolerance is 50 ps, the hold uncertainty.
- An output is an endpoint of the reports, so its flat figure is exact. The reports keep one path per endpoint, so an input's flat figure is only a bound on its worst slack. A view that reads above the bound by more than 50 ps fails. An input that reads below its bound by more, or that starts no reported path, is listed as not decided.
- The fast view must hold the fast clock-to-output: every late clock-to-output arc of the ff view must lie below the early arc of the ss view, and each view's nominal temperature and voltage must match its corner.
- Netlist against the sign-off run's ``layout/final.v``. Instances, masters, pin-to-net connections, ports and assignments must be equal, fill and tap cells aside and escapes removed from names. Both netlists are written from one database, so a structural match is an exact proof of equality.
- SPEF against the sign-off run's ``parasitics/CORNER.spef``. The net sets must be equal, and each net's total capacitance and resistance must agree within 0.5% (at least 0.1 fF and 0.5 ohm).

Results
~~~~~~~

In the release run of release 2.3 (the layout for the chip, run record 26) the check passed at both grades, with the same figures for the abstract, the netlist and the SPEF. Differences are view minus flat, in ns.

=======================  ====================================================================  ======
Item                     Result                                                                Status
=======================  ====================================================================  ======
signal pins              113 as in the DEF (west 60, east 29, north 24, south 0)               pass
supply pins              ``VDD`` and ``VSS``, 73 met5 shapes each, as in the DEF               pass
outline and obstruction  3,019.2 x 2,012.8 um, an L on 8 layers, keep-out open                 pass
netlist                  53,036 instances and 200,990 connections equal                        pass
SPEF, ss_100C_1v60       53,312 nets, total C 734.567 pF and R 7,286.2 kohm, every net equal   pass
SPEF, ff_n40C_1v95       53,312 nets, total C 596.400 pF and R 5,448.2 kohm, every net equal   pass
Liberty, ss_100C_1v60    199 figures at each grade; outputs within -0.007                      pass
                         (``status_data[8]`` setup)
Liberty, ff_n40C_1v95    197 figures at each grade; outputs within -0.003                      pass
                         (``byte_data[5]`` setup)
fast view                38 outputs, every ff arc below the ss arc                             pass
=======================  ====================================================================  ======

The largest difference on an output is 7 ps, with the view the more pessimistic, and no input reads above its flat bound by more than 50 ps, at either grade. That is acceptable because 50 ps is the hold uncertainty that every block path carries, so a top timed from the views cannot pass a hold miss that flat timing would see by more than that margin. Inputs can read well below their bound (down to -1.192 ns on the setup of ``descriptor_data[31]`` at ss), and 34 input figures are not decided at each grade. Such a figure is either a pessimistic view or a port whose worst path ends where the reports kept another input's path, and the check cannot tell which. ``rst_n`` and ``ring_rst_n`` have arcs but no budget, and are not compared.

Release 2.2's views (run 25), release 2.1's (run 24), release 2.0's (run 20), release 1.3's (run 17), release 1.2's (run 15), release 1.1's (run 13) and release 1.0's (run 11) passed the same check at 80 MHz. The same check on the layout of run 10 failed on one item, the hold of ``scan_in[5]`` at ss_100C_1v60, which the view read 98 ps above flat timing. That input had no buffer at its pin and drove 0.174 pF of wire, which the view lumps into the pin's capacitance. The scan inputs got buffers at their pins in commit 802a4c3, which the timing repair of later releases could replace. From release 1.3 every pin's buffer is fixed beside it and held. ``make handoff-check-damaged`` failed the check as required, naming ``ring_in`` and the missing arc of ``byte_valid``.

Metal fill
----------

The block carries no metal fill. Its GDS holds the kit's filler and tap cells in every row, and no shape on any fill datatype of li1 or met1 to met5. The chip's fill must cover the block's outline on li1 and met1 to met5, and must meet the kit's density rules there together with the block's own metal. The keep-out corner is empty on every layer, so its density is set by the chip alone.

The kit's density deck bounds each layer from above only. It takes the clear area (one minus the metal density) over the whole boundary of the top cell, which for the block is the die, as a single window:

- li1 and met1 to met4 need at least 40% clear area (rules ``li1.pd.1d`` and ``m1.pd.1d`` to ``m4.pd.1d``).
- met5 needs at least 24% clear area (rule ``m5.pd.1d``).

The deck has no minimum density and no sliding window, so no deck of the kit checks on the block the minimum density that the chip's fill is there to reach.

The sign-off configuration runs the density deck with the main deck (``density = true``), so it ran on the GDS that is handed off, with 0 markers in the whole runs of the release 2.3 release run at both grades. The clear areas below are those of release 1.2's GDS (run 15); those of releases 1.3 and 2.0 were not tabulated:

=====  ==========  ==========  =======
Layer  Clear area  Limit       Markers
=====  ==========  ==========  =======
li1    85.7%       40% clear   0
met1   78.5%       40% clear   0
met2   90.1%       40% clear   0
met3   92.3%       40% clear   0
met4   89.1%       40% clear   0
met5   88.6%       24% clear   0
=====  ==========  ==========  =======

The inside of the SRAMs is a black box to the main deck but is counted in the densities.

Pin centres
-----------

The table below is written from the pin map by ``make pin-map``, and CI compares it with the plan.

.. include:: pin_map.rst
