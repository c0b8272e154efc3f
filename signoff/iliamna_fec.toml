include = ["signoff/iliamna_fec.limits.toml", "signoff/iliamna_fec_common.toml", "signoff/iliamna_fec_grade.toml"]
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"
