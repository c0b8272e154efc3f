Run 19: closing 90 MHz, the trials of release 2.0
=================================================

Every trial here is a full build from synthesis to GDS at 11.111 ns on this machine with 8 threads (6 or 4 for the second placements), judged first at global route and then by the closure report, which times the routed layout on the same extraction rules as sign-off. Three layouts were also timed by sign-off's timing and power checks alone (``--only timing,power`` at 90 MHz, ``--only power`` at 80 MHz). The starting point is run record 18.

Synthesis margin
----------------

The first 2.0 build (commit 2725553, synthesis at 11.111 ns with sign-off's uncertainty) reached closure at +0.033 ns: the layout's repair at 11.111 ns alone recovers 0.65 ns, but not the +0.20 ns that the release needs. Synthesis had met its own estimate with 0.06 ns to spare. With 2.0 ns more setup uncertainty in synthesis alone (commit 36cabf9, specification "Speed grade") the netlist has 8.3% more cells, and the same flow reached +0.518 ns.

The removal of three unit gates (commit 8fb5df2, section "Clock tree" below) gave the release layout. Its flow inputs equal those of every later commit up to the release run.

============================== =============== =============== =============== =============== ===============
Figure                         1.3 at 11.111   no margin       2.0 ns margin   release 2.0     release 2.0,
                               (run 18)        (2725553)       (36cabf9)       (8fb5df2)       density 0.55
============================== =============== =============== =============== =============== ===============
synthesized cells              42,488          43,032          46,011          46,114          46,114
placement setup (flow, ideal   n/a             -1.132          -1.478          +0.399          -0.651
clocks)
clock tree setup (flow)        n/a             +0.133          +0.459          +0.658          +0.347
global route setup (flow)      n/a             -0.528          +0.407          +0.526          +0.157
overflow, tracks over the      6,159           8,410           2,435           5,501           3,786
adjusted capacity
router violations              0               0               0               0               0
closure setup, ss (ns)         n/a             +0.033          +0.518          +0.813          +0.483
closure hold, ff (ns)          n/a             +0.137          +0.125          +0.133          +0.133
sign-off setup, ss, 90 MHz     -0.618          not run         +0.518          +0.813          not run
sign-off hold, ff, 90 MHz      +0.139          not run         +0.122          +0.133          not run
power at 90 MHz (mW)           95.8 by the     not run         93.887          93.898          not run
                               relation
power at 80 MHz (mW)           89.182          not run         87.516          87.527          not run
clock insertion, ss (ns)       5.467           not run         4.908           4.341           5.251
clock skew, ss / ff (ns)       1.163 / 0.365   not run         0.484 / 0.197   0.412 / 0.164   0.889 / 0.298
SRAM pins from the mean (ns)   0.200           not run         0.200           0.140           0.155
largest sink transition (ns)   0.22            not run         0.213           0.215           0.796
============================== =============== =============== =============== =============== ===============

Clock figures come from ``make clock-report`` on the flow's extraction of each layout. Every sign-off timing run above passed its slack, clocks, electrical, corners, parasitics, sdc, constrained and exceptions checks, and every power run its power check. The whole sign-off of the release layout is run record 20.

Path classes
------------

The classes of run record 18 on the release layout (sign-off's database and extraction from the 90 MHz timing run, paths under +1.50 ns reported). A class with no path under +1.50 ns shows as over. No endpoint lies under +0.20 ns, and 560 lie under +1.50 ns.

================================= ================================= ======== ========= ==========
Endpoint unit                     Startpoint unit                   1.3 fail 1.3 worst 2.0 worst 
================================= ================================= ======== ========= ==========
u_reestimator.u_estimator         u_reestimator.u_estimator         30       -0.618    +1.169    
u_reestimator.u_solver            u_reestimator.u_solver            49       -0.611    +1.096    
u_reestimator.u_walk              u_block_control                   24       -0.596    +1.048    
u_sova_decoder.u_acs_array        u_sova_decoder.u_acs_array        75       -0.389    +0.949    
u_reestimator.u_walk              u_reestimator.u_walk              72       -0.389    +0.927    
u_rs_decoder.u_engine             u_rs_decoder.u_engine             9        -0.384    +0.813    
u_frame_store.u_descriptor_parser u_frame_store.u_descriptor_parser 4        -0.335    +1.119    
u_sova_decoder.u_best_state       u_sova_decoder.u_acs_array        51       -0.301    +1.298    
u_equalizer                       u_equalizer                       2        -0.300    +1.026    
u_equalizer.u_walk                u_block_control                   5        -0.297    +1.173    
u_equalizer.u_demapper            u_equalizer                       7        -0.247    +1.238    
u_equalizer.u_demapper            u_equalizer.u_demapper            2        -0.237    over +1.50
u_reestimator.u_solver            u_reestimator.u_estimator         2        -0.195    over +1.50
u_equalizer.u_walk                u_equalizer.u_walk                1        -0.109    +1.014    
u_reestimator.u_reencoder         u_block_control                   6        -0.109    +1.323    
u_sova_decoder.u_best_state       u_sova_decoder.u_best_state       4        -0.094    +1.381    
(top)                             (port descriptor_valid)           3        -0.043    +1.441    
u_reestimator.u_estimator         u_block_control                   1        -0.039    +1.195    
u_frame_store.u_sample_writer     (port descriptor_valid)           1        -0.037    over +1.50
u_frame_store.u_sample_writer     u_frame_store.u_descriptor_parser 0        +0.114    +1.250    
(top)                             (port byte_ready)                 0        +0.141    over +1.50
u_equalizer                       u_equalizer.u_walk                0        +0.188    over +1.50
================================= ================================= ======== ========= ==========

The worst path of the release layout runs inside the RS engine (+0.813 ns, 21 cells, no full adder, a fanout of 44 on the way). The clock still costs each class's worst path 0.25 to 0.52 ns through the derates, against 0.32 to 0.52 ns in release 1.3. The SRAM read ports keep 3.48 ns or more into their capture registers (estimates on the typical-only views).

Clock tree trials
-----------------

These ran on the placement of the 2.0 ns margin layout (commit 36cabf9) and were judged at global route by ``make clock-report-groute`` (flow/groute_clock_report.tcl), which reads the global routes' parasitics, one corner a session, over the register and SRAM clock pins of ``clk``. The last row is the release layout's own global route, a different placement. The causes that they were aimed at, and why each failed, are in the specification's section "Speed grade".

=========================================================== ====== ======= ======= ========== ============ ====== ======
Trial                                                       Levels Buffers Setup   Insertion  Skew ss/ff   SRAM   Clock 
=========================================================== ====== ======= ======= ========== ============ ====== ======
release 1.3's tree (the baseline)                           16     1,364   +0.407  4.883      0.487/0.282  0.245  19.9  
a clkbuf_16 root for each region between the macros         18     1,612   +0.254  6.201      0.601/0.398  0.200  20.9  
unit gate copies of at most 16 loads within 150 um          14     1,451   -0.073  5.262      0.420/0.266  0.176  23.6  
the same, and register gates split at 10 flops              16     1,870   +0.406  6.114      0.505/0.314  0.171  27.7  
unit gate copies of at most 30 loads within 300 um          17     1,514   -0.090  6.244      0.528/0.271  0.301  22.8  
clock nets routed first, each held near its span            16     1,364   +0.407  4.883      0.487/0.282  0.245  19.9  
larger sink clusters (32 sinks, 250 um)                     15     1,005   +0.286  4.751      0.503/0.311  0.251  17.7  
clock nets on met3 and met4 at global route                 16     1,364   +0.088  5.480      0.836/0.387  0.521  20.7  
the same at the tree and at global route                    16     1,559   +0.068  5.684      0.469/0.245  0.270  21.4  
the same without the trunk rule                             16     1,559   +0.411  5.472      0.503/0.233  0.328  21.4  
three unit gates removed (release layout)                   13     1,133   +0.516  4.307      0.351/0.250  0.144  n/a   
=========================================================== ====== ======= ======= ========== ============ ====== ======

Setup is the global route stage's own figure in ns, insertion, skew and the SRAM pins' offset from the registers' mean are in ns at ss (skew also at ff), and clock is the clock group in mW at ss with default activity, a relative figure only. On this placement no clock net carried more than 415 um over its pin-to-pin length, so the detours of release 1.3 were absent, and routing the clock nets first changed no wire. The tree builder's clustering, its buffer distance and slew aims and building each gate's net alone were also probed; none helped, and building each net alone left 2.6 ns of skew and no tree on ``ring_clk``.

The removal of the equalizer, SOVA and RS unit gates was then built in full (the release column above): 13 levels and 1,133 buffers, against 16 and 1,365 on the routed layout with the unit gates.

Second placement
----------------

At a placement density of 0.55 in place of 0.5, the release flow reached +0.483 ns at closure, so the timing fix holds on another placement. Its tree is worse: 5.25 ns of insertion, 0.89 ns of skew at ss, and one leaf net whose sinks span the descriptor parser and the equalizer, about 470 um apart, with a 0.80 ns transition at its far sinks at ss. Its sign-off clocks check (150 ps at typical) was not run. The same flow on the 2.0 ns margin netlist with its unit gates reached only +0.088 ns at density 0.55.

Not run
-------

The layouts other than the release layout had no whole sign-off run, and those without a sign-off column above no power or sign-off timing run. DRC and LVS were run on the release layout only (run record 20).
