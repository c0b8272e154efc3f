// Attaches an activity counter to every clock gate cell and to both ports of every SRAM macro.

// CLOCK GATES
// The layout may resize a gate, so every drive strength of the kit's gate is counted.
bind sky130_fd_sc_hd__sdlclkp_1 clock_activity u_activity (
  .clk    (CLK),
  .enable (GATE | SCE)
);

bind sky130_fd_sc_hd__sdlclkp_2 clock_activity u_activity (
  .clk    (CLK),
  .enable (GATE | SCE)
);

bind sky130_fd_sc_hd__sdlclkp_4 clock_activity u_activity (
  .clk    (CLK),
  .enable (GATE | SCE)
);

// SRAM PORTS
bind sky130_sram_2kbyte_1rw1r_32x512_8 clock_activity u_port0_activity (
  .clk    (clk0),
  .enable (~csb0)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 clock_activity u_port1_activity (
  .clk    (clk1),
  .enable (~csb1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 clock_activity u_port0_activity (
  .clk    (clk0),
  .enable (~csb0)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 clock_activity u_port1_activity (
  .clk    (clk1),
  .enable (~csb1)
);
