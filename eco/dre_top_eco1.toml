include = ["signoff/dre_top.limits.toml", "signoff/dre_top_shared.toml"]
name = "dre_top-eco1"
design = "build/eco1/src/design.json"
patience = 2

[files]
synth = "build/eco1/synth/dre_top.v"
def = "build/eco1/flow/final/dre_top.def"
gds = "build/eco1/flow/final/dre_top.gds"

# FROZEN
# The ECO starts from release 1.0 after its timing ECO stage, before fill.
[frozen]
start = "build/flow/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the release 1.0 layout: chip integration keeps the ports, pin shapes and order, outline and the place of every release cell"

# ECO TARGETS
# Fixed from the ECO plan (doc/eco_hot_rate.rst) before the first ECO run:
# 33 logic cells and about 10 from the timing repair, about 89 nets, with a
# margin of one half; no release cell moved.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 65

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 135

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]
