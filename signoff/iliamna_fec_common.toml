# The implementation's part of every configuration of the block: macros, inserted scan ports, crossings and decks. The
# base layout is judged by signoff/iliamna_fec_90.toml and signoff/iliamna_fec.toml, the metal-only ECO on it by
# signoff/iliamna_fec_90_eco.toml and signoff/iliamna_fec_eco.toml.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views give these inputs a 0.04 ns slew limit that no standard cell meets; they are held to the design's 1.5 ns limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the eight chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.config_toggle", "u_register_ring.core_reset_ack", "u_register_ring.ring_reset_level", "u_register_ring.status_ack_toggle", "u_ring_core_bridge.config_request", "u_ring_core_bridge.core_reset_level", "u_ring_core_bridge.ring_reset_ack", "u_ring_core_bridge.status_request_toggle"]
reason = "request and acknowledge toggles and reset levels between the core and the ring, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset pin, asserted and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "the ring reset pin, asserted and released through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in capture test_mode bypasses both reset synchronizers, so each reset pin reaches the clears and port resets of its domain directly; their delay is bounded by the reset maximum delay of the constraints, and the tester must hold them steady around each capture edge because removal is not timed from them"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.config_value"]
to = ["u_ring_core_bridge.config_diff_shift", "u_ring_core_bridge.config_fixed_passes", "u_ring_core_bridge.config_gate_enable", "u_ring_core_bridge.config_threshold"]
reason = "CONTROL is held in the ring domain and copied by the core only after the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core_bridge.status_value", "u_ring_core_bridge.lost_count"]
to = ["u_register_ring.codewords", "u_register_ring.dropped", "u_register_ring.failed", "u_register_ring.last_status", "u_register_ring.lost"]
reason = "the status word and lost count are held in the core domain until the ring acknowledges the synchronized request toggle"

# The block is delivered without metal fill, and the kit's density rules run on the GDS that is handed off.
[decks]
density = true
