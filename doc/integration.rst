Integration notes
=================

iliamna-fec is delivered as a hard macro for sky130_fd_sc_hd. Its routed netlist holds 55,651 standard cells (fill and taps aside) and nine SRAM macros. It runs its core at 80 MHz and its register ring at 20 MHz, and takes its supplies on met5. These notes give what chip integration needs to place, power, clock, time and test the block. The ports and their behaviour are in the interface note, and the internal organisation is in the specification.

Unless a figure names another source, it comes from ``make handoff`` on the routed database after the electrical ECO (``build/eco``, flow of commit d1ccad4), which is the layout of the third whole sign-off run. The hand-off run extracts parasitics with the kit's calibre rules (maximum at ss_100C_1v60, minimum at ff_n40C_1v95) and times each corner with the block's own constraints, so these are the flow's timing figures and not sign-off's. Every timing figure on an SRAM pin is an estimate, because the SRAM views are characterized at the typical corner only and carry a 10% derate.

Outline and pins
----------------

The macro is a 3,019.2 x 2,012.8 um rectangle with its origin at the lower left corner. It is meant to be placed unrotated (R0), so that the pin edges below match the chip's data flow. The core sits 10.12 um inside the west and east edges and 10.88 um inside the north and south edges.

======  =====  ====  ==============================  ===============================================
Edge    Layer  Pins  Span                            Ports
======  =====  ====  ==============================  ===============================================
west    met3   60    y = 1,008.1 to 1,312.7 um       ``sample_*``, ``descriptor_*``
east    met3   29    y = 1,046.2 to 1,201.2 um       ``byte_*``, ``status_*``
north   met2   24    x = 20.5 to 2,997.6 um          ``clk``, ``rst_n``, ``ring_*``, ``scan_*``, ``test_mode``
south   none   0
======  =====  ====  ==============================  ===============================================

Every signal pin is a 0.8 x 0.3 um rectangle (met3) or a 0.14 x 0.485 um rectangle (met2) touching the outline. The GDS carries each pin shape on the pin datatype and again on the drawing datatype, so the top's wires join them in the deck.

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
``VDD``     met5    power   74 horizontal straps, 1.6 um high, from x = 10.12 to 3,008.86 um (2,717.6 um beside the keep-out)
``VSS``     met5    ground  74 horizontal straps, 1.6 um high, each beside a ``VDD`` strap
==========  ======  ======  =====================================================================

The top's grid must land on these straps on met5, either by straps of its own laid over the pin shapes or by a macro grid that connects to them. The static drop limit of 3% per rail is divided between the levels, because the top's drop adds to the block's.

Routing over the block
----------------------

The block routes its signals on met1 to met4 and its grid on met1, met4 and met5. The abstract LEF obstructs li1 and met1 to met5 over the whole outline less the keep-out, so the top routes nothing across the block and takes its nets around it. The keep-out corner is free on every layer.

Clocks
------

``clk`` and ``ring_clk`` each have their own tree, and they are asynchronous to each other. The tree of ``clk`` also reaches all 18 SRAM clock pins, which the flow keeps within 200 ps of the registers' mean arrival. Insertion delays are late arrivals at the register clock pins, without the derates:

==========  =============  =========  ==================  =========  ====================
Clock       Corner         Registers  Insertion (ns)      Mean (ns)  SRAM pins from mean
==========  =============  =========  ==================  =========  ====================
clk         ss_100C_1v60   8,836      4.833 to 5.089      4.954      -0.121 to +0.090 ns
clk         ff_n40C_1v95   8,836      1.709 to 1.805      1.765      -0.055 to +0.026 ns
ring_clk    ss_100C_1v60   168        1.579 to 1.633      1.591
ring_clk    ff_n40C_1v95   168        0.586 to 0.600      0.592
==========  =============  =========  ==================  =========  ====================

Register skew is therefore 0.256 ns on ``clk`` and 0.054 ns on ``ring_clk`` at the slow corner, and 0.096 ns and 0.014 ns at the fast corner. The Liberty views carry the same arrivals as their min and max clock tree paths, so the top can balance its own registers against them.

Port timing
-----------

Every port budget is counted from the block's mean register clock arrival, not from the clock port. The hand-off SDC fixes this by a reference pin on the register nearest the mean at both corners. A top that times the block against its own clock must therefore give the neighbouring registers about the block's insertion delay (4.95 ns slow, 1.77 ns fast), or the budgets below move by the difference.

=============  ================================  ======  =======  ================  ==============
Interface      Ports                             Input   Output   Setup, ss (ns)    Hold, ff (ns)
=============  ================================  ======  =======  ================  ==============
demodulator    ``sample_*``, ``descriptor_*``    5.0     5.0      0.226 / 3.836     0.190 / 0.312
MAC            ``byte_*``, ``status_*``          5.6     5.6      2.216 / 2.686     0.138 / 0.296
register ring  ``ring_in``, ``ring_out``         20.0    20.0     28.208 / 27.004   0.247 / 0.681
scan           ``scan_in``, ``scan_out``         5.0     5.6      3.270 / 2.972     0.175 / 0.253
=============  ================================  ======  =======  ================  ==============

