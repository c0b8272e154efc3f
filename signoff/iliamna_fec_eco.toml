include = ["signoff/iliamna_fec.limits.toml", "signoff/iliamna_fec.common.toml"]
name = "iliamna_fec_eco"
design = "build/erasure_eco/design.json"

[files]
synth = "build/erasure_eco/synth/synth.v"
def = "build/erasure_eco/layout/eco.def"
gds = "build/erasure_eco/layout/eco.gds"

# The released layout is the start. Only the old fan-in cone of the changed registers leaves it.
[frozen]
start = "build/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_072216_", "_068888_", "_068889_", "_068890_", "_068891_", "_068892_", "_068893_", "_064099_", "_060291_", "_054592_"]
reason = "the old next-state logic of the RS engine's fallback flag and erasure total, swept once its copy from the new netlist drives those registers"

# Bounds from the new cone of 26 cells and 17 leaves, set before the layout was judged.
[[goal]]
figure = "cells_added"
max = 26

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
