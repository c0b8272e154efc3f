Run 03 and 04: global-route congestion at the EQ island
=======================================================

The first global route of the full design crowded up to 208% of capacity at the corner between EQ and DIFF0, where the floorplan had left EQ only 34.5 um from the DIFF column. The equalizer, the ACS array and the traceback all reach through that gap.

The floorplan script now keeps a 150 um channel between EQ and the DIFF column. EQ stays an island in the centre band, with 66 to 72 um channels towards FS1 and FS3, which get soft placement blockages. Global placement is routability-driven and sees the router's layer adjustments. The global-route stage fails when the router warns that edges need more wires than there are free tracks.

With that change (run 04) about 3,700 gcell edges exceed the reduced capacity, none exceeds the real tracks, and detailed routing finished with 0 violations and 0 antenna faults.

================================== ========== ==========
Figure                             Run 03     Run 04
================================== ========== ==========
peak global-route usage            208%       under the free tracks
router violations                  not routed 0
setup at the slow corner (ns)      n/a        +0.483
hold at the fast corner (ns)       n/a        +0.111
clock skew (ns)                    n/a        0.304
================================== ========== ==========

Run 04's slack, clock and electrical figures come from ``signoff run --only slack,clocks,electrical,antenna,routing`` on the routed layout (11.6 min), all five passing. The SRAM clock pins drifted to 0.32 ns from the registers' mean after global route, against the plan's 200 ps. A clock balance step on the global routes brought them to 0.145 ns on the final extracted layout, measured with the platform's extraction rules rather than sign-off's. Grid, IR drop, power, DRC, LVS and gate-level simulation were not run.
