include = ["signoff/dre_top_4266.limits.toml", "signoff/dre_top_shared.toml"]
name = "dre_top-4266-eco2"
design = "build/eco2/src/design.json"
patience = 2

# The trial layout (one spare flop and one spare gate) runs with -D layout=trial.
[vars]
layout = "flow"

[files]
synth = "build/eco2/synth/dre_top.v"
def = "build/eco2/$layout/final/dre_top.def"
gds = "build/eco2/$layout/final/dre_top.gds"

# FROZEN
# The change starts from release 1.4's routed layout.
[frozen]
start = "build/g4266/flow/final/dre_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "V8", "M9"]
reason = "release 1.5 is a metal-only change on release 1.4's masks: every cell, its place and the fill stay as released, and so do the supply layers M8, V8 and M9; only signal wires and vias on M1 to M7 change"

# ECO TARGETS
# From the mapping plan (doc/eco_stop_on_mismatch.rst): no cell added,
# removed, moved or resized; the map rewires 34 nets (11 new, 14 of the
# design, 9 tie nets), with a margin of one half for nets that the router
# may have to move aside.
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
max = 51

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]
vars = { CORE_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]

# CROSSINGS
# The change's CONTROL bit is a spare flop on pclk, taken into clk_core by
# two spare flops (spare_g19_flop_0 and spare_g19_flop_1) like the other
# CONTROL bits.
[[crossing]]
scheme = "synchroniser"
from = ["spare_g16_flop_0"]
reason = "CONTROL.stop_on_mismatch (release 1.5) is a static level taken into clk_core through a two-flop synchronizer of spare flops"
