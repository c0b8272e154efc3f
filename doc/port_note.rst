Port note
=========

iliamna-fec first shipped on IHP SG13G2 and is laid out here on sky130_fd_sc_hd. Both kits build the same RTL. Every kit cell stands behind one of five wrapper modules, and each kit has its own copy of them: ``rtl/sky130/`` for the layout and ``rtl/ihp/`` for the IHP reference. The wrappers have the same ports on both kits. ``design.json`` lists the sky130 files and ``designs/iliamna_fec_ihp.json`` the IHP ones, and the two lists differ only in these five files. The netlists handed off for both kits are built from a copy of these sources with the two patches of eco/ applied, the SRAM test hold and the register ring mend (specification, "Register ring mend").

==========================  ===================================  ===================================
Wrapper                     sky130                               IHP SG13G2
==========================  ===================================  ===================================
``memory_512x32``           sky130_sram_2kbyte_1rw1r_32x512_8    RM_IHPSG13_2P_512x32_c2_bm_bist
``memory_256x32``           sky130_sram_1kbyte_1rw1r_32x256_8    RM_IHPSG13_2P_256x32_c2_bm_bist
``clock_gate``              sky130_fd_sc_hd__sdlclkp_4           sg13g2_slgcp_1
``synchronizer``            two plain flops                      two plain flops
``reset_synchronizer``      three plain flops and two muxes      three plain flops and two muxes
==========================  ===================================  ===================================

Memories
--------

Every memory is a two-port macro on both kits. Port 0 of the wrapper reads or writes and port 1 only reads.

========  =========================================  =================  =================================  ================================
Memory    Instance                                   Wrapper            sky130 macro                       IHP macro
========  =========================================  =================  =================================  ================================
FS0       ``u_frame_store.g_memory[0].u_memory``     ``memory_512x32``  sky130_sram_2kbyte_1rw1r_32x512_8  RM_IHPSG13_2P_512x32_c2_bm_bist
FS1       ``u_frame_store.g_memory[1].u_memory``     ``memory_512x32``  sky130_sram_2kbyte_1rw1r_32x512_8  RM_IHPSG13_2P_512x32_c2_bm_bist
FS2       ``u_frame_store.g_memory[2].u_memory``     ``memory_512x32``  sky130_sram_2kbyte_1rw1r_32x512_8  RM_IHPSG13_2P_512x32_c2_bm_bist
FS3       ``u_frame_store.g_memory[3].u_memory``     ``memory_512x32``  sky130_sram_2kbyte_1rw1r_32x512_8  RM_IHPSG13_2P_512x32_c2_bm_bist
EQ        ``u_equalizer.u_eq_memory``                ``memory_256x32``  sky130_sram_1kbyte_1rw1r_32x256_8  RM_IHPSG13_2P_256x32_c2_bm_bist
SURV      ``u_sova_decoder.u_surv``                  ``memory_256x32``  sky130_sram_1kbyte_1rw1r_32x256_8  RM_IHPSG13_2P_256x32_c2_bm_bist
DIFF0     ``u_sova_decoder.u_diff0``                 ``memory_256x32``  sky130_sram_1kbyte_1rw1r_32x256_8  RM_IHPSG13_2P_256x32_c2_bm_bist
DIFF1     ``u_sova_decoder.u_diff1``                 ``memory_256x32``  sky130_sram_1kbyte_1rw1r_32x256_8  RM_IHPSG13_2P_256x32_c2_bm_bist
RSBUF     ``u_rs_decoder.u_rsbuf``                   ``memory_256x32``  sky130_sram_1kbyte_1rw1r_32x256_8  RM_IHPSG13_2P_256x32_c2_bm_bist
========  =========================================  =================  =================================  ================================

The macro itself is the instance ``u_macro`` inside each wrapper on both kits, so SRAM pins have the same hierarchical names in both netlists.

Pin mapping
~~~~~~~~~~~

The sky130 macro has a read-write port 0 and a read-only port 1 with active-low selects and a byte write mask. The IHP macro has two read-write ports A and B with active-high enables, separate read and write enables and a bit write mask. We use A as port 0 and B as port 1, and hold B's write side off.

====================  ==================================  =====================================
Wrapper signal        sky130 pin                          IHP pin
====================  ==================================  =====================================
``clk``               ``clk0``, ``clk1``                  ``A_CLK``, ``B_CLK``
``p0_enable``         ``csb0`` = not ``p0_enable``        ``A_MEN`` = ``p0_enable``
``p0_write``          ``web0`` = not ``p0_write``         ``A_WEN`` = ``p0_enable`` and ``p0_write``
(read of port 0)      implied by ``web0`` high            ``A_REN`` = ``p0_enable`` and not ``p0_write``
``p0_mask[3:0]``      ``wmask0[3:0]``, one bit a byte     ``A_BM[31:0]``, each mask bit repeated over its 8 bits
``p0_address``        ``addr0``                           ``A_ADDR``
``p0_wdata``          ``din0``                            ``A_DIN``
read data, port 0     ``dout0``                           ``A_DOUT``
``p1_enable``         ``csb1`` = not ``p1_enable``        ``B_MEN`` and ``B_REN`` = ``p1_enable``
``p1_address``        ``addr1``                           ``B_ADDR``
read data, port 1     ``dout1``                           ``B_DOUT``
====================  ==================================  =====================================

Pins that only the IHP macro has are tied off:

- ``B_WEN``, ``B_DIN`` and ``B_BM`` are tied to 0, so port B never writes.
- ``A_DLY`` and ``B_DLY`` are tied to 1, as the macro's datasheet asks. Its models ignore them, so no timing run covers them.
- Every BIST pin of both ports (``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``) is tied to 0, so the functional pins are always selected.

