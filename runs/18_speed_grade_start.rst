Run 18: release 1.3 at 90 MHz, the starting point of release 2.0
================================================================

The release 1.3 layout (the working build of commit 9161a42, whose DEF and GDS equal the release run's, run 17) was timed at 11.111 ns by sign-off's timing checks alone: ``signoff run signoff/iliamna_fec_90.toml --only timing`` on commit 2725553, with the constraints' core period passed as 11.111 ns in every mode. The sdc check passed against the 90 MHz limits (33 items), and so did parasitics, corners, clocks, electrical, constrained and exceptions.

::

    FAIL  slack        65 of 66 items passed, 603 s
            fail setup/func/ss_100C_1v60: -0.61777 ns (at least 0), u_reestimator.u_estimator.product_sign[1][0]$_DFF_PP0_/Q to u_reestimator.u_estimator.pair_im[16]$_DFF_PP0_/D; 348 of 19227 endpoints miss, by 59.91 ns in all
    figures: period_ns=11.111 setup_slack_ns=-0.61777 hold_slack_ns=0.13886 timed_endpoints=80579 exceptions=12 excepted_endpoints=31452 max_delays_ns=11.111

Everything but functional setup at ss passes at 11.111 ns:

=================================== ============ ==================================================================
Item                                Slack (ns)   Path
=================================== ============ ==================================================================
setup, func, ss                     -0.618       estimator ``product_sign[1][0]`` to ``pair_im[16]``
hold, every mode, ff                +0.139       descriptor queue ``spare_data[15]`` within the frame store
setup, shift and capture, ss        +2.905       ``lost_count[0]`` to the ring's ``lost[14]`` (crossing bound)
recovery, func, ss                  +4.720       core reset synchronizer to an SRAM wrapper's ``p0_reading``
removal, func, ff                   +0.153       ring reset synchronizer to ``port_open``
output budget, func, ss             +1.171       ``status_data[1]``
=================================== ============ ==================================================================

Path classes
------------

``flow/path_classes.tcl`` reports every setup path under +0.20 ns at ss in full (one per endpoint, 630 paths) from sign-off's database and extraction, and ``scripts/path_classes.py`` sorts them by the units of their endpoint and startpoint. For each class's worst path it counts the cells (levels) and full adders (FA) on the data path, the largest fanout on it, the distance between the two registers, the clock arrival at the launch and capture registers with derates, and the reconvergence credit. Startpoints at ports launch at the clock's mean arrival, which the input delay includes.

================================= ================================= ==== ======= ====== ====== == ====== =========== ====== ======= =====
Endpoint unit                     Startpoint unit                   Fail < +0.20 Worst  Levels FA Fanout Distance um Launch Capture CRPR 
================================= ================================= ==== ======= ====== ====== == ====== =========== ====== ======= =====
u_reestimator.u_estimator         u_reestimator.u_estimator         30   37      -0.618 21     6  25     753         4.478  4.083   0.113
u_reestimator.u_solver            u_reestimator.u_solver            49   71      -0.611 23     4  17     172         4.543  4.071   0.193
u_reestimator.u_walk              u_block_control                   24   53      -0.596 23     5  12     863         4.484  4.059   0.251
u_sova_decoder.u_acs_array        u_sova_decoder.u_acs_array        75   132     -0.389 29     2  23     110         4.513  4.093   0.114
u_reestimator.u_walk              u_reestimator.u_walk              72   111     -0.389 35     3  9      173         4.450  4.068   0.282
u_rs_decoder.u_engine             u_rs_decoder.u_engine             9    12      -0.384 23     0  17     150         4.501  4.058   0.190
u_frame_store.u_descriptor_parser u_frame_store.u_descriptor_parser 4    4       -0.335 20     5  7      42          4.499  4.043   0.113
u_sova_decoder.u_best_state       u_sova_decoder.u_acs_array        51   102     -0.301 32     0  13     302         4.473  3.996   0.114
u_equalizer                       u_equalizer                       2    2       -0.300 14     7  5      535         4.414  4.094   0.196
u_equalizer.u_walk                u_block_control                   5    11      -0.297 29     4  7      483         4.511  3.994   0.113
u_equalizer.u_demapper            u_equalizer                       7    17      -0.247 16     11 21     198         4.510  4.073   0.368
u_equalizer.u_demapper            u_equalizer.u_demapper            2    6       -0.237 17     11 9      77          4.423  3.996   0.360
u_reestimator.u_solver            u_reestimator.u_estimator         2    5       -0.195 27     5  9      58          4.541  4.091   0.193
u_equalizer.u_walk                u_equalizer.u_walk                1    1       -0.109 14     11 7      66          4.416  3.992   0.360
u_reestimator.u_reencoder         u_block_control                   6    16      -0.109 16     6  9      446         4.422  4.045   0.150
u_sova_decoder.u_best_state       u_sova_decoder.u_best_state       4    39      -0.094 32     0  14     342         4.549  4.093   0.114
(top)                             (port descriptor_valid)           3    3       -0.043 8      0  9      -           0.000  3.384   0.000
u_reestimator.u_estimator         u_block_control                   1    3       -0.039 14     1  5      422         4.422  4.035   0.114
u_frame_store.u_sample_writer     (port descriptor_valid)           1    1       -0.037 11     0  7      -           0.000  4.066   0.000
u_frame_store.u_sample_writer     u_frame_store.u_descriptor_parser 0    1       +0.114 20     0  24     50          4.498  4.075   0.113
(top)                             (port byte_ready)                 0    1       +0.141 7      0  3      -           0.000  3.443   0.000
u_equalizer                       u_equalizer.u_walk                0    2       +0.188 11     7  7      70          4.414  3.994   0.269
================================= ================================= ==== ======= ====== ====== == ====== =========== ====== ======= =====

Every worst path launches 0.32 to 0.52 ns later than it captures, and most of that is the 5% late and early derates on 4.0 to 4.5 ns of clock arrival. The two registers share only the first 1.1 to 3.7 ns of the tree, so the reconvergence credit gives back only 0.11 to 0.37 ns, and the net cost is 0.07 to 0.40 ns a class. The estimator's worst path::

    4.478    clock network delay (propagated)
    0.947    product_sign[1][0]/Q (sdfrtp_2)
    0.758    two inverters of a repaired fanout of 25
    1.168, 1.009, 0.993, 0.781    four full adders in a row (fa_1, fa_1, fa_1, fa_2)
    ...      three more full adders and 13 small gates
   14.900    data arrival time
    4.083    clock network delay (propagated) at the capture register
    0.113    clock reconvergence pessimism
   -0.650    library setup time (sdfrtp_2)
   -0.618    slack

The clock gate enables behind ``descriptor_valid`` miss because the gates stand near the root of their branches and are clocked 1.1 ns before the registers' mean arrival, from which the 5.0 ns input budget counts. Causes and fixes by class are in the specification's section "Speed grade".

SRAM reads
----------

Each SRAM port's read data reaches the wrapper's capture register half a period after the falling edge that launches it, 0.694 ns less at 11.111 ns than at 12.5 ns. The same script gives the worst setup slack into each capture register at ss, an estimate on the typical-only SRAM views under their 10% derate. The read ports keep over 3 ns:

================================================ ===========
Capture register                                 Slack (ns)
================================================ ===========
``u_frame_store.g_memory[0..3].u_memory.p0``     3.338 to 3.659
``u_frame_store.g_memory[0..3].u_memory.p1``     3.188 to 3.425
``u_equalizer.u_eq_memory.p1``                   3.852
``u_rs_decoder.u_rsbuf.p1``                      3.857
``u_sova_decoder`` SURV, DIFF0, DIFF1, both      3.599 to 4.240
================================================ ===========

Port 0 of EQ and of RSBUF is only written, so it has no capture register.
