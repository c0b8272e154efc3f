include = ["signoff/iliamna_fec.limits.toml", "signoff/iliamna_fec_common.toml", "signoff/iliamna_fec_grade.toml"]
design = "build/hold_eco/design.json"

# The patched sources, resynthesized, are the reference of the equivalence checks; the layout is the base's with the
# metal-only change of release 2.1.
[files]
synth = "build/hold_eco/synth/synth.v"
def = "build/hold_eco/layout/eco.def"
gds = "build/hold_eco/layout/eco.gds"

# The base of release 2.1 is the start. Its cells, fill, placement, clock tree, pins and outline stay, and so do via4 and
# met5 above the signal routing (specification, "How an ECO reaches them").
[frozen]
start = "build/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via4", "met5"]

# Bounds set before the ECO layout was judged: the change uses spares alone, and the specification counts about 108 nets
# whose pins change; the router may move as many neighbouring wires again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
