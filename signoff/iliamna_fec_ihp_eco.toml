include = ["signoff/iliamna_fec_ihp.limits.toml", "signoff/iliamna_fec_ihp.common.toml"]
name = "iliamna_fec_ihp_eco"
design = "build/erasure_eco/iliamna_fec_ihp.json"

[files]
synth = "build/erasure_eco/ihp/synth/synth.v"
