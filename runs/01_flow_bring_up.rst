Run 01: flow bring-up on a stand-in top
=======================================

Before the unit RTL landed, the flow was brought up on a stand-in top in the build folder (never committed): the real port list, the nine memory wrappers, both reset synchronizers, a clock gate, a ring crossing and about 30,000 cells of registered logic. It ran synthesis, floorplan, power grid, scan swap, timing-driven global placement, scan stitch and detailed placement under make.

- Die 2917.2 x 1944.8 um at a planned utilization of 0.449, 45,534 taps, pins on their edges, no grid shape in the keep-out and strap pairs on its inner edges.
- Scan: 3,574 flops swapped, chains 0 to 6 of 503 flops and chain 7 of 53, none ending on a synchronizer's first stage.
- After detailed placement: setup -0.441 ns, TNS -15.4 ns, all on reset recovery across the die; clk paths +0.324 ns; hold +0.064 ns.

The recovery misses came from the unbuffered reset net of the stand-in. On the real RTL (run 02 onwards) reset recovery had +0.3 to +0.6 ns after placement, so no change was needed. The early sign-off check on this placement passed lock, constrained, sdc and the tap rule. Exceptions failed on 2 of 10 items only because the stand-in had no path from clk to ring_clk.
