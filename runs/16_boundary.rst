Run 16: the block boundary of release 1.3
=========================================

Release 1.3 places every pin from a planned pin map, puts a fixed buffer beside every pin, and times a capture mode. The RTL is release 1.2's, and so is the synthesized netlist. This record covers the trials on the working build of commits f3d8c90 to 9161a42, from the first floorplan with the pin map to the layout that went into the release run (run 17). The release 1.2 figures come from a rebuild of commit b59c298 on this machine, whose DEF and GDS equal run 15's byte for byte (d1512972e7e30fac, 7e9f9ce200f7178a). Routed clock figures come from ``make clock-report`` on sign-off's extraction, and closure figures from the closure report, which uses the same extraction.

Pin map and pin buffers
-----------------------

The pin map (flow/pins.toml, specification "Pin map") was planned before the first layout, with ``clk`` above the middle of the column between FS3 and DIFF0 (x = 1,712.81 um). The floorplan placed all 113 pins from it and put 113 buffers beside them: 2 clkbuf_8, 33 buf_2 and 78 buf_4, the farthest 13.15 um from its pin (``scan_in[3]``). The floorplan check passed on the placed and routed DEF, and failed as required on a copy with ``sample_data[5]`` moved 2 um along the west edge, ``ring_in`` moved to the south edge and ``pin_byte_ready`` moved 105 um into the die::

    check_floorplan: FAIL pin sample_data[5] on met3 at 0.000 1120.790 0.800 1121.090, the pin map has met3 at 0.000 1118.790 0.800 1119.090
    check_floorplan: FAIL pin byte_ready: its buffer pin_byte_ready stands 118.44 um from the pin
    check_floorplan: FAIL pin ring_in: its buffer pin_ring_in stands 2000.79 um from the pin

Three flow scripts had to follow the buffers. The scan swap and the scan stitch connected ``scan_en`` and the chains to the port nets, which now hold only the pin and its buffer, and the held ``scan_out`` buffers refused the stitch's reconnection (ODB-0370 and ODB-0373). They now use the buffers' core nets, and the stitch lifts the hold of a ``scan_out`` buffer for its one connection.

Global route against release 1.2
--------------------------------

The pin map was judged at global route. Overflow is summed over 302 x 201 um regions from the congestion reports, release 1.2 / release 1.3, in tracks over the adjusted capacity; every edge still had free tracks in both:

::

    y \ x (um)                 0        301        603        905       1207       1509       1811       2113       2415       2717
     1610 to  1811     0/53       0/0        1/1        3/0        0/0        0/1        1/0        2/0        2/0        0/0    
     1408 to  1610    20/10       0/0        0/0        0/0        0/0        3/15      23/37       0/0        6/0        0/0    
     1207 to  1408    14/0        0/0        4/92       3/4     1076/1210    57/43     128/217    664/665    221/378      0/0    
     1006 to  1207     0/0        0/0       35/116     13/26      44/80       0/0        3/73    1162/1132   257/568      0/0    
      805 to  1006     0/0        0/0        1/13      47/44     108/123      0/0       51/31    1313/1146   345/469      0/0    
      603 to   805     0/0        0/0        0/0        3/7       44/53       0/0       43/20     364/352     98/136      0/0    
      402 to   603     0/1        0/0        0/0        0/0        0/0       12/28       0/0        0/0        0/0        0/0    
      201 to   402     0/0        0/0        1/0        0/0        0/0        7/12       4/2        0/0        2/1        0/0    

Columns are 302 um wide and start at the x given; rows 0 and 9 had no overflow in either release.

The total rose from 6,185 to 7,159 tracks (4,140 to 4,736 edges). The largest rises are east of the DIFF column (column 8, rows 4 to 6), where the output stage now stands at its fixed pin buffers on the east edge rather than 900 um inside, and in the channel between EQ and FS3 (column 4, row 6). Detailed routing was clean in both. Port paths at global route, worst setup slack at ss and hold slack at ff in the functional mode (flow/port_report.tcl, estimated wires):

