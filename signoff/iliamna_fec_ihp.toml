include = "signoff/iliamna_fec_ihp.limits.toml"
design = "build/ring_eco/iliamna_fec_ihp.json"

[[mode]]
name = "func"
sdc = ["constraints/ihp.sdc"]

[files]
synth = "build/ihp/synth/synth.v"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The port budgets keep the sky130 shares of the clock period, 40% at the demodulator and 45% at the MAC.
[[timing.port]]
name = "sample_*"
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "descriptor_*"
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "byte_*"
input_ns = [0.0, 3.895]
output_ns = [0.0, 3.895]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "status_*"
input_ns = [0.0, 3.895]
output_ns = [0.0, 3.895]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.895]
driver = "sg13g2_buf_4"
load_ff = 10