Input and output budgets are the external delays in ns that the block allows, min delays are 0, and slack is given as input / output in functional mode. The register ring budget is on ``ring_clk`` (50 ns), and chain 7's scan ports are on ``ring_clk`` with 5.0 and 5.6 ns. Every ready and valid output leaves a register, and ``byte_ready`` and ``status_ready`` reach the load enables of the output registers directly, so the MAC's ready inputs are not registered inside the block. Outputs are timed into 0.02 pF on the MAC side and 0.01 pF elsewhere, and inputs are driven by a sky130_fd_sc_hd__buf_4.

The resets ``rst_n`` and ``ring_rst_n`` have no budget. They are bounded to 12.5 ns by a maximum delay and enter through reset synchronizers, so the top may drive them from any clock or none. The reset sequence, and what a reset of one domain alone does, are in the interface note (section "Resets"). Both clocks must run while their reset is asserted.

Scan
----

Every flop is a scan flop, stitched into eight chains by placement. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, so no chain crosses a clock. Chain lengths are those of the same build:

=======  ========  =========================
Chain    Clock     Flops
=======  ========  =========================
0 to 5   clk       1,260 each
6        clk       1,258
7        ring_clk  168
=======  ========  =========================

``scan_en`` selects shift, and ``test_mode`` bypasses both reset synchronizers with their reset pins, so the tester controls the resets directly. The block's internal clock gates take ``scan_en`` as their test enable and are open during shift.

======  ==============================  ========  ==========  ====================================
Mode    Case analysis                   clk       ring_clk    Port budgets
======  ==============================  ========  ==========  ====================================
func    scan_en = 0, test_mode = 0      12.5 ns   50 ns       as in the port table
shift   scan_en = 1, test_mode = 1      40 ns     40 ns       10 ns in and out on every port
======  ==============================  ========  ==========  ====================================

In shift mode the worst setup slack was 3.817 ns (ss) and the worst hold slack 0.096 ns (ff) in the same run.

Hand-off files
--------------

``make handoff`` writes the views below into ``build/handoff/``, with a SHA256SUMS file over them. It reads the routed database after the electrical ECO (``build/eco/eco.odb`` and ``eco.gds``) and the IHP netlist as they stand, never rebuilds them, and stops with a message when one is missing. ``make gds`` and ``make ihp-synth`` build those inputs, and ``BUILD=DIR`` points all three at another build folder.

==========================================  ==================================================================
File                                        Contents
==========================================  ==================================================================
``iliamna_fec.gds``                         the block's GDS, a copy of the final one, SRAM layouts included
``iliamna_fec.lef``                         abstract: pins on their edges, met5 supply pins, obstructions less the keep-out
``iliamna_fec.v``                           routed netlist without supplies, fill and tap cells left out
``iliamna_fec.pg.v``                        routed netlist with ``VDD`` and ``VSS`` and every cell, for LVS
``iliamna_fec.ss_100C_1v60.lib``            timing view at the slow corner, functional mode
``iliamna_fec.ff_n40C_1v95.lib``            timing view at the fast corner, functional mode
``iliamna_fec.ss_100C_1v60.spef``           parasitics with the kit's maximum calibre rules
``iliamna_fec.ff_n40C_1v95.spef``           parasitics with the kit's minimum calibre rules
``iliamna_fec.func.sdc``                    functional mode constraints, self-contained
``iliamna_fec.shift.sdc``                   scan shift constraints, self-contained
``ihp/iliamna_fec.v``                       IHP SG13G2 reference netlist (synthesis only, see the port note)
==========================================  ==================================================================

Each SDC is written from the project's constraints with the clock trees built and both corners loaded, so the port budgets stand as numbers against a reference pin and need none of the project's scripts. Each timing view is written in a session with only its own corner loaded, because with both loaded the fast view would take the slow clock-to-output and hide hold misses at the top. Each view is written from the functional SDC with its ``set_driving_cell`` lines removed, because a driver on the clock port would be counted into every arc. The views leave out the exceptions that end on a clock (the bounds between ``clk`` and ``ring_clk``, and their hold exceptions), so they are pessimistic on those crossings. The shift mode has no view, and its timing must be taken from the netlist, the SPEF and the shift SDC.

The session logs in ``build/handoff/work/`` give each corner's slack and the clock and port figures above. The flow scripts are ``flow/handoff_layout.tcl``, ``flow/handoff_spef.tcl``, ``flow/handoff_sdc.tcl`` and ``flow/handoff_liberty.tcl``.

Checks of the views
-------------------

- The abstract LEF was read back on its own (115 pins, an L-shaped obstruction on 8 layers), and both timing views were read back as libraries. Neither was used in a top-level design, so their use at the top is untried.
- The hand-off netlist, the slow SPEF and the functional SDC of the second whole run's database were read back into a standalone static timing session without any project script. It gave +0.11 ns of setup slack and +0.40 ns of hold slack at the slow corner, as the hand-off session did. This was not repeated on the ECO's database.
- The timing figures above are the flow's static timing on its own extraction. Sign-off extracts and times on its own, and its figures are in the run records. On the ECO's database the two disagree at the slow corner: the hand-off session reads -0.185 ns of internal setup slack where sign-off reads a positive slack. The cause was not found. The port slacks in the table are positive in both.
- The static drop of a top-level grid feeding the met5 pins was not analysed. The block's own drop was analysed by sign-off only.