The sky130 macro's ``VERBOSE`` parameter is set to 0, which only quiets its simulation model. Its supplies ``vccd1`` and ``vssd1`` are joined to ``VDD`` and ``VSS`` by the power grid script. The IHP reference is synthesized only, so its SRAM supplies ``VDD``, ``VDDARRAY`` and ``VSS`` are not connected anywhere.

Read timing
~~~~~~~~~~~

Both macros sample a request at the rising edge that ends the request's cycle. They differ in when read data appears.

- sky130: read data changes after the falling edge of the next cycle. The view gives 0.34 ns (256 words) and 0.38 ns (512 words) after the falling clock edge, at the typical corner. At 80 MHz the read path to the capture register therefore has half a period, 6.25 ns less that delay.
- IHP: read data follows the rising edge after the macro's access time. The slow view (1.08 V, 125 C) gives about 5.25 ns (256 words) and 6.56 ns (512 words) after the rising edge, which leaves 3.4 ns and 2.1 ns of the 8.695 ns period.

Each wrapper loads the macro's read data into a capture register at the end of the cycle after the request, enabled by a registered copy of that port's read request. Data is therefore usable from cycle n + 2 for a read requested in cycle n, and it holds until the next read of the port completes, on both kits. The capture register is the only load of the macro's outputs, so nothing computes on read data before it. This matters on sky130, where half a period is all the read path has, and the IHP wrapper keeps the same structure so that the cycle behaviour does not change between kits.

Both wrappers assert in simulation that port 0 never writes the address that port 1 reads in the same cycle. Neither macro defines a result for that case.

Clock gate
----------

The re-estimator has one ``clock_gate`` (the equalizer, the SOVA and the RS decoder had one each up to release 1.3, on both kits), and each memory wrapper has one for each SRAM port, with its test enable tied low (18 in all). On both kits it is a latch-based integrated clock gate with a scan enable, and the pins map one to one. Synthesis adds the same cell in front of every register bank of four bits or more (511 on sky130 and 1,242 on IHP in release 1.2, whose IHP cell is weaker, so its banks are smaller; release 2.0's IHP netlist has 1,261 sg13g2_slgcp_1 gates of every kind), with the test enable tied low in the netlist and joined to ``scan_en`` by the layout on sky130.

==================  ==============================  ==============================
Wrapper port        sky130_fd_sc_hd__sdlclkp_4      sg13g2_slgcp_1
==================  ==============================  ==============================
``clk``             ``CLK``                         ``CLK``
``enable``          ``GATE``                        ``GATE``
``test_enable``     ``SCE``                         ``SCE``
``gated_clk``       ``GCLK``                        ``GCLK``
==================  ==============================  ==============================

The sky130 wrapper and synthesis take drive strength 4. The layout's repairs before the clock tree may resize a gate, and the tree stage copies the unit gate and widely spread register gates under names ending in ``_copyN`` and then holds every gate at its size. The IHP library has the scan-enabled gate in strength 1 only.

Synchronizers
-------------

``synchronizer`` is two flops with an asynchronous active-low reset, and ``reset_synchronizer`` is three flops without a reset, whose second and third stages are muxed with the reset pin in test mode. Neither kit has a dedicated synchronizer cell, so both wrappers are written in plain RTL and their files are the same on both kits. They stay behind wrappers so that a kit with such a cell can take it without touching the rest of the design. On sky130 the scan swap turns their flops into scan flops like every other flop, and the chains are stitched so that none ends on a first stage.

The design has eight two-flop synchronizers (four in each direction between the core and the ring) and two reset synchronizers (``u_core_reset`` and ``u_ring_reset``). Their cells in the IHP netlist and the sky130 netlists of run 11:

==========================================  ==========================  ================================  ==========================
Cells                                       sky130 synthesis            sky130 layout                     IHP synthesis
==========================================  ==========================  ================================  ==========================
synchronizer flops (16)                     ``dfrtp_1``                 ``sdfrtp_1``                      ``sg13g2_dfrbpq_1``
reset synchronizer flops (6)                ``dfxtp_1``                 ``sdfxtp_1``, one ``sdfxtp_2``    ``sg13g2_dfrbpq_1``
test mode muxes of the resets (4)           ``mux2_1``, one ``mux2_2``  ``mux2_1``, ``mux2_4``, ``mux2_8``  ``sg13g2_mux2_1``
==========================================  ==========================  ================================  ==========================

The sky130 names drop the ``sky130_fd_sc_hd__`` prefix. Every IHP flop has a reset pin, so the reset synchronizer's flops, which have none in the RTL, take a tied ``RESET_B``. The layout's scan flops and mux sizes come from the scan swap and the timing repair.

What stays the same
-------------------

- Every RTL file outside ``rtl/sky130/`` and ``rtl/ihp/``.
- The wrappers' ports and their cycle behaviour, including the capture registers and the assertions.
- The reset scheme, the two clock domains and their crossings.
- The port and register behaviour given in the interface note.

The constraints differ where the kits do. The IHP reference is timed at the shipping 115 MHz (8.695 ns) in ``constraints/ihp.sdc``, with the port budgets kept at the same share of the period as in the 80 MHz grade of sky130 (40% for the demodulator and 45% for the MAC; the 90 MHz grade keeps the same budgets in ns). It drives inputs with sg13g2_buf_4 and needs no SRAM derate, because the IHP SRAM views exist at the slow corner. The IHP reference has no scan insertion and no layout.
