include = ["signoff/iliamna_fec_ihp.limits.toml", "signoff/iliamna_fec_ihp.common.toml"]
design = "designs/iliamna_fec_ihp.json"

[files]
synth = "build/ihp/synth/synth.v"
