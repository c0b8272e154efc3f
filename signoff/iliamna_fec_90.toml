include = ["signoff/iliamna_fec_90.limits.toml", "signoff/iliamna_fec_common.toml", "signoff/iliamna_fec_90_grade.toml"]
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"
