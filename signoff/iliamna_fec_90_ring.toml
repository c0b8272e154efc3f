include = ["signoff/iliamna_fec_90.limits.toml", "signoff/iliamna_fec_common.toml", "signoff/iliamna_fec_90_grade.toml"]
design = "build/ring_eco/design.json"

# The sources with both patches, resynthesized, are the reference of the equivalence checks; the layout is release
# 2.1's ECO layout with the metal-only register ring mend of release 2.3.
[files]
synth = "build/ring_eco/synth/synth.v"
def = "build/ring_eco/layout/eco.def"
gds = "build/ring_eco/layout/eco.gds"

# Release 2.1's ECO layout is the start. Its cells, fill, placement, clock tree, pins and outline stay, and so do via4
# and met5 above the signal routing (specification, "How an ECO reaches them").
[frozen]
start = "build/hold_eco/layout/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via4", "met5"]

# The bounds of the SRAM test hold's ECO: spares alone, and at most 250 nets rerouted. This ECO script changes the pins
# of 112 nets, and the router may move neighbouring wires to make room.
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