==========  =================================  =================================
Interface   Release 1.2, in / out (ns)         Release 1.3, in / out (ns)
==========  =================================  =================================
sample      +1.370, +0.198 / +4.518, +0.530    +1.146, +0.338 / +3.952, +0.900
descriptor  +0.979, +0.205 / +3.989, +0.813    +1.146, +0.228 / +3.506, +0.920
byte        +2.172, +0.242 / +3.126, +0.509    +1.521, +0.423 / +3.471, +0.453
status      +1.594, +0.674 / +3.401, +0.526    +2.306, +0.416 / +3.306, +0.397
ring        +28.442, +0.160 / +26.426, +0.770  +28.416, +0.175 / +27.710, +0.397
scan        +2.621, +0.341 / +1.927, +0.374    +3.126, +0.209 / +3.271, +0.338
==========  =================================  =================================

Each cell gives setup, hold. No interface lost its margin, and the pin map went on to detailed routing.

The clock tree
--------------

The first layout closed badly: closure setup -0.368 ns (``u_block_control.block_modulation[0]`` into the equalizer's walk) and a clock insertion of 6.35 ns with 1.29 ns of skew at ss. Per-sink arrivals without derates showed two faults. The bulk of the sinks arrived 0.8 ns later than in release 1.2 (4.91 to 5.29 ns against 4.06 to 4.45 ns), because the tree built from the new root was deeper (15 levels, its first buffer 150 um from the pin buffer); and about 60 sinks arrived another 0.3 to 0.8 ns later still, behind a few clock nets that the router had led far round EQ. ``clknet_leaf_0__00586__copy1`` was routed with 2,364 um of wire for a half perimeter of 483 um, and the worst such net of release 1.2 had 1,256 um for 611 um.

Trials, each from the same synthesized netlist (routed and extracted; slack from the closure report before the ECO's hold and flop edits; power from sign-off's power check on that layout, ``--only power``):

=======================================================  =============  =========  ===========  ========  =======
Trial                                                    Closure        Insertion  Skew         SRAM      Power
                                                         setup / hold   ss (ns)    ss / ff      ss (ns)   (mW)
=======================================================  =============  =========  ===========  ========  =======
release 1.2 (rebuild of run 15)                          +0.855/+0.122  4.72       0.46 / 0.17  0.18      89.65
clk at x = 1,712.81, trunk rule above the leaves         -0.368/+0.079  6.35       1.29 / 0.43  0.27      not run
clk at x = 1,849.89 (above the sinks' median x)          +0.761/+0.031  6.20       1.55 / 0.54  1.05      not run
clk at x = 1,468.55 (where releases 1.0 to 1.2 had it)   +0.767/+0.125  5.47       1.17 / 0.37  0.20      89.18
as above, trunk rule on the top six levels only          +0.840/+0.093  5.18       0.89 / 0.34  0.56      90.10
as above, no trunk rule of our own                       +0.116/+0.088  5.15       0.93 / 0.33  0.16      89.25
=======================================================  =============  =========  ===========  ========  =======

Release 1.2's figures are those of run 15 (sign-off slack and power), which the rebuild reproduced in its closure and clock reports.

``clk`` at 1,468.55 um gave a tree whose bulk arrives as early as release 1.2's (4.10 to 4.37 ns without derates), and the pin map keeps it there. What remained were the detours. On that layout the worst clock net, ``clknet_leaf_1__00580__copy18``, had 2,210 um of wire for a half perimeter of 469 um: its global route guides lay on li1, met1 and met2 only, 2,822 um of them, round EQ. It carried the trunk rule (double width and spacing on met3 and met4), and the channel between EQ and FS3, 66 um high, has the highest overflow of the die. Limiting the rule to the top six levels removed that detour and gave the best skew, but the router then led two other nets round EQ (``clknet_leaf_141_pin_clk_core``, 1,941 um for 463 um, without the rule), and that layout drew 90.10 mW, over the goal of 90 mW; a whole sign-off run of it (with the ECO's hold cells) failed on the goal alone, with every other check passing. Three more trials were judged at global route and not routed further: clock nets held to met3 and met4 (``set_routing_layers -clock``) made the worst guides longer (3,788 against 3,057 um); letting the tree builder's repair rebalance the held tree on the global routes made the estimated skew worse (1,116 to 1,458 ps), so the repair undid its round; and global routing without timing priority left the estimated skew at 1,045 ps and lost 1.2 ns of setup.

The release layout keeps release 1.2's trunk rule, with ``clk`` at 1,468.55 um. Its clock figures miss release 1.2's, and the miss is listed in signoff/pending beside the clock tree's own targets. The cause is the router's detours of a few clock nets through the crowded channels round EQ, which the tree builder, balancing on placement estimates, cannot see.

Power
-----

Power recovery in the global route stage (``repair_timing -recover_power``) was tried on the layout with the six-level trunk rule: it saved 0.47 mW (89.63 mW) but left the routed setup slack at -0.139 ns, and a setup repair after it could not win the margin back (+0.254 ns at global route against +0.974 without the recovery), so it was not taken. The routed layouts had about 2,000 scan flops at the 2 and 4 sizes, left by the repairs before routing. The ECO round now gives the 1 size to every such flop whose output paths keep at least 1.5 ns of setup at ss into at most 0.04 pF. A first version compared the net's capacitance in farads with a bound in pF, took 1,910 flops, and left -0.248 ns on ``u_equalizer.point_q[2]``, which drives 0.164 pF; with the bound in the right unit it took 218 flops, rerouted 994 nets with no violation, and kept +0.842 ns of setup on that layout.

Hold at the end of the flow
---------------------------

The layout with the six-level trunk rule closed with a hold slack of +0.093 ns at ff (``u_frame_store.u_descriptor_parser.header_columns[2]``), under the +0.10 ns that release 1.3 must keep. The electrical ECO round now also reads the fast extraction, and puts a dlygate4sd1_1 in front of every endpoint under 0.13 ns of hold whose setup slack at ss is at least 1 ns: five cells there (+0.137 ns after), and two on the release layout (``u_equalizer.point_coef_re[1]`` and ``[2]``, +0.125 and +0.129 ns before), where it also downsized 217 flops and rerouted 950 nets with no violation. The closure report of the release layout reads +0.770 ns setup and +0.139 ns hold, and sign-off +0.771 and +0.139 ns. The flop sizes saved 0.011 mW on that layout (0.449 to 0.438 mW for the 217 flops, most of them idle in the workload), so the power margin comes from the trunk rule, not from the ECO.

Second placement
----------------

The release flow with a global placement density of 0.55 in place of 0.5 (``PLACE_DENSITY=0.55``), from the same floorplan, routed clean and closed at +0.436 ns setup and +0.131 ns hold, with 9,087 tracks of global route overflow over the adjusted capacity (5,656 edges, all with free tracks). Its ECO round downsized 138 flops and needed no delay cell. Its tree gave an insertion of 5.58 ns at ss, a skew of 0.47 ns at ss and 0.17 ns at ff, 0.21 ns at the SRAM pins at ss and a sink slew of 0.22 ns; release 1.2's second placement gave 5.02, 0.67, 0.26 and 0.32 ns. Its pins and pin buffers passed the floorplan check.

Before and after
----------------

Release 1.2 is run 15 and its rebuild here; release 1.3 is the recorded run of run 17 and ``make checks`` and ``make handoff`` on the same layout. Capture was timed on the release 1.2 layout by a run of sign-off's timing and crossing checks alone (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings``), with constraints/capture.sdc. Port slacks are those of the hand-off sessions (setup at ss, hold at ff, functional mode, input / output).

=======================================  ====================================  ======================================================
Figure                                   Release 1.2                           Release 1.3
=======================================  ====================================  ======================================================
west pins, y (um)                        885.7 to 1,114.2, groups interleaved  descriptor 879.6 to 1,059.1, sample 1,080.9 to 1,216.9
east pins, y (um)                        853.1 to 929.2                        byte 800.0 to 854.4, status 876.2 to 968.7
north pins, x (um)                       20.5 to 2,997.6                       1,468.6 to 1,757.0 in four groups
largest input pin load, ss / ff (pF)     0.187 / 0.161 (``sample_data[22]``)   0.0056 / 0.0055 (``clk``)
farthest pin cell (um)                   1,045.5 (``sample_data[22]``)         13.15 (``scan_in[3]``)
pins on more than one cell               1                                     0
``clk`` pin load at ss (pF)              0.033                                 0.0056
demodulator setup / hold (ns)            1.174 / 4.090, 0.143 / 0.379          1.347 / 4.224, 0.263 / 0.349
MAC setup / hold (ns)                    1.589 / 3.314, 0.275 / 0.447          1.529 / 2.275, 0.396 / 0.394
register ring setup / hold (ns)          28.418 / 26.451, 0.175 / 0.714        28.397 / 27.703, 0.176 / 0.376
scan setup / hold (ns)                   2.661 / 2.099, 0.252 / 0.344          2.995 / 2.897, 0.167 / 0.289
func setup ss / tt / ff (ns)             0.855 / 4.045 / 4.922                 0.771 / 3.878 / 4.907
func hold ss / tt / ff (ns)              0.459 / 0.202 / 0.122                 0.395 / 0.216 / 0.139
shift setup ss / tt / ff (ns)            4.227 / 8.429 / 10.104                4.294 / 8.469 / 10.129
shift hold ss / tt / ff (ns)             0.459 / 0.202 / 0.122                 0.395 / 0.216 / 0.139
capture setup ss / tt / ff (ns)          4.227 / 8.429 / 10.104                4.294 / 8.469 / 10.129
capture hold ss / tt / ff (ns)           0.459 / 0.202 / 0.122                 0.395 / 0.216 / 0.139
global route overflow (tracks / edges)   6,185 / 4,140                         7,159 / 4,736
router violations, sign-off DRC markers  0, 0                                  0, 0
power (mW)                               89.65                                 89.18
macro / sequential / clock / comb.       46.6 / 15.8 / 17.9 / 9.3              46.5 / 15.8 / 17.9 / 8.8
clk insertion at ss (ns)                 4.72                                  5.47
clk skew at ss / ff (ns)                 0.46 / 0.17                           1.16 / 0.37
SRAM pins from the mean at ss (ns)       0.18                                  0.20
tree levels, buffers                     14, 1,507                             15, 1,442
placed cells, utilization                49,530, 45.9%                         49,350, 46.5%
=======================================  ====================================  ======================================================

The power groups of release 1.3 were summed from sign-off's instance powers by cell class (SRAM macros with their 36 mW of ``power.macro_mw``, flops, clock buffers and gates, the rest), with the leakage (0.1 mW) apart.

Pictures
--------

Each edge's pins with their nets and pin buffers (inputs yellow, outputs magenta), drawn by ``make pin-picture`` from the routed DEF of run 17:

.. image:: ../doc/pins_west.png
   :width: 240
   :alt: the west edge: descriptor and sample groups, each pin with its buffer in the row beside it

.. image:: ../doc/pins_east.png
   :width: 240
   :alt: the east edge: byte and status groups above RSBUF

.. image:: ../doc/pins_north.png
   :width: 700
   :alt: the north edge: clock, scan, test and ring groups, the buffers in the top row

The routed layout (``flow/picture.tcl``, 4 um a pixel):

.. image:: ../doc/layout.png
   :width: 600
   :alt: routed layout of release 1.3

Not run or not checked
----------------------

- A top-level design with the new abstract, and the capture patterns themselves.
- Power recovery after the tree with a setup repair that keeps the margin, beyond the trial above.
- The clear areas of the density deck on the release 1.3 GDS were not tabulated; the deck ran with 0 markers.
